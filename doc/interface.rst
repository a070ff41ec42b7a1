========================
Cottontail-TR interface
========================

This page gives every port of the top ``cottontail_tr`` and of the lane partition
``tr_lane``, every AHB register and memory window, and the outcome wherever two requests
meet on one address or resource. The design itself is described in
`the specification <specification.rst>`__.

Budgets count from the mean clock arrival at the port registers, so the clock latency of
a port register cancels. An input budget is the delay outside the block after the
launching edge, and an output budget is the time that the receiver needs before the next
edge. Every output comes straight from a flop, and every synchronous input goes into a
flop first.


Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 12 20 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 1.000 ns period
     - core clock, south edge between lanes 3 and 4
   * - ``core_rst_n``
     - in
     - 1
     - async
     - none, synchronized inside
     - core reset, active low, south edge between lanes 3 and 4
   * - ``lane_clk[7:0]``
     - in
     - 8
     -
     - 1.000 ns period
     - forwarded ADC clock of lane i, south edge under lane i
   * - ``lane_rst_n[7:0]``
     - in
     - 8
     - ``lane_clk[i]``
     - stable 350 ps before to 350 ps after the rising edge at the pin
     - synchronous lane reset, active low. The ADC macro releases all eight on the same
       word. A reset of one lane alone must start at least four words after the release
       of a common lane reset.
   * - ``adc_data_0`` to ``adc_data_7``
     - in
     - 96 each
     - ``lane_clk[i]``
     - stable 350 ps before to 350 ps after the rising edge at the pin
     - 16 six-bit samples of lane i, sample k at bits 6k+5 to 6k, sample 0 earliest.
       Lane 2c carries slot 0 and lane 2c+1 slot 1 of converter c.
   * - ``eq_data[895:0]``
     - out
     - 896
     - ``core_clk``
     - output 450 ps
     - interpolated samples, lane i's 16 seven-bit samples at bits 112i+111 to 112i,
       zero while ``eq_valid`` is low. North edge.
   * - ``eq_valid``
     - out
     - 1
     - ``core_clk``
     - output 450 ps
     - high while the lanes run aligned and the pipeline is filled
   * - ``eq_skip``
     - out
     - 1
     - ``core_clk``
     - output 450 ps
     - the word lost one sample, zero while ``eq_valid`` is low
   * - ``eq_stuff``
     - out
     - 1
     - ``core_clk``
     - output 450 ps
     - the word gained one sample, zero while ``eq_valid`` is low
   * - ``tx_in[767:0]``
     - in
     - 768
     - ``core_clk``
     - input 550 ps
     - transmit bus in, west edge on M4 and M6
   * - ``tx_out[767:0]``
     - out
     - 768
     - ``core_clk``
     - output 550 ps
     - ``tx_in`` two cycles later, in every state and through every reset, east edge on
       M4 and M6
   * - ``freq_err[15:0]``
     - out
     - 16
     - ``core_clk``
     - output 500 ps
     - loop integrator scaled to 16 bits, signed, for the ADC clock synthesizer. South edge
       between lanes 3 and 4.
   * - ``hclk``
     - in
     - 1
     -
     - 4.000 ns period
     - AHB clock, east edge
   * - ``hresetn``
     - in
     - 1
     - async
     - none, synchronized inside
     - AHB reset, active low
   * - ``hsel``, ``htrans[1:0]``, ``hwrite``, ``hready``
     - in
     - 1, 2, 1, 1
     - ``hclk``
     - input 1.6 ns
     - AHB-Lite address phase control
   * - ``haddr[15:0]``
     - in
     - 16
     - ``hclk``
     - input 1.6 ns
     - byte address
   * - ``hsize[2:0]``
     - in
     - 3
     - ``hclk``
     - input 1.6 ns
     - only 2 (word) is accepted
   * - ``hburst[2:0]``, ``hprot[3:0]``
     - in
     - 3, 4
     - ``hclk``
     - input 1.6 ns
     - ignored, every beat is handled as a single transfer
   * - ``hwdata[31:0]``
     - in
     - 32
     - ``hclk``
     - input 1.6 ns
     - write data
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - output 1.6 ns
     - low while a transfer crosses to ``core_clk`` and in the first cycle of ERROR
   * - ``hrdata[31:0]``
     - out
     - 32
     - ``hclk``
     - output 1.6 ns
     - read data. It is zero while the bus reset acts and changes only in the last cycle
       of an OKAY read, so it holds the last read data through writes, ERROR responses,
       wait states and idle cycles
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - output 1.6 ns
     - ERROR as listed under Responses
   * - ``scan_clk``
     - in
     - 1
     -
     - 10.0 ns period
     - shift clock, west edge below the transmit bus
   * - ``scan_mode``
     - in
     - 1
     - static
     - none
     - selects ``scan_clk`` on every clock multiplexer and holds both synchronized resets
       inactive
   * - ``scan_en``
     - in
     - 1
     - static
     - none
     - shift enable, also the test enable of every clock gate
   * - ``scan_in[39:0]``
     - in
     - 40
     - ``scan_clk``
     - input 5 ns, shift and capture
     - chain inputs, bits 4i+3 to 4i for lane i, bits 38 to 32 the top's ``core_clk``
       chains, bit 39 the top's ``hclk`` chain
   * - ``scan_out[39:0]``
     - out
     - 40
     - ``scan_clk``
     - output 5 ns, shift and capture
     - chain outputs in the same order, low in the RTL until the chains are stitched

In the top, lane i is the instance ``u_lane<i>`` and converter c is i / 2.


Lane ports
==========

The lane's ADC ports carry the same window as the top's, measured at the partition pins.
Its core-side ports take a share of each top-level cycle. That share is given in
`the timing budgets <timing_budgets.rst>`__, and the table names only the flop behind the
port.

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 10 16 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``lane_clk``
     - in
     - 1
     -
     - 1.000 ns period
     - forwarded ADC clock, south edge
   * - ``lane_rst_n``
     - in
     - 1
     - ``lane_clk``
     - window of 350 ps either side
     - synchronous lane reset, active low, sampled in the capture row
   * - ``adc_data``
     - in
     - 96
     - ``lane_clk``
     - window of 350 ps either side
     - 16 six-bit samples
   * - ``core_clk``
     - in
     - 1
     -
     - 1.000 ns period
     - core clock, mid-way along the north edge
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - into a flop
     - synchronized core reset from the top, active low, registered once more in the
       lane
   * - ``scan_clk``, ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - 
     - shift and capture only
     - scan controls as at the top
   * - ``scan_in[3:0]``
     - in
     - 4
     - ``scan_clk``
     - shift and capture only
     - bit 0 the ``lane_clk`` chain, bits 3 to 1 the ``core_clk`` chains
   * - ``scan_out[3:0]``
     - out
     - 4
     - ``scan_clk``
     - shift and capture only
     - chain outputs, low in the RTL
   * - ``fd_mu``
     - in
     - ``MU_BITS``
     - ``core_clk``
     - into a flop
     - fractional delay, unsigned, mu = ``fd_mu`` / 2^``MU_BITS``
   * - ``fd_skip``, ``fd_stuff``
     - in
     - 1 each
     - ``core_clk``
     - into a flop
     - slip decision issued with that mu, never both high
   * - ``err_partial``
     - out
     - 18
     - ``core_clk``
     - from a flop
     - signed sum of the lane's eight Gardner terms
   * - ``smp_data``
     - out
     - 112
     - ``core_clk``
     - from a flop
     - 16 interpolated seven-bit samples, sample k at bits 7k+6 to 7k
   * - ``raw_data``
     - out
     - 96
     - ``core_clk``
     - from a flop
     - the FIFO output word from the read register, zero while not running
   * - ``bnd_raw_out``
     - out
     - 18
     - ``core_clk``
     - from a flop
     - samples 0, 1 and 2 of ``raw_data`` (the same register), west edge
   * - ``bnd_raw_in``
     - in
     - 18
     - ``core_clk``
     - into a flop
     - samples 0, 1 and 2 of the next slot, this lane's x[16] to x[18], east edge
   * - ``bnd_smp_out``
     - out
     - 14
     - ``core_clk``
     - from a flop
     - this lane's y[14] (bits 6 to 0) and y[15] (bits 13 to 7), east edge
   * - ``bnd_par_out``
     - out
     - 1
     - ``core_clk``
     - from a flop
     - strobe parity that belongs with ``bnd_smp_out``, east edge
   * - ``bnd_smp_in``
     - in
     - 14
     - ``core_clk``
     - into a flop
     - y[14] and y[15] of the previous slot, this lane's y[-2] and y[-1], west edge
   * - ``bnd_par_in``
     - in
     - 1
     - ``core_clk``
     - into a flop
     - parity that belongs with ``bnd_smp_in``, west edge
   * - ``ctl_run``
     - in
     - 1
     - ``core_clk``
     - into a flop
     - common FIFO read enable, a level
   * - ``stat_wr_ptr``
     - out
     - 5
     - ``core_clk``
     - from a flop
     - synchronized FIFO write pointer, binary
   * - ``stat_lane_rst``
     - out
     - 1
     - ``core_clk``
     - from a flop
     - lane reset status, stretched and synchronized, not cleared by a core reset
   * - ``stat_ovf``, ``stat_unf``
     - out
     - 1 each
     - ``core_clk``
     - from a flop
     - FIFO fill out of range in this cycle, a level, low while not running

Boundary timing
---------------

Let R(t) be the cycle in which the read register holds word t, so ``raw_data`` and
``bnd_raw_out`` carry word t. Let S(t) be the cycle in which the column output register
holds the samples of word t, so ``smp_data`` carries them.

==========================================  =================================================
Port                                        Content
==========================================  =================================================
``bnd_raw_in`` in cycle R(t) + 2            x[16] to x[18] of this lane's word t
``bnd_smp_out``, ``bnd_par_out`` in S(t)+1  y[14], y[15] and parity of word t
``bnd_smp_in``, ``bnd_par_in`` in S(t)+1    y[14], y[15] and parity of the previous slot
                                            for this lane's word t
==========================================  =================================================

The top meets these with its boundary registers.

==============================  ================  =====================================
Path                            Into lane         Registers in the top
==============================  ================  =====================================
``bnd_raw_out`` of lane 2c+1    2c                2
``bnd_raw_out`` of lane 2c      2c+1              1
``bnd_smp_out`` of lane 2c      2c+1              0
``bnd_smp_out`` of lane 2c+1    2c                1
==============================  ================  =====================================

The parity travels with its samples on the same registers.


Registers
=========

The slave decodes ``haddr[15:0]`` as a byte address. Registers are 32 bits wide, and bits
not listed read as zero and are ignored on write. The reset values below are set by a core
reset.

The core side performs every access in two consecutive ``core_clk`` cycles, after the
request has crossed from the bus side, so a write takes effect in the core domain before
the transfer completes. A write changes its register at the end of the first of the two
cycles. A RAM read is admitted on the capture state in that cycle. A register read returns
the values at the end of it.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 12 56

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - RO
     - 0x43545201
     - identification
   * - 0x0004
     - ``LOOP``
     - RW
     - 0
     - [3:0] ``kp_shift``, [4] ``kp_en``, [11:8] ``ki_shift``, [12] ``ki_en``
   * - 0x0008
     - ``STEP``
     - WO
     - 0
     - [15:0] signed phase step, added to the phase in exactly one accumulator update, the
       one at the end of the second of the two access cycles. Reads as zero.
   * - 0x000C
     - ``CAPTURE``
     - RW
     - 0
     - [0] arm, write 1. [1] trigger, write 1. [4] trigger on a slip. [5] trigger on a
       FIFO flag that a lane raises. Bits that stand in ``FLAGS`` do not trigger. [9:8]
       state, read only: 0 IDLE, 1 ARMED, 2 RUNNING, 3 STOPPED. Bits 0 and 1 read as zero.
   * - 0x0010
     - ``STATUS``
     - RO
     -
     - [0] running (``ctl_run``), [1] alignment lost, [2] ``eq_valid``, [15:8] lane reset
       status, bit 8+i for lane i
   * - 0x0014
     - ``FLAGS``
     - W1C
     - 0
     - [7:0] overflow, bit i for lane i, [15:8] underflow, bit 8+i for lane i. The bits
       are sticky, and writing 1 clears a bit.
   * - 0x0018
     - ``FREQ``
     - RO
     - 0
     - [15:0] ``freq_err``, bits 31 to 16 read as zero
   * - 0x001C
     - ``PHASE``
     - RO
     - 0x8000
     - [15:0] accumulator fraction phi, mu is its top ``MU_BITS`` bits
   * - 0x0020
     - ``CAPTURE_PTR``
     - RO
     - 0
     - [7:0] RAM address of the first entry of the last capture
   * - 0x0024
     - ``SLIPS``
     - RW
     - 0
     - [7:0] skips and [15:8] stuffs issued by the accumulator since the last write to
       this register, each stopping at 255. A write of any value clears both counts.
       Added in release 1.3.

``SLIPS`` counts the slips that the accumulator issues, one for each cycle in which
``eq_skip`` or ``eq_stuff`` will later be high, so that bring-up software can read how
often the loop has slipped since it last looked. The counts are in the core domain. A core
reset clears them, and ``hresetn`` alone leaves them as they are.

By the rule above, a read of ``SLIPS`` includes every slip issued up to and including the
first of the two access cycles, and a write clears the counts at the end of that cycle. A
slip issued in that cycle is counted after the clear, so that the count of its direction
reads 1 afterwards. Software that reads ``SLIPS`` and then writes it loses the slips issued
between the two accesses.

The gains act as p = kp_en ? sat16(e >>> kp_shift) : 0 on the error sum e, and the
integrator adds ki_en ? e >>> ki_shift : 0 in every update. After reset both gains are off
and the loop holds mu at 1/2.

Memory windows
==============

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Address
     - Access
     - Content
   * - 0x2000 to 0x23FF
     - RO
     - trace RAM, entry a at 0x2000 + 4a. Readable only while the capture is STOPPED.
   * - 0x4000 to 0x9FFF
     - RO
     - capture RAM j (0 to 11), entry a, half h (0 for bits 31 to 0, 1 for bits 63 to 32)
       at 0x4000 + 0x800 j + 8a + 4h. Readable only while the capture is IDLE or STOPPED.

Capture RAM j holds bits 64j+63 to 64j of the 768-bit raw word, in which lane i's
``raw_data`` is bits 96i+95 to 96i. A capture starts with the raw word of the trigger
cycle and writes 256 consecutive cycles into consecutive entries, starting at
``CAPTURE_PTR`` and wrapping at 256. The capture keeps its RAM contents through every
reset.

==========  ========================================================================
Trace bits  Content
==========  ========================================================================
[9:0]       mu issued in this cycle, zero-extended
[25:10]     increment applied in this update (v + step), low 16 bits
[26]        skip issued
[27]        stuff issued
[28]        step applied in this update
[31:29]     zero
==========  ========================================================================

The trace entry is written in the cycle in which the accumulator register issues its mu.
The trace shares its write address with the capture and stops in the cycle of the
capture's last write, so its newest entry is at ``CAPTURE_PTR`` + 255 (mod 256).


Responses
=========

The slave answers a transfer with a two-cycle ERROR and performs nothing in any of these
cases:

* ``hsize`` other than 2 (word), or an address that is not a multiple of 4
* an address outside the map above
* a write to a read-only register or to a memory window
* a read of a capture RAM unless the capture is IDLE or STOPPED
* a read of the trace RAM unless the capture is STOPPED
* any transfer while the core side is in reset or has not finished its reset handshake
* any transfer while ``hresetn`` is asserted or in the two ``hclk`` cycles in which its
  synchronizer releases

IDLE and BUSY transfers get a zero-wait OKAY. Every other transfer is held with
``hreadyout`` low while it crosses to ``core_clk`` and completes with OKAY.


Meeting requests
================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests that meet
     - Outcome
   * - AHB read of a capture RAM while the capture is ARMED or RUNNING
     - ERROR, the capture goes on and is never stalled
   * - AHB read of the trace RAM while the trace is written
     - ERROR, the trace keeps every cycle
   * - trigger and an admitted capture or trace RAM read
     - cannot meet. A trigger acts only in ARMED, where RAM reads are refused, and the
       capture leaves IDLE or STOPPED only by a register write, which the bridge never
       overlaps with a read.
   * - two triggers (register, slip, FIFO flag) in the same cycle or while RUNNING
     - one capture, the later triggers are ignored
   * - trigger while IDLE or STOPPED
     - ignored
   * - arm and trigger written together while IDLE or STOPPED
     - the capture goes straight to RUNNING and starts with the raw word of that cycle
   * - arm written while ARMED or RUNNING
     - ignored
   * - ``LOOP`` write while the loop runs
     - the loop filter uses the new gains from the second of the two access cycles on
       (see Registers), before the transfer completes
   * - ``STEP`` writes back to back
     - each step is applied in exactly one update, in the order written, and marked in
       the trace
   * - ``FLAGS`` clear in the cycle a lane raises the same flag
     - the flag stays set
   * - ``SLIPS`` write in the cycle in which the accumulator issues a slip
     - both counts are cleared and that slip is counted, so its direction reads 1 and
       the other 0. The same holds for a count that stood at 255. (Added in release 1.3.)
   * - slip while a count stands at 255
     - the count stays at 255 until a write or a core reset
   * - ``SLIPS`` read in the cycle in which the accumulator issues a slip
     - the read includes that slip
   * - read of ``STATUS``, ``FREQ`` or ``PHASE`` while they change
     - the values of one core cycle, those at the end of the first of the two access
       cycles (see Registers)
   * - ``core_rst_n`` asserted while a transfer is pending
     - the transfer completes once and is never performed twice. It gets OKAY if the core
       side acknowledged it before the reset and ERROR otherwise. A write that reached its
       register is cleared by the reset in either case.
   * - transfer during a core reset or in the first cycles after it
     - ERROR until the ``hclk`` side has answered the core-reset indication and seen it
       fall, a few ``hclk`` cycles after the release, then normal
   * - ``hresetn`` asserted while a transfer is pending
     - the response is dropped. A write that reached the core side is performed once.
       The first transfer after the release waits with ``hreadyout`` low until the core
       side's acknowledge is low, then proceeds normally.
   * - lane reset of any lane while running
     - ``ctl_run`` and ``eq_valid`` drop, the loop error is masked, alignment is lost
       until all eight lanes are reset together
   * - ``tx_in`` during any reset
     - passed to ``tx_out`` two cycles later
