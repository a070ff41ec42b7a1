The lane's own bench
====================

The lane level's sign-off bench was the top's testbench reaching the first lane through
``dut.u_lane0``, and the lane testbench (``tb/tr_lane_tb.sv``) ran only as an extra bench,
which the release bars leave out of the mutant check. The lane testbench is now the bench of
``designs/tr_lane.json``, with ten runs, and ``signoff/tr_lane.toml`` has no extra bench. The
top's testbench stays the bench of ``design.json`` with its twelve runs, unchanged.

The bench is written from the interface description, sections Lane ports and Boundary
timing, and from the integration guide, section Scan. It checks every output in every cycle
once the resets have acted:

* ``raw_data``, ``bnd_raw_out``, ``stat_ovf`` and ``stat_unf`` against a model of the FIFO:
  the write side steps at each lane edge (capture row, write pointer, entries, stretched reset
  status), the read side at each core cycle from ``ctl_run``, ``core_rst_n`` and the seen
  pointer. A read within 20 ps of a write to the same entry may return either word.
* ``stat_wr_ptr`` and ``stat_lane_rst`` against the write side as the core edge two and one
  cycles earlier saw it, either side of a lane edge within 20 ps of it.
* ``smp_data`` against the column arithmetic of the specification, from the word that
  ``raw_data`` carried, the ``bnd_raw_in`` and the ``fd_mu`` of the cycles that the boundary
  timing gives (mu taken as 0 where the core reset clears it).
* ``bnd_smp_out``, ``bnd_par_out`` and ``err_partial`` against the samples, the slips since
  the last core reset and the Gardner sum with the boundary term of ``bnd_smp_in`` and
  ``bnd_par_in``, which are random, with one sample in four at either end of the range.

The model-case runs drive one lane with the case's words from ``tests/cases``, its
neighbours' ``bnd_raw_in``, ``bnd_smp_in`` and ``bnd_par_in`` from the case, and its slips.
The case files hold no mu, so the bench takes for each word the mu at which the column
arithmetic gives the model's samples in all eight lanes, and fails when there is none. It then
compares ``smp_data`` and ``bnd_par_out`` of every word with the model's samples and parity.
``python3 -m model.generate_cases --check`` passed on the cases used.

Runs
----

Figures are from the runs built by ``tb/run_bench.sh``'s Verilator command line, seed 1
unless named.

========================  ==================================================================
Run                       What it does
========================  ==================================================================
``workload``              case ``workload`` on lane 1: 299 of 299 words equal to the model's
                          (3 skips and 4 stuffs in the case)
``full_scale``            case ``full_scale`` on lane 6: 285 of 285 words, samples at both
                          limits, 72 skips and 31 stuffs
``slips``                 case ``slips`` on lane 3: 299 of 299 words, 60 skips and 60
                          stuffs, 45 in consecutive words; then 2,400 cycles of random skips
                          and stuffs at densities from none to one in every cycle
``wander``                ``lane_clk`` wanders 2 to 3 words either way over one period of
                          500 to 700 lane cycles; ``ctl_run`` drops at the half period and
                          the start rule restarts the FIFO during the wander; no flag may rise
``overflow``              wander of 6 words over 400 lane cycles: both flags must rise (43
                          cycles of overflow and 97 of underflow), then a restart with no flag
``lane_reset``            eight lone lane resets of 1, 3, 12, 1, 20, 2, 5 and 1 words in
                          traffic; ``ctl_run`` from the start rule, held high through the reset
                          and its status, or started in the first cycle after the status
                          falls; every restart then runs 120 cycles or more with no flag
``core_reset``            80 core resets in traffic, 69 of one cycle and 11 of two or three,
                          after odd and even counts of slips, with an odd parity at every
                          slip distance from 1 to 10; the first cycle after each reset
                          carries a slip, a new mu and ``ctl_run`` high
``core_reset +seed=2``    the same with other draws and another lane clock phase
``run``                   ``ctl_run`` stopped for 1 to 60 cycles 30 times and started by the
                          start rule, at a seen fill of 0, 1, 11 or 12 words, or toggled in
                          each cycle; both flags must rise (251 and 11 cycles), then a start
                          by the rule with no flag
``scan``                  twice: both functional clocks stopped low, ``scan_mode`` raised,
                          ``scan_clk`` started 5 ns later at 10 ns, 60 capture cycles with
                          traffic (60 words read), 24 shift cycles with ``scan_en`` high,
                          both resets asserted, ``scan_clk`` stopped low, ``scan_mode``
                          lowered, the functional clocks started 5 ns later with the resets
                          held, released, and 200 cycles of traffic with no flag
========================  ==================================================================

Every run begins with a core reset and a common lane reset, as the integration guide's
bring-up order gives, and ends with a count of what it checked.

Sign-off figures
----------------

``signoff run signoff/tr_lane.toml --only design,bench,coverage,mutants,gatesim --out
build/signoff/lane_bench -j 4``, with the bench and design file of commit ``9e33401``, the
RTL and the layout of release 1.1 (``build/tr_lane/synth``, ``build/tr_lane/final``):

========================================  ==================================================
Check                                     Result
========================================  ==================================================
design                                    14 of 14 items, 10 runs (at most 12), no reach
                                          inside ``dut``, no DPI, no file written
bench                                     15 of 15 items: all 10 runs pass, ``core_clk``
                                          and ``lane_clk`` applied at 1.0 ns and
                                          ``scan_clk`` at 10.0 ns, ``core_rst_n`` low for
                                          0.18 to 3.9% of a run
bench seconds (``rtl_simulation_s``)      2.1 s for all ten runs
coverage, lines                           100% (145 of 145)
coverage, branches                        100% (42 of 42)
mutants, all                              30 of 30 caught, 1 more proved equivalent
mutants, control                          20 of 20 caught, 1 more proved equivalent;
                                          mutant 106 (``rtl/tr_lane.v`` line 133,
                                          ``parity_c4`` without ``core_reset``) caught by
                                          ``core_reset``
gatesim                                   20 of 20: every run passes on the synthesized
                                          netlist and on the final one from its DEF, from
                                          three random starts and from all ones
========================================  ==================================================

The check took 29 s for design, 389 s for bench and coverage, which build their models side
by side, 756 s for gatesim and 791 s for mutants, 13 min 15 s in all on 4 cores of a machine
that another job was loading. An earlier run of the first four checks on the same bench
(``--out build/signoff/lane_bench_1``) gave the same coverage and mutant figures, with
2.4 s of bench time and 502 s for mutants.

Outside sign-off:

=====================================================  ===========================================
Command                                                Result
=====================================================  ===========================================
``make bench-lane``, with ``BENCH_JOBS=3``             10 passed, 0 failed; the runs took 600 ms,
                                                       after a build of almost 15 minutes on the
                                                       loaded machine
``BENCHES=lane make bench-simulator``                  10 passed, 0 failed, in 5.3 s in the flow's
                                                       simulator
``python3 -m model.generate_cases --check``            every case file up to date, 4.9 s
=====================================================  ===========================================

For comparison, the three runs of the former lane testbench as the lane's bench
(``--only design,bench,coverage,mutants --out build/signoff/base``) caught 9 of 30 mutants,
and its bench check failed because no run toggled ``scan_clk``.

What failed or was not checked
------------------------------

* ``signoff run signoff/tr_lane.toml --only design,bench,coverage,mutants,gatesim --release
  --out build/signoff/lane_bench -j 4`` does not run: signoff answers ``SIGNOFF ERROR: a release
  runs every check: drop --only``. The figures above come from the same checks without
  ``--release``. Its help says that the release bars leave extra benches out of coverage and
  mutants, and the lane has none now, but a whole release run of the lane was not made.
* ``err_partial`` is compared with the bench's own Gardner sum, not with the model, because the
  case files hold no lane partials. The model-case runs compare one lane each (1, 6 and 3),
  not all eight, and the workload case holds only 7 slips.
* The mu of each case word is found by the bench's column arithmetic, so a case can check the
  lane's samples only for mu values that reproduce the model's samples in every lane.
* The scan run does not read ``scan_out`` and judges nothing in its shift cycles; the chains
  are checked by ``checks/scan_shift.py``, not here. On ``scan_clk`` the lane and core edges
  coincide, so the FIFO model accepts either side of each write there.
* The FIFO model's flag thresholds (a seen fill below 1 or above 10) come from the RTL's
  comments and the crossing reasons in ``signoff/tr_lane.toml``; the interface description
  says only that the flags mark a fill out of range.
* The runs ``run`` and ``scan`` draw their random values in another order in the flow's
  simulator than in Verilator, since the lane's word driver and the main process share one
  generator, so the two simulators run those two with other draws.
* The lane's coverage and mutants are not in the continuous integration: with bench and
  coverage at 389 s and mutants at 791 s above, they would take the run well past 20 minutes.
