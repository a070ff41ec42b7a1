# Cottontail-TR

Cottontail-TR is the timing-recovery bank of a 100G coherent DSP receiver for 16 GBd
dual-polarization 16QAM. It takes eight forwarded-clock ADC lanes of 16 six-bit samples,
moves each lane into the core clock domain through a 16-entry FIFO, interpolates 128
samples per core cycle with cubic Farrow columns and closes a second-order Gardner loop
that steers the fractional delay of every column. It is built in ASAP7 at 1.0 GHz as a
top level (`cottontail_tr`) with eight copies of one hardened lane partition (`tr_lane`),
twelve capture RAMs and one trace RAM.

![Routed top level](doc/images/cottontail_tr.png)

The finished top level after its ECO, drawn from its final DEF by `make pictures` (cells
coloured by module): eight lanes on the south edge, the capture and trace RAMs in a row
above them, the loop logic at the centre, the transmit corridor and the output strip to the
north. The lane is drawn in `doc/images/tr_lane.png`.

**Release 1.4 is commit 615830e.** The ECO top now carries a second patch, which holds the
`FLAGS` registers in reset until the lanes' landed FIFO flags are clear after a core reset
shorter than a cycle, and the documents state four limits and rules that were wrong or
missing. In its release run the lane, the ECO top and the base top each gave `SIGNOFF PASS`
with the release bars, and the own checks passed on the ECO top (`runs/release_1.4.rst`).
The later commits add the listing script `flow/cottontail_tr_eco/lane_fed_resets.py`, which
no build step runs, and records and documents.

## Targets and results

Unless the Run column says otherwise, a figure comes from the release run of commit
615830e (`runs/release_1.4.rst`, with the sign-off lines in `runs/release_1.4_signoff.txt`
and the own checks in `runs/checks_7.txt`). "ECO top" is `cottontail_tr_eco`, the top that
is handed off: release 1.2's routed top with the patches in `eco/` brought in by ECO. "Base
top" is `cottontail_tr`, the top of release 1.2 as `make` rebuilds it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, interpolated samples per core cycle | 128 | 128 at both tops | testbench `workload` in each top's sign-off bench check |
| Loop latency, core cycles | at most 17 | 16 at both tops | testbench `latency`, same check |
| Lane setup slack, every mode, SS and FF | at least 0 | +13.4 ps (SS, functional) | lane sign-off |
| Lane hold slack, every mode, SS and FF | at least 0 | +9.3 ps (FF, every mode) | lane sign-off |
| ECO top setup slack, every mode, SS and FF | at least 0 | +27.5 ps (SS, functional); base top +35.9 ps | sign-off of each top |
| ECO top hold slack, every mode, SS and FF | at least 0 | +2.9 ps (FF, every mode); base top +2.4 ps | sign-off of each top |
| Capture mode, setup and hold at SS and FF | at least 0 at each level and flat | worst of SS and FF, setup and hold: lane +4,755.0 and +9.3 ps, ECO top +3,757.1 and +2.9 ps, flat +1,529.8 and +2.9 ps; no buffer added | sign-off of each level, own check (flat timing) |
| Flat setup and hold across both levels, every mode | at least 0 | setup +13.4 ps, hold +2.9 ps | own check, flat timing on the ECO top |
| core_clk skew across both levels, insertion | 100 ps, 600 ps | 48.9 ps, 522.9 ps (SS) | own check, clocks |
| core_clk from the port to the lanes' pins, and inside a lane | 370 ps and 230 ps | 304.9 ps and 218.2 ps (SS, late) | own check, clocks |
| lane_clk insertion in each lane | at most 350 ps | 249.2 ps worst (SS) | own check, clocks |
| Capture skew (data minus clock spread) | at most 80 ps | 3.4 ps, window slack at least 227.1 ps | own check, `doc/capture_skew.rst` |
| Static IR drop at the bumps, 3 mW per SRAM | top 2%, lane 1% | ECO top 1.30% VDD and 1.36% VSS, base top 1.29% and 1.36%, lane 0.34% and 0.38% | sign-off of each level |
| Power over a window of sustained traffic, TT | below release 1.0's on the same basis: top 245.8 mW, lane 20.91 mW | ECO top 240.8 mW, base top 240.7 mW, lane 20.59 mW; met | sign-off of each level; release 1.0 rebuilt from 35f1036 and measured with the same benches and windows (`runs/power_basis_1.rst`) |
| ECO power against the base top, same window | at most 1% above | +0.05% (240.81 against 240.68 mW) | ECO top's sign-off goal |
| ECO: start cells moved | 0 | 0 (and 0 resized) | frozen check of the ECO top |
| ECO: cells added | at most 2,600, twice the first patch's estimate of 1,300 | 911 (1,167 removed) against an estimate of 1,400 for both patches | frozen check; `runs/eco_1.rst`, `runs/eco_2.rst` |
| SLVT share of cells | at most 35% | lane 10.4%, ECO top 18.0%, 11.1% overall | own check |
| Die area | top 185,100 um2, lane 8,310 um2 | top 185,049 um2, lane 8,305 um2 | sign-off goals |
| Lane cells (synthesis) | about 27,000 | 26,886 | lane sign-off |
| Placed cells, whole design, fill, decap and taps aside | at most 250,000 (about 231,000 in the requirements' estimate) | 248,738 (248,994 in release 1.2) | `make cell-classes` on the ECO top |
| Coverage, lines and branches | 90% at each level | ECO top 100% and 99.4%, base top 100% and 99.4%, lane 100% and 100% | sign-off of each level |
| Mutants caught, all and control | 85% and 70% | ECO top 29 of 30 and 19 of 20 (survivors 28 and 103, the base top's 28 and 102), base top 29 of 30 and 19 of 20, lane 30 of 30 and 20 of 20 | sign-off of each level |
| Gate-level simulation, both netlists of each level | every run | every run at each level (ECO top 12 runs) | sign-off of each level |
| Scan shift through every chain | every chain | 4 lane and 40 top chains of the ECO top, chain 36 with 592 flops | own check |
| Four-state reset of the ECO RTL | no unknown control output | passed on the patched RTL | own check |
| DRC with a second draw of windows | no judged marker | ECO top passed, 383 windows (`runs/drc_seed_5.txt`); lane and base top passed on the same layouts in release 1.2 (`runs/drc_seed_4.txt`) | `--only drc --seed 2` |

Paths through the SRAMs use their typical-only timing views and are estimates. The
specification re-derives the split of the `core_clk` insertion from the lane's measured tree
(`runs/clock_split_1.rst`); the total of 600 ps and the skew of 100 ps are the requirement's.

## Status

Closed, from commit 615830e: the specification, reference model, full RTL of both levels
(RTL freeze since commit 3f98412, and locked as release 1.2's), the top testbench (12 runs)
and the lane testbench (10 runs), constraints for the functional, shift and capture modes,
the sign-off configurations of the lane, the base top and the ECO top, both levels through
synthesis, floorplan, scan, placement, clock trees, routing and GDS, the ECO top with both
patches, the project's own checks, the hand-off views (`make handoff`, from the ECO top) and
the integration notes (`doc/integration.rst`). `signoff/pending` does not exist.

Work of release 1.4 (`runs/release_1.4.rst` lists the release run):

- After a `core_rst_n` pulse that fell and rose between two rising `core_clk` edges, `FLAGS`
  kept the FIFO flags that stood before the reset. The synchronizer makes such a pulse two
  cycles of reset, the lanes register their core reset once more, and the top lands their
  flags once more, so the flag registers left reset one cycle before the landed flags were
  clear. `eco/flags_reset_rtl.patch` adds `lane_status_reset_n`, `core_reset_n` delayed by a
  cycle, and clears `overflow_flags` and `underflow_flags` while either is low. Every top
  register that a core reset clears and that takes a lane output was listed by
  `flow/cottontail_tr_eco/lane_fed_resets.py` and read, and no other one can take an old lane
  value (`runs/eco_2.rst`).
- `eco/flags_reset_tb.patch` adds a test to the `core_reset` run: a flag in every lane, a
  0.3 ns pulse between two edges, and a restart with the fill in range, after which
  `FLAGS`, `FREQ` and the capture state must read their reset values. Without the RTL patch
  it fails with `FLAGS` at 0x00ff. The patches apply in the order of `eco/series`.
- The ECO top was rebuilt from the base top with both patches: 911 cells added and 1,167
  removed, none moved or resized, 17 new flops (the slip counters and
  `lane_status_reset_n`) in the `core_clk` chain of scan bit 36, which now holds 592 flops.
  Sign-off setup is +27.5 ps, 10 ps less than with the first patch alone, on the ECO's read
  multiplexer path from a capture RAM (`runs/eco_2.rst`).
- The specification, interface description and integration guide now state that a lone lane
  reset must start at least four words after a common one's release, that `hclk` must stay
  below 400 MHz, that the first start after a common lane reset reads word 16, and that the
  lane clocks stay within one lane period of each other. They also give one rule for the
  cycle in which every access acts, when `LOOP` and `STEP` writes act, where the trace
  restarts after an arm, and what the FIFO-flag trigger follows.
- `make signoff` signs off the lane, then the ECO top, then the base top, each with every
  worker. Run side by side, the two tops' sign-off drivers outgrew the machine's memory.

Release 1.3 (commit 3063f14) added the `SLIPS` register (0x0024) by ECO and measured power
over a window of sustained traffic at both levels (`runs/release_1.3.rst`,
`runs/eco_1.rst`, `runs/power_basis_1.rst`).

Open and known weaknesses:

- The ECO's estimate of added cells for its first patch (1,300) was written after that
  stage's first development runs had counted 894 and 933. It rests on cone and buffer counts
  that were known before, but it was not written down before the first run. The second
  patch's estimate (100 more cells, 1,400 in all) was committed before its run, which added
  911 cells in all.
- The new test puts only the overflow half of `FLAGS` through the short pulse, and checks
  `FREQ` and the capture state in that one case, with the integrator on and the capture
  running at the pulse. No mutant of the default draw lies in the new reset logic. The
  judgement that the other listed registers cannot take an old lane value rests on reading
  the RTL, not on a proof.
- The ECO's bench does not test `hresetn` cutting a pending `SLIPS` write, or a clearing
  write that meets a stuff while that count stands at 255 (the skip direction is tested).
  That a write in the first cycle after `hresetn` performs nothing was not shown to fail
  against a broken RTL, because the refusal could not be broken alone.
- `tb/run_bench.sh` fails in the ECO top's patched copy, because `designs/` is not copied
  there. Sign-off's bench check, which the continuous integration runs on the copy, is not
  affected.
- The specification's trace paragraph says that an entry is written in the cycle in which
  the accumulator register issues its mu. In the RTL the word is staged in that cycle and
  written into the RAM in the next. The text was not changed.
- The top's hold slack in sign-off is +2.9 ps at FF on the ECO top and +2.4 ps on the base
  top, on the `u_error_sum` scan link that `runs/hold_link_1.rst` traced to the router's own
  spread. No margin was added for it.
- The whole design places 248,738 cells, under the release's target but 8% above the
  requirements' estimate of about 231,000 (`doc/cell_classes.rst`).
- Two mutants of the base top survive every bench (`runs/mutants_3.rst`), 28 and 102, which no
  bench that keeps to the specification can catch. They survive in the ECO top too (as 28 and
  103). With `--seed 2` the first patch's ECO top caught 27 of 30 and 20 of 20, and the
  survivors (0, 10 and 15) lie in unchanged code.
- The lane testbench compares `err_partial` with its own Gardner sum, compares each case on
  one lane, and never reads `scan_out` in its scan run (`runs/lane_bench.rst`).
- No test pattern has been generated or simulated in capture. The capture figures rest on
  static timing alone.
- The lane's coverage and mutants are not in the continuous integration; sign-off runs them.
- `make bench-lane`'s own Verilator build takes about 15 minutes, and the cause was not traced.
- The cause of trial I3's 2,296 hold buffers and trial T6's failing paths
  (`runs/top_buffers_2.rst`) was not traced.

Release 1.2 (commit 90378f6) timed the capture mode and made the lane's own bench its
sign-off bench (`runs/release_1.2.rst`). Release 1.1 (commit 1c5ff61) took repair and hold
buffers out of both levels at their causes (`runs/release_1.1.rst`). Release 1.0.1 (commit
cfb75e9) made `make signoff` run the lane's whole sign-off first (`runs/release_1.0.1.rst`).

## Using the repository

The test command is `make ci`, which `.ci/run` calls. On a clean clone of commit 72f41b6
with an empty HOME, `.ci/run` passed 9 of 9 steps in 12 min 27 s on seven processors of an
otherwise idle machine. It runs the
model self-test, the sign-off checks of the sources and testbench of the lane, the base top
and the ECO top, with coverage and mutants at the base top (the lane's bench check runs the
lane testbench's ten runs), the four-state reset simulation, the lane's flow through
placement with its floorplan and scan check, the equivalence of the placed lane with the
RTL, and the early sign-off of both levels, and ends with a count of passed and failed steps.

| Command | What it does |
|---|---|
| `make bench` | builds the top and lane testbenches and runs their 12 and 10 tests |
| `make bench-lane` | the lane testbench alone, with the runs of its entry in `designs/tr_lane.json` (`LANE_TESTS` names others); its Verilator build takes about 15 minutes, against about a minute in sign-off's bench check, and the cause was not traced |
| `make bench-simulator` | the same tests of both testbenches in the flow's simulator, which needs no build (see Tools, section Testbench) |
| `make four-state` | four-state simulation of the reset state |
| `make place-lane`, `make route-lane`, `make views-lane` | lane placement, routing and hand-off views |
| `make place-top`, `make gds-top` | top placement, and the top through routing to its GDS |
| `make handoff` | writes the hand-off views of the lane and of the ECO top from the finished layouts into `build/handoff/`, with a README there that describes them; `HANDOFF_TOP_SOURCE=build/cottontail_tr` writes release 1.2's top views from the base top |
| `make handoff-timing` | times the top with the lane's models and compares it with the flat timing of the final layouts, which `make check-flat-timing` must have run (`build/handoff/model_vs_flat.txt`) |
| `make eco-source`, `make synth-eco`, `make eco-top`, `make gds-eco` | the ECO top: the patched copy of the sources in `build/cottontail_tr_eco/source/`, its synthesis, the two ECO stages on the base top's routed database, and the GDS; `python3 flow/cottontail_tr_eco/lane_fed_resets.py --rtl rtl` lists the top registers with a core reset that take lane outputs |
| `make signoff` | rebuilds the lane, the base top and the ECO top to GDS, runs the lane's whole sign-off and then, once it has passed, the ECO top's and the base top's, one after the other (the tops' runs take the lane's verdict and power when they start), and then the own checks on the ECO top; each run gets `SIGNOFF_JOBS` workers, by default every processor that `nproc` counts, and logs to `build/logs/` (`SIGNOFF_OPTIONS='--release'` passes options to every run) |
| `make signoff-lane`, `make signoff-top`, `make signoff-eco` | one level's sign-off alone |
| `make checks` | the project's own checks (`checks/README.rst`), with the four-state check, on the ECO top; `CHECK_TOP=cottontail_tr` runs them on the base top |
| `make cell-classes` | the placed cells of each level by class, and the top's buffers by net group, into `doc/cell_classes.rst` |
| `make pictures`, `make adc-pins` | the pictures in `doc/images/` and the ADC pin order, from the final DEF of each level (`DOC_TOP_DEF`, `DOC_LANE_DEF`) |
| `python3 -m model.selftest` | reference model self-test |
| `python3 -m model.generate_cases` | regenerates the bench cases in `tests/cases/` |

A stage is redone only when the content of one of its inputs changes. Keep `build/` as a
link to a folder outside the checkout, so that a fresh checkout starts empty.

The project needs the `signoff` command, which is its sign-off: only its `SIGNOFF PASS`
counts as signed off. The synthesis, place-and-route, simulation and equivalence tools,
their versions and which step each runs are described in `tools/README.rst`. The layout
scripts use OpenROAD commands and variables.

## Documents

- `doc/specification.rst`: the design, arithmetic, loop, resets, floorplan and clocking
- `doc/interface.rst`: ports of both levels and the AHB register and memory map
- `doc/timing_budgets.rst`: the lane's core-side port budgets
- `doc/design_review.rst`: the plan reviews and their fixes
- `doc/capture_skew.rst`: the per-lane capture table (generated)
- `doc/integration.rst`: the integration guide for the chip team (views, clocks, resets, port
  budgets, power and bumps, scan)
- `doc/adc_pins.rst`: the ADC pin order of every lane on the south edge (generated)
- `doc/cell_classes.rst`: placed cells by class and the top's buffers by net group (generated)
- `eco/`: the RTL, testbench and model patches of the ECO top, which `make` applies to a copy
  of the sources in `build/` in the order of `eco/series`
- `runs/`: the table of runs and a record of each run that decided something
