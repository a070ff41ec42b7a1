# Cottontail-TR build

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci-flow

include tools/tools.mk

BUILD := build

# Content stamps: a stage depends on the hash of each input, which changes only with its
# content, so a new date alone redoes nothing
STAMPS := $(BUILD)/stamps
content = $(patsubst %,$(STAMPS)/%.sha256,$(1))

$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if [ ! -f $@ ]; then mv $@.new $@; touch -r $* $@; elif cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:
RTL := $(wildcard rtl/*.v rtl/*.vh)

# Platform
PLATFORM := $(FLOW_HOME)/platforms/asap7
LANE_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SS_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(firstword $(sort $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))))

# Levels
TOP_DIR := $(BUILD)/cottontail_tr
TOP_SDC ?= constraints/cottontail_tr_func.sdc
TOP_NETLIST := $(TOP_DIR)/synth/cottontail_tr.v

# Pictures and the ADC pin table are drawn from the ECO top of release 1.3
DOC_TOP_DEF ?= $(BUILD)/cottontail_tr_eco/final/cottontail_tr.def

include flow/tr_lane.mk
-include flow/cottontail_tr.mk
include flow/cottontail_tr_eco.mk
include checks/checks.mk
include flow/handoff.mk

# Top synthesis, with the hardened lane as a black box timed by its slow view
.PHONY: synth-top
synth-top: $(TOP_NETLIST)

$(TOP_NETLIST): $(call content,$(RTL) $(TOP_SDC) tools/synth.tcl $(LANE_DIR)/views/tr_lane_SS.lib)
	@mkdir -p $(@D)
	$(SYNTH) -level cottontail_tr -sdc $(TOP_SDC) -blackbox tr_lane \
		-views $(LANE_DIR)/views/tr_lane_SS.lib -out $(@D) 2>&1 | tee $(@D)/synth.log

# Whole sign-off of the lane, the ECO top and the base top from a clean checkout, then the
# project's own checks on the ECO top. Every level is built first. The lane's whole sign-off
# then runs, and the two tops take the lane's verdict and power when they start, so they run
# only after it has passed. The tops run one after the other, because two top runs side by
# side outgrew the machine's 47 GB and the kernel stopped one of them. Each run gets
# SIGNOFF_JOBS workers (by default the processors that nproc counts) and keeps its log in
# build/logs/. The sign-off command is called straight rather than through a second make,
# which would race on the content stamps. Every step after the build runs even when an
# earlier one fails, except the tops' sign-off, which fails at once when the lane's has not
# passed; the target fails at the end.
SIGNOFF_JOBS ?= $(shell nproc)
SIGNOFF_TOPS = cottontail_tr_eco cottontail_tr

.PHONY: signoff signoff-lane signoff-top signoff-eco
signoff:
	@mkdir -p $(BUILD)/logs
	@failed=""; \
	echo "== build"; \
	$(MAKE) --no-print-directory $(LANE_VIEWS) $(LANE_DIR)/views/tr_lane.gds $(TOP_DIR)/views/cottontail_tr.gds \
		$(ECO_SOURCE)/design.json $(ECO_TOP_DIR)/views/cottontail_tr.gds || failed=" build"; \
	lane=0; \
	for level in tr_lane $(SIGNOFF_TOPS); do \
		if [ $$lane != 0 ]; then \
			echo "FAIL: the sign-off of $$level is not run, since the lane's sign-off did not pass" \
				| tee $(BUILD)/logs/signoff_$$level.log; \
			failed="$$failed signoff-$$level"; \
			continue; \
		fi; \
		echo "== sign-off of $$level with $(SIGNOFF_JOBS) workers, from $$(date -u '+%F %T') UTC, log in $(BUILD)/logs/signoff_$$level.log"; \
		status=0; \
		$(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) > $(BUILD)/logs/signoff_$$level.log 2>&1 || status=$$?; \
		grep -E '^(signoff [0-9]|PASS|FAIL|N/A|ERROR|SIGNOFF|figures:)' $(BUILD)/logs/signoff_$$level.log || true; \
		echo "== sign-off of $$level ended $$(date -u '+%F %T') UTC, exit status $$status"; \
		if [ $$status != 0 ]; then \
			failed="$$failed signoff-$$level"; \
			[ $$level != tr_lane ] || lane=1; \
		fi; \
	done; \
	echo "== checks"; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Pass more options to the sign-off runs, such as SIGNOFF_OPTIONS='--release' or '--record'
SIGNOFF_OPTIONS ?=

signoff-lane: $(LANE_VIEWS) $(LANE_DIR)/views/tr_lane.gds
	$(SIGNOFF) run signoff/tr_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)

signoff-top: $(LANE_VIEWS) $(LANE_DIR)/views/tr_lane.gds $(TOP_DIR)/views/cottontail_tr.gds
	$(SIGNOFF) run signoff/cottontail_tr.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)

signoff-eco: $(LANE_VIEWS) $(LANE_DIR)/views/tr_lane.gds $(ECO_SOURCE)/design.json $(ECO_TOP_DIR)/views/cottontail_tr.gds
	$(SIGNOFF) run signoff/cottontail_tr_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)

# Testbench, and the four-state check of the reset state
.PHONY: bench bench-lane bench-simulator four-state
bench:
	tb/run_bench.sh

# The lane bench's runs, those of its entry in designs/tr_lane.json unless LANE_TESTS names others
bench-lane:
	BENCHES=lane tb/run_bench.sh

# Both testbenches in the simulator of the flow, without the Verilator build
bench-simulator:
	$(BENCH_SIMULATOR)

four-state:
	$(FOUR_STATE)

# Continuous integration
.PHONY: ci ci-flow ci-signoff-lane ci-signoff-top ci-signoff-eco ci-early
ci:
	tests/ci.sh

ci-flow: synth-lane floorplan-lane place-lane check-floorplan-lane

# Each level's checks run on its own bench: the lane's on tb/tr_lane_tb.sv at the lane's ports
CI_CHECKS_LANE ?= lock,design,bench
CI_CHECKS_TOP ?= lock,design,bench,coverage,mutants
CI_CHECKS_ECO ?= lock,design,bench

ci-signoff-lane:
	$(SIGNOFF) run signoff/tr_lane.toml --only $(CI_CHECKS_LANE) --out $(BUILD)/signoff/ci_tr_lane

ci-signoff-top:
	$(SIGNOFF) run signoff/cottontail_tr.toml --only $(CI_CHECKS_TOP) --out $(BUILD)/signoff/ci_cottontail_tr

ci-signoff-eco: $(ECO_SOURCE)/design.json
	$(SIGNOFF) run signoff/cottontail_tr_eco.toml --only $(CI_CHECKS_ECO) --out $(BUILD)/signoff/ci_cottontail_tr_eco

ci-early: $(LANE_DIR)/place/tr_lane.odb $(LANE_VIEWS) $(TOP_NETLIST)
	$(SIGNOFF) run signoff/tr_lane.toml --early $(LANE_DIR)/place/tr_lane.def
	$(SIGNOFF) run signoff/cottontail_tr.toml --early $(TOP_NETLIST)
