# Cottontail-TR

Cottontail-TR is the timing-recovery bank of a 100G coherent DSP receiver for 16 GBd
dual-polarization 16QAM. It takes eight forwarded-clock ADC lanes of 16 six-bit samples,
moves each lane into the core clock domain through a 16-entry FIFO, interpolates 128
samples per core cycle with cubic Farrow columns and closes a second-order Gardner loop
that steers the fractional delay of every column. It is built in ASAP7 at 1.0 GHz as a
top level (`cottontail_tr`) with eight copies of one hardened lane partition (`tr_lane`),
twelve capture RAMs and one trace RAM.

![Routed top level](doc/images/cottontail_tr.png)

The finished top level, drawn from its final DEF by `make pictures` (cells coloured by module):
eight lanes on the south edge, the capture and trace RAMs in a row above them, the loop logic
at the centre, the transmit corridor and the output strip to the north. The lane is drawn
in `doc/images/tr_lane.png`.

**Release 1.2 is commit 90378f6, and both levels are signed off.** One uninterrupted
`make signoff` with the release bars (`SIGNOFF_OPTIONS=--release`, under which nothing may be
open and the main figures must lie within 2% of `runs/signoff.csv`), in a clean checkout of
that commit with `build/` a link to an empty folder, built both levels to GDS, gave
`SIGNOFF PASS` for `tr_lane` and then for `cottontail_tr`, and passed the project's own
checks, in 1 h 40 min (`runs/release_1.2.rst`). Release 1.2 times the scan capture cycle at both
levels, makes the lane's own testbench the lane level's sign-off bench, and changes the top's
setup repair on the global routes, after which the two trial layouts whose worst setup had
read +1.6 and +32.6 ps read +33.2 and +35.9 ps. Both power targets are missed as sign-off now measures them, on layouts whose lanes
are those of release 1.1: see Open and known weaknesses.

## Targets and results

Unless the Run column says otherwise, a figure comes from the release run of commit
90378f6 (`runs/release_1.2.rst`, with the sign-off lines in `runs/release_1.2_signoff.txt`
and the own checks in `runs/checks_5.txt`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, interpolated samples per core cycle | 128 | 128 | testbench `workload` in the top's sign-off bench check |
| Loop latency, core cycles | at most 17 | 16 | testbench `latency`, same check |
| Lane setup slack, every mode, SS and FF | at least 0 | +13.4 ps (SS, functional) | lane sign-off |
| Lane hold slack, every mode, SS and FF | at least 0 | +9.3 ps (FF, every mode) | lane sign-off |
| Top setup slack, every mode, SS and FF | at least 0 | +35.9 ps (SS, functional) | top sign-off |
| Top hold slack, every mode, SS and FF | at least 0 | +2.4 ps (FF, every mode) | top sign-off |
| Capture mode, setup and hold at SS and FF | at least 0 at each level and flat | setup and hold, worst of SS and FF: lane +4,726.5 and +9.3 ps, top +1,529.2 and +2.4 ps, flat +1,529.2 and +2.4 ps; no buffer added | sign-off of each level, own check (flat timing) |
| Flat setup and hold across both levels, every mode | at least 0 | setup +13.4 ps, hold +2.4 ps | own check, flat timing |
| core_clk skew across both levels, insertion | 100 ps, 600 ps | 49.1 ps, 522.9 ps (SS) | own check, clocks |
| core_clk from the port to the lanes' pins, and inside a lane | 370 ps and 230 ps | 304.9 ps and 218.2 ps (SS, late) | own check, clocks |
| lane_clk insertion in each lane | at most 350 ps | 249.2 ps worst (SS) | own check, clocks |
| Capture skew (data minus clock spread) | at most 80 ps | 3.4 ps, window slack at least 227.1 ps | own check, `doc/capture_skew.rst` |
| Static IR drop at the bumps, 3 mW per SRAM | top 2%, lane 1% | top 1.29% VDD and 1.30% VSS, lane 0.34% and 0.37% | sign-off of each level |
| Power in the workload, TT | below release 1.0's: top 208.7 mW, lane 16.6 mW | **missed:** top 231.2 mW, lane 19.7 mW, each lane now counted at its own bench's workload (release 1.1, same lane layout: 204.0 and 16.3 mW on the top's workload) | sign-off of each level, `runs/lane_power_1.rst` |
| SLVT share of cells | at most 35% | lane 10.4%, top 16.6%, 11.0% overall | own check |
| Die area | top 185,100 um2, lane 8,310 um2 | top 185,049 um2, lane 8,305 um2 | sign-off goals |
| Lane cells (synthesis) | about 27,000 | 26,886 | lane sign-off |
| Top logic cells without buffers | at most 30,000 | 10,825 (23,858 placed without fill and taps) | `doc/cell_classes.rst` |
| Placed cells, whole design, fill, decap and taps aside | at most 250,000 (about 231,000 in the requirements' estimate) | 248,994 | `make cell-classes` on the same layouts |
| Coverage, lines and branches | 90% at each level | top 100% and 99.4%, lane 100% and 100% (lane bench alone) | sign-off of each level |
| Mutants caught, all and control | 85% and 70% | top 29 of 30 and 19 of 20, lane 30 of 30 and 20 of 20 (mutant 106 caught) | sign-off of each level |
| Gate-level simulation, both netlists of each level | every run | top 12 runs, lane 10 runs | sign-off of each level |
| Scan shift through every chain | every chain | 4 lane and 40 top chains | own check |
| DRC with a second draw of windows | no judged marker | pass at both levels | `--only drc --seed 2` on the same layouts (`runs/drc_seed_4.txt`) |

Paths through the SRAMs use their typical-only timing views and are estimates. The
specification re-derives the split of the `core_clk` insertion from the lane's measured tree
(`runs/clock_split_1.rst`); the total of 600 ps and the skew of 100 ps are the requirement's.

## Status

Closed, from commit 90378f6: the specification, reference model, full RTL of both levels
(RTL freeze since commit 3f98412), the top testbench (12 runs) and the lane testbench (10
runs, the lane level's sign-off bench), constraints for the functional, shift and capture
modes, the sign-off configurations, both levels through synthesis, floorplan, scan,
placement, clock trees, routing and GDS, their whole sign-off with the release bars, the
project's own checks, the hand-off views (`make handoff`) and the integration notes
(`doc/integration.rst`). `signoff/pending` does not exist, since no sign-off item is open.

Work of release 1.2, each with its record in `runs/` (`runs/release_1.2.rst` lists the
changes and the figures before and after):

- A capture cycle (`scan_mode` high, `scan_en` low) is timed at both levels, in sign-off and in
  the flat check, by `constraints/*_capture.sdc`. Every clock multiplexer then passes
  `scan_clk`, so the FIFO crossings, the synchronizers and the AHB bridge become same-clock
  paths. The skew between the domains' branches was measured first (411.9 ps of spread at SS)
  and needed no buffer: the shift mode had already timed the same paths, since the scan flop
  keeps its checks on `D` whatever `scan_en` is (`runs/capture_mode_1.rst`). The integration
  guide's Scan section gives the figures and what the test tool must treat as unknown.
- The lane testbench is the lane level's bench, written from the interface description's
  lane sections and checked against the reference model's cases. Its ten runs cover the
  workload, slips both ways, clock wander through the FIFO's restart, lone lane resets,
  one-cycle and longer core resets after odd and even slip counts, `ctl_run`, the boundary
  inputs and scan mode. It reaches 100% of the lane's lines and branches, catches every
  drawn mutant, mutant 106 among them, and passes on both lane netlists
  (`runs/lane_bench.rst`).
- The top's worst setup path moved from +1.6 to +32.6 ps between trial layouts because the
  setup repair on the global routes resized every cell again, the transmit bus among them,
  which the repair cannot buffer. That repair now sizes cells up only, at their own
  threshold voltage, and the two layouts read +33.2 and +35.9 ps (`runs/setup_paths.rst`).
- The timing sessions and both levels' model writing share their steps in one sourced file
  each, and the scan shift check prints no simulator command line.

Open and known weaknesses:

- Power targets missed as measured now. The lane's power comes from its own bench's workload
  run, 19.7 mW, where the top's workload run gave 16.3 mW on the same lane layout, because
  the lane carries traffic in 90% of its own run and in about 57% of the top's. The top counts
  each lane at the lane's figure and reads 231.2 mW. Both are above the targets of 16.6 and
  208.7 mW, which were set on the top's run (`runs/lane_power_1.rst`). No comparison on one
  basis was run.
- The top's hold slack in sign-off is +2.4 ps at FF, on one scan link in `u_error_sum`
  (`landed[110]` to `landed[129]`, with no cell between), against +4.8 ps on the same link in
  release 1.1. It moved with the new setup repair on the global routes; why its clock arrivals
  moved was not traced.
- The whole design places 248,994 cells, 1,006 under the release's target but 8% above the
  requirements' estimate of about 231,000. Besides the 5,624 transmit repeaters, the top's
  repair buffers (6,177, most of them on long wires from the placement's slew, load and
  length repair) and each lane's 415 hold and 420 port buffers remain.
- Two mutants of the top survive every bench (`runs/mutants_3.rst`), and the mutant check
  passes with 29 of 30 and 19 of 20. Mutant 28 (bit 4 of `x3 - x0` in one Farrow column)
  changes no output, because the rounding of the 2731/1024 scale absorbs it: the
  equivalence checker proved the mutated column equal to the original, with a relation
  between their registers given as a hint, while the sign-off's own proof of it stays
  undecided. Mutant 102 (`read_access` also on writes) shows only with `core_clk` slower
  than 2.67 ns, outside the specification, which now states that limit on the clock ratio.
  No bench that keeps to the specification can catch either.
- The lane testbench compares `err_partial` with its own Gardner sum, since the model's cases
  hold no lane partials, compares each case on one lane, and never reads `scan_out` in its
  scan run (`runs/lane_bench.rst`).
- No test pattern has been generated or simulated in capture. The capture figures rest on
  static timing alone.
- The lane's coverage and mutants are not in the continuous integration, which would then
  take well over 20 minutes; sign-off runs them.
- The cause of trial I3's 2,296 hold buffers and trial T6's failing paths
  (`runs/top_buffers_2.rst`) was not traced.

Release 1.1 (commit 1c5ff61) took repair and hold buffers out of both levels at their causes
(`runs/release_1.1.rst`). Release 1.0.1 (commit cfb75e9) made `make signoff` run the lane's
whole sign-off first and the top's only once the lane's has passed (`runs/release_1.0.1.rst`);
release 1.0's own `make signoff` ran the two side by side (`runs/release_1.0.rst`).

## Using the repository

The test command is `make ci` (what `.ci/run` calls, about 20 minutes). It runs the model
self-test, the sign-off checks of the sources and testbench of both levels, with coverage
and mutants at the top (the lane's bench check runs the lane testbench's ten runs), the four-state reset simulation, the lane's flow through
placement with its floorplan and scan check, the equivalence of the placed lane with the
RTL, and the early sign-off of both levels, and ends with a count of passed and failed
steps.

| Command | What it does |
|---|---|
| `make bench` | builds the top and lane testbenches and runs their 12 and 10 tests |
| `make bench-lane` | the lane testbench alone, with the runs of its entry in `designs/tr_lane.json` (`LANE_TESTS` names others); its Verilator build takes about 15 minutes, against about a minute in sign-off's bench check, and the cause was not traced |
| `make bench-simulator` | the same tests of both testbenches in the flow's simulator, which needs no build (see Tools, section Testbench) |
| `make four-state` | four-state simulation of the reset state |
| `make place-lane`, `make route-lane`, `make views-lane` | lane placement, routing and hand-off views |
| `make place-top`, `make gds-top` | top placement, and the top through routing to its GDS |
| `make handoff` | writes the hand-off views of both levels from the finished layouts into `build/handoff/`, with a README there that describes them |
| `make handoff-timing` | times the top with the lane's models and compares it with the flat timing of the final layouts, which `make check-flat-timing` must have run (`build/handoff/model_vs_flat.txt`) |
| `make signoff` | rebuilds both levels to GDS, runs the lane's whole sign-off and then, once it has passed, the top's (the top's run takes the lane's verdict and power when it starts), and then the own checks; each run gets `SIGNOFF_JOBS` workers, by default every processor that `nproc` counts for the make (15 on the build machine; the release 1.2 run was held to 10 by `taskset`, so its runs had 10), and logs to `build/logs/`; the whole make took 1 h 40 min at 10 (`SIGNOFF_OPTIONS='--release'` passes options to both runs) |
| `make checks` | the project's own checks (`checks/README.rst`) |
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
- `runs/`: the table of runs and a record of each run that decided something
