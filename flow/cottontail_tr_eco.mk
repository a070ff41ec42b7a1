# Top after the slip-counter ECO

ECO_TOP_DIR := $(BUILD)/cottontail_tr_eco
ECO_SOURCE := $(ECO_TOP_DIR)/source
ECO_NETLIST := $(ECO_TOP_DIR)/synth/cottontail_tr.v
ECO_FLOW := flow/cottontail_tr_eco
# The patches apply in the order that eco/series lists
ECO_PATCHES := $(addprefix eco/,$(shell cat eco/series))
ECO_COPIED := $(RTL) $(wildcard tb/*.sv tb/*.f tb/*.sh tb/models/*.v tests/cases/*.hex model/*.py) design.json

.PHONY: eco-source synth-eco eco-top gds-eco
eco-source: $(ECO_SOURCE)/design.json
synth-eco: $(ECO_NETLIST)
eco-top: $(ECO_TOP_DIR)/final/cottontail_tr.odb
gds-eco: $(ECO_TOP_DIR)/views/cottontail_tr.gds

# Copy the released sources and apply the patches to the copy, never to the checkout
$(ECO_SOURCE)/design.json: $(call content,$(ECO_COPIED) eco/series $(ECO_PATCHES) $(ECO_FLOW)/source.py)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb model design.json $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch; \
	done
	$(PYTHON) $(ECO_FLOW)/source.py --design $@ --source $(ECO_SOURCE)

# Synthesize the patched RTL with the top's script and constraints
# The copy is made again whenever a patch changes, and synthesis runs again with it, but
# only a changed netlist redoes the layout stages
$(ECO_NETLIST): $(ECO_SOURCE)/design.json $(call content,$(RTL) $(ECO_PATCHES) $(TOP_SDC) tools/synth.tcl $(LANE_DIR)/views/tr_lane_SS.lib)
	@mkdir -p $(@D)
	$(call synth_in,$(ECO_SOURCE)) -level cottontail_tr -sdc $(abspath $(TOP_SDC)) -blackbox tr_lane \
		-views $(abspath $(LANE_DIR)/views/tr_lane_SS.lib) -out $(abspath $(@D)) 2>&1 | tee $(@D)/synth.log

# ECO on the routed top: new cones, placement with the start cells locked, clock, scan and
# repair of the touched nets
ECO_ENV = $(TOP_STAGE_ENV) ECO_TOP_DIR=$(ECO_TOP_DIR) ECO_NETLIST=$(ECO_NETLIST) BASE_DIR=$(TOP_DIR)
ECO_SCRIPTS := $(TOP_STAGE_SCRIPTS) $(ECO_FLOW)/eco_stage.tcl

$(ECO_TOP_DIR)/eco/cottontail_tr.odb: $(call content,$(TOP_DIR)/final/cottontail_tr.odb $(ECO_NETLIST) $(ECO_SCRIPTS) \
		$(ECO_FLOW)/edit.tcl $(ECO_FLOW)/cones.py $(ECO_FLOW)/registers.txt checks/netlist.py)
	@mkdir -p $(ECO_TOP_DIR)/logs $(ECO_TOP_DIR)/eco
	$(PYTHON) $(ECO_FLOW)/cones.py --new $(ECO_NETLIST) --base $(TOP_DIR)/final/cottontail_tr.v \
		--registers $(ECO_FLOW)/registers.txt $(addprefix --lef ,$(TOP_LEFS)) \
		$(foreach lib,$(SS_LIBS),$(if $(findstring _SEQ_,$(lib)),--liberty $(lib))) \
		--tcl $(ECO_TOP_DIR)/eco/cones.tcl --json $(ECO_TOP_DIR)/eco/cones.json 2>&1 | tee $(ECO_TOP_DIR)/logs/cones.log
	$(ECO_ENV) $(call pnr,$(ECO_FLOW)/edit.tcl,$(ECO_TOP_DIR)/logs/edit.log)

# Incremental routing of the touched nets, with repair on their global and extracted routes,
# fill, and the final database, DEF, netlist, SPEF and SDC
$(ECO_TOP_DIR)/final/cottontail_tr.odb: $(call content,$(ECO_TOP_DIR)/eco/cottontail_tr.odb $(ECO_SCRIPTS) $(ECO_FLOW)/route.tcl)
	$(ECO_ENV) $(call pnr,$(ECO_FLOW)/route.tcl,$(ECO_TOP_DIR)/logs/route.log)

# GDS of the ECO top, merged as the base top's
$(ECO_TOP_DIR)/views/cottontail_tr.gds: $(call content,$(ECO_TOP_DIR)/final/cottontail_tr.odb $(TOP_LANE_VIEWS)/tr_lane.gds $(TOP_FLOW)/pins.py)
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
		--output $(ECO_TOP_DIR)/final/klayout.lyt --reference-dir $(ECO_TOP_DIR)/final \
		--lef-files $(foreach lef,$(TOP_LEFS),$(abspath $(lef)))
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=cottontail_tr \
		-rd in_def=$(ECO_TOP_DIR)/final/cottontail_tr.def -rd in_files="$(TOP_GDS_CELLS)" -rd seal_file="" \
		-rd layer_map="" -rd tech_file=$(ECO_TOP_DIR)/final/klayout.lyt -rd out_file=$(@D)/merged.gds \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_TOP_DIR)/logs/gds.log
	$(KLAYOUT) -zz -rd in_file=$(@D)/merged.gds -rd out_file=$@ -r $(TOP_FLOW)/pins.py 2>&1 | tee -a $(ECO_TOP_DIR)/logs/gds.log
