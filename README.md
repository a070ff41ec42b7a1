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

**Release 1.0.1 is commit cfb75e9, and both levels are signed off.** One uninterrupted
`make signoff` with the release bars (`SIGNOFF_OPTIONS=--release`, under which nothing may be
open and the main figures must lie within 2% of `runs/signoff.csv`), in a clean checkout of
that commit with `build/` a link to an empty folder, built both levels to GDS, gave
`SIGNOFF PASS` for `tr_lane` and then for `cottontail_tr`, and passed the project's own
checks, in 1 h 41 min (`runs/release_1.0.1.rst`). Release 1.0.1 has the design and layouts
of release 1.0 (commit 35f1036) and changes only the order of the sign-off runs in
`make signoff`. Release 1.0's own `make signoff` ran the two side by side, so that the top's
run judged the lane before the lane's run had passed; its top passed only in a run started
again by hand after the lane's (`runs/release_1.0.rst`).

Commits after cfb75e9 change the flow for release 1.1, which places fewer repair and hold
buffers (`runs/lane_buffers_1.rst`, `runs/top_buffers_1.rst`, `runs/top_transmit_1.rst`).
Release 1.1 is not signed off: its trial layouts fail the top's IR drop (2.41% against 2%)
and place 250,944 cells against its target of 250,000, both listed in `signoff/pending`. Every
figure below is still that of release 1.0.1.

## Targets and results

Unless the Run column says otherwise, a figure comes from the release run of commit
cfb75e9 (`runs/release_1.0.1.rst`, with the sign-off lines in `runs/release_1.0.1_signoff.txt`),
which rebuilt the layouts of release 1.0 byte for byte.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, interpolated samples per core cycle | 128 | 128 | testbench `workload` in the top's sign-off bench check |
| Loop latency, core cycles | at most 17 | 16 | testbench `latency`, same check |
| Lane setup slack, SS with 5% OCV, routed | at least 0 | +18.0 ps | lane sign-off |
| Lane hold slack, SS and FF, routed | at least 0 | +12.5 ps | lane sign-off |
| Top setup slack, every mode, SS and FF | at least 0 | +51.7 ps (SS, functional) | top sign-off |
| Top hold slack, every mode, SS and FF | at least 0 | +10.9 ps (FF, functional) | top sign-off |
| Flat setup and hold across both levels | at least 0 | setup +18.0 ps, hold +9.3 ps | own check, flat timing |
| core_clk skew across both levels, insertion | 100 ps, 600 ps | 32.8 ps, 553.3 ps (SS) | own check, clocks |
| core_clk from the port to the lanes' pins, and inside a lane | 370 ps and 230 ps | 342.4 ps and 206.1 ps (SS, late) | own check, clocks |
| lane_clk insertion in each lane | at most 350 ps | 229.3 ps worst (SS) | own check, clocks |
| Capture skew (data minus clock spread) | at most 80 ps | 4.1 ps, window slack at least 223.4 ps | own check, `doc/capture_skew.rst` |
| Static IR drop at the bumps, 3 mW per SRAM | top 2%, lane 1% | top 1.56%, lane 0.31% | sign-off of each level |
| Power in the workload, TT | | top 208.7 mW with the lanes and SRAMs, lane 16.6 mW | sign-off of each level |
| SLVT share of cells | at most 35% | lane 7.6%, top 25.1%, 9.7% overall | own check |
| Die area | top 185,100 um2, lane 8,310 um2 | top 185,049 um2, lane 8,305 um2 | sign-off goals |
| Lane cells (synthesis) | about 27,000 | 26,886 | lane sign-off |
| Top logic cells without buffers | at most 30,000 | 10,726 (34,424 placed without fill and taps) | top sign-off, `doc/cell_classes.rst` |
| Placed cells, whole design | about 231,000 | 279,712 without fill and taps | `make cell-classes` on the same layouts |
| Coverage, lines and branches | 90% | 100% and 99.4% | top sign-off |
| Mutants caught, all and control | 85% and 70% | top 29 of 30 and 19 of 20, lane 30 of 30 and 19 of 20 | sign-off of each level |
| Scan shift through every chain | every chain | 4 lane and 40 top chains | own check |
| DRC with a second draw of windows | no judged marker | pass at both levels | `--only drc --seed 2` on the same layouts |

Paths through the SRAMs use their typical-only timing views and are estimates. The
specification re-derives the split of the `core_clk` insertion from the lane's measured tree
(`runs/clock_split_1.rst`); the total of 600 ps and the skew of 100 ps are the requirement's.

## Status

Closed, from commit cfb75e9: the specification, reference model, full RTL of both
levels (RTL freeze since commit 3f98412), the top testbench (12 runs) and the lane
testbench (3 runs), constraints by mode, the sign-off configuration, both levels through
synthesis, floorplan, scan, placement, clock trees, routing and GDS, their whole sign-off
with the release bars, the project's own checks, the hand-off views (`make handoff`) and
the integration notes (`doc/integration.rst`). At cfb75e9 `signoff/pending` is empty; at
later commits it lists the two open items of release 1.1.

Work of release 1.0.1: `make signoff` runs the lane's whole sign-off first and the top's
only once the lane's has passed, each with every processor of the make
(`runs/release_1.0.1.rst`).

In progress for release 1.1, on commits after cfb75e9 and not yet signed off:

- Each scan chain is stitched one clock branch at a time, hold repair may use the RVT delay
  cells, the lane keeps none of its timed placement's repairs, both levels estimate wires
  from the extraction rules after the floorplan, every repair on global routes or routed
  databases pads missed hold ends only, and the top's hold margin moved from the tree to
  the routed database (`runs/lane_buffers_1.rst`, `runs/top_buffers_1.rst`). A lane places
  28,142 cells against 30,661, with 415 hold buffers against 1,883.
- The transmit bus has planned repeaters, one beside each pin and the rest at most 150 um
  apart (100 um on the input stage), and no repair buffer (`runs/top_transmit_1.rst`): 5,605
  repeaters where 11,822 repair buffers stood. With them the top places 25,808 cells against
  34,424, and the whole design 250,944 against 279,712 (fill, decap and taps aside).
- A record run of the flow before the transmit plan (commit 970bd9e) signed off the lane,
  at 16.3 mW against 16.6, and passed every check of the top but IR drop (2.05% on VDD),
  at 202.0 mW against 208.7. With the transmit plan, sign-off's IR check reads 2.41% on
  VDD and 2.01% on VSS, both beside the bus's register stages in the corridor, where
  release 1.0 read 1.56%. That is the next work (`runs/signoff_1.1_trial.txt`).
- The 16 synthesis warnings on a change of `scan_mode` racing the FIFO entries are
  explained, with the condition under which `scan_mode` may change, in the integration
  guide (Scan, Switching between modes) and in `tools/logs/`.
- Both testbenches also run in the flow's simulator (`make bench-simulator`, all 15 tests
  pass), while `make bench`, the continuous integration and sign-off keep Verilator.

Work of release 1.0, each with its record in `runs/`:

- The lane's one open item, `lane_rst_n` in the ADC window, closed with the specification's
  corrected limits (`runs/lane_sdc_1.rst`).
- The top's DRC on the power grid's V7 cuts is clean (`runs/top_route_2.rst`), also with a
  second draw of windows.
- The top's placed cells fell from 65,330 to 34,424 (fill and taps aside): the router's
  crosstalk cures are off, the scan clock is buffered at each clock mux, the SRAMs are
  clocked 50 ps ahead of their writers, and the hold repair on the global routes pads only
  missed ends. Hold buffers fell from 19,539 to 2,629 and repair buffers from 33,832 to
  19,849; power fell from 224.1 to 208.7 mW and the IR drop from 1.74% to 1.56%
  (`runs/top_route_3.rst`, `doc/cell_classes.rst`).
- The `core_clk` split is re-derived, so that both levels keep more than 20 ps
  (`runs/clock_split_1.rst`).
- The flat timing check holds each lane's functional clock inputs low in shift, as the
  lane's own constraints do (`checks/README.rst`).

Open and known weaknesses:

- Two mutants of the top survive every bench (`runs/mutants_3.rst`), and the mutant check
  passes with 29 of 30 and 19 of 20. Mutant 28 (bit 4 of `x3 - x0` in one Farrow column)
  changes no output, because the rounding of the 2731/1024 scale absorbs it: the
  equivalence checker proved the mutated column equal to the original, with a relation
  between their registers given as a hint, while the sign-off's own proof of it stays
  undecided. Mutant 102 (`read_access` also on writes) shows only with `core_clk` slower
  than 2.67 ns, outside the specification, which now states that limit on the clock ratio.
  No bench that keeps to the specification can catch either.
- One control mutant of the lane survives its sign-off, which passes with 30 of 30 and 19 of
  20. Mutant 106 (`rtl/tr_lane.v`, line 133) takes `core_reset` away from the reset of
  `parity_c4`, which then takes the reset value of `parity_c3` one cycle into a core reset.
  It can only show after a core reset of exactly one `core_clk` cycle that begins while
  `parity_c3` is 1 (after an odd count of slips since the last core reset), when `parity_c5`, and with
  it the detector's `early_parity`, keeps the stale value for one cycle. The top's reset
  synchronizer and pipeline hold every core reset of a lane for at least two cycles, so the
  top testbench, on which the mutant check runs, cannot reach it. The lane testbench applies
  such one-cycle resets at the lane's own ports, but it runs as an extra bench, which the
  release bars leave out of the mutant check. A test that catches it must drive the lane's
  `core_rst_n` for one cycle after an odd number of slips and compare `err_partial` and the
  boundary outputs in the cycles that follow, in a bench that the mutant check counts. The
  testbench is locked in this release, so no such test was added.
- Release 1.0.1 places 279,712 cells without fill and taps against the requirements'
  estimate of about 231,000: each lane places 30,661 (26,800 of logic and registers), and
  the top 34,424, with 11,822 repair buffers on the transmit bus. Release 1.1's flow brings
  the whole design to 250,944, still above its target of 250,000, and is not signed off.
- The lane testbench never runs scan mode, clock wander or a lane reset after the first,
  and it has not run on netlists. The gate-level check runs the top testbench only.
- No constraint covers a scan capture cycle (`scan_mode` high, `scan_en` low).
- `duplicates` finds lines shared between `checks/model_timing.tcl` and
  `checks/flat_timing.tcl`, and between the two levels' abstract scripts. They are left as
  they are in this release.

## Using the repository

The test command is `make ci` (what `.ci/run` calls, about 25 minutes). It runs the model
self-test, the sign-off checks of the sources, testbench, coverage and mutants of both
levels, the lane testbench, the four-state reset simulation, the lane's flow through
placement with its floorplan and scan check, the equivalence of the placed lane with the
RTL, and the early sign-off of both levels, and ends with a count of passed and failed
steps.

| Command | What it does |
|---|---|
| `make bench` | builds the top and lane testbenches and runs their 12 and 3 tests |
| `make bench-lane` | the lane testbench alone |
| `make bench-simulator` | the same tests of both testbenches in the flow's simulator, which needs no build (see Tools, section Testbench) |
| `make four-state` | four-state simulation of the reset state |
| `make place-lane`, `make route-lane`, `make views-lane` | lane placement, routing and hand-off views |
| `make place-top`, `make gds-top` | top placement, and the top through routing to its GDS |
| `make handoff` | writes the hand-off views of both levels from the finished layouts into `build/handoff/`, with a README there that describes them |
| `make handoff-timing` | times the top with the lane's models and compares it with the flat timing of the final layouts, which `make check-flat-timing` must have run (`build/handoff/model_vs_flat.txt`) |
| `make signoff` | rebuilds both levels to GDS, runs the lane's whole sign-off and then, once it has passed, the top's (the top's run takes the lane's verdict and power when it starts), and then the own checks; each run gets `SIGNOFF_JOBS` workers, by default every processor that `nproc` counts for the make (15 on the build machine; the release 1.0.1 run was held to 10 by `taskset`, so its runs had 10), and logs to `build/logs/`; the whole make took 1 h 41 min at 10 (`SIGNOFF_OPTIONS='--release'` passes options to both runs) |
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
