# Lane flow

LANE_DIR := $(BUILD)/tr_lane
LANE_FLOW := flow/tr_lane
LANE_SDC ?= constraints/tr_lane_func.sdc
LANE_NETLIST := $(LANE_DIR)/synth/tr_lane.v
LANE_ENV = LANE_DIR=$(LANE_DIR) NETLIST=$(LANE_NETLIST) SDC=$(LANE_SDC)
LANE_CORNERS := SS TT FF
LANE_VIEWS := $(LANE_DIR)/views/tr_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_DIR)/views/tr_lane_$(corner).lib)

LANE_STAGE_SCRIPTS := $(LANE_FLOW)/settings.tcl flow/common.tcl $(LANE_FLOW)/report.tcl tools/pnr_hooks.tcl
LANE_GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT ?= klayout

.PHONY: synth-lane floorplan-lane place-lane cts-lane route-lane gds-lane abstract-lane views-lane equiv-lane check-floorplan-lane
synth-lane: $(LANE_NETLIST)
floorplan-lane: $(LANE_DIR)/pdn/tr_lane.odb
place-lane: $(LANE_DIR)/place/tr_lane.odb $(LANE_DIR)/place/tr_lane.png
cts-lane: $(LANE_DIR)/cts/tr_lane.odb
route-lane: $(LANE_DIR)/final/tr_lane.odb $(LANE_DIR)/final/tr_lane.png
gds-lane: $(LANE_DIR)/views/tr_lane.gds
abstract-lane: $(LANE_VIEWS)
views-lane: $(LANE_VIEWS) $(LANE_DIR)/views/tr_lane.gds
equiv-lane: $(LANE_DIR)/equiv/report.json

# Synthesis
$(LANE_NETLIST): $(call content,$(RTL) $(LANE_SDC) tools/synth.tcl)
	@mkdir -p $(@D)
	$(SYNTH) -level tr_lane -sdc $(LANE_SDC) -out $(@D) 2>&1 | tee $(@D)/synth.log

# Floorplan with pins, taps and scan flops, then the power grid
$(LANE_DIR)/floorplan/tr_lane.odb: $(call content,$(LANE_NETLIST) $(LANE_FLOW)/floorplan.tcl $(LANE_FLOW)/scan.tcl $(LANE_FLOW)/settings.tcl flow/common.tcl)
	@mkdir -p $(LANE_DIR)/logs
	$(LANE_ENV) $(call pnr,$(LANE_FLOW)/floorplan.tcl,$(LANE_DIR)/logs/floorplan.log)

$(LANE_DIR)/pdn/tr_lane.odb: $(call content,$(LANE_DIR)/floorplan/tr_lane.odb $(LANE_FLOW)/pdn.tcl $(LANE_FLOW)/settings.tcl flow/common.tcl)
	$(LANE_ENV) $(call pnr,$(LANE_FLOW)/pdn.tcl,$(LANE_DIR)/logs/pdn.log)

# Global placement, scan stitching, repair and legalization
$(LANE_DIR)/place/tr_lane.odb: $(call content,$(LANE_DIR)/pdn/tr_lane.odb $(LANE_SDC) $(LANE_FLOW)/place.tcl $(LANE_FLOW)/scan.tcl $(LANE_FLOW)/settings.tcl flow/common.tcl \
		tools/pnr_hooks.tcl)
	$(LANE_ENV) $(call pnr,$(LANE_FLOW)/place.tcl,$(LANE_DIR)/logs/place.log)

# Pictures of a stage, drawn from its DEF
$(LANE_DIR)/%/tr_lane.png: $(call content,$(LANE_DIR)/%/tr_lane.odb $(LANE_FLOW)/image.tcl)
	$(LANE_ENV) STAGE=$* IMAGE=$@ $(OPENROAD) $(LANE_FLOW)/image.tcl

# Clock trees, with the capture row on an early branch, and repair at both corners
$(LANE_DIR)/cts/tr_lane.odb: $(call content,$(LANE_DIR)/place/tr_lane.odb $(LANE_SDC) $(LANE_FLOW)/cts.tcl $(LANE_STAGE_SCRIPTS))
	$(LANE_ENV) $(call pnr,$(LANE_FLOW)/cts.tcl,$(LANE_DIR)/logs/cts.log)

# Global routing with repair, then detailed routing
$(LANE_DIR)/route/tr_lane.odb: $(call content,$(LANE_DIR)/cts/tr_lane.odb $(LANE_SDC) $(LANE_FLOW)/route.tcl $(LANE_STAGE_SCRIPTS))
	$(LANE_ENV) $(call pnr,$(LANE_FLOW)/route.tcl,$(LANE_DIR)/logs/route.log)

# Repair of the last violations on the extracted routes
$(LANE_DIR)/eco/tr_lane.odb: $(call content,$(LANE_DIR)/route/tr_lane.odb $(LANE_SDC) $(LANE_FLOW)/eco.tcl $(LANE_STAGE_SCRIPTS))
	$(LANE_ENV) $(call pnr,$(LANE_FLOW)/eco.tcl,$(LANE_DIR)/logs/eco.log)

# Fill, final checks, and the final database, DEF, netlist, SPEF and SDC
$(LANE_DIR)/final/tr_lane.odb: $(call content,$(LANE_DIR)/eco/tr_lane.odb $(LANE_SDC) $(LANE_FLOW)/finish.tcl $(LANE_STAGE_SCRIPTS))
	$(LANE_ENV) $(call pnr,$(LANE_FLOW)/finish.tcl,$(LANE_DIR)/logs/finish.log)

# GDS of the finished lane, merged with the cells' layouts. The technology file is
# written beside the DEF, since its LEF paths count from the DEF's folder.
$(LANE_DIR)/views/tr_lane.gds: $(call content,$(LANE_DIR)/final/tr_lane.odb)
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
		--output $(LANE_DIR)/final/klayout.lyt --reference-dir $(LANE_DIR)/final \
		--lef-files $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(LANE_CELL_LEFS)
	$(KLAYOUT) -zz -rd design_name=tr_lane -rd in_def=$(LANE_DIR)/final/tr_lane.def \
		-rd in_files="$(LANE_GDS_CELLS)" -rd seal_file="" -rd layer_map="" \
		-rd tech_file=$(LANE_DIR)/final/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LANE_DIR)/logs/gds.log

# Floorplan and scan targets of the placed lane
check-floorplan-lane: $(LANE_DIR)/place/tr_lane.odb
	$(PYTHON) flow/check_floorplan.py --settings $(LANE_FLOW)/settings.tcl \
		--floorplan $(LANE_DIR)/floorplan/tr_lane.def --placed $(LANE_DIR)/place/tr_lane.def \
		--lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(LANE_CELL_LEFS))

# Views of the finished lane for the top, one session a corner
$(LANE_DIR)/views/tr_lane.lef: $(call content,$(LANE_DIR)/final/tr_lane.odb $(LANE_FLOW)/abstract.tcl)
	@mkdir -p $(@D)
	$(LANE_ENV) VIEW=lef $(call pnr,$(LANE_FLOW)/abstract.tcl,$(LANE_DIR)/logs/views_lef.log)

$(LANE_DIR)/views/tr_lane_%.lib: $(call content,$(LANE_DIR)/final/tr_lane.odb $(LANE_SDC) $(LANE_FLOW)/abstract.tcl flow/timing_model.tcl)
	@mkdir -p $(@D)
	$(LANE_ENV) VIEW=$* $(call pnr,$(LANE_FLOW)/abstract.tcl,$(LANE_DIR)/logs/views_$*.log)

# Equivalence of the placed netlist with the RTL
$(LANE_DIR)/equiv/report.json: $(call content,$(LANE_DIR)/place/tr_lane.odb $(RTL) tools/equiv_job.py)
	$(call equivalence,tr_lane,$(LANE_DIR)/place/tr_lane.v,$(LANE_DIR)/synth/stages,lane_clk core_clk scan_clk,$(SS_LIBS),$(LANE_DIR)/equiv)
