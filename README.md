# Cottontail-TR

Cottontail-TR is the timing-recovery bank of a 100G coherent DSP receiver for 16 GBd
dual-polarization 16QAM. It takes eight forwarded-clock ADC lanes of 16 six-bit samples,
moves each lane into the core clock domain through a 16-entry FIFO, interpolates 128
samples per core cycle with cubic Farrow columns and closes a second-order Gardner loop
that steers the fractional delay of every column. It is built in ASAP7 at 1.0 GHz as a
top level (`cottontail_tr`) with eight copies of one hardened lane partition (`tr_lane`),
twelve capture RAMs and one trace RAM.

![Routed top level](doc/images/cottontail_tr.png)

The finished top level after the ECO of release 1.3, drawn from its final DEF by `make pictures`
(cells coloured by module): eight lanes on the south edge, the capture and trace RAMs in a row
above them, the loop logic at the centre, the transmit corridor and the output strip to the
north. The lane is drawn in `doc/images/tr_lane.png`.

**Release 1.3 is commit 3063f14.** It adds the `SLIPS` register (0x0024) to the routed
top of release 1.2 as a functional ECO, and measures power over a window of sustained traffic
at both levels. The lane and the base top (release 1.2's top as `make` rebuilds it) are signed off with the
release bars, and the own checks pass on the ECO top. The ECO top is not signed off. Its
sign-off, which the kernel stopped for memory inside the release run's make and which ran
again in the same checkout and build, passed 31 checks, DRC and LVS among them, and failed
the record check alone, because `runs/signoff.csv` lacked the ECO top's two bench figures
(`runs/release_1.3.rst`). Those figures are recorded since, and no whole run has been made
with them.

## Targets and results

Unless the Run column says otherwise, a figure comes from the release run of commit
3063f14 (`runs/release_1.3.rst`, with the sign-off lines in `runs/release_1.3_signoff.txt`
and the own checks in `runs/checks_6.txt`). "ECO top" is `cottontail_tr_eco`, the top of
release 1.3, and "base top" is `cottontail_tr`, the top of release 1.2 as `make` rebuilds it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, interpolated samples per core cycle | 128 | 128 at both tops | testbench `workload` in each top's sign-off bench check |
| Loop latency, core cycles | at most 17 | 16 at both tops | testbench `latency`, same check |
| Lane setup slack, every mode, SS and FF | at least 0 | +13.4 ps (SS, functional) | lane sign-off |
| Lane hold slack, every mode, SS and FF | at least 0 | +9.3 ps (FF, every mode) | lane sign-off |
| ECO top setup slack, every mode, SS and FF | at least 0 | +37.6 ps (SS, functional); base top +35.9 ps | sign-off of each top |
| ECO top hold slack, every mode, SS and FF | at least 0 | +2.8 ps (FF, every mode); base top +2.4 ps | sign-off of each top |
| Capture mode, setup and hold at SS and FF | at least 0 at each level and flat | worst of SS and FF, setup and hold: lane +4,726.5 and +9.3 ps, ECO top +1,530.2 and +2.8 ps, flat +1,530.2 and +2.8 ps; no buffer added | sign-off of each level, own check (flat timing) |
| Flat setup and hold across both levels, every mode | at least 0 | setup +13.4 ps, hold +2.8 ps | own check, flat timing on the ECO top |
| core_clk skew across both levels, insertion | 100 ps, 600 ps | 49.3 ps, 523.5 ps (SS) | own check, clocks |
| core_clk from the port to the lanes' pins, and inside a lane | 370 ps and 230 ps | 305.5 ps and 218.2 ps (SS, late) | own check, clocks |
| lane_clk insertion in each lane | at most 350 ps | 249.2 ps worst (SS) | own check, clocks |
| Capture skew (data minus clock spread) | at most 80 ps | 3.4 ps, window slack at least 227.1 ps | own check, `doc/capture_skew.rst` |
| Static IR drop at the bumps, 3 mW per SRAM | top 2%, lane 1% | ECO top 1.31% VDD and 1.36% VSS, base top 1.29% and 1.36%, lane 0.34% and 0.38% | sign-off of each level |
| Power over a window of sustained traffic, TT | below release 1.0's on the same basis: top 245.8 mW, lane 20.91 mW | ECO top 240.8 mW, base top 240.7 mW, lane 20.59 mW; met | sign-off of each level; release 1.0 rebuilt from 35f1036 and measured with the same benches and windows (`runs/power_basis_1.rst`) |
| ECO power against the base top, same window | at most 1% above | +0.05% (240.80 against 240.68 mW) | ECO top's sign-off goal |
| ECO: start cells moved | 0 | 0 (and 0 resized) | frozen check of the ECO top |
| ECO: cells added | at most twice the estimate of 1,300 | 933 (1,130 removed) | frozen check; the estimate in `runs/eco_1.rst` was written after the first development runs |
| SLVT share of cells | at most 35% | lane 10.4%, ECO top 18.4%, 11.2% overall | own check |
| Die area | top 185,100 um2, lane 8,310 um2 | top 185,049 um2, lane 8,305 um2 | sign-off goals |
| Lane cells (synthesis) | about 27,000 | 26,886 | lane sign-off |
| Placed cells, whole design, fill, decap and taps aside | at most 250,000 (about 231,000 in the requirements' estimate) | 248,797 (248,994 in release 1.2) | `make cell-classes` on the ECO top |
| Coverage, lines and branches | 90% at each level | ECO top 100% and 99.4%, base top 100% and 99.4%, lane 100% and 100% | sign-off of each level |
| Mutants caught, all and control | 85% and 70% | ECO top 29 of 30 and 19 of 20 (survivors 28 and 103, the base top's 28 and 102; mutant 96 of the new logic caught by the `slips` run), base top 29 of 30 and 19 of 20, lane 30 of 30 and 20 of 20 | sign-off of each level |
| Gate-level simulation, both netlists of each level | every run | every run at each level (ECO top 12 runs) | sign-off of each level |
| Scan shift through every chain | every chain | 4 lane and 40 top chains of the ECO top, chain 35 with 591 flops | own check |
| Four-state reset of the ECO RTL | no unknown control output | passed on the patched RTL | own check |
| DRC with a second draw of windows | no judged marker | lane and base top passed on the same layouts in release 1.2 (`runs/drc_seed_4.txt`); ECO top not run | `--only drc --seed 2` |

Paths through the SRAMs use their typical-only timing views and are estimates. The
specification re-derives the split of the `core_clk` insertion from the lane's measured tree
(`runs/clock_split_1.rst`); the total of 600 ps and the skew of 100 ps are the requirement's.

## Status

Closed, from commit 3063f14: the specification, reference model, full RTL of both levels
(RTL freeze since commit 3f98412, and locked as release 1.2's), the top testbench (12 runs)
and the lane testbench (10 runs), constraints for the functional, shift and capture modes,
the sign-off configurations of the lane, the base top and the ECO top, both levels through
synthesis, floorplan, scan, placement, clock trees, routing and GDS, the ECO of release 1.3,
the project's own checks, the hand-off views (`make handoff`, from the ECO top) and the
integration notes (`doc/integration.rst`). `signoff/pending` does not exist.

Work of release 1.3, each with its record in `runs/` (`runs/release_1.3.rst` lists the
release run):

- Power is measured over a window of sustained traffic in each level's own workload run, 50
  to 340 ns in the lane and 170 to 460 ns at the top, as the specification's Power section
  explains. On that basis release 1.2 lies below release 1.0 at both levels, which was
  rebuilt from its commit in a folder of its own: lane 20.59 against 20.91 mW, top with its
  lanes 240.7 against 245.8 mW. Release 1.1's target is therefore met, and release 1.2's
  "missed" compared whole-run averages taken over different shares of traffic
  (`runs/power_basis_1.rst`).
- The `SLIPS` register (0x0024, added in release 1.3) counts the accumulator's skips and
  stuffs, each stopping at 255, and any write clears both. A slip in the cycle of the
  clearing write is counted after the clear, and a read includes the slips up to its first
  core cycle (`doc/interface.rst`). The address 0x0020 that was first asked for holds
  `CAPTURE_PTR` since release 1.0, which the released testbench and software read there. The
  plan was reviewed before the patch was written (findings E1 to E11 in
  `doc/design_review.rst`).
- The change is an ECO on the routed top (`runs/eco_1.rst`). The RTL, testbench, cases and
  constraints of release 1.2 stay as released, and the RTL, model and testbench changes are
  patches in `eco/` that `make eco-source` applies to a copy in `build/`. The copy is
  synthesized with the top's script, and two scripted stages on the base top's routed
  database bring in the changed registers' fan-in cones, remove the old cones, place the new
  cells with every start cell locked, hang the 16 new flops on ungated `core_clk` leaves,
  stitch them into chain 35 (now 591 flops), repair and route only the touched nets, and
  write the final views. `signoff/cottontail_tr_eco.toml` signs the result off with the same
  limits, a `[frozen]` table that the ECO stage writes, and the ECO's own goals.
- The patched testbench keeps its twelve runs and tests the register at the AHB port, with
  accesses timed to chosen core cycles against the model's slip flags: counts both ways, the
  stop at 255, clearing writes and reads in the cycle of a skip, a stuff and a quiet cycle,
  and `core_rst_n` and `hresetn` each alone in mid-count with an access in the first cycle
  after each.
- The top's worst hold fell from +4.8 to +2.4 ps on the `u_error_sum` scan link in release
  1.2 because the detailed router took other tracks on ten of the link's clock nets after
  the new setup repair changed 2,302 cells elsewhere. No cell, size or global route of the
  link changed, and the same databases routed again read +3.2 and +2.9 ps
  (`runs/hold_link_1.rst`).

Open and known weaknesses:

- The ECO top is not signed off. In the release run its sign-off with the release bars gave
  `SIGNOFF FAIL` on the record check alone: 31 checks passed, among them bench, coverage,
  mutants, gate-level simulation, equivalence, frozen, slack, IR drop, DRC and LVS, and the
  goals. I recorded the ECO top's figures before the release run without its bench check, so
  `runs/signoff.csv` lacked `bench_samples_per_cycle` and `bench_loop_latency_cycles`. They are
  recorded since (128 and 16, the values that the release run measured), but a whole run with
  the release bars has not been made again.
- In the release run's `make signoff` the ECO top's sign-off was stopped by the kernel for
  memory about ten minutes in, while both tops ran side by side and the continuous
  integration and a second draw of DRC windows shared the machine. The make's loop skipped
  the level instead of failing it, which commit 7c8b7e6 corrects, and the ECO top's sign-off
  then ran again in the same checkout and build, beside the base top's run (`runs/release_1.3.rst`). Running both
  tops side by side needs about 20 GB of free memory.
- The ECO's estimate of added cells (1,300, against 933 added) was written after the ECO
  stage's first development runs had counted 894 and 933. It rests on cone and buffer
  counts that were known before, but it was not written down before the first run.
- The second draw of DRC windows was not run on the ECO top. Its run was stopped to free the
  machine for the ECO top's sign-off. The lane and the base top passed it on the same
  layouts in release 1.2.
- The ECO's bench does not test `hresetn` cutting a pending `SLIPS` write, or a clearing
  write that meets a stuff while that count stands at 255 (the skip direction is tested).
  That a write in the first cycle after `hresetn` performs nothing was not shown to fail
  against a broken RTL, because the refusal could not be broken alone.
- With `--seed 2` the ECO top's mutant check caught 27 of 30 and 20 of 20. The survivors
  (0, 10 and 15) lie in unchanged code, and no better test was written for them. Every mutant
  of the new logic that either draw made was caught.
- The continuous integration takes more than its 20 minutes with the ECO level's lock,
  design and bench step, which stays in. On clean clones of commits 3063f14 and 84fb39a it
  passed 9 of 9 steps in 24 min 35 s and 23 min 43 s, on seven processors that it shared with
  the release run, and the new step took 99 s and 88 s of that. Its time on an idle machine
  was not measured.
- The top's hold slack in sign-off is +2.8 ps at FF on the ECO top and +2.4 ps on the base
  top, on the `u_error_sum` scan link that `runs/hold_link_1.rst` traced to the router's own
  spread. No margin was added for it.
- The whole design places 248,797 cells, under the release's target but 8% above the
  requirements' estimate of about 231,000 (`doc/cell_classes.rst`).
- Two mutants of the base top survive every bench (`runs/mutants_3.rst`), 28 and 102, which no
  bench that keeps to the specification can catch. They survive in the ECO top too (as 28 and
  103).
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

The test command is `make ci` (what `.ci/run` calls, about 20 to 25 minutes). It runs the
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
| `make eco-source`, `make synth-eco`, `make eco-top`, `make gds-eco` | the ECO top: the patched copy of the sources in `build/cottontail_tr_eco/source/`, its synthesis, the two ECO stages on the base top's routed database, and the GDS |
| `make signoff` | rebuilds the lane, the base top and the ECO top to GDS, runs the lane's whole sign-off and then, once it has passed, both tops' side by side with half the workers each (the tops' runs take the lane's verdict and power when they start), and then the own checks on the ECO top; the lane's run gets `SIGNOFF_JOBS` workers, by default every processor that `nproc` counts, and each run logs to `build/logs/`; both tops side by side need about 20 GB of free memory (`SIGNOFF_OPTIONS='--release'` passes options to every run) |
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
- `eco/`: the RTL, testbench and model patches of the ECO of release 1.3, which `make` applies
  to a copy of the sources in `build/`
- `runs/`: the table of runs and a record of each run that decided something
