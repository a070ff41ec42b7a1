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
$(TOP_DIR)/floorplan/cottontail_tr.odb: $(TOP_NETLIST) $(TOP_SDC) $(TOP_LANE_LEF) $(TOP_LANE_LIB) $(TOP_SCRIPTS) \
		$(addprefix $(TOP_FLOW)/,floorplan.tcl pins.tcl pdn.tcl bumps.tcl)
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) $(call pnr,$(TOP_FLOW)/floorplan.tcl,$(TOP_DIR)/logs/floorplan.log)

# Global placement with guides, scan stitching, repair and legalization
$(TOP_DIR)/place/cottontail_tr.odb: $(TOP_DIR)/floorplan/cottontail_tr.odb $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_FLOW)/place.tcl
	@mkdir -p $(TOP_DIR)/logs
	$(TOP_ENV) $(call pnr,$(TOP_FLOW)/place.tcl,$(TOP_DIR)/logs/place.log)

$(TOP_DIR)/%/cottontail_tr.png: $(TOP_DIR)/%/cottontail_tr.odb $(TOP_FLOW)/picture.tcl
	$(TOP_ENV) STAGE=$* $(OPENROAD) $(TOP_FLOW)/picture.tcl
