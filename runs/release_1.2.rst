Release 1.2
===========

Release 1.2 is commit ``90378f6``. It keeps the RTL and the lane's layout of release 1.1
(commit ``1c5ff61``), times the scan capture cycle at both levels, makes the lane's own
testbench the lane level's sign-off bench, and changes the top's setup repair on the global
routes. The records of the work are ``runs/capture_mode_1.rst`` (the capture mode),
``runs/lane_bench.rst`` (the lane's bench), ``runs/setup_paths.rst`` (the top's worst setup
paths and the repair) and ``runs/lane_power_1.rst`` (why the lane's power figure rose).

Changes
-------

- ``constraints/tr_lane_capture.sdc`` and ``constraints/cottontail_tr_capture.sdc`` time a
  capture cycle (``scan_mode`` high, ``scan_en`` low), and both sign-off configurations and
  the flat timing check have the mode. The flat check also tables the arrival of
  ``scan_clk`` at every register in capture, grouped by its functional clock.
- The lane testbench is the bench of ``designs/tr_lane.json``, with ten runs at the lane's
  ports, and the lane has no extra bench.
- The top's first setup repair on the global routes sizes cells up only, at their own
  threshold voltage (``flow/cottontail_tr/route.tcl``).
- The timing sessions share their library reading and summary (``checks/session.tcl``), and
  both levels write their timing models through ``flow/timing_model.tcl``.
- The scan shift check prints no simulator command line.

The design's margins are unchanged: the specification's clock uncertainty, OCV, derates,
port budgets and SRAM derate, and the lane's 10 ps hold repair margin. No buffer was added
for capture.

Record and release runs
-----------------------

The figures in ``runs/signoff.csv`` (commit ``11ed4b1``) come from a whole lane sign-off with
the record option on the lane's layout, and from the top's sign-off with the record option on
the layout of the new repair, all checks but the bench's, DRC and goals, with power and levels
recorded again once the lane's power had changed (``runs/lane_power_1.rst``).

A clean clone of ``90378f6``, with ``build/`` a link to an empty folder, then ran one
``make signoff`` with the release bars, uninterrupted::

    taskset -c 0-9 make signoff THREADS=8 CORES=0-9 SIGNOFF_OPTIONS=--release

The make was held to ten processors, so ``nproc`` gave each sign-off run ten workers.

============================  ========  ========  ========  =====================================
Step                          Started   Ended     Time      Result
============================  ========  ========  ========  =====================================
build, both levels to GDS     17:52:28  18:01:46  9 min     passed
lane sign-off                 18:01:46  18:17:09  15 min    SIGNOFF PASS, 28 checks passed
top sign-off                  18:17:09  19:21:25  64 min    SIGNOFF PASS, 31 checks passed
own checks                    19:21:25  19:31:57  11 min    PASS, 7 of 7 checks
============================  ========  ========  ========  =====================================

Times are UTC on 2026-12-21: the start of the make, the stamps that ``make signoff`` writes
into its log, and the time of its last line. The whole make took 1 h 40 min. The top's DRC
check, its longest, passed 3,848 s after the top's run started. The build shared the machine
with the continuous integration's run on five other processors. An earlier start of the same
make was stopped in the lane's sign-off by mistake and started again from an empty folder.
The log's sign-off lines and the checks' verdicts are in ``runs/release_1.2_signoff.txt``,
and the own checks' output in ``runs/checks_5.txt``.

The release run built the lane's final DEF byte for byte as release 1.1 did, and the top's as
run B1 of ``runs/setup_paths.rst`` (the same SHA-256). Both levels' record checks passed, with
15 and 17 items. The lane's mutant check, now on its own bench, caught 30 of 30 and 20 of 20,
mutant 106 among them. The top's caught 29 of 30 and 19 of 20, with survivors 28 and 102 as
before.

Capture mode
------------

==============================  =====================  =====================  =====================
Figure                          tr_lane                cottontail_tr          flat, both levels
==============================  =====================  =====================  =====================
setup slack, SS                 +4,726.5 ps            +1,952.9 ps            +1,952.9 ps
setup slack, FF                 +4,844.7 ps            +1,529.2 ps            +1,529.2 ps
hold slack, SS                  +27.0 ps               +32.9 ps               +27.0 ps
hold slack, FF                  +9.3 ps                +2.4 ps                +2.4 ps
buffers added for capture       none                   none
==============================  =====================  =====================  =====================

The figures of capture equal those of shift at each level and corner, because the scan flop
keeps its checks on ``D`` in shift as well (``runs/capture_mode_1.rst``). The worst hold path at
the top in both test modes and in functional mode at FF is the same scan link
(``u_error_sum.landed[110]`` to ``landed[129]``). The arrival of ``scan_clk`` in capture spread
over 411.9 ps at SS and 242.7 ps at FF across all branches, against 414.0 and 244.2 ps on
release 1.1's layouts. In functional mode, the crossings' ``set_max_delay`` bounds keep
+392.7 ps at the top (``u_ahb_slave.request_address[14]`` to ``u_bridge.access_address[14]``)
and +614.6 ps in the lane (``u_fifo.g_entry[3].data[91]`` to ``u_fifo.rd_data[91]``), at SS.

Before and after
----------------

From ``make cell-classes`` on the release run's final layouts (``doc/cell_classes.rst``),
fill, decap and taps aside. Capture added no cell. The five further hold buffers of the top
stand on AHB nets, where the hold repair on the global routes starts from the new setup
repair's sizes.

==================================  ============  ============  ============  ============
Class                               Lane, 1.1     Lane, 1.2     Top, 1.1      Top, 1.2
==================================  ============  ============  ============  ============
logic and registers                 26,893        26,893        10,825        10,825
clock tree buffers                  191           191           296           296
repair buffers                      223           223           6,177         6,177
transmit repeaters                  0             0             5,624         5,624
hold buffers                        415           415           61            66
port buffers                        420           420           870           870
cells                               28,142        28,142        23,853        23,858
==================================  ============  ============  ============  ============

The whole design places 248,994 cells (target at most 250,000).

Sign-off and own checks
-----------------------

=====================  ==========================  ==========================
Figure                 tr_lane                     cottontail_tr
=====================  ==========================  ==========================
setup slack            +13.4 ps (1.1: +13.4)       +35.9 ps (1.1: +32.6)
hold slack             +9.3 ps (1.1: +9.3)         +2.4 ps (1.1: +4.8)
power in the workload  19.7 mW (1.1: 16.3)         231.2 mW (1.1: 204.0)
IR drop, VDD           0.34% (1.1: 0.32%)          1.29% (1.1: 1.30%)
IR drop, VSS           0.37% (1.1: 0.36%)          1.30% (1.1: 1.12%)
cell area              4,725 um2                   3,302 um2 (1.1: 3,268)
die area               8,305 um2                   185,049 um2
coverage               100% and 100% (own bench)   100% and 99.4%
=====================  ==========================  ==========================

The lane's power rose with its bench alone, on the same layout, and the top's because it
counts each lane at that figure (``runs/lane_power_1.rst``). Both are above the release's
power targets of 16.6 and 208.7 mW, which were set on the top's workload run.

The own checks: flat timing setup +13.4 ps and hold +2.4 ps in every mode, ``core_clk`` skew
49.1 ps and insertion 522.9 ps at SS (304.9 ps from the port to the lanes' pins against 370,
218.2 ps inside a lane against 230), ``lane_clk`` insertion at most 249.2 ps, capture spread
3.4 ps with at least 227.1 ps of window slack, SLVT 10.43% in the lane, 16.59% at the top
and 11.02% overall, utilization 59.7% in the lane, and every scan chain of both levels (4 and
40) shifting its length. The top timed with the lane's models gave the flat worst setup in
shift and capture at both corners and the flat worst hold at FF in every mode. Elsewhere it
read more than flat timing, whose worst paths there lie inside a lane: setup +36.6 ps against
+13.4 ps at SS in functional mode, and hold +32.9 ps against +27.0 ps at SS
(``runs/handoff_3.txt``).

Not checked
-----------

The second draw of DRC windows ran on the same DEFs, streamed to GDS in another build
(``runs/drc_seed_4.txt``). No test pattern was simulated in capture.
