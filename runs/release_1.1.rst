Release 1.1
===========

Release 1.1 is commit ``1c5ff61``. It keeps the design, constraints and testbench of release
1.0.1 (commit ``cfb75e9``) and takes repair and hold buffers out of both levels at their
causes. The records of the work are ``runs/lane_buffers_1.rst`` (the lane's hold and repair
buffers), ``runs/top_buffers_1.rst`` and ``runs/top_buffers_2.rst`` (the top's, and its IR
drop) and ``runs/top_transmit_1.rst`` (the transmit bus's planned repeaters).

Changes of the flow
-------------------

- Scan chains are stitched one clock branch at a time (``flow/tr_lane/scan.tcl``, both
  levels).
- Hold repair may use the RVT delay cells ``HB1xp67`` to ``HB4xp67``, barred again for every
  other repair (``repair_hold``, ``flow/common.tcl``).
- The repairs on the global routes and on the routed database pad only the ends that miss
  the hold margin, at both levels; the top repairs hold after the tree to 0 ps and on the
  routed database to 6 ps.
- Both levels estimate wires from the extraction rules from the placement on, and neither
  level's timed global placement keeps its own repairs.
- The transmit bus gets planned repeaters at most 150 um apart (100 um on the input stage),
  and the other repairs stay off its nets; SRAM clocks that climb far to a branch join it
  through a tap buffer, and each clock mux's scan inputs are joined on one net.
- The top's M5 straps repeat every 5.4 um instead of 10.8 um, against the IR drop beside
  the transmit register stages.
- Every input port of the top that has no kept buffer gets its own.

The design's margins are unchanged: the specification's clock uncertainty, OCV, derates,
port budgets and SRAM derate, and the lane's 10 ps hold repair margin.

Record run
----------

A clean clone of commit ``f451879``, whose layouts the release keeps, ran
``make signoff THREADS=8 CORES=0-9 SIGNOFF_JOBS=10 SIGNOFF_OPTIONS=--record`` under
``taskset -c 0-9`` from 10:47 to 12:39 UTC. ``tr_lane`` gave SIGNOFF PASS with 27 checks,
``cottontail_tr`` SIGNOFF PASS with 30, the own checks passed, and ``runs/signoff.csv``
was written anew and committed as ``1c5ff61``.

Release run
-----------

A clean clone of ``1c5ff61``, with ``build/`` a link to an empty folder, ran one
``make signoff`` with the release bars, uninterrupted::

    taskset -c 0-9 make signoff THREADS=8 CORES=0-9 SIGNOFF_OPTIONS=--release

The make was held to ten processors, so ``nproc`` gave each sign-off run ten workers.

============================  ========  ========  ========  =====================================
Step                          Started   Ended     Time      Result
============================  ========  ========  ========  =====================================
build, both levels to GDS     12:27:16  12:43:07  16 min    passed
lane sign-off                 12:43:07  13:02:25  19 min    SIGNOFF PASS, 28 checks passed
top sign-off                  13:02:25  14:16:18  74 min    SIGNOFF PASS, 31 checks passed
own checks                    14:16:18  14:27:50  12 min    PASS, 7 of 7 checks
============================  ========  ========  ========  =====================================

Times are UTC on 2026-12-21: the start of the make, the stamps that ``make signoff`` writes
into its log, and the time of its last line. The whole make took 2 h 1 min. The build shared
its ten processors with the record run's own checks for its first 12 minutes, and the
record run's build had taken 8 minutes. The top's DRC check, its longest, passed 4,426 s
after the top's run started. The log's sign-off lines and the checks' verdicts are in
``runs/release_1.1_signoff.txt``, and the own checks' output in ``runs/checks_4.txt``.

The release run rebuilt the layouts of the record run byte for byte (the same SHA-256 of
each level's final DEF), and both levels' record checks passed with 17 of 17 items. The
lane's mutant check passed with one control survivor, 106 (``rtl/tr_lane.v``, line 133),
and the top's with survivors 28 and 102, as in release 1.0.1.

Before and after
----------------

From ``make cell-classes`` on the release run's final layouts (``doc/cell_classes.rst``)
and on those of release 1.0.1, fill, decap and taps aside:

==================================  ============  ============  ============  ============
Class                               Lane, 1.0     Lane, 1.1     Top, 1.0      Top, 1.1
==================================  ============  ============  ============  ============
logic and registers                 26,800        26,893        10,757        10,825
clock tree buffers                  184           191           355           296
repair buffers                      1,374         223           19,849        6,177
transmit repeaters                  0             0             0             5,624
hold buffers                        1,883         415           2,629         61
port buffers                        420           420           834           870
cells                               30,661        28,142        34,424        23,853
==================================  ============  ============  ============  ============

The whole design places 248,989 cells against 279,712 (target at most 250,000). Its hold
buffers fell from 17,693 to 3,381 and its repair buffers from 30,841 to 7,961, besides the
5,624 repeaters.

The top's buffers by net group:

=======================  ============  ============  ============  ============
Group                    Repair, 1.0   Repair, 1.1   Hold, 1.0     Hold, 1.1
=======================  ============  ============  ============  ============
transmit                 11,822        0             0             0
capture                  2,103         1,685         1,134         0
equalizer                1,938         1,420         457           0
other groups             3,986         3,072         1,038         61
=======================  ============  ============  ============  ============

The transmit group also holds the 5,624 planned repeaters.

Sign-off and own checks
-----------------------

=====================  =====================  =====================
Figure                 tr_lane                cottontail_tr
=====================  =====================  =====================
setup slack            +13.4 ps (1.0: +18.0)  +32.6 ps (1.0: +51.7)
hold slack             +9.3 ps (1.0: +12.5)   +4.8 ps (1.0: +10.9)
power in the workload  16.3 mW (1.0: 16.6)    204.0 mW (1.0: 208.7)
IR drop, VDD           0.32% (1.0: 0.31%)     1.30% (1.0: 1.56%)
IR drop, VSS           0.36% (1.0: 0.30%)     1.12% (1.0: 1.45%)
cell area              4,725 um2 (1.0: 4,899) 3,268 um2 (1.0: 4,028)
die area               8,305 um2              185,049 um2
=====================  =====================  =====================

The own checks: flat timing setup +13.4 ps and hold +4.8 ps, ``core_clk`` skew 47.0 ps and
insertion 521.9 ps at SS (304.0 ps from the port to the lanes' pins against 370, 218.2 ps
inside a lane against 230), ``lane_clk`` insertion at most 249.2 ps, capture spread 3.4 ps
with at least 227.1 ps of window slack, SLVT 10.43% in the lane, 19.79% at the top and
11.32% overall, utilization 59.7% in the lane, and every scan chain of both levels (4 and
40) shifting its length.
