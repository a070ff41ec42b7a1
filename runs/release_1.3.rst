Release 1.3
===========

Release 1.3 is commit ``3063f14``, with the make fix of ``7c8b7e6`` and the documents and
records after it. It adds the ``SLIPS`` register to the routed top of release 1.2 as a
functional ECO, and measures power over a window of sustained traffic at both levels. The
records of the work are ``runs/power_basis_1.rst`` (power on one basis),
``runs/eco_1.rst`` (the ECO's plan, estimate and run) and ``runs/hold_link_1.rst`` (why the
base top's worst hold moved in release 1.2).

Changes
-------

- Both sign-off configurations take power from a window of their workload run
  (``power.from_ns``, ``power.to_ns``).
- ``eco/`` holds the RTL, testbench and model patches of the ``SLIPS`` register, and
  ``flow/cottontail_tr_eco.mk`` with ``flow/cottontail_tr_eco/`` builds the ECO top from the
  base top's routed database. ``signoff/cottontail_tr_eco.toml`` signs it off.
- ``make signoff`` builds the lane, the base top and the ECO top, signs off the lane, then
  both tops side by side, and runs the own checks and the four-state check on the ECO top.
  The hand-off views, pictures and cell classes come from the ECO top.
- The RTL, testbench, cases, constraints and flow scripts of release 1.2 are unchanged, and
  ``make`` rebuilds release 1.2's final DEFs byte for byte.

Record and release runs
-----------------------

The figures in ``runs/signoff.csv`` (commit ``3063f14``) come from a whole lane sign-off with
the record option, from the base top's power, levels and IR checks with the record option,
and from the ECO top's size, placement, routing, power, slack, constraint and exception
checks with the record option, on the layouts that the release run then rebuilt.

A clean clone of ``3063f14``, with ``build/`` a link to an empty folder, then ran::

    taskset -c 0-14 make signoff THREADS=8 CORES=0-14 SIGNOFF_JOBS=14 SIGNOFF_OPTIONS=--release

==============================  ==========  ============  ========  ==========================================
Step                            Started     Ended         Time      Result
==============================  ==========  ============  ========  ==========================================
build, three levels to GDS      23:57:45    00:09:25      12 min    passed
lane sign-off                   00:09:25    00:24:53      15 min    SIGNOFF PASS, 28 checks passed
base top sign-off               00:24:53    02:03:30      99 min    SIGNOFF PASS, 31 checks passed
ECO top sign-off in the make    00:24:53    about 00:35   11 min    stopped for memory, see below
ECO top sign-off, again         01:28:43    02:59:43      91 min    31 passed, record failed (see below)
own checks on the ECO top       02:03:30    02:18:20      15 min    PASS, 8 of 8 checks
==============================  ==========  ============  ========  ==========================================

Times are UTC, from 2026-12-21 23:57 to 2026-12-22. The base top and the ECO top ran side by
side with seven workers each. At the same time the continuous integration ran on seven
processors (23:57 to 00:22), and a second draw of the ECO top's DRC windows ran at low
priority. Memory ran out at about 00:35, and the kernel stopped the ECO top's sign-off
process, whose run had passed 11 checks by then. The make's loop found no exit status for
it and skipped it instead of failing, so the make went on with the base top and the own
checks. Commit ``7c8b7e6`` makes a missing status a failure. The second draw of DRC was
stopped at 01:28, and the ECO top's sign-off ran again, unchanged, in the same checkout and
build with eight workers, beside the base top's run::

    taskset -c 0-14 signoff run signoff/cottontail_tr_eco.toml -j 8 --release

The make's own checks read the ECO top's final netlist and parasitics from that second run,
which wrote them before the checks started.

The second run passed 31 checks, DRC and LVS among them, and its goals (no start cell moved,
933 cells added, 240.80 mW). It failed the record check alone::

    FAIL  record       14 of 15 items passed, 0 s
            fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_loop_latency_cycles, bench_samples_per_cycle
    SIGNOFF FAIL cottontail_tr_eco (not signed off): 31 passed; failed: record; not applicable: antenna, faults

The ECO top's figures had been recorded without its bench check. They were then recorded with
``signoff run signoff/cottontail_tr_eco.toml --only bench --record`` (128 samples per cycle and
a latency of 16 cycles, as in the release run), but no whole run has been made since, so the
ECO top is not signed off.

The release run built every final DEF as the record runs did: the lane's and the base top's
as release 1.2 (the same SHA-256), and the ECO top's as ``runs/eco_1.rst`` (``4cbd30f9``).
The frozen table that the ECO stage wrote equals the committed one.

Figures
-------

==============================  ======================  ======================  ======================
Figure                          tr_lane                 cottontail_tr           cottontail_tr_eco
==============================  ======================  ======================  ======================
setup slack, worst of modes     +13.4 ps (SS)           +35.9 ps (SS)           +37.6 ps (SS)
hold slack, worst of modes      +9.3 ps (FF)            +2.4 ps (FF)            +2.8 ps (FF)
capture setup, SS and FF        +4,726.5, +4,844.7 ps   +1,952.9, +1,529.2 ps   +1,954.3, +1,530.2 ps
capture hold, SS and FF         +27.0, +9.3 ps          +32.9, +2.4 ps          +33.7, +2.8 ps
power over the window, TT       20.59 mW                240.68 mW               240.80 mW
IR drop, VDD and VSS            0.34%, 0.38%            1.29%, 1.36%            1.31%, 1.36%
coverage, lines and branches    100%, 100%              100%, 99.4%             100%, 99.4%
mutants, all and control        30/30, 20/20            29/30, 19/20            29/30, 19/20
==============================  ======================  ======================  ======================

The tops' power counts each lane at the lane's 20.59 mW. The base top's figures equal
release 1.2's except power and IR drop, which now come from the window.

The own checks ran on the ECO top with the lanes (``runs/checks_6.txt``): flat setup +13.4 ps
and hold +2.8 ps over every mode, ``core_clk`` skew 49.3 ps and insertion 523.5 ps at SS
(305.5 ps to the lanes' pins, 218.2 ps inside a lane), ``lane_clk`` insertion 249.2 ps,
capture spread 3.4 ps with at least 227.1 ps of window slack, SLVT 10.4% in the lane, 18.4% at
the ECO top and 11.2% overall, 4 lane and 40 top chains that shift exactly their length, and
the four-state reset check on the patched RTL. The whole design places 248,797 cells, fill,
decap and taps aside.

Not run
-------

The second draw of DRC windows (``--seed 2``) was not run on the ECO top. The lane and the
base top passed it on the same layouts in release 1.2 (``runs/drc_seed_4.txt``). The
continuous integration was not timed on an idle machine.

