# Sign-off checks of the project

include tools/checks.mk

CHECKS_DIR = $(BUILD)/checks
CHECK_CORNERS = SS FF

# The top that the checks judge: the ECO top of release 1.3, or CHECK_TOP=cottontail_tr for
# the base top of release 1.2. Both keep the base top's floorplan.
CHECK_TOP ?= cottontail_tr_eco

# Inputs: the final layouts that sign-off writes, or the placed ones of the base top with
# CHECK_STAGE=place
CHECK_STAGE ?= final
ifeq ($(CHECK_STAGE),place)
override CHECK_TOP = cottontail_tr
check_netlist = $(BUILD)/$(1)/place/$(1).v
check_def = $(BUILD)/$(1)/place/$(1).def
CHECK_PARASITICS = --top-db $(BUILD)/cottontail_tr/place/cottontail_tr.odb --block-db $(BUILD)/tr_lane/place/tr_lane.odb
CHECK_TIMER = $(TIMER)
else
check_netlist = $(BUILD)/signoff/$(1)/layout/final.v
check_def = $(BUILD)/signoff/$(1)/layout/final.def
CHECK_PARASITICS = --top-spef '$(BUILD)/signoff/$(CHECK_TOP)/parasitics/{corner}.spef' \
	--block-spef '$(BUILD)/signoff/tr_lane/parasitics/{corner}.spef'
CHECK_TIMER = $(STA)
endif

CHECK_TARGETS = check-flat-timing check-clocks check-capture-skew check-slvt check-utilization check-scan-lane check-scan-top \
	check-four-state
.PHONY: checks $(CHECK_TARGETS)

# Run every check, and fail at the end if any failed
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
		echo "== $$target ($(CHECK_STAGE))"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; \
	echo "PASS checks"

# Flat timing of the top with every lane, in both modes at both corners
check-flat-timing:
	$(PYTHON) checks/flat_timing.py --top cottontail_tr --top-netlist $(call check_netlist,$(CHECK_TOP)) \
		--block tr_lane --block-netlist $(call check_netlist,tr_lane) $(CHECK_PARASITICS) \
		--sdc func=constraints/cottontail_tr_func.sdc --sdc shift=constraints/cottontail_tr_shift.sdc \
		--sdc capture=constraints/cottontail_tr_capture.sdc \
		$(addprefix --corner ,$(CHECK_CORNERS)) --timer '$(CHECK_TIMER)' \
		--out $(CHECKS_DIR)/flat --json $(CHECKS_DIR)/flat_timing.json

# Clock skew and insertion, and the capture table, from the flat timing sessions
check-clocks:
	$(PYTHON) checks/clocks.py --flat $(CHECKS_DIR)/flat --flat-json $(CHECKS_DIR)/flat_timing.json \
		$(addprefix --corner ,$(CHECK_CORNERS)) --json $(CHECKS_DIR)/clocks.json

# Name the run that made the layouts in the capture table, such as CHECK_RUN='the release run of commit 698673e'
CHECK_RUN ?=

check-capture-skew:
	$(PYTHON) checks/capture_skew.py --flat $(CHECKS_DIR)/flat --flat-json $(CHECKS_DIR)/flat_timing.json \
		$(addprefix --corner ,$(CHECK_CORNERS)) --json $(CHECKS_DIR)/capture_skew.json --table doc/capture_skew.rst \
		$(if $(CHECK_RUN),--run '$(CHECK_RUN)')

# Threshold flavours of the cells
check-slvt:
	$(PYTHON) checks/slvt_share.py --top cottontail_tr=$(call check_netlist,$(CHECK_TOP)) \
		--block tr_lane=$(call check_netlist,tr_lane) --json $(CHECKS_DIR)/slvt_share.json

# Utilization against the outline of each level
check-utilization:
	$(PYTHON) checks/utilization.py --lane tr_lane \
		--level tr_lane=$(BUILD)/tr_lane/floorplan/tr_lane.def,$(call check_def,tr_lane) \
		--level cottontail_tr=$(BUILD)/cottontail_tr/floorplan/cottontail_tr.def,$(call check_def,$(CHECK_TOP)) \
		$(foreach vt,R L SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		--lef $(PLATFORM)/lef/fakeram_256x64.lef --lef $(PLATFORM)/lef/fakeram7_256x32.lef \
		--lef $(BUILD)/tr_lane/views/tr_lane.lef --json $(CHECKS_DIR)/utilization.json

# Scan shift through every chain of the lane, and of the top with its lanes
check-scan-lane:
	$(PYTHON) checks/scan_shift.py --level tr_lane --netlist $(call check_netlist,tr_lane) \
		--models $(PLATFORM)/verilog/stdcell --simulator '$(SCAN_SIMULATE)' \
		--build $(CHECKS_DIR)/scan/tr_lane --json $(CHECKS_DIR)/scan_shift_tr_lane.json

check-scan-top:
	$(PYTHON) checks/scan_shift.py --level cottontail_tr --netlist $(call check_netlist,$(CHECK_TOP)) \
		--block tr_lane=$(call check_netlist,tr_lane) \
		--macro-model $(PLATFORM)/verilog/fakeram_256x64.v --macro-model $(PLATFORM)/verilog/fakeram7_256x32.v \
		--models $(PLATFORM)/verilog/stdcell --simulator '$(SCAN_SIMULATE)' \
		--build $(CHECKS_DIR)/scan/cottontail_tr --json $(CHECKS_DIR)/scan_shift_cottontail_tr.json

# Placed cells by class at each level, and the top's buffers by net group, from the final layouts
CELL_CLASSES_TOP ?= $(if $(filter cottontail_tr_eco,$(CHECK_TOP)),$(ECO_TOP_DIR),$(BUILD)/cottontail_tr)/final/cottontail_tr.def
.PHONY: cell-classes
cell-classes:
	$(PYTHON) checks/cell_classes.py --lane $(BUILD)/tr_lane/final/tr_lane.def \
		--top $(CELL_CLASSES_TOP) \
		$(foreach vt,R L SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		--lef $(PLATFORM)/lef/fakeram_256x64.lef --lef $(PLATFORM)/lef/fakeram7_256x32.lef \
		--table doc/cell_classes.rst --json $(CHECKS_DIR)/cell_classes.json

# Four-state reset simulation of the RTL that the checked top was built from
check-four-state:
ifeq ($(CHECK_TOP),cottontail_tr_eco)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_SOURCE)/design.json
	FOUR_STATE_ROOT=$(ECO_SOURCE) FOUR_STATE_BUILD=$(abspath $(CHECKS_DIR)/four_state) $(FOUR_STATE)
else
	FOUR_STATE_BUILD=$(abspath $(CHECKS_DIR)/four_state) $(FOUR_STATE)
endif
