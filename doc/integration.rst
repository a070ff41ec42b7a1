=========================
Integrating Cottontail-TR
=========================

Cottontail-TR is the timing-recovery bank of a 100G coherent receiver, built in ASAP7 for a
1.0 GHz core clock. It takes eight forwarded-clock ADC lanes, interpolates 128 samples per
core cycle for the equalizer, passes a 768-bit transmit bus through two register stages,
reports its frequency error to the ADC clock synthesizer and answers AHB-Lite transfers to
its registers, its raw-sample capture and its loop trace. You receive it as one hard block,
``cottontail_tr``, of 904.176 x 204.660 um. It contains eight copies of the hardened lane
``tr_lane`` (``u_lane0`` to ``u_lane7``), twelve capture RAMs (``fakeram_256x64``) and one
trace RAM (``fakeram7_256x32``).

.. image:: images/cottontail_tr.png

The lanes sit on the south edge, where they face the ADC macro, and the RAMs stand in a row
above them. The loop logic is at the centre, the two transmit register stages are in the
corridor above the RAMs, and the equalizer output registers are in the strip along the north
edge. ``make pictures`` draws this picture and the one of a lane (``images/tr_lane.png``) from
the final layouts.

The design is described in `the specification <specification.rst>`__ and every port and
register in `the interface description <interface.rst>`__. This guide covers what you need to
place, connect, time, power and test the block. A figure that will change with a new layout
names the run it comes from. They come from the release run of release 1.4, commit
``615830e`` (``runs/release_1.4.rst``), whose records are ``runs/checks_7.txt`` (the
project's own checks on its layouts) and ``runs/release_1.4_signoff.txt`` (the sign-off of
the lane, the ECO top and the base top). All three are signed off in that run.

The block you receive is the ECO top: the routed top of release 1.2 with the ``SLIPS``
register and the reset of the FIFO flags added as an ECO. Its outline, pins, power grid,
clock tree and placement are those of release 1.2, and 17 flops and their logic were added
(``runs/eco_1.rst``, ``runs/eco_2.rst``). ``make handoff HANDOFF_TOP_SOURCE=build/cottontail_tr`` still writes
release 1.2's top views.


Views
=====

``make handoff`` writes the views of each level into ``build/handoff/LEVEL/``, where LEVEL is
``cottontail_tr`` or ``tr_lane``, and lists each file with its size in
``build/handoff/README.md``. The files of the release run are listed in ``runs/handoff_5.txt``.
The three SPEF files of a level are one extraction under each corner's name, because the kit
has one set of extraction rules. You need the lane's views wherever you read the top's
netlist, because the top instantiates ``tr_lane`` eight times.

=================  ======  ==========================================  ==========================================
View               Levels  Content                                     Use
=================  ======  ==========================================  ==========================================
LEF abstract       both    outline, pins, routing obstructions, and    floorplan and route the chip around the
                           VDD and VSS on M9                           block
Liberty            both    port timing and power of the finished       chip timing and synthesis with the block
                           layout at SS, TT and FF                     as a macro
Verilog netlist    both    routed netlist with the scan chains         gate-level simulation, flat timing, LVS
                           stitched                                    and equivalence
SPEF               both    extracted parasitics of the level, one      flat timing with the netlists
                           file a corner
SDC                both    constraints of the ``func``, ``shift``      the block's own timing, and its port
                           and ``capture`` modes                       budgets
GDS                top     the top's layout with the cells and the     stream-in at the chip level
                           eight lanes merged, and the RAMs as empty
                           cells
Black-box Verilog  top     the module's ports without a body           RTL simulation and synthesis of the chip
                                                                       around the block
=================  ======  ==========================================  ==========================================

Timing
------

For chip-level timing, read the top's Liberty view at each corner. Every input of the block
goes into a flop first and every output comes straight from one, so the arcs of that view
include the block's clock insertion and pass no RAM.

The lane's abstract and timing models in the hand-off are those that the top was closed
with. In the release run, the ECO top timed with the lane's models gave the same worst setup
slack as flat timing of the final layouts in shift and capture, and more elsewhere: +27.5 ps
against +13.4 ps at SS in functional mode, where the worst flat path lies inside a lane. The
worst hold slack was +2.9 ps both ways at FF in every mode. On one endpoint the largest
difference was hold at ``u_lane1/bnd_par_in`` in shift and capture at SS, 127.2 ps with the
models against 201.4 ps flat, and the models were at most 53.4 ps optimistic on any endpoint
(setup at ``u_lane4/scan_in[0]`` in capture at SS, with 4,065.9 ps of flat slack) and at most
18.0 ps in functional mode (setup at the transmit register ``u_tx_pipeline.middle[164]``,
SS). The full table is in ``runs/handoff_5.txt`` and, after ``make handoff-timing``, in
``build/handoff/model_vs_flat.txt``.

To time the block flat, link the top's netlist over the lane's, read the top's SPEF and then
the lane's SPEF once for each lane (``read_spef -path u_laneN``), and read the SDC of the mode
after the parasitics. The constraint files in ``constraints/`` take the mean clock arrival from
SDC procedures of the sign-off command, which they source. Set the Tcl variable
``clock_tree_built`` to 1 before you read them, or those procedures time the ports against
ideal clocks. Add the bound of the lanes' FIFO crossings, ``set_max_delay
-ignore_clock_latency 1000`` from every ``lane_clk_N`` to ``core_clk`` with the hold check of
those paths removed, because only the lane's own constraints hold it.
``checks/flat_timing.tcl`` is a complete session. In the open timer each mode and corner took
12 to 13 minutes on the release run's layouts (``runs/checks_2.txt``).

Simulation
----------

Simulate the netlists with the cell and RAM models of the ASAP7 platform and without timing
checks, as the scan check does (``check-scan-top`` in ``checks/checks.mk``). Hold
``scan_mode`` and ``scan_en`` low for functional runs. The chains are stitched in the layout
and the RTL ties ``scan_out`` low, so a test of the chains needs the netlist.

Layout
------

The platform has no layout of its RAMs, so the GDS holds them as empty cells named
``fakeram_256x64`` and ``fakeram7_256x32`` at their places in the block. Merge your RAM
layouts into those cells before you run DRC and LVS on the chip. The block's own DRC and LVS
took the RAMs as their LEF pins, and its LVS traced the metal to the pins of the cells and
RAMs, since the kit has no LVS deck (``runs/cottontail_tr_signoff_2.txt``).


Clocks
======

The four clocks are asynchronous to each other. The lane clocks come from the ADC macro with
an unknown phase each. They follow the same steered synthesizer as ``core_clk``, so they have
its long-term frequency, and each lane's FIFO absorbs phase wander of up to three words either
way. The lane clocks wander together, and their rising edges stay within one lane period of
each other at all times. ``hclk`` must stay below 400 MHz with the 1 GHz ``core_clk``, a
limit of the bus crossing that is derived under AHB bridge in
`the specification <specification.rst>`__.

===============  ================================  ========  ==============  =======
Port             Clock in the constraints          Period    Uncertainty     Mode
                                                             (setup, hold)
===============  ================================  ========  ==============  =======
``core_clk``     ``core_clk``                      1.000 ns  30, 10 ps       func
``lane_clk[N]``  ``lane_clk_0`` to ``lane_clk_7``  1.000 ns  30, 10 ps       func
``hclk``         ``hclk``                          4.000 ns  120, 10 ps      func
``scan_clk``     ``scan_clk``                      10.0 ns   30, 10 ps       shift,
                                                                             capture
===============  ================================  ========  ==============  =======

``core_clk`` enters on the south edge between lanes 3 and 4 and ``lane_clk[N]`` under lane N.
The block presents the insertion below, which is the latest clock arrival at a flop with the
derates of the constraints (release run of commit ``615830e``, ``runs/checks_7.txt``).

=============================================  ========  ========  ========
Figure                                         SS        FF        Limit
=============================================  ========  ========  ========
``core_clk``, port to the latest flop          522.9 ps  330.0 ps  600 ps
``core_clk``, port to the lanes' pins          304.9 ps  200.6 ps  370 ps
``core_clk``, lane pin to its latest flop      218.2 ps  129.5 ps  230 ps
``core_clk`` skew over both levels             48.9 ps   38.4 ps   100 ps
``lane_clk``, lane pin to its latest flop,     249.2 ps  144.3 ps  350 ps
worst of the eight lanes
=============================================  ========  ========  ========

The ``lane_clk`` figures count from the lane's pin and leave out the port buffer under it. The
ADC capture flops hang on an early branch of each lane clock tree, so the ADC window holds at
the block's pins and you need not balance ``lane_clk`` against anything outside the block. The
``hclk`` insertion is not measured by the project's checks, and the Liberty views carry it.


Resets
======

``core_rst_n`` and ``hresetn`` are asynchronous and active low. Each passes a two-flop
synchronizer of its own domain, and the functional flops take the synchronized reset as a
synchronous reset, so keep ``core_clk`` and ``hclk`` running while you assert them.
``lane_rst_n[N]`` is a synchronous input of ``lane_clk[N]``. It is sampled in the capture row
with the ADC word and must meet the same window, because a release that one lane samples a
cycle late would misalign that lane without any flag. The ADC macro must release all eight
on the same word. A reset of one lane alone must start at least four words after the release
of a common lane reset, or the block may not see it.

Bring the block up in this order:

1. Start ``core_clk``, ``hclk`` and the eight lane clocks.
2. Assert ``core_rst_n``, ``hresetn`` and all eight ``lane_rst_n`` together.
3. Release ``core_rst_n`` and ``hresetn``, in either order.
4. Release all eight ``lane_rst_n`` on the same word, before or after step 3.

The alignment-lost flag is unknown after power-up until all eight lane resets have been
asserted together, and neither ``core_rst_n`` nor ``hresetn`` clears it, so the first reset must
include the lanes. After the releases the start rule starts the lanes, and ``eq_valid`` rises
once the pipeline has filled. An AHB transfer gets ERROR until the bridge has finished its
reset handshake, a few ``hclk`` cycles after the core reset is released.

A reset of one domain alone has these effects. The transmit pipeline has no reset and passes
``tx_in`` to ``tx_out`` two cycles later through every reset, and no reset clears the RAMs.

==================================  ==========================================================
Reset asserted alone                Effect
==================================  ==========================================================
all eight ``lane_rst_n``            Every capture row and write side clears, ``ctl_run`` drops
                                    and ``eq_valid`` goes low. Alignment lost is cleared. After
                                    the release the lanes restart at word 16.
``lane_rst_n[N]``                   Lane N's capture row and write side clear. The top marks
                                    alignment lost, drops ``ctl_run``, masks the loop error and
                                    drives ``eq_valid`` and the samples low. Only a reset of all
                                    eight lanes together recovers.
``core_rst_n``                      The loop, the accumulator, the read sides, the registers
                                    and the capture and trace control clear, and ``eq_valid``
                                    goes low. Alignment lost and the lane reset status keep
                                    their state. After the release the lanes restart at a word
                                    whose pointer value is a multiple of 16.
``hresetn``                         The AHB slave and its side of the bridge clear, and
                                    transfers get ERROR. The core side and the loop are
                                    untouched.
==================================  ==========================================================


Port budgets
============

The block was closed against the budgets below. The constraints set them
(``constraints/cottontail_tr_func.sdc`` and ``constraints/cottontail_tr_shift.sdc``), and
sign-off holds the same limits (``signoff/cottontail_tr.limits.toml`` and
``signoff/cottontail_tr.toml``). An input budget is the delay outside the block after the
launching edge, and an output budget is the time that the receiver needs before the next
edge. Both count from the mean clock arrival at the block's port registers, so the block's own
insertion cancels. A minimum of 0 means that you must not change an input before that arrival,
and that the block holds its outputs until then. Every input is taken as driven by
``BUFx2_ASAP7_75t_R`` and every output as loaded with 10 fF.

=================  ============================================  ===========  =====================================
Interface          Ports                                         Clock        Budget
=================  ============================================  ===========  =====================================
ADC                ``adc_data_N[95:0]``, ``lane_rst_n[N]``       lane_clk[N]  stable from 350 ps before to 350 ps
                                                                              after the rising edge at the pin
                                                                              (input 350 to 650 ps against the
                                                                              clock at the pin)
Equalizer          ``eq_data[895:0]``, ``eq_valid``,             core_clk     output 0 to 450 ps
                   ``eq_skip``, ``eq_stuff``
Transmit           ``tx_in[767:0]``                              core_clk     input 0 to 550 ps
Transmit           ``tx_out[767:0]``                             core_clk     output 0 to 550 ps
Clock synthesizer  ``freq_err[15:0]``                            core_clk     output 0 to 500 ps
AHB-Lite           ``hsel``, ``haddr``, ``htrans``, ``hwrite``,  hclk         input 0 to 1.6 ns
                   ``hsize``, ``hburst``, ``hprot``,
                   ``hwdata``, ``hready``
AHB-Lite           ``hreadyout``, ``hrdata``, ``hresp``          hclk         output 0 to 1.6 ns
Resets             ``core_rst_n``, ``hresetn``                   none         at most 1.0 ns to the synchronizers
Scan, both modes   every data input                              scan_clk     input 5.0 ns
Scan, both modes   every output                                  scan_clk     output 0 to 5.0 ns
=================  ============================================  ===========  =====================================

In functional mode ``scan_mode``, ``scan_en``, ``scan_clk`` and ``scan_in`` are held low and
``scan_out`` is not timed. The lane's core-side budgets, which share each core cycle between
the lane and the top, are derived in `the timing budgets <timing_budgets.rst>`__.

The release run of commit ``615830e`` met these budgets in every mode at SS and FF.

================================================  ==========  ===================================
Figure                                            Value       Source
================================================  ==========  ===================================
top setup slack (SS, functional)                  +27.5 ps    ``runs/release_1.4_signoff.txt``
top hold slack (FF, every mode)                   +2.9 ps     ``runs/release_1.4_signoff.txt``
flat setup slack over both levels                 +13.4 ps    ``runs/checks_7.txt``
flat hold slack over both levels                  +2.9 ps     ``runs/checks_7.txt``
ADC window, least setup slack at a capture flop   +349.3 ps   `the capture table <capture_skew.rst>`__
ADC window, least hold slack at a capture flop    +227.1 ps   `the capture table <capture_skew.rst>`__
================================================  ==========  ===================================

The capture table also names the worst pin of each lane at each corner.


Power
=====

The block has one supply, ``VDD`` at 0.7 V, and its ground ``VSS``. Their pins are the
full-height M9 straps. M8 and M9 carry power alone, in straps 1.8 um wide that repeat every
10 um for each rail, with ``VDD`` and ``VSS`` alternating every 5 um. The lanes and RAMs join
M8 through via stacks, and signals route up to M7.

The block is fed from a bump array on M9, which your bump plan must match
(``flow/cottontail_tr/pdn.tcl`` and ``flow/cottontail_tr/bumps.tcl``). The bumps form a
checkerboard of 25 um by 50 um centred on the die, so that each rail has bumps 50 um apart in
a row and both rails reach every edge. Each 16 um pad lands on one M9 strap of its own rail, or
on two where it sits midway between them. On the 904.176 x 204.660 um die that gives 36
columns and 4 rows, 144 bumps of which 72 are ``VDD``.

=========================  ====================================================
Bump                       Position from the lower left corner of the die
=========================  ====================================================
column c (0 to 35)         x = 14.588 + 25 c um, where 14.588 = (904.176 - 35 x 25) / 2
row r (0 to 3)             y = 27.330 + 50 r um, where 27.330 = (204.660 - 3 x 50) / 2
rail                       ``VDD`` where c + r is even, ``VSS`` where it is odd
=========================  ====================================================

``signoff/cottontail_tr.bumps.toml`` lists the points where sign-off feeds each rail, four
points 4 um apart along every strap under a pad, 432 for each rail.

The static IR drop is at most 3% of each rail in total. A lane's drop adds to the top's at
the lane's via stacks, so the limit is shared as 2% for the top and 1% for a lane
(``signoff/cottontail_tr.limits.toml`` and ``signoff/tr_lane.limits.toml``). The analysis
takes ideal supplies at the bumps, so any drop in the package and the bumps comes on top of
these figures. It runs on the power of the test workload, with each RAM at 3 mW or more.

=============================  =====  ======================  =========================================
Level                          Limit  Drop                    Run
=============================  =====  ======================  =========================================
top                            2%     1.30% VDD, 1.36% VSS    release run of commit ``615830e``
                                                              (``runs/release_1.4.rst``)
lane                           1%     0.34% VDD, 0.38% VSS    release run of commit ``615830e``
                                                              (``runs/release_1.4.rst``)
=============================  =====  ======================  =========================================

Sign-off gives the block 240.8 mW at TT with its lanes and RAMs, over the window of
sustained traffic in the top's workload run (170 to 460 ns), and counts each lane at the
20.6 mW of the same kind of window in the lane's own workload run. Every lane is out of
reset and carries traffic through both windows, so plan the supply for this figure. Release
1.2 measured over the whole runs, which include resets and idle cycles, and gave 231.2 mW
(``runs/power_basis_1.rst``).


Scan
====

The block has two test modes on ``scan_clk``, shift and capture. Every flop is scanned
except the flops of the two reset synchronizers. Each chain stays inside one clock domain and one level, so no chain
needs a lockup latch, and the chains are stitched by location in the layout
(``flow/tr_lane/scan.tcl``, at both levels).

=============  ==========  ===================================  ===================================
Port           Functional  Shift                                Capture
=============  ==========  ===================================  ===================================
``scan_mode``  low         high. Every clock multiplexer of     high
                           both levels passes ``scan_clk``,
                           and both synchronized resets stay
                           inactive.
``scan_en``    low         high. Every flop takes its scan      low. Every flop takes its
                           input and every clock gate is open.  functional input and every clock
                                                                gate follows its enable.
``scan_clk``   low         10.0 ns period (100 MHz)             10.0 ns period, one or more pulses
``scan_in``    low         driven 5 ns after each rising        not used
                           ``scan_clk`` edge
``scan_out``   not used    strobed 5 ns before the next rising  strobed as in shift
                           edge
=============  ==========  ===================================  ===================================

==================  ==================  ================================
Scan port bits      Level               Chain
==================  ==================  ================================
4N                  lane N              ``lane_clk`` chain
4N+3 to 4N+1        lane N              three ``core_clk`` chains
38 to 32            top                 seven ``core_clk`` chains
39                  top                 ``hclk`` chain
==================  ==================  ================================

A lane's ``lane_clk`` chain holds 1,648 flops and its ``core_clk`` chains 1,162, 1,156 and
1,156. The top's ``core_clk`` chains on bits 32 to 38 hold 574, 575, 574, 575, 592, 575 and
576 flops, and its ``hclk`` chain 74. Bit 36 holds the 16 flops of the ``SLIPS`` counters
and the FIFO flags' reset register ``lane_status_reset_n``, which the top's ECO added.

The lanes shift from their own ``scan_clk`` pins, which are fed through copies of the
``core_clk`` branches to the lanes, so that the lanes and the top shift on nearly the same
edge. A chain can hold inverters, so tell your test tool the inversion of each chain.
``checks/scan_shift.py`` counts the length and inversion of every chain and writes them to
``build/checks/scan_shift_cottontail_tr.json``.

In capture every multiplexer passes ``scan_clk`` at once, so the ``lane_clk``, ``core_clk``
and ``hclk`` domains and the RAMs take one edge through branches that were balanced only
within their own clock. Every path between them, the lanes' FIFO crossings and the AHB
bridge included, is then an ordinary path of ``scan_clk`` and is timed in full. The capture
constraints (``constraints/*_capture.sdc``) hold no exception between registers, and the
figures below, from the release run of commit ``615830e``, met without a buffer added for
capture. The branch skew was measured before any change (``runs/capture_mode_1.rst``). The test tool therefore needs to
mask no path for timing. It must treat the read data of the thirteen RAMs as unknown
unless it models them, because the RAMs are outside the chains and their contents are not
set by a scan load, and it must leave the two reset synchronizers out, which
``scan_mode`` bypasses.

==========================================  ===========================  ========================
Figure                                      Value                        Source
==========================================  ===========================  ========================
chains that shift exactly their length      40 of 40, longest 1648       ``runs/checks_7.txt``
                                            flops
flat shift setup slack, SS and FF           +1953.4 ps, +1529.8 ps       ``runs/checks_7.txt``
flat shift hold slack, SS and FF            +27.0 ps, +2.9 ps            ``runs/checks_7.txt``
flat capture setup slack, SS and FF         +1953.4 ps, +1529.8 ps       ``runs/checks_7.txt``
flat capture hold slack, SS and FF          +27.0 ps, +2.9 ps            ``runs/checks_7.txt``
lane capture setup and hold, SS             +4755.0 ps, +27.0 ps         ``runs/release_1.4.rst``
lane capture setup and hold, FF             +4865.1 ps, +9.3 ps          ``runs/release_1.4.rst``
top capture setup and hold, SS              +3757.1 ps, +33.8 ps         ``runs/release_1.4.rst``
top capture setup and hold, FF              +4316.2 ps, +2.9 ps          ``runs/release_1.4.rst``
spread of ``scan_clk`` over all branches    412.3 ps, 243.1 ps           ``runs/checks_7.txt``
in capture, SS and FF
buffers added for capture, any class or     none                         ``runs/release_1.4.rst``
net group
==========================================  ===========================  ========================

Switching between modes
-----------------------

Hold ``scan_mode`` steady while the block runs. It stays low through functional use and high
through a whole test session, in which ``scan_en`` alone moves between shift and capture.
Change it only while ``scan_clk``, ``core_clk``, ``hclk`` and all eight ``lane_clk[N]`` are
low, and leave 5 ns, half a ``scan_clk`` period, before the next rising edge of any of them.
Every clock multiplexer then has both inputs low while it switches, so no clock edge arises
and the block keeps its state. The testbench switches in this way, with the resets released,
and checks that samples keep reaching the equalizer and the transmit bus on ``scan_clk``. The
lane's own bench (run ``scan``) switches a lane in the same way, checks every output on
``scan_clk``, shifts with ``scan_en`` high, and leaves as described below, with both resets
asserted before ``scan_mode`` falls; traffic then resumes.

The clock multiplexers are plain selectors. If ``scan_mode`` changes while the two inputs of
one differ, its output makes an edge, or a pulse shorter than a clock phase, that no
constraint times, because both modes hold ``scan_mode`` constant. The FIFO entries of each
lane are the most exposed. Each entry is clocked through a clock gate, a cell later than the
capture row that writes its word and the write pointer that opens its gate, so the same edge
can change the word before the entry takes it. A zero-delay simulation of such a change can
also differ from one simulator to the next.

If you cannot stop the functional clocks, treat the state of the block, the RAMs included,
as lost at the change. On the way into shift this does no harm, because the first load of
the chains sets every scanned flop. On the way out, assert ``core_rst_n``, ``hresetn`` and all
eight ``lane_rst_n`` before ``scan_mode`` falls, keep them asserted while the functional
clocks run, and then release them as described under Resets.


Estimates
=========

The platform gives its RAMs a single typical Liberty view and no layout, so these figures rest
on estimates.

* The slack of every path into or out of a RAM. The constraints derate the RAMs by 10% either
  way at every corner, and sign-off marks these paths as estimates. No port path of the
  block passes a RAM.
* The power of the RAMs, taken as at least 3 mW each (39 mW for the thirteen), and with it the
  block's 204.0 mW and the IR drop of the top.
* The DRC and LVS of the top, where the RAMs are empty cells checked as their LEF pins.

To refresh the figures after a new layout, run ``make signoff`` and take the new values from
its run records. It ends with the project's own checks, which regenerate the capture table
(``CHECK_RUN`` names the run in it). ``make pictures`` and ``make adc-pins`` redraw the
pictures and regenerate the ADC pin order from the final layouts.


.. include:: adc_pins.rst
