# Tools of the flow

# Threads and cores of every tool run
THREADS ?= 4
CORES ?= 0-3
PINNED = taskset -c $(CORES)

# Synthesis: tools/synth.tcl takes -level, -sdc, -out, -blackbox and -views
SYNTH = $(PINNED) gatesyn tools/synth.tcl -threads $(THREADS)

# Synthesis of a patched copy of the sources: $(call synth_in,FOLDER) runs the same script
# from FOLDER, which holds the copy's rtl/, so paths given to it must be absolute
synth_in = $(PINNED) env -C $(1) gatesyn $(CURDIR)/tools/synth.tcl -threads $(THREADS)

# Place and route: $(call pnr,SCRIPT,LOG) runs one stage in its own session, with the
# hooks that give the layout scripts this tool's own options
pnr = PNR_HOOKS=tools/pnr_hooks.tcl $(PINNED) laypnr -threads $(THREADS) -no_splash -log $(2) -exit $(1)

# Simulation
SIMULATOR = poppy

# Testbench in the simulator, which compiles and runs each test in one call. The RTL has no
# time unit of its own, so the testbench's 1 ns is given for all of it.
BENCH_SEED ?= 1
BENCH_SIMULATE = $(PINNED) $(SIMULATOR) sim --threads $(THREADS) --timescale 1ns/1ps --seed $(BENCH_SEED)
BENCH_SIMULATOR = BENCH_SIMULATE="$(BENCH_SIMULATE)" tools/bench.sh

# Equivalence of a netlist with stitched scan chains against the RTL:
# $(call equivalence,TOP,NETLIST,STAGES,CLOCKS,LIBS,FOLDER)
define equivalence
mkdir -p $(6)
$(PINNED) gatesyn ref --threads $(THREADS) --top $(1) -I rtl $(addprefix --lib ,$(5)) \
	--remove-port scan_out --findings $(6)/ref.found -o $(6)/ref.v $(sort $(wildcard rtl/*.v))
$(PYTHON) tools/equiv_job.py --top $(1) --reference $(6)/ref.v --netlist $(2) --stages $(3) \
	$(addprefix --clock ,$(4)) $(addprefix --lib ,$(5)) --threads $(THREADS) --out $(6)
cd "$$(realpath $(6))" && $(PINNED) eqcheck --config job.yaml
endef

# Open tools
OPENROAD = QT_QPA_PLATFORM=offscreen $(PINNED) openroad -threads $(THREADS) -no_splash -exit
SIGNOFF = signoff
PYTHON = python3

# Four-state simulation of the reset state
FOUR_STATE = tools/four_state.sh
