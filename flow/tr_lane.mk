# Lane flow

LANE_DIR := $(BUILD)/tr_lane
LANE_FLOW := flow/tr_lane
LANE_SDC ?= constraints/tr_lane_func.sdc
LANE_NETLIST := $(LANE_DIR)/synth/tr_lane.v
LANE_ENV = LANE_DIR=$(LANE_DIR) NETLIST=$(LANE_NETLIST) SDC=$(LANE_SDC)
LANE_CORNERS := SS TT FF
LANE_VIEWS := $(LANE_DIR)/views/tr_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_DIR)/views/tr_lane_$(corner).lib)

.PHONY: synth-lane floorplan-lane place-lane abstract-lane equiv-lane check-floorplan-lane
synth-lane: $(LANE_NETLIST)
floorplan-lane: $(LANE_DIR)/pdn/tr_lane.odb
place-lane: $(LANE_DIR)/place/tr_lane.odb $(LANE_DIR)/place/tr_lane.png
abstract-lane: $(LANE_VIEWS)
equiv-lane: $(LANE_DIR)/equiv/report.json

# Synthesis
$(LANE_NETLIST): $(RTL) $(LANE_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	$(SYNTH) -level tr_lane -sdc $(LANE_SDC) -out $(@D) 2>&1 | tee $(@D)/synth.log

# Floorplan with pins, taps and scan flops, then the power grid
$(LANE_DIR)/floorplan/tr_lane.odb: $(LANE_NETLIST) $(LANE_FLOW)/floorplan.tcl $(LANE_FLOW)/scan.tcl $(LANE_FLOW)/settings.tcl
	@mkdir -p $(LANE_DIR)/logs
	$(LANE_ENV) $(call pnr,$(LANE_FLOW)/floorplan.tcl,$(LANE_DIR)/logs/floorplan.log)

$(LANE_DIR)/pdn/tr_lane.odb: $(LANE_DIR)/floorplan/tr_lane.odb $(LANE_FLOW)/pdn.tcl $(LANE_FLOW)/settings.tcl
	$(LANE_ENV) $(call pnr,$(LANE_FLOW)/pdn.tcl,$(LANE_DIR)/logs/pdn.log)

# Global placement, scan stitching, repair and legalization
$(LANE_DIR)/place/tr_lane.odb: $(LANE_DIR)/pdn/tr_lane.odb $(LANE_SDC) $(LANE_FLOW)/place.tcl $(LANE_FLOW)/scan.tcl $(LANE_FLOW)/settings.tcl
	$(LANE_ENV) $(call pnr,$(LANE_FLOW)/place.tcl,$(LANE_DIR)/logs/place.log)

$(LANE_DIR)/place/tr_lane.png: $(LANE_DIR)/place/tr_lane.odb $(LANE_FLOW)/image.tcl
	$(LANE_ENV) IMAGE=$@ $(OPENROAD) $(LANE_FLOW)/image.tcl

# Floorplan and scan targets of the placed lane
check-floorplan-lane: $(LANE_DIR)/place/tr_lane.odb
	$(PYTHON) flow/check_floorplan.py --settings $(LANE_FLOW)/settings.tcl \
		--floorplan $(LANE_DIR)/floorplan/tr_lane.def --placed $(LANE_DIR)/place/tr_lane.def \
		--lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(LANE_CELL_LEFS))

# Views for the top, one session a corner
$(LANE_DIR)/views/tr_lane.lef: $(LANE_DIR)/place/tr_lane.odb $(LANE_FLOW)/abstract.tcl
	@mkdir -p $(@D)
	$(LANE_ENV) VIEW=lef $(call pnr,$(LANE_FLOW)/abstract.tcl,$(LANE_DIR)/logs/views_lef.log)

$(LANE_DIR)/views/tr_lane_%.lib: $(LANE_DIR)/place/tr_lane.odb $(LANE_SDC) $(LANE_FLOW)/abstract.tcl
	@mkdir -p $(@D)
	$(LANE_ENV) VIEW=$* $(call pnr,$(LANE_FLOW)/abstract.tcl,$(LANE_DIR)/logs/views_$*.log)

# Equivalence of the placed netlist with the RTL
$(LANE_DIR)/equiv/report.json: $(LANE_DIR)/place/tr_lane.odb $(RTL) tools/equiv_job.py
	$(call equivalence,tr_lane,$(LANE_DIR)/place/tr_lane.v,$(LANE_DIR)/synth/stages,lane_clk core_clk scan_clk,$(SS_LIBS),$(LANE_DIR)/equiv)
