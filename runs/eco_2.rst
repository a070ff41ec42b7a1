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
lane as a black box. A register counts whether its reset is a reset pin or folded into its
logic. The lane outputs that the lanes' core reset clears are ``stat_ovf``, ``stat_unf``
and ``err_partial``. ``stat_lane_rst`` and ``stat_wr_ptr`` come from the lane clock domain,
and a core reset does not clear them.

- ``u_registers.overflow_flags`` and ``underflow_flags`` take ``stat_ovf`` and ``stat_unf``
  through one landing register, and took the old value at e5. This is the failure.
- The capture state and the capture RAM select take the same flags through the flag
  trigger. Its enable (``CAPTURE`` bit 5) is cleared by the same reset, and only a bus
  write sets it again, at e6 at the earliest, so the state stays IDLE.
- The loop filter's proportional and integral registers, ``increment`` and ``freq_err`` take
  ``err_partial`` through the two registers of the error sum. The loop gains' enables are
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
