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

**Release 1.1 is commit 1c5ff61, and both levels are signed off.** One uninterrupted
`make signoff` with the release bars (`SIGNOFF_OPTIONS=--release`, under which nothing may be
open and the main figures must lie within 2% of `runs/signoff.csv`), in a clean checkout of
that commit with `build/` a link to an empty folder, built both levels to GDS, gave
`SIGNOFF PASS` for `tr_lane` and then for `cottontail_tr`, and passed the project's own
checks, in 2 h 1 min (`runs/release_1.1.rst`). Release 1.1 keeps the design,
constraints and testbench of release 1.0.1 (commit cfb75e9) and takes repair and hold
buffers out of both levels at their causes: the whole design places 248,989 cells (fill,
decap and taps aside) against 279,712, with 3,381 hold buffers against 17,693, and the top
draws 204.0 mW in the workload against 208.7.

## Targets and results

Unless the Run column says otherwise, a figure comes from the release run of commit
1c5ff61 (`runs/release_1.1.rst`, with the sign-off lines in `runs/release_1.1_signoff.txt`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, interpolated samples per core cycle | 128 | 128 | testbench `workload` in the top's sign-off bench check |
| Loop latency, core cycles | at most 17 | 16 | testbench `latency`, same check |
| Lane setup slack, SS with 5% OCV, routed | at least 0 | +13.4 ps | lane sign-off |
| Lane hold slack, SS and FF, routed | at least 0 | +9.3 ps | lane sign-off |
| Top setup slack, every mode, SS and FF | at least 0 | +32.6 ps (SS, functional) | top sign-off |
| Top hold slack, every mode, SS and FF | at least 0 | +4.8 ps (FF, both modes) | top sign-off |
| Flat setup and hold across both levels | at least 0 | setup +13.4 ps, hold +4.8 ps | own check, flat timing |
| core_clk skew across both levels, insertion | 100 ps, 600 ps | 47.0 ps, 521.9 ps (SS) | own check, clocks |
| core_clk from the port to the lanes' pins, and inside a lane | 370 ps and 230 ps | 304.0 ps and 218.2 ps (SS, late) | own check, clocks |
| lane_clk insertion in each lane | at most 350 ps | 249.2 ps worst (SS) | own check, clocks |
| Capture skew (data minus clock spread) | at most 80 ps | 3.4 ps, window slack at least 227.1 ps | own check, `doc/capture_skew.rst` |
| Static IR drop at the bumps, 3 mW per SRAM | top 2%, lane 1% | top 1.30%, lane 0.36% | sign-off of each level |
| Power in the workload, TT | below release 1.0's: top 208.7 mW, lane 16.6 mW | top 204.0 mW with the lanes and SRAMs, lane 16.3 mW | sign-off of each level |
| SLVT share of cells | at most 35% | lane 10.4%, top 19.8%, 11.3% overall | own check |
| Die area | top 185,100 um2, lane 8,310 um2 | top 185,049 um2, lane 8,305 um2 | sign-off goals |
| Lane cells (synthesis) | about 27,000 | 26,886 | lane sign-off |
| Top logic cells without buffers | at most 30,000 | 10,825 (23,853 placed without fill and taps) | `doc/cell_classes.rst` |
| Placed cells, whole design, fill, decap and taps aside | at most 250,000 (about 231,000 in the requirements' estimate) | 248,989 | `make cell-classes` on the same layouts |
| Coverage, lines and branches | 90% | 100% and 99.4% | top sign-off |
| Mutants caught, all and control | 85% and 70% | top 29 of 30 and 19 of 20, lane 30 of 30 and 19 of 20 | sign-off of each level |
| Scan shift through every chain | every chain | 4 lane and 40 top chains | own check |
| DRC with a second draw of windows | no judged marker | pass at both levels | `--only drc --seed 2` on the same layouts (`runs/drc_seed_3.txt`) |

Paths through the SRAMs use their typical-only timing views and are estimates. The
specification re-derives the split of the `core_clk` insertion from the lane's measured tree
(`runs/clock_split_1.rst`); the total of 600 ps and the skew of 100 ps are the requirement's.

## Status

Closed, from commit 1c5ff61: the specification, reference model, full RTL of both
levels (RTL freeze since commit 3f98412), the top testbench (12 runs) and the lane
testbench (3 runs), constraints by mode, the sign-off configuration, both levels through
synthesis, floorplan, scan, placement, clock trees, routing and GDS, their whole sign-off
with the release bars, the project's own checks, the hand-off views (`make handoff`) and
the integration notes (`doc/integration.rst`). `signoff/pending` is empty.

Work of release 1.1, each with its record in `runs/` (`runs/release_1.1.rst` lists the flow's
changes and the tables before and after, by class and by net group):

- Lane hold buffers fell from 1,883 to 415: each scan chain is stitched one clock branch at a
  time, so that shift links no longer cross from one gated FIFO entry to another, hold repair
  may use the RVT delay cells, and every repair on global routes or routed databases pads
  missed ends only (`runs/lane_buffers_1.rst`). The lane keeps its 10 ps repair margin.
- Lane repair buffers fell from 1,374 to 223: the lane's timed placement keeps none of its
  own repairs, and both levels estimate wires from the extraction rules.
- The transmit bus has planned repeaters, one beside each pin and the rest at most 150 um
  apart (100 um on the input stage), and no repair buffer: 5,624 repeaters where 11,822
  repair buffers stood (`runs/top_transmit_1.rst`).
- The top's capture and equalizer groups lost all their hold buffers (1,134 and 457) and
  418 and 518 repair buffers; the top estimates its placement's wires from the extraction
  rules and keeps none of its timed placement's repairs (`runs/top_buffers_1.rst`,
  `runs/top_buffers_2.rst`).
- The planned bus concentrated its drivers at the two register stages, where the top's drop
  reached 2.41%; the top's M5 straps now repeat every 5.4 um, and the drop is 1.30%
  (`runs/top_buffers_2.rst`).
- Every top input port without a kept buffer gets its own, since a later repair took out
  the repair buffers that had stood at `core_rst_n` and `hresetn`.
- The 16 synthesis warnings on a change of `scan_mode` racing the FIFO entries are
  explained, with the condition under which `scan_mode` may change, in the integration
  guide (Scan, Switching between modes) and in `tools/logs/`.
- Both testbenches also run in the flow's simulator (`make bench-simulator`, all 15 tests
  pass), while `make bench`, the continuous integration and sign-off keep Verilator.

Release 1.0.1 (commit cfb75e9) made `make signoff` run the lane's whole sign-off first and
the top's only once the lane's has passed (`runs/release_1.0.1.rst`); release 1.0's own
`make signoff` ran the two side by side (`runs/release_1.0.rst`).

Open and known weaknesses:

- The top's hold slack in sign-off is +4.8 ps, against +10.9 ps in release 1.0: the routed
  top's repair aims at 6 ps in the flow's timing, which reads the lanes by their views, and
  sign-off read 1.2 to 5.5 ps below the flow on the trial layouts (`runs/top_buffers_2.rst`).
- Small changes upstream move the top's worst setup path: on trial layouts that differ only
  in 37 port buffers, sign-off read +1.6 and +32.6 ps of setup (`runs/top_buffers_2.rst`).
- The whole design places 248,989 cells, 1,011 under the release's target but 8% above the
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
- In release 1.1 one control mutant of the lane survived its sign-off, which passed with 30
  of 30 and 19 of 20: mutant 106 (`rtl/tr_lane.v`, line 133) takes `core_reset` away from the
  reset of `parity_c4`, which shows only after a core reset of exactly one `core_clk` cycle
  that begins after an odd count of slips. The top's reset synchronizer and pipeline hold
  every core reset of a lane for at least two cycles, so the top testbench, then the lane's
  sign-off bench, could not reach it. Since release 1.1 the lane testbench, which applies
  such resets at the lane's own ports, is the lane's sign-off bench, and its `core_reset` run
  catches mutant 106; the lane's mutant check gave 30 of 30 and 20 of 20 (`runs/lane_bench.rst`).
- The lane testbench now runs the model cases on one lane each, clock wander through a
  restart, lone lane resets, `ctl_run` started at any fill and scan mode. It compares
  `err_partial` with its own Gardner sum, since the cases hold no lane partials
  (`runs/lane_bench.rst`). Its ten runs pass in Verilator and in the flow's simulator.
- No constraint covers a scan capture cycle (`scan_mode` high, `scan_en` low).
- `duplicates` finds lines shared between `checks/model_timing.tcl` and
  `checks/flat_timing.tcl`, and between the two levels' abstract scripts. They are left as
  they are in this release.

## Using the repository

The test command is `make ci` (what `.ci/run` calls, about 25 minutes). It runs the model
self-test, the sign-off checks of the sources and testbench of both levels, with coverage
and mutants at the top, the lane testbench's runs, the four-state reset simulation, the lane's flow through
placement with its floorplan and scan check, the equivalence of the placed lane with the
RTL, and the early sign-off of both levels, and ends with a count of passed and failed
steps.

| Command | What it does |
|---|---|
| `make bench` | builds the top and lane testbenches and runs their 12 and 10 tests |
| `make bench-lane` | the lane testbench alone, with the runs of its entry in `designs/tr_lane.json` (`LANE_TESTS` names others) |
| `make bench-simulator` | the same tests of both testbenches in the flow's simulator, which needs no build (see Tools, section Testbench) |
| `make four-state` | four-state simulation of the reset state |
| `make place-lane`, `make route-lane`, `make views-lane` | lane placement, routing and hand-off views |
| `make place-top`, `make gds-top` | top placement, and the top through routing to its GDS |
| `make handoff` | writes the hand-off views of both levels from the finished layouts into `build/handoff/`, with a README there that describes them |
| `make handoff-timing` | times the top with the lane's models and compares it with the flat timing of the final layouts, which `make check-flat-timing` must have run (`build/handoff/model_vs_flat.txt`) |
| `make signoff` | rebuilds both levels to GDS, runs the lane's whole sign-off and then, once it has passed, the top's (the top's run takes the lane's verdict and power when it starts), and then the own checks; each run gets `SIGNOFF_JOBS` workers, by default every processor that `nproc` counts for the make (15 on the build machine; the release 1.1 run was held to 10 by `taskset`, so its runs had 10), and logs to `build/logs/`; the whole make took 2 h 1 min at 10 (`SIGNOFF_OPTIONS='--release'` passes options to both runs) |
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
