Top to GDS, second pass
=======================

The first whole sign-off run of the top (``top_route_1.rst``) left four checks failing.
This pass fixed each in the layout scripts and took the top from synthesis to GDS again
with the lane views of the same run. The scripts are those of commit ``291dab6``, and
commit ``7e3c815`` moved shared procedures into ``flow/common.tcl`` with byte-identical
databases at both levels.

Causes and fixes
----------------

Port buffers. The 784 ADC, lane clock and lane reset ports ran straight to the lane pins,
because no row lay between the die edge and the lanes. The floorplan now keeps a strip of
rows under the lanes and fixes one buffer for each port there, straight under its lane
pin. Seven AHB ports then still failed, because timing repair at global route removed the
buffers that the clock tree stage had given them. Those buffers are now kept from repair.

Router violations. The first route with the strip ended with 14 M5 spacing markers at
the lanes' south edge, each between an ADC pin's wire and a VSS strap that ended on the
lane edge at the same x. The lane's macro grid now has a 1 um halo on its south side, so
that the core's M5 straps end short of the lanes. The next route had no marker.

Shift-mode hold. With lane views that keep their scan arcs, each lane clocked its
registers in shift from a ``scan_clk`` pin fed straight from the port, 1.5 ns ahead of
the top's registers behind the ``core_clk`` mux and tree. The lanes' ``scan_clk`` pins are
now fed through copies of the ``core_clk`` branches to the lanes, with three delay buffers
at the root, and the lanes' pins lead their ``core_clk`` pins by 5.8 ps on average.

Unread inputs. The 24 unread inputs (``hburst``, ``hprot``, ``htrans[0]`` and
``hwdata[31:16]``) are listed under ``[[allow]]`` with their reasons. The clock slew item of
the first run did not come back on the new layout.

Stage figures
-------------

========================  ==========  =========  ========  ========  ======
Stage                     Setup SS    Hold (FF)  Cells     Overflow  DRC
========================  ==========  =========  ========  ========  ======
clock trees, repaired     +0.5 ps     +15.8 ps   45,493
global route              -58.6 ps    +13.3 ps   45,493    0
global route, repaired    +10.2 ps    +16.4 ps   66,980    0
final, extracted          +42.6 ps    +15.6 ps   66,980    0         0
========================  ==========  =========  ========  ========  ======

Hold is the worst of both modes. The repair on the global routes buffered 6,508 long
wires with 24,398 buffers and removed 10,342 again in its setup pass, so the top's cell
count grew by about 21,500, almost all buffers. Sign-off counts logic cells without
buffers against the specification's 30,000.

Release runs
------------

Two runs of ``make signoff`` in a clean checkout followed, with ``-j 10 --record``.

The first, on commit ``d2c89b0``, passed 28 of the top's checks and failed DRC on M6.W.2,
the 640 nm limit on the height of M6 shapes: 909 markers in the sampled windows, each the
M6 pad of an M5 to M8 via stack under a 1.8 um M8 strap. The project's scan check stopped
at a clock inverter cell inside a lane's chain, and the flat timing check read hold at
-15.6 ps in shift mode inside the lanes (see ``tools/README.rst`` for the cause).

The second, on commit ``698673e``, split the stacks into single cuts on M6. M6.W.2 was
gone, and DRC failed on V7.M7.EN.1 instead, 223 markers where an M7 to M8 array of 23
cuts at 78 nm, with no M7 enclosure of its own, stood over single M6 to M7 cuts at 156 nm.
The excerpts are ``tr_lane_signoff_2.txt`` and ``cottontail_tr_signoff_2.txt``, and the
project's checks on its layouts (flat timing in the open timer) are in ``checks_2.txt``.

=========================  ============  ============  ===========
Top figure                 Limit         Release 1     Release 2
=========================  ============  ============  ===========
setup slack                at least 0    +53.5 ps      +58.7 ps
hold slack                 at least 0    +16.0 ps      +18.3 ps
static IR drop             2%            1.63%         1.74%
DRC markers judged         0             909           223
flat hold (own check)      at least 0    -15.6 ps      +12.5 ps
=========================  ============  ============  ===========

The flat hold of release 1 is the place-and-route tool's reading, and that of release 2
the open timer's. Splitting the stacks costs drop, because each M5 to M8 crossing now has
11 cuts on V5 and V6 in place of 23.

Commit ``fa267b5`` splits V6 and V7 at the same 156 nm pitch, so that each V7 cut stands
on a V6 cut whose M7 pad encloses it. On its routed top, sign-off's DRC and IR drop checks
were run alone (``--only drc,ir``): DRC passed with no judged marker in the 383 sampled
windows, and the drop was 1.69% on VDD and 1.81% on VSS. The whole sign-off of that
commit has not been run.
