Release 1.4
===========

Release 1.4 is commit ``615830e``, with the listing script of ``6be051b`` and the documents
and records after it. It brings a second patch into the ECO top, which holds the ``FLAGS``
registers in reset until the lanes' landed FIFO flags are clear after a core reset shorter
than a cycle (``runs/eco_2.rst``), and corrects four statements of the documents and fills
four gaps in them.

Changes
-------

- ``eco/flags_reset_rtl.patch`` and ``eco/flags_reset_tb.patch``, and ``eco/series``, which
  gives the order in which ``make eco-source`` applies the patches.
- The ECO's register list gains ``u_registers.overflow_flags``, ``underflow_flags`` and the
  new ``lane_status_reset_n``, and ``signoff/cottontail_tr_eco.frozen.toml`` is the table that
  the ECO stage now writes.
- ``make signoff`` signs off the lane, then the ECO top, then the base top, each with every
  worker, in place of the two tops side by side.
- The specification, interface description and integration guide: the lone lane reset's
  distance from a common one, the ``hclk`` limit of 400 MHz, word 16 at the first start after a
  common lane reset, the bound on lane clock wander between lanes, the access cycle rule,
  when ``LOOP`` and ``STEP`` writes act, the trace after an arm, and the FIFO-flag trigger.
- The RTL, testbench, cases, constraints and flow scripts of release 1.2 are unchanged, and
  ``make`` rebuilds the lane's and the base top's final DEFs as release 1.3 did.

Record and release runs
-----------------------

The ECO top's figures in ``runs/signoff.csv`` come from its size, placement, routing,
power, slack, constraint, exception and bench checks with the record option, on the layout
that the release run then rebuilt. The lane's and the base top's figures are those of
release 1.3, whose layouts are unchanged.

A first release run of commit ``7728ab3``, with the two tops side by side, was stopped at
00:25 UTC. About five minutes into the tops' sign-off the kernel had stopped the base top's
run for memory (``Out of memory: Killed process 27170 (python3) ... anon-rss:12329236kB``),
with nothing else running on the machine. Commit ``615830e`` makes the tops run one after
the other, and a clean clone of it, with ``build/`` a link to an empty folder, then ran::

    taskset -c 0-14 make signoff THREADS=8 CORES=0-14 SIGNOFF_JOBS=14 SIGNOFF_OPTIONS=--release

==============================  ==========  ==========  ========  ==========================================
Step                            Started     Ended       Time      Result
==============================  ==========  ==========  ========  ==========================================
build, three levels to GDS      00:23:12    00:28:35    5 min     passed
lane sign-off                   00:28:35    00:36:05    8 min     SIGNOFF PASS, 28 checks passed
ECO top sign-off                00:36:05    00:59:08    23 min    SIGNOFF PASS, 32 checks passed
base top sign-off               00:59:08    01:22:51    24 min    SIGNOFF PASS, 31 checks passed
own checks on the ECO top       01:22:51    01:28:01    5 min     PASS, 8 of 8 checks
==============================  ==========  ==========  ========  ==========================================

Times are UTC, on 2026-12-23, with nothing else running. The make ended with exit status 0.
The sign-off lines are in ``runs/release_1.4_signoff.txt`` and the own checks in
``runs/checks_7.txt``. Every final DEF equals the one of the record runs: the ECO top's
SHA-256 begins ``8f77cfe5``, the base top's ``8836d28c`` and the lane's ``323f27e6``. The
frozen table that the ECO stage wrote equals the committed one.

Figures
-------

==============================  ======================  ======================  ======================
Figure                          tr_lane                 cottontail_tr           cottontail_tr_eco
==============================  ======================  ======================  ======================
setup slack, worst of modes     +13.4 ps (SS)           +35.9 ps (SS)           +27.5 ps (SS)
hold slack, worst of modes      +9.3 ps (FF)            +2.4 ps (FF)            +2.9 ps (FF)
capture setup, SS and FF        +4,755.0, +4,865.1 ps   +3,755.6, +4,315.6 ps   +3,757.1, +4,316.2 ps
capture hold, SS and FF         +27.0, +9.3 ps          +32.9, +2.4 ps          +33.8, +2.9 ps
power over the window, TT       20.59 mW                240.68 mW               240.81 mW
IR drop, VDD and VSS            0.34%, 0.38%            1.29%, 1.36%            1.30%, 1.36%
coverage, lines and branches    100%, 100%              100%, 99.4%             100%, 99.4%
mutants, all and control        30/30, 20/20            29/30, 19/20            29/30, 19/20
==============================  ======================  ======================  ======================

The tops' power counts each lane at the lane's 20.59 mW.

The own checks ran on the ECO top with the lanes (``runs/checks_7.txt``): flat setup +13.4 ps
and hold +2.9 ps over every mode, ``core_clk`` skew 48.9 ps and insertion 522.9 ps at SS
(304.9 ps to the lanes' pins, 218.2 ps inside a lane), ``lane_clk`` insertion 249.2 ps,
capture spread 3.4 ps with at least 227.1 ps of window slack, SLVT 10.4% in the lane, 18.0% at
the ECO top and 11.1% overall, 4 lane and 40 top chains that shift exactly their length
(chain 36 with 592 flops), and the four-state reset check on the patched RTL. The whole
design places 248,738 cells, fill, decap and taps aside.

After the release run
---------------------

In the same checkout and build, the ECO top's DRC ran again on a second draw of windows
(``--only drc --seed 2``, 383 windows) and passed (``runs/drc_seed_5.txt``). The hand-off
views were written and the top timed with the lane's models (``runs/handoff_5.txt``): the
models were at most 53.4 ps optimistic on any endpoint and 18.0 ps in functional mode. The
continuous integration passed 9 of 9 steps in 13 min 40 s on a clean clone of ``6be051b``, on
seven processors beside the DRC run, and in 12 min 27 s on a clean clone of ``72f41b6`` with
the machine otherwise idle.

Not run
-------

No mutant draw other than the default was run on the ECO top with both patches, and none of
the default draw lies in the new reset logic. The test's failure without the RTL patch stands
in for it.
