# Hand-off views of both levels

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LANE := $(HANDOFF_DIR)/tr_lane
HANDOFF_TOP := $(HANDOFF_DIR)/cottontail_tr
HANDOFF_FLOW := flow/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift capture

level_views = $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)
HANDOFF_LANE_VIEWS := $(addprefix $(HANDOFF_LANE)/,$(call level_views,tr_lane))
HANDOFF_TOP_VIEWS := $(addprefix $(HANDOFF_TOP)/,$(call level_views,cottontail_tr) cottontail_tr.gds cottontail_tr_blackbox.v)

# Print a view once written, and stop on one that is missing or empty
define show_view
@if [ ! -s $@ ]; then echo "ERROR: $@ is missing or empty"; exit 1; fi
@echo "wrote $@ ($$(stat -c %s $@) bytes)"
endef

.PHONY: handoff handoff-lane handoff-top handoff-timing
handoff: $(HANDOFF_LANE_VIEWS) $(HANDOFF_TOP_VIEWS)
	$(PYTHON) $(HANDOFF_FLOW)/readme.py --folder $(HANDOFF_DIR) $(addprefix --corner ,$(HANDOFF_CORNERS)) $^

handoff-lane: $(HANDOFF_LANE_VIEWS)
handoff-top: $(HANDOFF_TOP_VIEWS)

# Lane abstract and models, exactly those that the top was closed with
$(HANDOFF_LANE)/tr_lane.lef: $(call content,$(TOP_LANE_LEF))
	@mkdir -p $(@D)
	cp $(TOP_LANE_LEF) $@
	$(show_view)

$(HANDOFF_LANE)/tr_lane_%.lib: $(call content,$(foreach corner,$(HANDOFF_CORNERS),$(TOP_LANE_VIEWS)/tr_lane_$(corner).lib))
	@mkdir -p $(@D)
	cp $(TOP_LANE_VIEWS)/tr_lane_$*.lib $@
	$(show_view)

# Final netlist, and the one extraction of the final layout under each corner's name
$(HANDOFF_LANE)/tr_lane.v: $(call content,$(LANE_DIR)/final/tr_lane.odb)
	@mkdir -p $(@D)
	cp $(LANE_DIR)/final/tr_lane.v $@
	$(show_view)

$(HANDOFF_LANE)/tr_lane_%.spef: $(call content,$(LANE_DIR)/final/tr_lane.odb)
	@mkdir -p $(@D)
	cp $(LANE_DIR)/final/tr_lane.spef $@
	$(show_view)

# Constraints of each mode as the timer writes them on the finished lane
$(HANDOFF_LANE)/tr_lane_%.sdc: $(call content,$(LANE_DIR)/final/tr_lane.odb $(foreach mode,$(HANDOFF_MODES),constraints/tr_lane_$(mode).sdc) \
		$(LANE_FLOW)/settings.tcl flow/common.tcl tools/pnr_hooks.tcl $(HANDOFF_FLOW)/constraints.tcl)
	@mkdir -p $(@D) $(LANE_DIR)/logs
	LANE_DIR=$(LANE_DIR) LEVEL=tr_lane MODE_SDC=constraints/tr_lane_$*.sdc OUT=$@ \
		$(call pnr,$(HANDOFF_FLOW)/constraints.tcl,$(LANE_DIR)/logs/handoff_$*.log)
	$(show_view)

# Top abstract, and a model of each corner in a session of its own
# The top's views come from the ECO top of release 1.3. HANDOFF_TOP_SOURCE=build/cottontail_tr
# builds release 1.2's views from the base top.
HANDOFF_TOP_SOURCE ?= $(ECO_TOP_DIR)
HANDOFF_TOP_ENV = TOP_DIR=$(HANDOFF_TOP_SOURCE) TOP_SDC=$(TOP_SDC)

$(HANDOFF_TOP)/cottontail_tr.lef: $(call content,$(HANDOFF_TOP_SOURCE)/final/cottontail_tr.odb $(TOP_FLOW)/abstract.tcl $(TOP_FLOW)/design.tcl)
	@mkdir -p $(@D) $(HANDOFF_TOP_SOURCE)/logs
	$(HANDOFF_TOP_ENV) VIEW=lef VIEWS_DIR=$(@D) $(call pnr,$(TOP_FLOW)/abstract.tcl,$(HANDOFF_TOP_SOURCE)/logs/views_lef.log)
	$(show_view)

$(HANDOFF_TOP)/cottontail_tr_%.lib: $(call content,$(HANDOFF_TOP_SOURCE)/final/cottontail_tr.odb $(TOP_SDC) $(TOP_FLOW)/abstract.tcl $(TOP_FLOW)/design.tcl flow/timing_model.tcl \
		$(foreach corner,$(HANDOFF_CORNERS),$(TOP_LANE_VIEWS)/tr_lane_$(corner).lib))
	@mkdir -p $(@D) $(HANDOFF_TOP_SOURCE)/logs
	$(HANDOFF_TOP_ENV) LANE_LIB=$(TOP_LANE_VIEWS)/tr_lane_$*.lib VIEW=$* VIEWS_DIR=$(@D) \
		$(call pnr,$(TOP_FLOW)/abstract.tcl,$(HANDOFF_TOP_SOURCE)/logs/views_$*.log)
	$(show_view)

$(HANDOFF_TOP)/cottontail_tr.v: $(call content,$(HANDOFF_TOP_SOURCE)/final/cottontail_tr.odb)
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP_SOURCE)/final/cottontail_tr.v $@
	$(show_view)

$(HANDOFF_TOP)/cottontail_tr_%.spef: $(call content,$(HANDOFF_TOP_SOURCE)/final/cottontail_tr.odb)
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP_SOURCE)/final/cottontail_tr.spef $@
	$(show_view)

$(HANDOFF_TOP)/cottontail_tr_%.sdc: $(call content,$(HANDOFF_TOP_SOURCE)/final/cottontail_tr.odb $(foreach mode,$(HANDOFF_MODES),constraints/cottontail_tr_$(mode).sdc) \
		$(TOP_STAGE_SCRIPTS) $(HANDOFF_FLOW)/constraints.tcl)
	@mkdir -p $(@D) $(HANDOFF_TOP_SOURCE)/logs
	$(TOP_STAGE_ENV) TOP_DIR=$(HANDOFF_TOP_SOURCE) LEVEL=cottontail_tr MODE_SDC=constraints/cottontail_tr_$*.sdc OUT=$@ \
		$(call pnr,$(HANDOFF_FLOW)/constraints.tcl,$(HANDOFF_TOP_SOURCE)/logs/handoff_$*.log)
	$(show_view)

# GDS with the lanes merged, and the black box for the chip netlist
$(HANDOFF_TOP)/cottontail_tr.gds: $(call content,$(HANDOFF_TOP_SOURCE)/views/cottontail_tr.gds)
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP_SOURCE)/views/cottontail_tr.gds $@
	$(show_view)

$(HANDOFF_TOP)/cottontail_tr_blackbox.v: $(call content,$(HANDOFF_TOP_SOURCE)/final/cottontail_tr.odb $(HANDOFF_FLOW)/blackbox.py) $(HANDOFF_TOP)/cottontail_tr.lef
	$(PYTHON) $(HANDOFF_FLOW)/blackbox.py --top cottontail_tr --netlist $(HANDOFF_TOP_SOURCE)/final/cottontail_tr.v \
		--lef $(HANDOFF_TOP)/cottontail_tr.lef --out $@
	$(show_view)

# Top timed with the lane's models against the flat timing of the final layouts, at the
# corners of the flat check, whose sessions must be there
handoff-timing: $(call content,$(foreach corner,$(CHECK_CORNERS),$(TOP_LANE_VIEWS)/tr_lane_$(corner).lib))
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON) checks/model_vs_flat.py --top cottontail_tr --top-netlist $(BUILD)/signoff/$(CHECK_TOP)/layout/final.v \
		--top-spef '$(BUILD)/signoff/$(CHECK_TOP)/parasitics/{corner}.spef' --model '$(TOP_LANE_VIEWS)/tr_lane_{corner}.lib' \
		--sdc func=constraints/cottontail_tr_func.sdc --sdc shift=constraints/cottontail_tr_shift.sdc \
		--sdc capture=constraints/cottontail_tr_capture.sdc \
		$(addprefix --corner ,$(CHECK_CORNERS)) --timer '$(STA)' --flat $(CHECKS_DIR)/flat \
		--out $(CHECKS_DIR)/model --json $(CHECKS_DIR)/model_vs_flat.json --table $(HANDOFF_DIR)/model_vs_flat.txt
