ECO 1: slip counters in the top
================================

Release 1.3 adds the ``SLIPS`` register to the routed top of release 1.2 as a functional
ECO. The lane is not touched, and the RTL, testbench, cases and constraints of release
1.2 stay as released, so that ``make`` still rebuilds release 1.2's databases. The change
is a set of patches in ``eco/``, which ``make`` applies to a copy under
``build/cottontail_tr_eco/source/``.

Plan
----

Function
~~~~~~~~

``SLIPS`` is a new register in the core domain. Bits [7:0] count the accumulator's skips
and bits [15:8] its stuffs, each count stops at 255, and bits [31:16] read as zero. A write
of any value clears both counts, and a core reset clears them too. ``hresetn`` alone leaves
them as they are.

The register sits at 0x0024. The address 0x0020 that was first proposed for it has held
``CAPTURE_PTR`` since release 1.0, and moving that register would break software and the
released testbench, which reads it there.

Both counts take the ``skip`` and ``stuff`` outputs of the accumulator register
(``u_accumulator``), which are high for one core cycle for each slip issued and are never
high together. Slips in consecutive cycles are each counted. The counters run on the free-running ``core_clk``, not behind the
control registers' clock gate.

Timing of a read and of a write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An AHB access reaches the core as two cycles, ``access_valid`` (cycle A) and
``access_second`` (cycle A + 1). A slip issued in cycle n is counted at the end of cycle n.

- A read returns the counts at the end of cycle A, that is every slip issued up to and
  including cycle A.
- A write clears the counts at the end of cycle A. A slip issued in cycle A itself is
  counted after the clear, so that direction's count reads 1 afterwards and the other
  reads 0. Slips issued before cycle A are lost with the clear.
- A count at 255 stays at 255 until a write or a core reset. A write in the cycle of a
  slip at 255 gives 1.

Bus side
~~~~~~~~

The AHB slave (``ahb_slave``, ``hclk`` domain) decodes register indices 0 to 8 today and
answers any other register address with ERROR, and refuses writes to 0x0000, 0x0010 and
0x0018 to 0x0020. Its read-only test is ``index >= 6``, which would also refuse writes to
index 9, so the patch bounds it to indices 6 to 8 and widens the register space to index
9. Nothing else in the slave or the bridge changes, so a ``SLIPS`` access takes the
same handshake, wait states and reset rules as every other register.

Registers whose next state changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- new: ``u_registers.skip_count[7:0]`` and ``u_registers.stuff_count[7:0]``
- ``u_registers.result_data[15:0]``, whose read multiplexer gains index 9
  (bits 31 to 16 read zero for index 9, as for any unused index before)
- ``u_ahb_slave.state[1]`` and ``u_ahb_slave.hresp``, whose legality decode now admits
  index 9

The sign-off equivalence check of the ECO level compares every register of the final
netlist with the resynthesized patched RTL, so a register left off this list fails there.

Scan
~~~~

The 16 new flops are scan flops, clocked by ``core_clk``. They join the top-level
``core_clk`` chain that passes nearest to them, after a flop of that chain, so no chain
crosses a domain and none ends on a synchronizer. That chain grows by 16 flops, and the
documents give its new length. ``scan_en`` reaches them from the nearest net of its buffer
tree.

ECO steps
~~~~~~~~~

The steps below take the review's findings E3 to E10 (`the design review <../doc/design_review.rst>`__).

1. ``make`` copies ``rtl/``, ``tb/``, ``tests/cases/``, ``model/`` and ``design.json`` to
   ``build/cottontail_tr_eco/source/`` and applies the patches in ``eco/`` there.
2. Synthesis runs on the patched copy with the top's script and constraints.
3. ``flow/cottontail_tr_eco/cones.py`` takes the fan-in cone of the D input of every
   register in ``flow/cottontail_tr_eco/registers.txt`` from the new netlist, back to
   register outputs, ports, macro pins and the outputs of the kept synchronizer modules.
   Cone inputs join the database through the register, port buffer, macro pin or the cell
   inside the synchronizer that drives them. New flops are added as scan flops under their
   synthesized names.
4. ``edit.tcl`` opens the top's routed database as ``make`` rebuilds it
   (``build/cottontail_tr/final/cottontail_tr.odb``), removes the fill, adds the cones,
   moves each changed register's D pin to its new cone, and deletes the old cones' cells
   once none of their outputs has a load.
5. It places the new cells at the centroid of their placed pins, with every start cell
   locked, and legalizes them alone.
6. It hangs each new flop on a nearby leaf of the ungated ``core_clk`` tree whose sinks are
   all flops, and stitches the new flops into the nearest top-level ``core_clk`` chain,
   between two of its ungated flops and never after a synchronizer's first stage.
7. It repairs the touched nets for slew, capacitance, setup and hold, with every other net
   don't-touch and every start cell locked.
8. ``route.tcl`` removes the touched nets' wires in an incremental global route, repairs
   what the global routes miss, routes in detail up to M7, extracts, times every mode at
   SS and FF and repairs again where anything misses, then fills, checks and writes the
   database, DEF, netlist, SPEF and SDC in ``build/cottontail_tr_eco/final/``. The GDS is
   merged as the base top's.

Of the slave's registers only ``state[1]`` and ``hresp`` change their next state. The other
state bits and ``hreadyout`` take the same value whether a transfer is admitted or
refused, so they are not in the register list.

The ECO level has its own sign-off configuration, ``signoff/cottontail_tr_eco.toml``,
with the same limits and bumps. Its ``[frozen]`` table starts from the base top's final
DEF and keeps ports, pins, pin order, outline, clock tree and placement, and M8 and M9.
Its exceptions are the removed gates and the new clock sinks. Its own goals are
``cells_moved`` of 0, ``cells_added`` at most twice the estimate below, and power on the
top's window at most 1% above the base top's.

Estimate
--------

The cones of the changed registers hold about 510 cells: the 16 counter flops and about 60
gates for their increment and clear, the read multiplexer of ``result_data[15:0]``, which has
406 gates in the released synthesized netlist, and about 30 gates of the slave's decode. The
old multiplexer carries about 750 buffers and inverters in the released layout, most of them
hold padding on the SRAMs' read data, and the new one needs about as many. The estimate is
therefore 1,300 added cells, and the ECO level's goal allows 2,600.

This estimate was written after the ECO stage's first runs during development, which had
counted 894 and 933 added cells. It rests on the counts above, which were known before
those runs, but it was not written down before them.

Run
---

The ECO stages ran in ``make`` at 8 threads (``THREADS=8``) on the base top that the release
build of release 1.2 had made, whose final DEF ``make`` rebuilds byte for byte. The patched
RTL synthesizes to the same netlist at 4 and at 8 threads, and a second run of both stages
at 8 threads gave the same final DEF (SHA-256 ``4cbd30f9...``). The sign-off figures are
from ``signoff run signoff/cottontail_tr_eco.toml`` with every check but the testbench
checks, DRC and LVS on that layout.

Cone inputs: 400 macro pins, 120 registers, 23 port buffers and 3 outputs of the kept
synchronizer module. The new chain link runs from ``u_loop_filter.freq_err[0]`` through the
16 counter flops to ``u_loop_filter.freq_err[14]``, and chain 35 now holds 591 flops. The
new flops hang on the ungated leaves ``clknet_leaf_64``, ``99``, ``101`` and ``102``.

=================================  ==========
Figure                             ECO
=================================  ==========
cells added, in the cones          550 (534 gates and 16 flops)
cells added by repair, edit stage  17
cells added by repair, routing     366
cells added, sign-off              933
cells removed, sign-off            1,130 (the old cones, most of them buffers)
start cells resized or moved       0 and 0 (sign-off ``cells_resized``, ``cells_moved``)
resizes of new cells by repair     344
nets touched by the ECO            1,668
nets rerouted, sign-off            3,396
router and antenna violations      0 and 0
edit stage, routing stage          42.4 s and 115.7 s (with 10.7 s of cone tracing)
=================================  ==========

The router moved wires of about 1,700 nets that the ECO did not touch, as it does around
any rerouted net. The frozen check keeps M8 and M9, which carry only the supply straps,
and those stayed as they were.

Slack, worst of every mode, in ps:

=========================  ==========  =========  ==========  =========
Run                        Setup SS    Setup FF   Hold SS     Hold FF
=========================  ==========  =========  ==========  =========
base, flow's own timing    +45.5       +176.8     +37.6       +7.1
ECO, after the edit        -2.5        +173.3     +37.6       +7.1
ECO, global routes         -69.9       +144.6     +37.6       +7.1
ECO, routed and repaired   +45.8       +177.6     +38.0       +7.4
base, sign-off             +35.9                              +2.4
ECO, sign-off              +37.6       +182.8     +33.7       +2.8
=========================  ==========  =========  ==========  =========

The flow's timing is that of the stages' own sessions on estimated or extracted wires.
Sign-off's worst hold in both tops is the ``u_error_sum`` scan link of
``runs/hold_link_1.rst``, which the ECO does not touch. The read multiplexer first read
-99 ps on placement estimates and -118 ps after routing, because the old cones took the
released layout's long-wire buffers with them. The route stage therefore repairs on the
global routes and again on the extracted wires before it fills.

Power on the top's window, at TT, from the sign-off power check with each lane at 20.59 mW:

==========  =========  =========  =========  =========  =========
Top         Internal   Switching  Leakage    Clock      Total
==========  =========  =========  =========  =========  =========
base        47.430     24.414     1.722      3.269      240.68
ECO         47.453     24.498     1.729      3.277      240.80
==========  =========  =========  =========  =========  =========

The internal, switching, leakage and clock columns are the top's own cells and SRAMs, and
the totals add the eight lanes. The ECO adds 0.12 mW (0.05%), inside the goal of 1%.

The equivalence check proved the ECO's final netlist equal to the resynthesized patched
RTL (``equiv``). The check against the patched RTL (``rtl``) passed with 18 of its 16,222
compare points, in the error sum, resting on 20,000 random cycles. The frozen check passed with no start cell moved or resized.
