# Cottontail-TR

Cottontail-TR is the timing-recovery bank of a 100G coherent DSP receiver for 16 GBd
dual-polarization 16QAM. It takes eight forwarded-clock ADC lanes of 16 six-bit samples,
moves each lane into the core clock domain through a 16-entry FIFO, interpolates 128
samples per core cycle with cubic Farrow columns and closes a second-order Gardner loop
that steers the fractional delay of every column. It is built in ASAP7 at 1.0 GHz as a
top level (`cottontail_tr`) with eight copies of one hardened lane partition (`tr_lane`),
twelve capture RAMs and one trace RAM.

![Routed top level](doc/images/cottontail_tr.png)

The routed top level: eight lanes on the south edge, the SRAM row above them under the
M4 and M6 wiring, the transmit corridor and the output strip to the north.

**Status: not signed off.** The lane's whole sign-off run is open on one item, and the
top's first whole run failed four checks and had not finished (see Status).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, interpolated samples per core cycle | 128 | 128 | testbench `workload`, sign-off bench check, commit 9f2117b |
| Loop latency, core cycles | at most 17 | 16 | testbench `latency`, same run |
| Lane setup slack, SS with 5% OCV, routed | at least 0 | +18.0 ps | lane sign-off, commit 14d65e0 |
| Lane hold slack, SS and FF, routed | at least 0 | +12.5 ps | lane sign-off, commit 14d65e0 |
| Lane core_clk insertion and skew | 250 ps in the lane | 199 ps, 4.7 ps (SS) | lane route, commit c0fd6ed |
| Lane lane_clk insertion | at most 350 ps | 212 ps mean, 216 ps worst (SS) | lane route, commit c0fd6ed |
| Capture skew (data minus clock spread) | at most 80 ps | 3.6 ps (SS), 3.3 ps (FF) | lane route, commit c0fd6ed |
| ADC window slack, both edges | positive | at least 224 ps | lane route, commit c0fd6ed |
| Lane static IR drop | 1% | 0.31% (2.1 mV) | lane sign-off, commit 14d65e0 |
| Lane cells (synthesis) | about 27,000 | 26,886 | lane synthesis, commit af46ded |
| Top logic cells (synthesis) | about 15,000 | 10,749 | top synthesis, commit af46ded |
| Lane start utilization | 58% | 57.8% | lane floorplan, commit af46ded |
| SLVT share of cells | at most 35% | lane 8.6%, top 21%, 10.3% overall (placed) | own check, commit 7f15cb5 |
| Top setup and hold, every mode and corner (routed) | at least 0 | passed, 42 of 42 items | first top sign-off run (unfinished), scripts of commit fc44fb2 |
| Top static IR drop at the bumps, 3 mW per SRAM | 2% | 1.76% on VDD, 1.53% on VSS | same run |

Figures from the lane's whole sign-off run rest on extracted parasitics. Paths through
the SRAMs use their typical-only timing views and are estimates.

## Status

Closed: the specification, reference model, full RTL of both levels (RTL freeze: the RTL
has not changed since commit 3f98412, and a later change needs a reason from a report, a
review or a failing test),
the top testbench (12 runs, all passing, with coverage and mutants in CI), a lane
testbench (3 runs) that drives the lane's ports alone, constraints by
mode, sign-off configuration, synthesis and placement of both levels, and the lane
through routing, GDS, views and its whole sign-off run.

Open:

- `tr_lane:sdc:input_delay/func` in `signoff/pending`: the specification's locked limits
  give the ADC window at the pin to `adc_data` only, so `lane_rst_n` is judged against the
  mean clock arrival. The limit misstates the requirement, which times `lane_rst_n` in the
  same window.
- The top is routed and merged into a GDS. Its first whole sign-off run failed structure
  (24 unread inputs), electrical (no top-level buffer on 782 ADC and lane ports), clocks
  (one clock pin at 67.6 ps of slew at TT) and, with lane views older than commit
  e085161, constrained in shift mode. DRC, mutants, levels and record had not finished.
  See `runs/top_route_1.rst` and `signoff/pending`.
- The project's own checks have run on the placed databases only, not yet on the final
  layouts of both levels.
- CI does not run the lane testbench. It runs in `make bench` and in the lane's sign-off
  coverage and mutant checks, while CI's lane sign-off stops at the bench check, which
  runs only the top testbench.

## Using the repository

The test command is `make ci` (what `.ci/run` calls, about 20 minutes). It runs the model
self-test, the sign-off checks of the sources, testbench, coverage and mutants, the
four-state reset simulation, the lane's flow through placement with its floorplan and scan
check, the equivalence of the placed lane with the RTL, and the early sign-off of both
levels, and ends with a count of passed and failed steps.

| Command | What it does |
|---|---|
| `make bench` | builds the top and lane testbenches and runs their 12 and 3 tests |
| `make four-state` | four-state simulation of the reset state |
| `make place-lane`, `make route-lane`, `make views-lane` | lane placement, routing and hand-off views |
| `make place-top` | top floorplan and placement with the lane's views |
| `make signoff` | rebuilds both levels to GDS, runs the whole sign-off of each and the own checks |
| `make checks` | the project's own checks (`checks/README.rst`) |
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
- `runs/`: the table of runs and a record of each run that decided something
