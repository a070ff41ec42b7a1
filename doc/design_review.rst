===========================
Cottontail-TR design review
===========================

The specification was reviewed in draft, before design work, against the requirements
alone. Each finding below was shown with a concrete failing case, and the specification
was changed as stated. The first review gave R1 to R11. The changes to the AHB bridge and
the restart rule were reviewed again and gave S1 to S3. The fixes are part of
`the specification <specification.rst>`__, and the last column names the sign-off check or the
bench run (by its ``+test=`` name) that covers each case. These are runs of the top
testbench. The lane's own bench (``tb/tr_lane_tb.sv``, the lane level's sign-off bench) has
runs of some of the same names at the lane's ports: ``wander`` and ``overflow`` cover R1's
flags and restart, ``lane_reset`` S3's one-word lane reset, and ``core_reset`` S2's restart
after a core reset of one cycle or more (``runs/lane_bench.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - An 8-entry FIFO started when every synchronized pointer shows 4 starts two to three
       words late with a true fill of 6 to 8, one more in a leading lane. The overflow
       flag then fires at every start and triggers a capture, and three words of wander
       overwrite unread data.
     - high
     - 16 entries, a start threshold that centres the true fill at 8 after synchronizer
       lag, decision lag and the one-word phase spread, flag thresholds that allow for the
       pointer lag, and one common start from the top on ``ctl_run``.
     - bench ``workload`` (random lane phases, no flag), ``wander`` (+/-3 words of slow
       wander, no flag) and ``overflow`` (wander beyond the limit must raise a flag)
   * - R2
     - With ``lane_rst_n`` taken as asynchronous, lane 1 can leave reset one word after
       lane 0 although the ADC released both on the same word. Lockstep reads then pair
       samples 0 to 15 of one nanosecond with 16 to 31 of the next, undetected.
     - high
     - ``lane_rst_n`` is a synchronous input on its lane clock, timed with the ADC window
       and sampled in the capture row.
     - constraints hold ``lane_rst_n`` to the window (sign-off timing and crossings), bench
       ``lane_reset`` releases common resets at several lane phase offsets
   * - R3
     - Lane 5 is reset alone, alignment is marked lost, then ``core_rst_n`` clears the
       mark and the restart reads lane 5 from another word with ``eq_valid`` high.
     - high
     - Alignment lost is cleared only by a common reset of all eight lanes, and no reset
       of another domain clears it.
     - bench ``lane_reset`` (one lane reset in mid-traffic, then a core reset, with
       ``eq_valid`` low until all lanes are reset together)
   * - R4
     - A core reset of 1 ns while an AHB write is pending clears the core half, and the
       still-high request is performed again after release, or its acknowledge completes
       the next transfer early.
     - medium
     - Replaced by S1's handshake, in which a pending request is answered with ERROR once
       and never performed twice.
     - bench ``bridge`` (short core resets at every phase of a pending read and write)
   * - R5
     - An AHB read of a single-port RAM while it is written either waits for a freeze that
       never comes, hanging the bus, or steals a cycle and leaves a hole. A capture read
       admitted just before a trigger loses 64 bits of the first word.
     - medium
     - Capture reads only in IDLE or STOPPED, trace reads only in STOPPED, ERROR
       otherwise. Triggers act only in ARMED, so a trigger never meets an admitted read.
     - bench ``memory`` (reads of each RAM in every capture state, and a slip trigger among
       refused reads)
   * - R6
     - The transmit bus does not fit over the RAMs. Only M6 is free over a 42 um RAM, with
       656 tracks for 768 bits, and 768 edge pins in 42 um exceed the pin slots.
     - high
     - A 30 um transmit corridor free of macros beside the SRAM row, transmit pins spread
       over about 70 um of each edge on M4 and M6, die height about 200 um.
     - floorplan check in CI (corridor, pin sides, layers) and a top global route without
       overflow
   * - R7
     - The loop latency was counted as 15, but the even lane's boundary term uses the odd
       lane's word of the cycle before and reaches the accumulator at 16. The detector
       stage (select, subtract, 7 x 8 product) was about 1,050 ps at SS.
     - medium
     - The count is 16 to the last term, the strobe difference moves into the column
       output stage, and one cycle stays in reserve.
     - bench ``latency`` (``loop_latency_cycles`` at most 17) and placed timing of the
       detector stage at SS
   * - R8
     - Recording only the mu issued and the error received would leave out the loop filter
       and the accumulator update, so the bench would print 11 or 12 and miss an added
       stage.
     - medium
     - Proportional gain alone, one phase step by register, a trace of the mu issued and
       the increment applied, latency counted to the last update the step changes.
     - bench ``latency``, reading the trace over AHB
   * - R9
     - With the capture flops at the end of a 350 ps tree and 40 ps of data path, hold at
       SS with OCV fails by about 1 ps at the mean flop and 40 ps at the worst.
     - medium
     - The capture row hangs on an early ``lane_clk`` branch with clock minus data arrival
       near zero. The 350 ps limit stays for the whole tree, and both window edges are
       reported per lane.
     - lane sign-off timing (input setup and hold at SS and FF) and the per-lane table of
       capture skew and window slack
   * - R10
     - 600 ps of ``core_clk`` insertion is out of reach with stock settings. About 335 ps
       reach the farthest lane pin from a port at the north centre, and a stock lane tree
       adds up to 480 ps.
     - medium
     - Split 350 ps top and 250 ps lane, clock port at the south centre, clock wiring on
       M5 and above with strong LVT buffers, trunk along the channel above the lanes.
     - insertion and skew script on the flat timing run
   * - R11
     - The second transmit stage two thirds across would miss the 550 ps output budget if
       the budget counted from the ideal clock edge.
     - none
     - Not a fault. Budgets count from the mean clock arrival at the port registers, so
       1000 - 550 - 30 = 420 ps covers about 300 um of wire.
     - sign-off port budgets on ``tx_out``
   * - S1
     - Resetting one side of the toggle bridge leaves its toggle at zero while the other
       side's last-seen copy is one, so the other side sees a false acknowledge or a false
       request.
     - high
     - A four-phase level handshake in which a reset drives the level low, its idle value,
       and a core-reset indication that the ``hclk`` side must answer. A request pending
       at a core reset gets ERROR once.
     - bench ``bridge``, ``core_reset`` and ``bus_reset`` (each reset alone mid-transfer,
       and an access in the first cycle after the release)
   * - S2
     - After a core-only reset each read pointer restarted from its own synchronized write
       pointer, and lanes that saw pointers one word apart restarted one word apart.
     - high
     - Every read pointer restarts at 0, and the start fires when every synchronized write
       pointer mod 16 is ``START_PTR`` or ``START_PTR`` + 1, so every lane reads the same
       word first.
     - bench ``core_reset`` (core resets in mid-traffic with the lanes at different phases,
       every restart checked against the reference model)
   * - S3
     - A lane reset during a core reset, or a lane reset of one lane cycle, can pass
       without the top seeing it, so alignment is never marked lost.
     - high
     - The lane reset status is stretched to 8 lane cycles, and its synchronizers and the
       alignment-lost flag keep running during a core reset.
     - bench ``lane_reset`` (a one-word lane reset, and a lane reset inside a core reset)
   * - L1
     - Found when the bench first ran on the RTL. After a common lane reset the stretched
       lane reset status clears only once the write pointers have passed the start value,
       so the first start reads entry 0 on the second lap, which holds word 16. A bench or
       model that expects word 0 there sees every lane one lap late.
     - low
     - The specification states that a start always reads the word written at a pointer
       value that is a multiple of 16. The lanes stay aligned, and no data is lost.
     - bench ``workload`` and every coded-data run (the sixteenth word after release)

The shift-mode hold at chain hand-offs between levels was raised and not taken as a
finding, because every lane chain has its own top-level scan port and no chain crosses a
level or a clock domain.

Layout review
-------------

The first signed-off layouts were reviewed against the placed cell count, the clock
insertion split and the mutants that the benches left alive. Findings P1 to P3 changed
the design or the specification. The two surviving mutants were answered in the top
testbench alone (``runs/mutants_3.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - The top placed 65,330 cells for 10,757 of logic and registers. The router's repair
       buffered 19,891 nets into and over the lanes and SRAMs against crosstalk, a slow
       ``scan_clk`` edge at the clock muxes put the lanes 113 ps ahead of the top in shift
       at FF, and the SRAMs' 50 ps hold drew buffers on about 800 data pins.
     - medium
     - Crosstalk cures off, with the ``scan_en`` and ``scan_mode`` trees sized to x4; a clock
       buffer at each mux's scan inputs and ``hclk`` aligned to ``core_clk`` in shift; each
       SRAM clocked at least 50 ps ahead of its writers at FF; hold padding on the global
       routes only where the margin is missed. Release 1.0 placed 34,424 cells at the top;
       release 1.1 placed 23,853 and release 1.2 places 23,858 (``runs/release_1.2.rst``).
     - ``make cell-classes`` (`the cell classes <cell_classes.rst>`__), sign-off slack and
       electrical, ``runs/top_route_3.rst``
   * - P2
     - ``core_clk`` reached the lanes' pins 347.6 ps after the port at SS, 2.4 ps inside the
       350 ps share, while the lane used 206 ps of its 250 ps.
     - low
     - The split is re-derived from the lane's measured tree as 370 ps for the top and
       230 ps for a lane. The 600 ps total and the 100 ps skew stay.
     - the project's clock check (``checks/clocks.py``)
   * - P3
     - The top was planned at 15,000 cells and synthesizes to 10,737.
     - low
     - The planned size is 10,700 cells, with the flip-flops counted by module in the
       specification. No function was added or removed.
     - sign-off size check, ``make cell-classes``

Slip counters, release 1.3
--------------------------

The plan of the ``SLIPS`` register and of the ECO that adds it to the routed top
(``runs/eco_1.rst``) was reviewed before the patch was written, with the meeting cases, the
resets, the read through the AHB bridge, scan and the ECO's steps worked cycle by cycle
against the released RTL and netlist. The address 0x0020 first proposed for the register
holds ``CAPTURE_PTR``, so ``SLIPS`` sits at 0x0024. Findings E1 to E11 changed the plan
as stated. The cases that held include a clearing write or a read in the cycle of a slip,
the stop at 255, a core reset and ``hresetn`` alone, pending transfers across both resets,
and the chain's polarity.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The ``registers`` run probes 0x0024 as an unmapped address and expects ERROR. With
       the new register the read gets OKAY, so the patched bench would fail on the RTL and
       on every netlist, and the plan had no test of the counters.
     - high
     - The testbench patch moves the probe to 0x0028, adds 0x003C, and adds the
       register's tests at the AHB port.
     - ECO bench runs ``registers``, ``slips`` and ``core_reset``, coverage and mutants of
       the ECO level
   * - E2
     - The slave's read-only test is ``index >= 6``, which covers index 9. Widening only
       the register space gives an OKAY read and an ERROR write at 0x0024, so the counts
       could never be cleared.
     - medium
     - The patch bounds the read-only range to indices 6 to 8.
     - ECO bench run ``registers``
   * - E3
     - The cones of the slave's ``state``, ``hreadyout`` and ``hresp`` read outputs of the
       kept synchronizer module ``u_ahb_slave.u_sync``, which are none of register, port
       or macro pin. Joined by net name they would attach to whatever net carries that
       name after a new synthesis.
     - medium
     - Outputs of kept modules are cone inputs of their own kind, joined through the
       cell that drives them inside the module.
     - sign-off equivalence of the ECO level
   * - E4
     - The plan repaired on estimated wires, routed, and timed nothing after routing. The
       new scan links are timed only in shift, and leaving the drivers of touched nets
       free lets the repair resize start cells.
     - medium
     - The route stage extracts the routed wires, times every mode at SS and FF, and
       repairs the touched nets again with every start cell marked don't-touch.
     - sign-off slack of the ECO level, ``cells_moved`` goal
   * - E5
     - The cone of ``result_data[15:0]`` holds the whole read multiplexer with the
       SRAMs' read data, 406 gates, and sweeping the old one removes about 1,200 placed
       cells, most of them hold buffers. Cells inside a new cone connect only to other
       new cells, so a centroid of their pins is undefined at first.
     - medium
     - The cones are brought in whole, as the ECO procedure asks, and the removed cells
       are listed under the frozen table's exceptions. New cells are placed in passes,
       each at the centroid of the pins already placed, and the repair of the touched
       nets restores the hold padding. The estimate is written in the ECO's record.
     - ``cells_added`` goal, sign-off slack of the ECO level
   * - E6
     - The plan named the accumulator ``u_loop_accumulator``, which does not exist.
     - low
     - The accumulator is ``u_accumulator``.
     - none needed
   * - E7
     - The nearest leaf of the tree to the registers drives only the control registers'
       clock gate, four leaves drive the lanes' pins, and the nearest leaf with flops
       would grow from 36 to 52 sinks, above the tree's largest leaf of 48.
     - low
     - New flops hang only on leaves whose sinks are all flops, spread over several
       leaves, each kept at or below the tree's largest fanout.
     - sign-off clocks and slack of the ECO level, the project's clock check
   * - E8
     - A chain insertion after a synchronizer's first stage would give it a second load
       and fail the crossing check.
     - low
     - The insertion point is never a synchronizer's first stage.
     - sign-off crossings, the project's scan shift check
   * - E9
     - Joined at the port, the slave's new cone would hang 300 um of wire on
       ``haddr[5]`` behind the port's own buffer.
     - low
     - Ports are joined at the output of their buffer.
     - sign-off electrical check of the ECO level
   * - E10
     - "Gates left without a load" also describes every tap cell and the full adders
       whose carry output is unused.
     - low
     - The sweep removes only cells of the old cones, and only when none of their outputs
       has a load.
     - the ECO's record of removed cells
   * - E11
     - The interface description had no row for a slip in each of two consecutive cycles,
       or for the register itself.
     - low
     - The register, its timing and its meeting cases are in the interface description.
       The logic counts both slips.
     - ECO bench run ``slips`` (its case has slips in consecutive cycles)
