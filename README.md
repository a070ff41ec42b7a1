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

**Status: not signed off.** The release run of commit 698673e rebuilt both levels from a
clean checkout to GDS. The lane's sign-off is open on one item, a locked limit that
misstates the requirements. The top's failed DRC on one rule of the power grid's vias,
which commit fa267b5 changes, and is otherwise open only because the lane is. See Status.

## Targets and results

Unless the Run column says otherwise, a figure comes from the release run of commit
698673e (`make signoff` in a clean checkout, sign-off excerpts in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, interpolated samples per core cycle | 128 | 128 | testbench `workload` in the top's sign-off bench check |
| Loop latency, core cycles | at most 17 | 16 | testbench `latency`, same check |
| Lane setup slack, SS with 5% OCV, routed | at least 0 | +18.0 ps | lane sign-off |
| Lane hold slack, SS and FF, routed | at least 0 | +12.5 ps | lane sign-off |
| Top setup slack, every mode, SS and FF | at least 0 | +58.7 ps (SS, functional) | top sign-off |
| Top hold slack, every mode, SS and FF | at least 0 | +18.3 ps (FF, functional and shift) | top sign-off |
| Flat setup and hold across both levels | at least 0 | setup +18.0 ps, hold +12.5 ps | own check, flat timing |
| core_clk skew across both levels, insertion | 100 ps, 600 ps | 35.2 ps, 553.7 ps (SS) | own check, clocks |
| core_clk from the port to the lanes' pins | at most 350 ps | 347.6 ps (SS, late) | own check, clocks |
| lane_clk insertion in each lane | at most 350 ps | 229.3 ps worst (SS) | own check, clocks |
| Capture skew (data minus clock spread) | at most 80 ps | 4.1 ps, window slack at least 223.5 ps | own check, `doc/capture_skew.rst` |
| Static IR drop at the bumps, 3 mW per SRAM | top 2%, lane 1% | top 1.74%, lane 0.31% | sign-off of each level |
| Power in the workload, TT | | top 224.1 mW with the lanes and SRAMs, lane 16.6 mW | sign-off of each level |
| SLVT share of cells | at most 35% | lane 7.6%, top 25.9%, 11.5% overall | own check |
| Lane cells (synthesis) | about 27,000 | 26,886 | lane sign-off |
| Top logic cells without buffers | at most 30,000 | 10,726 (67,324 placed) | top sign-off |
| Coverage, lines and branches | 90% | 100% and 99.4% | top sign-off |
| Mutants caught, all and control | 26 of 30, 14 of 20 | top 29 of 30 and 19 of 20, lane 30 of 30 and 20 of 20 | sign-off of each level |
| Scan shift through every chain | every chain | 4 lane and 40 top chains | own check |

Paths through the SRAMs use their typical-only timing views and are estimates.

## Status

Closed: the specification, reference model, full RTL of both levels (RTL freeze: the RTL
has not changed since commit 3f98412, and a later change needs a reason from a report, a
review or a failing test), the top testbench (12 runs) and the lane testbench (3 runs),
constraints by mode, the sign-off configuration, and both levels through synthesis,
floorplan, scan, placement, clock trees, routing, GDS and their whole sign-off runs from
one `make signoff`.

Open items (the lane's stands in `signoff/pending` with its figure):

- `tr_lane:sdc:input_delay/func`: the specification's locked limits give the ADC window
  at the pin to `adc_data` only, so `lane_rst_n` is judged against the mean clock arrival.
  The limit misstates the requirements, which time `lane_rst_n` in the same window. This
  keeps the lane open, and through the levels check the top too.
- Top DRC in the release run: V7.M7.EN.1, the 11 nm enclosure of V7 by M7, broken at 223
  points where a split M5 to M8 via stack ended in an array of V7 cuts with no M7 of its
  own. Commit fa267b5 splits the V7 cuts with the V6 cuts below them. On its layout,
  sign-off's DRC and IR drop checks, run alone (`--only drc,ir`), pass: no judged marker
  in the 383 sampled windows, and 1.69% on VDD, 1.81% on VSS.
- The top's levels check is open while the lane's run is.
- The whole sign-off of the commits after 698673e has not been run.

Known weaknesses:

- The repair on the top's global routes buffers 6,508 long wires with about 24,000 buffers
  and removes 10,000 of them again, so the top has 67,000 placed cells for about 10,700
  logic cells. Sign-off counts logic cells without buffers, and power passes.
- The lane testbench never runs scan mode, clock wander or a lane reset after the first,
  and it has not run on netlists. The gate-level check runs the top testbench only.
- `core_clk` reaches the lanes' pins 347.6 ps after the port at SS in the open timer,
  2.4 ps inside the 350 ps limit, and the place-and-route tool's flat session reads
  350.7 ps on the same layout.
- The flat check of the final layouts runs in the open timer, because the place-and-route
  tool's flat session under-credits clock reconvergence pessimism (see `tools/README.rst`).

## Using the repository

The test command is `make ci` (what `.ci/run` calls, about 22 minutes). It runs the model
self-test, the sign-off checks of the sources, testbench, coverage and mutants of both
levels, the lane testbench, the four-state reset simulation, the lane's flow through
placement with its floorplan and scan check, the equivalence of the placed lane with the
RTL, and the early sign-off of both levels, and ends with a count of passed and failed
steps.

| Command | What it does |
|---|---|
| `make bench` | builds the top and lane testbenches and runs their 12 and 3 tests |
| `make bench-lane` | the lane testbench alone |
| `make four-state` | four-state simulation of the reset state |
| `make place-lane`, `make route-lane`, `make views-lane` | lane placement, routing and hand-off views |
| `make place-top`, `make gds-top` | top placement, and the top through routing to its GDS |
| `make handoff` | writes the hand-off views of both levels from the finished layouts into `build/handoff/`, with a README there that describes them |
| `make handoff-timing` | times the top with the lane's models and compares it with the flat timing of the final layouts, which `make check-flat-timing` must have run (`build/handoff/model_vs_flat.txt`) |
| `make signoff` | rebuilds both levels to GDS, runs the whole sign-off of each and the own checks, in about 2 hours (`SIGNOFF_OPTIONS='-j 10 --record'` passes options to the sign-off runs) |
| `make checks` | the project's own checks (`checks/README.rst`) |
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
- `runs/`: the table of runs and a record of each run that decided something
