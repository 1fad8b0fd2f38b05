# Clock tree to GDS. Included by the Makefile after its stage macro and the place target.

.PHONY: cts groute route eco swap finish gds check-clock

BACK_INPUTS := $(FLOW_INPUTS) flow/clock_tree.tcl
FINISH_FROM ?= swap
KIT_GDS := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# CLOCK TREE
cts: place
	$(call stage,cts,flow/cts.tcl $(BACK_INPUTS) $(FLOW_BUILD)/place.key,$(FLOW_SDC),$(FLOW_BUILD)/cts.odb,$(OPENROAD) flow/cts.tcl)

# ROUTING
groute: cts
	$(call stage,groute,flow/route.tcl $(BACK_INPUTS) $(FLOW_BUILD)/cts.key,$(FLOW_SDC),$(FLOW_BUILD)/groute.odb,ROUTE_STEP=global $(OPENROAD) flow/route.tcl)

route: groute
	$(call stage,route,flow/route.tcl $(BACK_INPUTS) $(FLOW_BUILD)/groute.key,$(FLOW_SDC),$(FLOW_BUILD)/route.odb,ROUTE_STEP=detailed $(OPENROAD) flow/route.tcl)

# ECO
# Repairs what extracted timing still misses on the routed database. With
# nothing to repair it writes the routed database unchanged.
eco: route
	$(call stage,eco,flow/eco.tcl flow/eco_procs.tcl $(BACK_INPUTS) $(FLOW_BUILD)/route.key,$(FLOW_SDC),$(FLOW_BUILD)/eco.odb,$(OPENROAD) flow/eco.tcl)

# DRIVE SWAP
# Drivers of the load pins that are still over their slew limit take the SLVT
# flavour of the same cell, with no new routing.
swap: eco
	$(call stage,swap,flow/swap.tcl $(BACK_INPUTS) $(FLOW_BUILD)/eco.key,$(FLOW_SDC),$(FLOW_BUILD)/swap.odb,$(OPENROAD) flow/swap.tcl)

# FINISH
# Fill, the final database, DEF, netlist, SPEF and picture, from swap.odb
# unless FINISH_FROM names route or eco.
finish: $(FINISH_FROM)
	$(call stage,finish,flow/finish.tcl $(BACK_INPUTS) $(FLOW_BUILD)/$(FINISH_FROM).key,$(FINISH_FROM),$(FLOW_BUILD)/final.odb,FINISH_FROM=$(FINISH_FROM) $(OPENROAD) flow/finish.tcl)

# GDS
# The layer map is the one in the kit's .lyt. Its LEF paths are written
# relative to the DEF's folder, where KLayout looks for them: from anywhere
# else the vias are lost with only a warning, so any warning but the DEF's
# units and the empty fakeram cells (they have no layout) stops the rule.
stream = { $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(1)/klayout.lyt \
	  --lef-files $$(cat build/tech/lef.list) --reference-dir $(1) && \
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=foehn_roi -rd in_def=$(1)/final.def \
	  -rd in_files="$(KIT_GDS)" -rd seal_file= -rd out_file=$(1)/final.gds \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee $(1)/stream.log && \
	! grep -i 'warn' $(1)/stream.log | grep -v -e 'DEF UNITS' -e 'GDS_ALLOW_EMPTY'; }

gds: finish
	$(call stage,gds,$(FLOW_BUILD)/finish.key build/tech/lef.list,$(FLOW_HOME),$(FLOW_BUILD)/final.gds,$(call stream,$(FLOW_BUILD)))

# CLOCK CHECK
# Every corner and mode on the final database and its extracted parasitics.
# An ECO's folder (FLOW_BUILD=build/eco1/flow) holds no release stage, so it
# is checked as its own target left it.
check-clock: $(if $(filter build/eco%,$(FLOW_BUILD)),,finish)
	@mkdir -p $(LOGS)
	$(OPENROAD) scripts/check_clock.tcl 2>&1 | tee $(LOGS)/check_clock.log
