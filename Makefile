SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

THREADS ?= 8
FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/foehn_roi.v
FLOW_SDC ?= constraints/foehn_roi_func.sdc
TECH_SETUP := build/tech/tech.tcl
SIGNOFF_CONFIG := signoff/foehn_roi.toml
TEST_TARGETS ?=

export THREADS FLOW_BUILD FLOW_NETLIST FLOW_SDC TECH_SETUP
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_init -exit
LOGS := $(FLOW_BUILD)/logs
TECH_INPUTS := $(sort $(wildcard flow/tech/*.tcl))
FLOW_INPUTS := flow/common.tcl flow/settings.tcl $(TECH_INPUTS) $(sort $(wildcard constraints/*.sdc))
RTL_INPUTS := design.json $(sort $(wildcard rtl/*.sv rtl/*.v))

# A stage runs again only when the content of its inputs, or a setting named in its key,
# has changed. File dates mean nothing here, since every checkout is laid anew. Its key
# and log go to FOLDER, $(FLOW_BUILD) unless given.
# $(call stage,NAME,INPUT FILES,KEY SETTINGS,OUTPUT,COMMAND[,FOLDER])
define stage
	@mkdir -p $(or $(6),$(FLOW_BUILD))/logs
	@key=$$({ sha256sum $(2); echo "$(3)"; } | sha256sum | cut -c1-64); \
	stamp=$(or $(6),$(FLOW_BUILD))/$(1).key; \
	log=$(or $(6),$(FLOW_BUILD))/logs/$(1).log; \
	if [ -f "$$stamp" ] && [ "$$(cat $$stamp)" = "$$key" ] && [ -e "$(4)" ]; then \
	  echo "$(1): up to date"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1): running, log in $$log"; \
	  start=$$(date +%s); \
	  if ! $(5) > $$log 2>&1; then \
	    tail -n 30 $$log; \
	    echo "$(1): FAILED, see $$log" >&2; \
	    exit 1; \
	  fi; \
	  echo "$$key" > $$stamp; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.PHONY: tech synth synth-timing floorplan pdn place ci-place ci ci-flow ci-signoff check-floorplan early signoff test clean formal \
	four-state scan-shift scan-shift-placed correlate margins layer-rc ci-eco1-bench \
	eco1-check-clock eco1-scan-shift eco1-four-state eco1-correlate

# TECHNOLOGY SETUP
tech:
	$(call stage,tech,$(TECH_INPUTS),$(FLOW_HOME),$(TECH_SETUP),tclsh flow/tech/make_tech.tcl build/tech)

# SYNTHESIS
synth: tech
	$(call stage,synth,flow/synth.tcl $(RTL_INPUTS) $(FLOW_BUILD)/tech.key,$(CLASSIFIER_MACS),build/synth/foehn_roi.v,yosys -c flow/synth.tcl)

# Synthesis timing, with the wire load by load count, is a stage of its own, so
# that CI, which synthesizes, does not wait for it.
synth-timing: synth
	$(call stage,synth_timing,flow/synth_timing.tcl $(FLOW_INPUTS) $(FLOW_BUILD)/synth.key,$(FLOW_NETLIST),build/synth/timing_endpoints.tsv,FLOW_NETLIST=build/synth/foehn_roi.v $(OPENROAD) flow/synth_timing.tcl)

# FLOORPLAN
# A netlist other than the synthesized one (a scratch netlist while the RTL is being
# written) skips the synthesis stage.
NETLIST_STAGE := $(if $(filter build/synth/foehn_roi.v,$(FLOW_NETLIST)),synth)

floorplan: tech $(NETLIST_STAGE)
	$(call stage,floorplan,flow/floorplan.tcl $(FLOW_INPUTS) $(FLOW_NETLIST) $(FLOW_BUILD)/tech.key,$(FLOW_NETLIST) $(FLOW_SDC),$(FLOW_BUILD)/floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

# POWER GRID
pdn: floorplan
	$(call stage,pdn,flow/pdn.tcl $(FLOW_INPUTS) $(FLOW_BUILD)/floorplan.key,$(FLOW_SDC),$(FLOW_BUILD)/pdn.odb,$(OPENROAD) flow/pdn.tcl)

# PLACEMENT
place: pdn
	$(call stage,place,flow/place.tcl flow/scan.tcl flow/clock_tree.tcl $(FLOW_INPUTS) $(FLOW_BUILD)/pdn.key,$(FLOW_SDC),$(FLOW_BUILD)/place.odb,$(OPENROAD) flow/place.tcl)

# The placement script up to stitched and legalized global placement, for CI.
ci-place: pdn
	$(call stage,ci_place,flow/place.tcl flow/scan.tcl flow/clock_tree.tcl $(FLOW_INPUTS) $(FLOW_BUILD)/pdn.key,$(FLOW_SDC),$(FLOW_BUILD)/ci_place.odb,PLACE_STOP=global $(OPENROAD) flow/place.tcl)

# CLOCK TREE, ROUTING AND FINISH
include flow/back.mk

# CHECKS
# On the placed database, or on the globally placed one that CI builds.
CHECK_STAGE ?= place
CHECK_TARGET := $(if $(filter ci_place,$(CHECK_STAGE)),ci-place,place)

check-floorplan: $(CHECK_TARGET)
	CHECK_DB=$(FLOW_BUILD)/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

early: $(CHECK_TARGET)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/$(CHECK_STAGE).odb -j $(THREADS) --out build/signoff/early

# FOUR-STATE RESET CHECK
# The second run must see det_valid unknown on each bad input.
four-state:
	python3 scripts/four_state.py
	python3 scripts/four_state.py --negative

# SCAN SHIFT
# Every chain of a netlist, then a copy with two chains broken, which must fail
# on exactly those two. CI shifts the placed netlist, sign-off the routed one.
SCAN_NETLIST ?= $(FLOW_BUILD)/final.v
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.tsv
SCAN_OUT ?= build/scan_shift

scan-shift:
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_OUT)/check
	python3 scripts/scan_shift.py --negative --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_OUT)/negative

$(FLOW_BUILD)/$(CHECK_STAGE).v: $(CHECK_TARGET)
	echo "read_db $(FLOW_BUILD)/$(CHECK_STAGE).odb; write_verilog $@" > $(FLOW_BUILD)/$(CHECK_STAGE)_netlist.tcl
	$(OPENROAD) $(FLOW_BUILD)/$(CHECK_STAGE)_netlist.tcl > $(LOGS)/$(CHECK_STAGE)_netlist.log 2>&1

scan-shift-placed: $(FLOW_BUILD)/$(CHECK_STAGE).v
	$(MAKE) scan-shift SCAN_NETLIST=$(FLOW_BUILD)/$(CHECK_STAGE).v

ci-flow: check-floorplan early scan-shift-placed

# MUTANT PROOFS
# Proofs that mutants which no run can catch leave the ports unchanged.
formal:
	$(MAKE) -C formal OUT=$(CURDIR)/build/formal

# Each --only run gets its own folder, since a run empties its folder first.
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# The ECO's patched testbench on the patched RTL.
ci-eco1-bench: eco1-source
	signoff run signoff/foehn_roi_eco1.toml --only bench -j $(THREADS) --out build/signoff/eco1_bench

# The function checks, the ECO's bench, the four-state check and the proofs run in the
# background beside the flow to global placement, since the mutants alone take
# most of the time. The three checks on the globally placed database then run
# side by side.
# The target fails at the end if any part failed, and prints how long each took.
CI_BACKGROUND := ci-signoff ci-eco1-bench four-state formal
ci:
	@mkdir -p $(LOGS); \
	failed=""; start=$$(date +%s); pids=""; \
	for target in $(CI_BACKGROUND); do \
	  { begin=$$(date +%s); $(MAKE) --no-print-directory $$target > $(LOGS)/ci_$$target.log 2>&1; rc=$$?; \
	    echo "ci: $$target took $$(( $$(date +%s) - begin )) s" >> $(LOGS)/ci_$$target.log; exit $$rc; } & \
	  pids="$$pids $$!:$$target"; \
	done; \
	for target in ci-place ci-flow $(TEST_TARGETS); do \
	  begin=$$(date +%s); \
	  $(MAKE) --no-print-directory -j3 CHECK_STAGE=ci_place $$target || failed="$$failed $$target"; \
	  echo "ci: $$target took $$(( $$(date +%s) - begin )) s"; \
	done; \
	for entry in $$pids; do \
	  wait $${entry%%:*} || failed="$$failed $${entry#*:}"; \
	  cat $(LOGS)/ci_$${entry#*:}.log; \
	done; \
	echo "ci: function checks and flow took $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed" >&2; exit 1; fi

test: ci

# SIGN-OFF
# CORRELATION
# Global-route wire delay against OpenRCX on nets over 50 um, and each stage's
# slack after its margin against routed, extracted slack on the 200 worst
# endpoints. Both write fitted tables into $(FLOW_BUILD) beside their figures.
correlate:
	@mkdir -p $(LOGS)
	$(OPENROAD) scripts/correlate_wires.tcl 2>&1 | tee $(LOGS)/correlate.log

margins: synth-timing
	@mkdir -p $(LOGS)
	$(OPENROAD) scripts/stage_margins.tcl 2>&1 | tee $(LOGS)/margins.log

# The global-route slack of the same endpoints with the kit's layer table and
# with the fitted one (FITTED_TABLE, by default the correlation's proposal).
layer-rc:
	@mkdir -p $(LOGS)
	$(OPENROAD) scripts/layer_rc_compare.tcl 2>&1 | tee $(LOGS)/layer_rc.log

# The sign-off run starts in the background and the own checks all run beside
# it, whatever any of them finds. The target fails at the end if any of them
# failed. SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
OWN_CHECKS := check-floorplan check-clock four-state formal scan-shift correlate margins
SIGNOFF_ARGS ?=
# While ECO 1 is built beside it, the block's sign-off and own checks take
# fewer jobs, so that the machine is not oversubscribed. Neither count
# changes a figure; ECO 1 itself keeps THREADS.
SIGNOFF_JOBS ?= 4
CHECK_THREADS ?= 4

# ECO 1 is built from the final database as soon as it exists, beside the
# block's sign-off and own checks, and its own configuration and checks
# follow. Its checks are the clock check on its layout, the scan shift through
# its netlist's chains, the four-state check of the patched RTL, and the
# wire-delay correlation on the nets that the ECO routed globally (its patch
# step's global routes against its own extraction). The stage margins do not
# apply: no stage before routing runs again.
ECO_OWN_CHECKS := eco1-check-clock eco1-scan-shift eco1-four-state eco1-correlate

signoff: gds synth-timing
	@mkdir -p $(LOGS) build/eco1/logs; \
	failed=""; eco_failed=build/eco1/logs/failed_checks.txt; : > $$eco_failed; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(LOGS)/signoff.log 2>&1 & run=$$!; \
	( if $(MAKE) --no-print-directory eco1 > build/eco1/logs/eco1.log 2>&1; then \
	    signoff run signoff/foehn_roi_eco1.toml -j $(THREADS) $(SIGNOFF_ARGS) --out build/signoff/foehn_roi_eco1 \
	      > build/eco1/logs/signoff.log 2>&1 & eco_run=$$!; \
	    for check in $(ECO_OWN_CHECKS); do \
	      $(MAKE) --no-print-directory $$check THREADS=$(CHECK_THREADS) >> build/eco1/logs/checks.log 2>&1 || echo $$check >> $$eco_failed; \
	    done; \
	    wait $$eco_run || echo signoff-eco1 >> $$eco_failed; \
	  else \
	    echo eco1 >> $$eco_failed; \
	  fi ) & eco=$$!; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check THREADS=$(CHECK_THREADS) || failed="$$failed $$check"; \
	done; \
	wait $$run || failed="$$failed signoff"; \
	cat $(LOGS)/signoff.log; \
	wait $$eco || true; \
	tail -n 40 build/eco1/logs/eco1.log; \
	cat build/eco1/logs/checks.log build/eco1/logs/signoff.log 2>/dev/null; \
	failed="$$failed $$(tr '\n' ' ' < $$eco_failed)"; \
	if [ -n "$$(echo $$failed)" ]; then echo "failed: $$(echo $$failed)" >&2; exit 1; fi

# ECO 1 OWN CHECKS
eco1-check-clock:
	$(MAKE) --no-print-directory check-clock FLOW_BUILD=build/eco1/flow

eco1-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=build/eco1/flow/final.v SCAN_CHAINS=build/eco1/flow/scan_chains.tsv SCAN_OUT=build/eco1/scan_shift

eco1-correlate:
	$(MAKE) --no-print-directory correlate FLOW_BUILD=build/eco1/flow \
	  GROUTE_DB=build/eco1/flow/eco1_patch_unrouted.odb CORRELATION_NETS=build/eco1/flow/eco1_routed_nets.txt

eco1-four-state: eco1-source
	DESIGN_JSON=build/eco1/design.json python3 scripts/four_state.py --out build/eco1/four_state
	DESIGN_JSON=build/eco1/design.json python3 scripts/four_state.py --negative --out build/eco1/four_state

clean:
	rm -rf $(FLOW_BUILD) build/synth build/tech

include flow/views.mk
include flow/eco1.mk
