# ECO 1: the DETECTION_STALLS counter, a functional change on release 1.3's
# final database. Included at the end of the Makefile. The patch is applied to
# a copy of the sources under $(ECO_BUILD), never to rtl/, tb/ or models/.

.PHONY: eco1-source eco1-synth

ECO_BUILD ?= build/eco1
ECO_PATCH := eco/eco1.patch
ECO_SOURCES := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh models/*.sv))

# PATCHED SOURCES
# The copy's design.json names the copied files, so that synthesis and the
# ECO's sign-off configuration read the patched design.
eco1-source:
	@mkdir -p $(ECO_BUILD)/logs
	@key=$$(sha256sum $(ECO_PATCH) $(ECO_SOURCES) | sha256sum | cut -c1-64); \
	stamp=$(ECO_BUILD)/source.key; \
	if [ -f "$$stamp" ] && [ "$$(cat $$stamp)" = "$$key" ]; then \
	  echo "eco1-source: up to date"; \
	else \
	  rm -rf $(ECO_BUILD)/src $$stamp; \
	  mkdir -p $(ECO_BUILD)/src; \
	  cp -r rtl tb models $(ECO_BUILD)/src/; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_BUILD)/src < $(ECO_PATCH); \
	  python3 -c 'import json, sys; \
	    design = json.load(open("design.json")); prefix = sys.argv[1] + "/"; \
	    design["files"] = [prefix + name for name in design["files"]]; \
	    design["inc"] = [prefix + name for name in design["inc"]]; \
	    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	    design["bench"]["inc"] = [prefix + name for name in design["bench"]["inc"]]; \
	    design["model"] = prefix + design["model"]; \
	    [macro.update(model=[prefix + name for name in macro["model"]]) for macro in design["macros"] if "model" in macro]; \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_BUILD)/src $(ECO_BUILD)/design.json; \
	  echo "$$key" > $$stamp; \
	  echo "eco1-source: $(ECO_PATCH) applied in $(ECO_BUILD)/src"; \
	fi

# RESYNTHESIS
# The patched RTL through the block's own synthesis script. Its netlist is the
# source of the ECO's new cells and the ECO's files.synth.
eco1-synth: eco1-source tech
	@key=$$(sha256sum flow/synth.tcl $(ECO_BUILD)/design.json $(ECO_BUILD)/source.key $(FLOW_BUILD)/tech.key | sha256sum | cut -c1-64); \
	stamp=$(ECO_BUILD)/synth.key; \
	if [ -f "$$stamp" ] && [ "$$(cat $$stamp)" = "$$key" ] && [ -e $(ECO_BUILD)/synth/foehn_roi.v ]; then \
	  echo "eco1-synth: up to date"; \
	else \
	  rm -f $$stamp; \
	  echo "eco1-synth: running, log in $(ECO_BUILD)/logs/synth.log"; \
	  DESIGN_JSON=$(ECO_BUILD)/design.json SYNTH_DIR=$(ECO_BUILD)/synth yosys -c flow/synth.tcl > $(ECO_BUILD)/logs/synth.log 2>&1 \
	    || { tail -n 30 $(ECO_BUILD)/logs/synth.log; exit 1; }; \
	  echo "$$key" > $$stamp; \
	fi

# ECO LAYOUT
# From the release's final database into $(ECO_BUILD)/flow. The release's
# stages come first, so that the ECO always starts from a complete release.
# Each step keys on its scripts and on the step before it. Fill and the final
# files are the release's finish stage on the repaired database, and the GDS
# its stream recipe in the ECO's folder.
.PHONY: eco1

ECO_FLOW := $(ECO_BUILD)/flow
ECO_INPUTS := flow/eco1.tcl flow/eco_procs.tcl flow/eco_patch.py flow/scan.tcl $(BACK_INPUTS)
ECO_RUN := FLOW_BUILD=$(ECO_FLOW) ECO1_START=$(FLOW_BUILD) ECO1_SYNTH=$(ECO_BUILD)/synth/foehn_roi.v

eco1: gds eco1-synth
	$(call stage,eco1_patch,$(ECO_INPUTS) $(FLOW_BUILD)/gds.key $(ECO_BUILD)/synth.key,$(FLOW_SDC),$(ECO_FLOW)/eco1_patch.odb,$(ECO_RUN) ECO1_STEP=patch $(OPENROAD) flow/eco1.tcl,$(ECO_FLOW))
	$(call stage,eco1_repair,$(ECO_INPUTS) $(ECO_FLOW)/eco1_patch.key,$(FLOW_SDC),$(ECO_FLOW)/eco1_repair.odb,$(ECO_RUN) ECO1_STEP=repair $(OPENROAD) flow/eco1.tcl,$(ECO_FLOW))
	$(call stage,eco1_finish,flow/finish.tcl $(BACK_INPUTS) $(ECO_FLOW)/eco1_repair.key,eco1_repair,$(ECO_FLOW)/final.odb,FLOW_BUILD=$(ECO_FLOW) FINISH_FROM=eco1_repair $(OPENROAD) flow/finish.tcl,$(ECO_FLOW))
	$(call stage,eco1_gds,$(ECO_FLOW)/eco1_finish.key build/tech/lef.list,$(FLOW_HOME),$(ECO_FLOW)/final.gds,$(call stream,$(ECO_FLOW)),$(ECO_FLOW))
	$(call stage,eco1_report,$(ECO_INPUTS) $(ECO_FLOW)/eco1_finish.key,$(FLOW_SDC),$(ECO_FLOW)/reports/eco1.rpt,$(ECO_RUN) ECO1_STEP=report $(OPENROAD) flow/eco1.tcl,$(ECO_FLOW))
