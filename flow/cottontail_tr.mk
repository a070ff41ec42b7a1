# Top flow

TOP_FLOW := flow/cottontail_tr
TOP_LANE_LEF ?= $(LANE_DIR)/views/tr_lane.lef
TOP_LANE_LIB ?= $(LANE_DIR)/views/tr_lane_SS.lib
TOP_ENV = FLOW_DIR=flow TOP_DIR=$(TOP_DIR) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) \
	LANE_LEF=$(TOP_LANE_LEF) LANE_LIB=$(TOP_LANE_LIB)
TOP_SCRIPTS := $(TOP_FLOW)/design.tcl $(LANE_FLOW)/scan.tcl

.PHONY: floorplan-top place-top
floorplan-top: $(TOP_DIR)/floorplan/cottontail_tr.odb $(TOP_DIR)/floorplan/cottontail_tr.png
place-top: $(TOP_DIR)/place/cottontail_tr.odb $(TOP_DIR)/place/cottontail_tr.png

# Floorplan with lanes, SRAMs, scan flops, taps, pins, power grid and bump list
$(TOP_DIR)/floorplan/cottontail_tr.odb: $(call content,$(TOP_NETLIST) $(TOP_SDC) $(TOP_LANE_LEF) $(TOP_LANE_LIB) $(TOP_SCRIPTS) \
		$(addprefix $(TOP_FLOW)/,floorplan.tcl pins.tcl pdn.tcl bumps.tcl))
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) $(call pnr,$(TOP_FLOW)/floorplan.tcl,$(TOP_DIR)/logs/floorplan.log)

# Global placement with guides, scan stitching, repair and legalization
$(TOP_DIR)/place/cottontail_tr.odb: $(call content,$(TOP_DIR)/floorplan/cottontail_tr.odb $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_FLOW)/place.tcl \
		flow/common.tcl tools/pnr_hooks.tcl)
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) $(call pnr,$(TOP_FLOW)/place.tcl,$(TOP_DIR)/logs/place.log)

$(TOP_DIR)/%/cottontail_tr.png: $(call content,$(TOP_DIR)/%/cottontail_tr.odb $(TOP_FLOW)/picture.tcl)
	$(TOP_ENV) STAGE=$* $(OPENROAD) $(TOP_FLOW)/picture.tcl

# Documents drawn from the finished layouts
DOC_TOP_DEF ?= $(TOP_DIR)/final/cottontail_tr.def
DOC_LANE_DEF ?= $(LANE_DIR)/final/tr_lane.def
DOC_LEFS := $(LANE_CELL_LEFS) $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_256x32.lef

.PHONY: pictures adc-pins
pictures: $(DOC_TOP_DEF) $(DOC_LANE_DEF) flow/pictures.py flow/def_file.py
	@mkdir -p doc/images
	$(PINNED) $(PYTHON) flow/pictures.py --top-def $(DOC_TOP_DEF) --lane-def $(DOC_LANE_DEF) $(addprefix --lef ,$(DOC_LEFS)) \
		--top-image doc/images/cottontail_tr.png --lane-image doc/images/tr_lane.png

adc-pins: $(DOC_TOP_DEF) flow/adc_pins.py flow/def_file.py
	$(PINNED) $(PYTHON) flow/adc_pins.py --def $(DOC_TOP_DEF) --out doc/adc_pins.rst

# Stages after placement, timed at the slow and fast corners with the lane's view of each
TOP_LANE_VIEWS ?= $(patsubst %/,%,$(dir $(TOP_LANE_LIB)))
TOP_SHIFT_SDC ?= constraints/cottontail_tr_shift.sdc
TOP_STAGE_ENV = $(TOP_ENV) LANE_VIEWS=$(TOP_LANE_VIEWS) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC)
TOP_STAGE_SCRIPTS := $(TOP_FLOW)/design.tcl $(TOP_FLOW)/stage.tcl flow/common.tcl tools/pnr_hooks.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) \
	$(foreach corner,SS FF,$(TOP_LANE_VIEWS)/tr_lane_$(corner).lib)

.PHONY: cts-top
cts-top: $(TOP_DIR)/cts/cottontail_tr.odb

# Clock trees with the SRAMs hung on the register tree, and repair at both corners
$(TOP_DIR)/cts/cottontail_tr.odb: $(call content,$(TOP_DIR)/place/cottontail_tr.odb $(TOP_STAGE_SCRIPTS) $(TOP_FLOW)/cts.tcl)
	$(TOP_STAGE_ENV) $(call pnr,$(TOP_FLOW)/cts.tcl,$(TOP_DIR)/logs/cts.log)

.PHONY: route-top gds-top bumps-top
route-top: $(TOP_DIR)/final/cottontail_tr.odb $(TOP_DIR)/final/cottontail_tr.png
gds-top: $(TOP_DIR)/views/cottontail_tr.gds

# Global routing with repair, then detailed routing up to M7
$(TOP_DIR)/route/cottontail_tr.odb: $(call content,$(TOP_DIR)/cts/cottontail_tr.odb $(TOP_STAGE_SCRIPTS) $(TOP_FLOW)/route.tcl)
	$(TOP_STAGE_ENV) $(call pnr,$(TOP_FLOW)/route.tcl,$(TOP_DIR)/logs/route.log)

# Repair of the last violations on the extracted routes
$(TOP_DIR)/eco/cottontail_tr.odb: $(call content,$(TOP_DIR)/route/cottontail_tr.odb $(TOP_STAGE_SCRIPTS) $(TOP_FLOW)/eco.tcl)
	$(TOP_STAGE_ENV) $(call pnr,$(TOP_FLOW)/eco.tcl,$(TOP_DIR)/logs/eco.log)

# Fill, final checks, and the final database, DEF, netlist, SPEF and SDC
$(TOP_DIR)/final/cottontail_tr.odb: $(call content,$(TOP_DIR)/eco/cottontail_tr.odb $(TOP_STAGE_SCRIPTS) $(TOP_FLOW)/finish.tcl)
	$(TOP_STAGE_ENV) $(call pnr,$(TOP_FLOW)/finish.tcl,$(TOP_DIR)/logs/finish.log)

# GDS of the finished top, merged with the cells' and the lane's layouts. The SRAMs have
# no layout in the platform and stay empty cells. The technology file is written beside
# the DEF, since its LEF paths count from the DEF's folder.
TOP_GDS_CELLS := $(LANE_GDS_CELLS) $(TOP_LANE_VIEWS)/tr_lane.gds
TOP_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(LANE_CELL_LEFS) \
	$(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_256x32.lef $(TOP_LANE_LEF)

$(TOP_DIR)/views/cottontail_tr.gds: $(call content,$(TOP_DIR)/final/cottontail_tr.odb $(TOP_LANE_VIEWS)/tr_lane.gds $(TOP_FLOW)/pins.py)
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
		--output $(TOP_DIR)/final/klayout.lyt --reference-dir $(TOP_DIR)/final \
		--lef-files $(foreach lef,$(TOP_LEFS),$(abspath $(lef)))
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=cottontail_tr \
		-rd in_def=$(TOP_DIR)/final/cottontail_tr.def -rd in_files="$(TOP_GDS_CELLS)" -rd seal_file="" \
		-rd layer_map="" -rd tech_file=$(TOP_DIR)/final/klayout.lyt -rd out_file=$(@D)/merged.gds \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_DIR)/logs/gds.log
	$(KLAYOUT) -zz -rd in_file=$(@D)/merged.gds -rd out_file=$@ -r $(TOP_FLOW)/pins.py 2>&1 | tee -a $(TOP_DIR)/logs/gds.log

# Bump list of the static drop, kept in the repository for sign-off runs without a floorplan
bumps-top: signoff/cottontail_tr.bumps.toml

signoff/cottontail_tr.bumps.toml: $(call content,$(TOP_DIR)/floorplan/cottontail_tr.odb)
	cp $(TOP_DIR)/floorplan/bumps.toml $@
