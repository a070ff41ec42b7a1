===========================
Cottontail-TR specification
===========================

Cottontail-TR is the timing-recovery bank of a 100G coherent receiver that runs 16 GBd
dual-polarization 16QAM. It takes eight ADC lanes, each on its own forwarded clock, moves
every lane into the core clock domain, interpolates 128 samples per core cycle with cubic
Farrow columns and closes a second-order Gardner loop that steers the fractional delay of
every column. The interpolated samples go to the equalizer. The block also passes a
768-bit transmit bus through two register stages, reports the loop's frequency error to
the ADC clock synthesizer, and keeps a raw-sample capture and a loop trace that you read
over AHB-Lite.

The design is built in ASAP7 at 1.0 GHz on two levels.

========================  ==================  ===================================================
Level                     Module              Instances
========================  ==================  ===================================================
Lane partition, hardened  ``tr_lane``         ``u_lane0`` to ``u_lane7``, no parameter override
Top                       ``cottontail_tr``
========================  ==================  ===================================================

Every port and register is specified in `the interface description <interface.rst>`__.
The interpolator coefficients, the error detector and the sample width follow the
master's thesis on the evaluation of symbol timing recovery algorithms (sections 3.2.3
and 3.3.2 and chapter 4).


Clocks and modes
================

=============================  ======================  ========  ================  ========
Clock (constraint name)        Source port             Period    Uncertainty       Mode
                                                                 setup / hold
=============================  ======================  ========  ================  ========
``core_clk``                   ``core_clk``            1.000 ns  30 / 10 ps        func
``lane_clk_0`` .. ``_7``       ``lane_clk[7:0]``       1.000 ns  30 / 10 ps        func
(top), ``lane_clk`` (lane)     (top), ``lane_clk``
``hclk``                       ``hclk``                4.000 ns  120 / 10 ps       func
``scan_clk``                   ``scan_clk``            10.0 ns   30 / 10 ps        shift,
                                                                                   capture
=============================  ======================  ========  ================  ========

The functional clocks are asynchronous to each other. The lane clocks come from the ADC
macro with unknown phase. They have the same long-term frequency as ``core_clk`` because
both follow the steered synthesizer, and the lane FIFO absorbs phase wander of up to three
words either way. The lane clocks wander together, and their rising edges stay within one
lane period of each other at all times, because the start rule after a core reset needs
every lane's write pointer within one word of the others.

Each level has its own clock multiplexers behind the ``clock_mux`` wrapper. The lane has
one for ``lane_clk`` and one for ``core_clk``, and the top has one for ``core_clk`` and one
for ``hclk``. With ``scan_mode`` high every multiplexer selects ``scan_clk``, so the two test
modes run on a single clock: shift with ``scan_en`` high, and capture with ``scan_en`` low,
in which every flop takes its functional input and every path between the functional
clocks' domains is a path of ``scan_clk``. Timing is closed for setup at SS (0.63 V, 100 C) and for hold at
SS and FF, with 5% OCV.


Data flow
=========

Each converter c (XI, XQ, YI, YQ for c = 0 to 3) delivers 32 six-bit samples a
nanosecond on two lanes. Lane 2c carries samples 0 to 15 of the nanosecond (slot 0) and
lane 2c+1 carries samples 16 to 31 (slot 1). Sample k of a word is bits 6k+5 to 6k, in
two's complement, and sample 0 is the earliest. The lanes are placed west to east in index
order, so the lane with the next time slot is the east neighbour of an even lane and the
west neighbour, one word later, of an odd lane.

Inside a lane the word is captured at the pins on ``lane_clk``, written into a 16-entry
asynchronous FIFO with Gray pointers and two-flop synchronizers, and read on ``core_clk``.
The top starts all eight FIFOs together, so they are read in lockstep. Every column needs
three samples of the next slot, so each lane sends samples 0, 1 and 2 of its word west
(``bnd_raw_out``) and receives those of the next slot from the east (``bnd_raw_in``) as its
own x[16] to x[18]. The top puts two registers into the boundary path of an even lane and
one into that of an odd lane, which makes up the one-word offset of the odd lane's next
slot. All lanes are identical, and the slot offset lives only in the top.

Column k (0 to 15) interpolates between x[k+1] and x[k+2] from the window x[k] to x[k+3].
The 16 columns of a lane produce 16 seven-bit samples (``smp_data``), which the top
registers once more at the north edge and sends to the equalizer as ``eq_data``. The lane
also forms the Gardner errors of its eight symbols and sums them into ``err_partial``.

The top adds the eight partial errors, runs the proportional-integral loop filter and
updates the phase accumulator. The accumulator's fraction is the fractional delay mu,
which is broadcast with the slip decision to every lane and every column.


Farrow column
=============

A column evaluates the cubic Lagrange interpolator of section 3.3.2 of the thesis in
Farrow (Horner) form. The window samples are x0 = x[k], x1 = x[k+1], x2 = x[k+2] and
x3 = x[k+3], six bits signed. The fractional delay is mu = m / 2^M, where m is the
unsigned integer on ``fd_mu`` (0 to 2^M - 1) and M is ``MU_BITS``.

``MU_BITS`` is the design's sizing parameter. It is 8 by default, and any value from 6
to 10 is legal. It is set once in ``rtl/tr_defines.vh`` (``TR_MU_BITS``) and changes the
multiplier widths but not the throughput.

The sub-filter outputs use fixed coefficients with shifts and adds only.

.. code-block:: text

   N3 = -x0 + 3 x1 - 3 x2 + x3        c3 = N3 / 6
   N2 =  x0 - 2 x1 +   x2             c2 = N2 / 2
   N1 = -2 x0 - 3 x1 + 6 x2 - x3      c1 = N1 / 6
                                      c0 = x1

The arithmetic is fixed point with four fraction bits, in units of 1/16 of an input LSB.
The shift ``>>>`` is an arithmetic right shift that rounds toward minus infinity, and the
constant 2731/1024 stands for 8/3.

====================================================  ======  =====================
Step                                                  Width   Cycle (latency table)
====================================================  ======  =====================
a3 = (N3 * 2731 + 512) >>> 10                         11      sub-filter pipeline
a1 = (N1 * 2731 + 512) >>> 10                         12      sub-filter pipeline
a2 = N2 * 8                                           12      sub-filter pipeline
a0 = x1 * 16                                          11      sub-filter pipeline
h1 = a2 + ((a3 * m + 2^(M-1)) >>> M)                  12      3
h2 = a1 + ((h1 * m + 2^(M-1)) >>> M)                  13      4
h3 = a0 + ((h2 * m + 2^(M-1)) >>> M)                  13      5
y = sat(-64, 63, (h3 + 4) >>> 3)                      7       6
====================================================  ======  =====================

All widths are signed and no step can overflow. Each product is rounded half up before
the add. The output y has one fraction bit (units of 1/2 input LSB) and saturates to -64
and 63. Full-scale inputs reach the saturation, for example the window -32, 31, 31, -32
at mu = 1/2. The sub-filter pipeline has whatever depth lines the window up with the mu
registers, and its depth has no effect on the loop.


Gardner detector
================

The detector is the Gardner detector of section 3.2.3 of the thesis, on real samples at
two samples a symbol. With the strobe parity p, the strobes of the lane's eight symbols
fall on samples n = 2j + p (j = 0 to 7), and the error of the symbol at strobe n is

.. code-block:: text

   e(n) = y[n-1] * (y[n-2] - y[n])

which is a product of 7 by 8 bits signed, 15 bits wide. y[-2] and y[-1] are y[14] and
y[15] of the previous slot, which arrive on ``bnd_smp_in``. The column output stage forms
the strobe differences d[n] = y[n-2] - y[n] for n = 2 to 15 (8 bits signed) in the same
cycle as y, because the select, the subtract and the product do not fit one cycle
together at SS.

========================  ==============================================  =====
Term                      Product                                         Cycle
========================  ==============================================  =====
local, j = 1 to 7         y[n-1] * d[n], n = 2j + p, selected by p        7
boundary, j = 0, p = 0    y[-1] * (y[-2] - y[0])                          10
boundary, j = 0, p = 1    y[0] * (y[-1] - y[1])                           10
========================  ==============================================  =====

``err_partial`` is the sum of the seven local terms and the boundary term, 18 bits signed,
from the cycle 10 register.

Strobe parity
-------------

The parity p is a register in every lane, cleared by a core reset. It is updated from the
lane input register as p = p xor (``fd_skip`` or ``fd_stuff``) and travels with its mu
through the pipeline, so the word interpolated with a given mu is detected with the parity
updated together with that mu. One slipped sample swaps strobe and midpoint at two samples a symbol, which is
why every skip and every stuff toggles the parity. The lane sends the parity of its y[14]
and y[15] on ``bnd_par_out`` beside ``bnd_smp_out``.

Slip masking
------------

A slip always falls between two words. Only the boundary term of an even lane spans two
words, because its previous slot is the odd lane's word of the cycle before. The lane
forces its boundary term to zero when ``bnd_par_in`` differs from its own parity for the
word, which happens exactly when a slip lies between the two slots. An odd lane's previous
slot is the even lane's word of the same cycle, which always carries the same parity.


Loop filter and phase accumulator
=================================

The loop runs on ``core_clk`` in the top. Its gains are power-of-two shifts from the
``LOOP`` register, and the phase step comes from the ``STEP`` register.

=====  ===========================================================================
Cycle  Operation
=====  ===========================================================================
11     land the eight ``err_partial`` values (8 x 18 bits), zero while not running
12     e = sum of the eight, 21 bits signed
13     p = kp_en ? sat16(e >>> kp_shift) : 0, and the integrator
       I = sat24(I + (ki_en ? e >>> ki_shift : 0))
14     v = sat16(p + (I >>> 8)), and ``freq_err`` = sat16(I >>> 8)
15     s = phi + v + step, then phi and the slip decision as below
=====  ===========================================================================

Here sat16 clamps to -32767 to 32767 and sat24 clamps the 24-bit signed integrator. The
integrator scaled to 16 bits is the frequency-error word ``freq_err`` for the ADC clock
synthesizer.

The accumulator fraction phi is 16 bits unsigned. The step is a signed 16-bit value that
is applied in exactly one update after its register write and is zero otherwise.

==============  ===========================  ==========
Sum s           New phi                      Decision
==============  ===========================  ==========
s >= 2^16       s - 2^16                     stuff
s < 0           s + 2^16                     skip
otherwise       s                            none
==============  ===========================  ==========

Because abs(v + step) is below 2^16, at most one slip happens per update, and ``fd_skip``
and ``fd_stuff`` are never both high. A stuff moves the interpolation instants back by one
sample, so the output stream gains one sample. A skip moves them forward, so the stream
loses one. The accumulator register issues mu = phi[15:16-M] with the decision to every
lane. Columns never shift their window, and the decision travels with the samples to the
equalizer as ``eq_skip`` or ``eq_stuff``.


Word and cycle bookkeeping
==========================

The RTL, the reference model and the testbench count words and cycles the same way.

* Word w is the w-th ADC word written into every FIFO after the common lane reset, with
  w = 0 the first. After any start the first word read is entry 0. At the first start
  after a common lane reset, with the core out of reset, that is word 16, because the lane
  reset status stands until the write pointers have passed ``START_PTR`` + 1. After a
  restart it is the word whose write pointer value was a multiple of 16, and the model
  counts words from the first read.
* Word w of a run, counted from the first read, is interpolated with mu(c0 + w). Here c0
  is the accumulator cycle whose mu reaches the first word, and the mu issued in cycle c
  is applied to the word that sits in the column output register in cycle c + 6.
* A core reset sets phi to 0x8000 (mu = 1/2), the integrator to 0 and the parity of every
  lane to 0.
* Each core cycle is one update u with phi(u) = wrap(phi(u-1) + v(u) + step(u)). The slip
  is the carry (stuff) or the borrow (skip) of that sum.
* With e_w the masked error of word w, p_w = kp_en ? sat16(e_w >>> kp_shift) : 0 and
  I_w = sat24(I_(w-1) + (ki_en ? e_w >>> ki_shift : 0)). The increment that reaches the
  accumulator 15 cycles after the mu of word w was issued is sat16(p_w + (I_w >>> 8)),
  and ``freq_err`` is then sat16(I_w >>> 8).
* e_w is the sum of the eight ``err_partial`` values of word w. It is masked to zero for
  word 0 of a run, whose even-lane boundary terms see the zero word before the first read,
  and whenever the lanes are not running.
* The even-lane boundary term of word w uses the odd lane's y[14] and y[15] of word w-1.
* The parity used for word w is the parity after the slip issued with the mu of word w.
* ``eq_valid`` is high from word 0 of a run onward while running. ``eq_data`` then carries
  word w, and ``eq_skip`` or ``eq_stuff`` carry the decision issued with mu(c0 + w). While
  ``eq_valid`` is low, ``eq_data``, ``eq_skip`` and ``eq_stuff`` are zero.


Loop latency
============

The loop latency runs from mu leaving the accumulator to the last accumulator update that
its error changes. The limit is 17 core cycles, set by the loop's tracking bandwidth, and
the design counts 16. The count ends at the boundary product of an even lane, because its
previous slot is the odd lane's word of the cycle before, so that term reaches the
accumulator one cycle after the others.

=======  ============================================================================
Cycle    Stage
=======  ============================================================================
0        accumulator register issues mu and the slip decision
1        lane input register (``fd_mu``, ``fd_skip``, ``fd_stuff``)
2        replicated mu registers, one per group of four columns, and the parity
3 to 5   Horner multiply-add stages
6        column output register (y and d)
7        local Gardner products and the ``bnd_smp_out`` register
8        boundary input register in the neighbour lane (the long hop starts one cycle
         earlier and has one more register in the top), and the sum of the seven
         local products
9        boundary operands, masked on a parity mismatch
10       lane error register with the boundary product added (``err_partial``)
11       top landing register
12       sum of the eight partial errors
13, 14   loop filter
15       accumulator update with the terms of the same word
16       accumulator update with the even lanes' boundary terms of the next word
=======  ============================================================================

The error sum, the loop filter and the mu broadcast are not pipelined further. Each
added register there lengthens the loop by a cycle, and the one spare cycle is held in
reserve for timing closure. Their timing is met by placement instead. The loop logic
sits at the centre of the die so that the broadcast and the error return have equal
reach, and the lane spreads the broadcast through its replicated mu registers. The top
landing register may be merged with the sum if the error return meets timing without it.

The testbench measures the latency at the ports with the loop closed on proportional
gain alone. A write to ``STEP`` steps the phase once, and the trace records the mu issued
and the increment applied in every cycle. The latency is the number of cycles from the
stepped mu to the last update whose increment it changes, printed as
``FIGURE loop_latency_cycles N``. The sustained workload prints
``FIGURE samples_per_cycle N``, which must be 128.


FIFO, start and alignment
=========================

The FIFO has 16 entries of 96 bits with one clock gate per entry. While the registered
lane reset is asserted the write pointer is 0 and nothing is written. After release the
lane writes every captured word into entry ``wr_ptr[3:0]`` and increments the 5-bit
pointer, so the first word goes to entry 0. The pointer crosses to ``core_clk`` in Gray
code and leaves the lane, converted back to binary, as ``stat_wr_ptr``.

The ADC macro releases all eight ``lane_rst_n`` on the same word. Each ``lane_rst_n`` is a
synchronous input timed with the data window and sampled in the capture row, so every lane
leaves reset on the same word and every FIFO holds a given word at the same pointer value.
It is never treated as asynchronous, because an untimed release could resolve one word
late in one lane with no way to detect it.

Start rule
----------

``ctl_run`` is a level that the top drives to all lanes in the same cycle. While it is low
every read pointer stands at entry 0 and every read register holds zero. While it is high every lane
reads entry ``rd_ptr[3:0]`` each cycle and increments its read pointer.

The top raises ``ctl_run`` in the first cycle after its landing registers show every
lane's ``stat_wr_ptr`` mod 16 at ``START_PTR`` or ``START_PTR`` + 1, provided no lane
reset status is asserted, alignment is not lost and three cycles have passed since the
core reset, so that every lane has left it. Every
read pointer restarts at entry 0, so every lane reads the word that was written at a pointer
value that is a multiple of 16. That word is the same in all lanes, so the lanes stay
aligned after any restart. ``ctl_run`` drops when any lane reset status is asserted or
alignment is lost.

Fill and flags
--------------

``START_PTR`` is chosen so that the true fill is centred at eight words when entry 0 is
read. Let L be the number of words written between the synchronizer sampling the write
pointer and the first read of entry 0. L counts the two synchronizer flops, the binary
register, the top landing register, the ``ctl_run`` register, the lane's run register and
the read register. The slowest lane then starts at a fill of ``START_PTR`` + L and the
others at one word more, so ``START_PTR`` = 8 - L and the lanes start at eight or nine
words. Three words of wander then leave the fill between 5 and 12.

Each lane compares fill_seen = ``stat_wr_ptr`` - ``rd_ptr`` (5 bits signed) against two
thresholds while running and raises ``stat_unf`` below ``FILL_LOW`` and ``stat_ovf`` above
``FILL_HIGH``. The comparison sees the true fill F less a pointer lag that lies between
Lmin and Lmax words. The flags must stay low for a true fill of 4 to 12 and must be raised
for 2 or less and 14 or more, which gives

* 2 - Lmin < ``FILL_LOW`` <= 4 - Lmax
* 12 - Lmin <= ``FILL_HIGH`` < 14 - Lmax

Both have a solution because the lag varies by one word at most. The top keeps the flags
sticky per lane in the ``FLAGS`` register.

The values below are counted from the RTL. The lane's own flops give a pointer lag of two
to three words, and the top adds its landing and ``ctl_run`` registers.

===============  =====================================  ========================
Constant         Meaning                                Value
===============  =====================================  ========================
L                words written from the pointer         6
                 sample to the first read
``START_PTR``    start when every pointer mod 16 is     2
                 this value or one more
Lmin, Lmax       pointer lag seen by the lane's flags   2, 3
``FILL_LOW``     ``stat_unf`` below this fill_seen      1
``FILL_HIGH``    ``stat_ovf`` above this fill_seen      10
===============  =====================================  ========================

Lane reset status and alignment
-------------------------------

The registered lane reset starts a counter that holds the lane reset status for at least
eight lane cycles after release. The status reaches the core side through a two-flop
synchronizer that no reset clears, and leaves the lane as ``stat_lane_rst``.

The top sets the alignment-lost flag when the eight ``stat_lane_rst`` are mixed (some but
not all asserted) for four or more consecutive core cycles, and clears it when all eight
are asserted in the same cycle. Neither ``core_rst_n`` nor ``hresetn`` clears the flag,
and the status synchronizers and the flag keep running during a core reset.

The two numbers follow from the clock phases. The lanes' release edges lie within one
lane period of each other and each synchronizer adds up to one cycle, so a common reset
leaves the statuses mixed for at most two core cycles. A lone lane reset, even of one lane
cycle, holds its status for eight lane cycles, which is at least seven core cycles. It must
start at least four words after the release of a common lane reset, and it is then always
seen. One that starts earlier overlaps the stretched status of the common reset and can go
unseen, because the statuses are then mixed for fewer than four cycles. After power-up the
flag is unknown until a common lane reset, so you must assert all eight ``lane_rst_n``
together before the first start.


Resets
======

``core_rst_n`` and ``hresetn`` are asynchronous active-low inputs. Each passes through a
``reset_synchronizer`` in its domain, and the functional flops use the synchronized reset
as a synchronous reset because ASAP7 has no scan flop with an asynchronous reset. The
synchronized core reset passes two more registers to the top logic and to every lane's
``core_rst_n``, and the lane registers it once more before use. The top lands the lanes'
FIFO flags once more, so the ``FLAGS`` registers stay in reset for one cycle longer than the
rest of the top logic (``lane_status_reset_n``), until the landed flags are clear.
The transmit pipeline has no reset and passes data in every state. The memories are not
cleared by any reset.

==================================  ============================================================
Reset asserted alone                Outcome
==================================  ============================================================
all eight ``lane_rst_n`` together   every capture row and write side clears, ``ctl_run`` drops
                                    and ``eq_valid`` goes low. Alignment lost is cleared.
                                    After release the start rule restarts the lanes at word 16.
``lane_rst_n[i]``                   lane i's capture row and write side clear. The top marks
                                    alignment lost, drops ``ctl_run``, masks the loop error,
                                    drives ``eq_valid`` low and the samples to zero. Only a
                                    common reset of all eight lanes recovers.
``core_rst_n``                      the loop, the accumulator, the read sides, the registers and
                                    the capture and trace control clear, and ``eq_valid`` goes
                                    low. Alignment lost and the lane reset status keep their
                                    state. After release the start rule restarts the lanes at a
                                    word with pointer value 0 mod 16. Every AHB transfer gets
                                    ERROR until the bridge has finished its reset handshake.
``hresetn``                         the AHB slave and its side of the bridge clear, and
                                    transfers get ERROR. Core-side state and the loop are
                                    untouched.
==================================  ============================================================


AHB bridge
==========

AHB-Lite runs on ``hclk`` and every access crosses to ``core_clk`` through a four-phase
level handshake with two-flop synchronizers. The slave holds ``hreadyout`` low while a
transfer crosses.

1. The ``hclk`` side holds address, direction and write data and raises the request level.
2. The core side sees the request, performs the access, holds the read data and any error
   and raises the acknowledge level.
3. The ``hclk`` side sees the acknowledge, completes the transfer and drops the request.
4. The core side sees the request low and drops the acknowledge. The next transfer waits
   until the ``hclk`` side sees the acknowledge low.

A register write therefore takes effect in the core domain before the transfer completes.

After a reset of either side, that side drives its level low and waits for the other
side's synchronized level to be low before the next transfer. A core reset also raises a
core-reset indication level, which stays high until the ``hclk`` side has seen it and
answered. A request that was pending at the core reset is then completed with ERROR
exactly once, and a transfer is never performed twice. The ``hclk`` side answers every
transfer with ERROR while the indication is high. The outcomes of every such meeting are
listed in `the interface description <interface.rst>`__.

``hclk`` must stay below 400 MHz with the 1 GHz ``core_clk``. A bus reset can drop a
pending request and load the address of the next, refused transfer two ``hclk`` edges after
the request rose. The core side must have taken the held transfer by then, or it performs
the dropped transfer's data at the refused transfer's address. It takes a held transfer at
most four ``core_clk`` edges after the request arrives, three through the synchronizer and
the start and a fourth when the synchronizer's first flop resolves late. The constraints
bound each crossing path to 1 ns with no minimum, so the request can arrive 1 ns late and
the refused address at once. Two ``hclk`` periods must therefore exceed four ``core_clk``
periods plus 1 ns. The 250 MHz ``hclk`` of the constraints is well inside this limit.


Slip counters
=============

Added in release 1.3. The ``SLIPS`` register (0x0024) counts the skips and stuffs that the
accumulator issues, so that bring-up software can read how often the loop has slipped since
it last looked. Two 8-bit counters in ``control_registers`` take the accumulator's
``skip`` and ``stuff`` registers, which are high for one core cycle for each slip and never
high together. They run on the free-running ``core_clk``, since behind the control
registers' clock gate they would miss slips. Each count stops at 255.

The core side performs an AHB access in two consecutive cycles, ``access_valid`` and then
``access_second``, and acts in the first as given under Registers in the interface
description. A read therefore includes every slip issued up to and including that cycle. A
write of any value clears both counts, and a slip issued in that same cycle is counted after
the clear, so its direction reads 1. A core reset clears the counts, and ``hresetn`` alone
leaves them as they are. The register is specified with its meeting cases in
`the interface description <interface.rst>`__.

The counters were added to the routed top of release 1.2 as a functional ECO. Their 16
flops are scan flops on the top's ``core_clk`` chain of scan port bit 36.


Capture and trace
=================

The raw capture keeps 256 consecutive cycles of the 768-bit raw word after the FIFOs.
Lane i's ``raw_data`` is bits 96i+95 to 96i of that word. A clock-gated staging register
writes it into twelve ``capture_ram`` instances (``fakeram_256x64``), with RAM j holding
bits 64j+63 to 64j, so the three RAMs of a lane pair hold exactly that pair's bits.

==========  ============================================  ===========================
State       Entered by                                    Capture RAMs
==========  ============================================  ===========================
IDLE        core reset                                    not written, AHB readable
ARMED       arm bit written in IDLE or STOPPED            not written
RUNNING     trigger while ARMED (register write, slip     written every cycle
            when enabled, FIFO flag when enabled)
STOPPED     256th write                                   not written, AHB readable
==========  ============================================  ===========================

The loop trace (``trace_ram``, ``fakeram7_256x32``) is written every cycle in a circle
while the capture is IDLE, ARMED or RUNNING, and freezes in the cycle of the capture's last
write. An arm write in STOPPED restarts the trace with the entry of its own cycle. Each
entry holds the mu issued in that cycle, the increment applied, the slip decision and the
step marker, written in the cycle the accumulator register issues that mu.

Both RAMs are single-port, so AHB reads of a capture RAM are admitted only in IDLE or
STOPPED and reads of the trace RAM only in STOPPED. Any other RAM read gets ERROR and never
stalls the bus. A trigger acts only in ARMED, where every RAM read is refused, so a trigger
never meets an admitted read.


Floorplan
=========

The outline follows from the cell estimates and is revised after the first synthesis.

Size
----

The lane was planned at 27,000 cells and synthesizes to 26,886. The top was planned at
15,000 cells with the two transmit stages, and synthesizes to 10,737 with its 13 SRAMs and
8 lanes, so its planned size is 10,700 cells: 4,096 flip-flops, 14 clock gates and about
6,600 logic cells. The flip-flops are made up as below. Synthesis flattens the top, so its
logic cells are counted as a whole.

==============================================  =========
Flip-flops                                      Count
==============================================  =========
transmit stages (``u_tx_pipeline``)             1,536
equalizer outputs (``u_eq_output``)             911
capture staging and control (``u_capture``)     806
lane boundary pipelines (``g_converter``)       276
error sum (``u_error_sum``)                     165
loop filter and accumulator                     107
AHB slave, bridge and control registers         186
alignment, start, trace and resets              109
total                                           4,096
==============================================  =========

The placed cells per class, with the clock tree, repair and hold buffers, port buffers and
taps, are counted from the final layouts by ``make cell-classes`` into
`the cell classes <cell_classes.rst>`__.

Lane
----

A lane of about 27,000 cells, the 16-entry FIFO included, needs 4,000 to 4,800 um2 of
cell area in ASAP7. At the starting utilization of 58% that is 6,900 to 8,300 um2, so the
lane is about 100 x 80 um (8,000 um2). It routes up to M6.

==================================================  ===========================
Pins                                                Edge
==================================================  ===========================
``adc_data``, ``lane_clk``, ``lane_rst_n``          south, facing the ADC macro
``fd_``, ``err_``, ``smp_``, ``raw_``, ``ctl_``,    north, ``core_clk`` mid-way
``stat_``, ``core_clk``, ``core_rst_n``, scan
``bnd_raw_out``, ``bnd_smp_in``, ``bnd_par_in``     west
``bnd_raw_in``, ``bnd_smp_out``, ``bnd_par_out``    east
==================================================  ===========================

The capture flops sit in a row along the south pins and the FIFO just north of them. The
sixteen columns follow west to east in sample order, and the detector and error sum lie at
the north edge beside the ``fd_`` and ``err_`` pins.

Top
---

The eight lanes sit in one row on the south edge, ``u_lane0`` to ``u_lane7`` from west to
east, with 12 um channels. Eight lanes of 100 um and seven channels take 884 um, so the die
is about 900 um wide with its margins. The height is the stack below, from south to north.

==========================================  ======
Band                                        Height
==========================================  ======
margin                                      5 um
port buffer strip                           3.2 um
lane row                                    82 um
channel                                     12 um
SRAM row                                    42 um
transmit corridor, free of macros           30 um
output register strip                       25 um
margin                                      5 um
total                                       205 um
==========================================  ======

The die is therefore about 904 x 205 um. Each ADC, lane clock and lane reset port has a
buffer in the strip under the lanes, straight under the lane pin it drives, so that the
data and the clock of a lane take the same short way and the window at the pins holds.
Rows and taps keep 2 um from the lanes, so the strip is 2 um of halo over 1.1 um of rows.
The top's M5 straps end 1 um short of the lanes' south edge, which leaves room for the
wire of an ADC pin that a strap meets. The three capture RAMs of each lane pair sit
directly above that pair. The trace RAM and the loop logic (error sum, loop filter,
accumulator) sit at the centre just north of lanes 3 and 4. Each lane's 112 samples rise
to output registers in the north strip above that lane. The top routes up to M7, the
channels between macros are plain and at most 12 um wide, and M8 and M9 carry power.

The transmit corridor is needed because the RAMs block M1 to M4, M7 runs vertically and M8
carries power. Over a 42 um RAM only M6 remains, with 42 / 0.064 = 656 tracks for 768
bits. The 30 um corridor adds 625 M4 tracks and 468 M6 tracks. The transmit pins are
spread over about 70 um of the west and east edges on M4 and M6. The first register
stage sits about a third of the way across and the second about two thirds.

Each stage of the bus has planned repeaters: one beside each pin, and the rest evenly
spaced at most 150 um apart, or 100 um on the input stage. Unrepeated, 300 um of M4 from the
port's BUFx2 reaches about 660 ps of slew at SS against the 320 ps limit, and one repeater
brings it to about 155 ps at 270 ps of delay, inside the input stage's 294 ps. The input
stage gets the closer pitch for hold, since its input delay counts from the early clock of a
register near the mean arrival while its own register takes the late clock, about 80 ps
later at SS. An input rises beside its pin into the corridor and an output leaves the
corridor beside its pin, so that the bus stays out of the SRAM row, where the clock trunks
cross it.

Port sides of the top are given in `the interface description <interface.rst>`__.


Clocking
========

``core_clk`` has at most 100 ps of skew across both levels and 600 ps of insertion. The
insertion is split as at most 370 ps from the ``core_clk`` port to the lanes'
``core_clk`` pins and at most 230 ps inside a lane. The port sits at the south centre
between lanes 3 and 4, the top's trunk runs along the channel above the lane row, and both
levels build the tree on M5 and above with strong LVT buffers. The top balances against
the clock latency in the lane's timing views, so the top's share is the total less the
lane's insertion.

The split follows the lane's measured tree. Its registers are clocked 206 ps after its
``core_clk`` pin at SS, and its slow timing view gives 197 to 227 ps over the view's slew
range, against 250 ps planned. The planned split of 350 and 250 ps left the top 2.4 ps at
the lane pins (347.6 ps at SS) while the lane kept 44 ps. With 370 and 230 ps each level
keeps at least 20 ps, and the total stays 600 ps. The figures come from the project's own
clock check on the release run of commit 698673e.

The SRAM clock pins hang on the register tree, each through its own buffer a few levels
above the leaf next to it, so that the SRAM is clocked at least 50 ps ahead of the
registers that write it at FF. The SRAMs ask 50 ps of hold at every corner, and on a leaf
level with their writers they took about 800 data pins of hold buffers. The writes into
the SRAMs have over 180 ps of setup slack at SS, so the lead costs no setup. The SRAMs are
not registers of the skew and insertion figures above.

In shift mode the top's registers take ``scan_clk`` through the ``core_clk`` mux and tree,
while each lane clocks its registers from its own ``scan_clk`` pin. Those pins are fed
through copies of the ``core_clk`` branches that lead to the lanes' ``core_clk`` pins,
with delay buffers at their root, so that the lanes and the top shift on nearly the same
edge. Fed straight from the port, the lanes launched 1.5 ns ahead of the top's registers
at SS and missed hold on every path into the top.

``scan_clk`` enters on the west edge and runs as one long net to the ``core_clk`` and
``hclk`` muxes. A clock buffer beside each mux drives its scan inputs and, at the
``core_clk`` mux, the root of the copies. Without it the slow edge of the long net made the
``core_clk`` mux take 260 ps in shift at FF, with its two scan arcs 190 ps apart, and the
lanes then shifted 110 ps earlier than the copies were set for. Delay buffers ahead of the
``hclk`` mux's scan buffer bring the ``hclk`` registers to within 10 ps of the ``core_clk``
registers in shift, averaged over SS and FF.

``lane_clk`` has at most 350 ps of insertion inside the lane. The capture row hangs on an
early branch, so that clock arrival minus data arrival at the capture flops is near zero.
Both edges of the 350 ps window then keep about 290 ps of slack at SS, after 30 ps of
uncertainty and the flop's own setup or hold time. Across a lane's capture flops the spread
of data arrival minus clock arrival is at most 80 ps. Note that the early branch makes the
path from the capture row into the FIFO a hold path with up to the tree's insertion as
skew, which the hold repair must cover.


Power
=====

The lane grid has M1 and M2 rails with straps on M5 and M6. The top has M8 and M9 straps
fed from a bump array on M9, and the lanes and SRAMs join them through via stacks. The
top's rows draw from M1 and M2 rails and a pair of M5 straps every 5.4 um, dense enough for
the transmit bus's register stages, which draw up to 1 mW in a 10 um square. The
static IR drop is at most 3% per rail in total. A lane's drop adds to the top's drop at
its via stacks, so the limit is shared as 2% for the top and 1% for a lane. The analysis
takes 3 mW for each SRAM, 39 mW for all thirteen. Where the workload's Liberty power of an
SRAM is lower, the top's sign-off configuration adds the difference.

Power is measured at TT over a window of sustained traffic in each level's own workload
run, so that the lane and the top are judged on the same basis. The lane's window runs
from 50 to 340 ns. The lane leaves reset at its 13th word, and its output is compared with
the model from about 45 ns to 344 ns. The top's window runs from 170 to 460 ns, from just
after ``eq_valid`` rises at 167 ns to the last compared word at 466 ns. Every lane is out
of reset and the case's data flows through the whole window at both levels.


Scan
====

Every flop is scanned except the flops of the two reset synchronizers, which
``scan_mode`` bypasses so that reset stays inactive during shift. Each chain stays inside
one clock domain and one level, so no lockup latch is needed and no chain crosses a
partition boundary. The chains are stitched by location in the layout, and the RTL ties
``scan_out`` low. ``scan_en`` gets its own buffer tree at both levels. The clock gates are
the kit's integrated clock gate behind ``clock_gate``, with the test enable on
``scan_en``. They gate each FIFO entry, the capture staging register, the trace and the
control registers.

==================  ==================  ================================
Top scan port bits  Level               Chain
==================  ==================  ================================
4i                  lane i              ``lane_clk`` chain
4i+3 to 4i+1        lane i              three ``core_clk`` chains
38 to 32            top                 seven ``core_clk`` chains
39                  top                 ``hclk`` chain
==================  ==================  ================================

A lane's ``lane_clk`` chain holds 1,648 flops and its ``core_clk`` chains 1,162, 1,156 and
1,156. The top's own ``core_clk`` chains on bits 32 to 38 hold 574, 575, 574, 575, 592, 575
and 576 flops and its ``hclk`` chain 74. Bit 36 holds 17 more flops than in release 1.2,
the slip counters and ``lane_status_reset_n``, which the top's ECO added.

The lane's own ``scan_in[0]`` and ``scan_out[0]`` carry its ``lane_clk`` chain and bits 3
to 1 its ``core_clk`` chains.


Port budgets
============

Port budgets count from the mean clock arrival at the port registers, so the clock
latency of a port register cancels. The transmit output path, for example, has
1000 - 550 - 30 = 420 ps for clock-to-output and wire, which covers a register about
300 um from the pins. The second transmit stage at two thirds of the 900 um die is at that
distance from the east edge, and the first stage is at the same distance from the west
edge.

The top's budgets are listed in `the interface description <interface.rst>`__. The lane's
core-side port budgets, which share each top-level cycle between the lane and the top, are
derived in `the timing budgets <timing_budgets.rst>`__.


References
==========

* Master's thesis on the evaluation of symbol timing recovery algorithms for fiber optic
  communication, section 3.2.3 (Gardner algorithm), section 3.3.2 (cubic interpolation)
  and chapter 4 (fixed-point conversion and word length).
