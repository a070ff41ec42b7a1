ECO 2: FIFO flags after a short core reset
==========================================

After a ``core_rst_n`` pulse that falls and rises between two rising ``core_clk`` edges,
``FLAGS`` kept the FIFO flags that had stood before the reset. The interface description
gives ``FLAGS`` a reset value of 0 for every core reset, so the top is changed by a second
patch in ``eco/`` and the ECO top is built again from the base top with both patches.

Cause
-----

The reset synchronizer turns such a pulse into two cycles of ``core_reset_n``. The lanes
take ``lane_core_rst_n`` from the same pipeline stage and register it once more, so their
registers are reset one edge later than the top's. The top lands the lanes' FIFO flags
(``u_alignment.overflow``, ``u_alignment.underflow``) once more. With e3 and e4 the two
edges at which the top logic is reset:

==========  ============================================================================
Edge        Event
==========  ============================================================================
e3, e4      ``overflow_flags`` and ``underflow_flags`` clear. The lanes' FIFO still runs
            at e3 and keeps its old flag.
e4          the lanes' FIFO clears its flags, and the top lands the old flag once more
e5          the top is out of reset, and ``FLAGS`` takes the landed old flag back
==========  ============================================================================

A reset of three cycles or more covers the skew. A pulse that spans a rising edge gives
three cycles, so only a pulse between two edges failed.

Registers checked
-----------------

Every top register that a core reset clears was traced back through logic and through
registers without a reset to the lanes' output pins, on the RTL elaborated flat with the
lane as a black box, by ``flow/cottontail_tr_eco/lane_fed_resets.py --rtl rtl``. A register
counts whether its reset is a reset pin or folded into its logic. Of the 37 register cells
that take ``core_reset_n``, 11 take lane outputs::

    capture_state: stat_ovf through 1 register(s), stat_unf through 1 register(s)
    ctl_run: stat_lane_rst through 1/2 register(s), stat_wr_ptr through 1 register(s)
    eq_enable: stat_lane_rst through 1/2 register(s), stat_wr_ptr through 1 register(s)
    error_enable: stat_lane_rst through 1/2 register(s), stat_wr_ptr through 1 register(s)
    u_capture.g_ram[0].u_ram.write_enable: stat_ovf through 1 register(s), stat_unf through 1 register(s)
    u_loop_filter.integral_scaled: err_partial through 2 register(s)
    u_loop_filter.integrator: err_partial through 2 register(s)
    u_loop_filter.proportional: err_partial through 2 register(s)
    u_registers.overflow_flags: stat_ovf through 1 register(s)
    u_registers.underflow_flags: stat_unf through 1 register(s)
    u_start.run_age: stat_lane_rst through 1/2 register(s), stat_wr_ptr through 1 register(s)

The judgement of each below was made by reading the RTL, not by a proof. The lane outputs that the lanes' core reset clears are ``stat_ovf``, ``stat_unf``
and ``err_partial``. ``stat_lane_rst`` and ``stat_wr_ptr`` come from the lane clock domain,
and a core reset does not clear them.

- ``u_registers.overflow_flags`` and ``underflow_flags`` take ``stat_ovf`` and ``stat_unf``
  through one landing register, and took the old value at e5. This is the failure.
- The capture state and the capture RAM select take the same flags through the flag
  trigger. Its enable (``CAPTURE`` bit 5) is cleared by the same reset, and only a bus
  write sets it again, at e6 at the earliest, so the state stays IDLE.
- The loop filter's proportional and integral registers take ``err_partial`` through the
  two registers of the error sum, and ``increment`` and ``freq_err`` take them. The loop gains' enables are
  cleared by the same reset, and only a ``LOOP`` write sets them again.
- The start logic (``ctl_run``, ``eq_enable``, ``error_enable`` and its run counter) takes
  ``stat_lane_rst`` and ``stat_wr_ptr``, which the lanes' core reset does not clear.

Fix
---

``eco/flags_reset_rtl.patch`` adds ``lane_status_reset_n``, which is ``core_reset_n``
delayed by one cycle, and clears the two flag registers while either is low. The flags are
therefore cleared at e3, e4 and e5, and at e6 the landed flags are clear. No other
register changes. A flag that a lane raises cannot be lost at e5, because the lanes'
FIFOs do not run then.

Registers whose next state changes: ``u_registers.overflow_flags[7:0]``,
``u_registers.underflow_flags[7:0]`` and the new flop ``lane_status_reset_n``. The new flop
joins a ``core_clk`` scan chain as the ECO's other new flops do.

Estimate
--------

This estimate was written before the ECO stages ran with the patch. The flag registers'
cones hold the 16 flops, about two gates a bit for the clear and the landed flag, the
decode of a ``FLAGS`` write and the AND of the two resets, about 50 cells with the new flop.
With about as many buffers for repair, the second patch adds about 100 cells to the
first ECO's 1,300, an estimate of 1,400. The goal of at most 2,600 added cells stays as it
was.

Test
----

``eco/flags_reset_tb.patch`` adds a test to the ``core_reset`` run of the patched top
testbench. With the integrator on, every lane clock gains six words on ``core_clk`` until an
overflow flag stands in every lane (``FLAGS`` reads 0x00ff after a write of ones) and a
capture armed to trigger on a FIFO flag runs. ``core_rst_n`` then falls 0.3 ns after a
rising ``core_clk`` edge and rises 0.3 ns later. After the bridge's reset handshake and 50
cycles into the restarted run, ``FLAGS`` must read 0x0000, ``FREQ`` 0x0000 and the capture
state IDLE, and a write of ones must leave no flag standing. At five words only some lanes
flagged, so the test moves them six.

==========================================  =====================================
Run of ``core_reset``                       Result
==========================================  =====================================
without ``flags_reset_rtl.patch``           fails: ``FLAGS`` 0x00ff after the pulse
with every patch                            passes: ``FLAGS`` 0x0000
pulse spanning a rising edge, without       passes (run once, not kept)
==========================================  =====================================

Both results were the same in the flow's Verilator build and in the simulator of
``tools/README.rst``. Only the overflow half of ``FLAGS`` goes through the short pulse,
and ``FREQ`` and the capture state are checked in this one case, with the integrator on and
the capture running at the pulse.

Run
---

The ECO stages ran in ``make`` at 8 threads on the base top that ``make`` rebuilds, with
every patch in ``eco/series``. The testbench patch leaves the synthesized netlist as it was,
so it redoes no layout stage.

Cone inputs: 400 macro pins, 152 registers, 23 port buffers and 3 outputs of the kept
synchronizer module. The 17 new flops hang on the ungated leaves ``clknet_leaf_64`` and
``102``, and join the ``core_clk`` chain of scan bit 36 between
``u_bridge.access_wdata[3]`` and ``u_registers.result_data[19]``, which now holds 592
flops. In ECO 1 alone the 16 counter flops had joined the chain of bit 35. The new cells'
centroid moved with the flag cones, and the chain nearest to them changed.

=================================  ==========================  ==========================
Figure                             ECO 1 alone                 ECO 1 and 2
=================================  ==========================  ==========================
cells added, in the cones          550                         597
cells added by repair, edit stage  17                          29
cells added by repair, routing     366                         285
cells added, ECO stages            933                         911
cells removed                      1,130                       1,167
nets touched by the ECO            1,668                       1,701
router and antenna violations      0 and 0                     0 and 0
edit stage, routing stage          42.4 s and 115.7 s          19.4 s and 53.3 s
=================================  ==========================  ==========================

Slack, worst of every mode, in ps, from the stages' own timing:

============================  ==========  =========  ==========  =========
Run                           Setup SS    Setup FF   Hold SS     Hold FF
============================  ==========  =========  ==========  =========
ECO 1, routed and repaired    +45.8       +177.6     +38.0       +7.4
ECO 1 and 2, global routes    -96.9       +141.9     +37.6       +7.1
ECO 1 and 2, routed           +2.7        +163.3     +38.1       +7.4
ECO 1 and 2, repaired         +24.6       +170.6     +38.0       +7.4
============================  ==========  =========  ==========  =========

The worst setup path runs from capture RAM 0's read data to ``u_registers.result_data[1]``
through the ECO's read multiplexer, as in ECO 1. Its first cone gate (an ``AO332x2``) drives
a long wire and takes 445 ps.

Sign-off
--------

The release run of commit ``615830e`` (``runs/release_1.4.rst``) signed the ECO top off with
the release bars: 32 checks passed, among them bench, coverage, mutants, gate-level
simulation, equivalence with the resynthesized patched RTL, frozen, slack, IR drop, DRC and
LVS. Figures against the first patch alone (release 1.3):

=================================  ==========================  ==========================
Figure                             ECO 1 alone                 ECO 1 and 2
=================================  ==========================  ==========================
setup slack, SS functional         +37.6 ps                    +27.5 ps
hold slack, FF every mode          +2.8 ps                     +2.9 ps
power over the window, TT          240.80 mW                   240.81 mW
IR drop, VDD and VSS               1.31%, 1.36%                1.30%, 1.36%
synthesized top cells              10,838                      10,827
cells added, removed               933, 1,130                  911, 1,167
mutants, all and control           29 of 30, 19 of 20          29 of 30, 19 of 20
=================================  ==========================  ==========================

The worst setup path in sign-off is the same read-multiplexer path as in the stages' own
timing (``u_capture.g_ram[0].u_ram.u_macro/rd_out[1]`` to ``u_registers.result_data[1]``).
The worst hold is the ``u_error_sum`` scan link of ``runs/hold_link_1.rst``, which the ECO
does not touch. The mutant check's survivors are 28 and 103, as with the first patch, and no
mutant of the default draw lies in the new reset logic.
