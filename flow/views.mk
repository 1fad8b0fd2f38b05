# Hand-off views from the final layout. Included at the end of the Makefile.
# Nothing here runs a stage of the flow. The views are written from what
# 'make gds' left in $(FLOW_BUILD), and VIEWS_DIR can point elsewhere.

.PHONY: views views-final views-parasitics views-abstract views-constraints views-timing \
	views-copies views-negative views-tables

VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_THREADS ?= 4
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_FINAL = $(addprefix $(FLOW_BUILD)/final.,odb gds v)
VIEWS_CORNERS := ss tt ff
VIEWS_OPENROAD = THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS_DIR) openroad -no_init -threads $(VIEWS_THREADS) -exit
VIEWS_CHECK = VIEWS_DIR=$(VIEWS_DIR) VIEWS_THREADS=$(VIEWS_THREADS) tclsh scripts/check_views.tcl

# As the flow's stage macro, with the key and log kept beside the views.
# $(call view_stage,NAME,INPUT FILES,OUTPUT,COMMAND)
define view_stage
	@mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS)
	@key=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	stamp=$(VIEWS_WORK)/$(1).key; \
	if [ -f "$$stamp" ] && [ "$$(cat $$stamp)" = "$$key" ] && [ -e "$(3)" ]; then \
	  echo "views $(1): up to date"; \
	else \
	  rm -f $$stamp; \
	  echo "views $(1): running, log in $(VIEWS_LOGS)/$(1).log"; \
	  start=$$(date +%s); \
	  if ! { $(4); } > $(VIEWS_LOGS)/$(1).log 2>&1; then \
	    tail -n 30 $(VIEWS_LOGS)/$(1).log; \
	    echo "views $(1): FAILED, see $(VIEWS_LOGS)/$(1).log" >&2; \
	    exit 1; \
	  fi; \
	  echo "$$key" > $$stamp; \
	  echo "views $(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# FINAL LAYOUT
views-final:
	@for file in $(VIEWS_FINAL) $(TECH_SETUP); do \
	  if [ ! -f $$file ]; then echo "views: $$file is missing, and the views are written only from a finished layout (make gds)" >&2; exit 1; fi; \
	done

# PARASITICS
views-parasitics: views-final
	$(call view_stage,parasitics,flow/views.tcl flow/common.tcl flow/settings.tcl $(FLOW_BUILD)/final.odb $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules,$(VIEWS_DIR)/foehn_roi_ff.spef,VIEWS_STEP=parasitics $(VIEWS_OPENROAD) flow/views.tcl)

# ABSTRACT
views-abstract: views-final
	$(call view_stage,abstract,flow/views.tcl flow/common.tcl flow/settings.tcl $(TECH_SETUP) $(FLOW_BUILD)/final.odb,$(VIEWS_DIR)/foehn_roi.lef,VIEWS_STEP=abstract $(VIEWS_OPENROAD) flow/views.tcl)

# CONSTRAINTS
views-constraints:
	$(call view_stage,constraints,flow/views_sdc.tcl $(sort $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl,$(VIEWS_WORK)/foehn_roi_func_model.sdc,tclsh flow/views_sdc.tcl $(VIEWS_DIR) $(VIEWS_WORK))

# TIMING MODELS
# One session for each corner, in turn.
views-timing: views-parasitics views-constraints
	$(call view_stage,timing,flow/views.tcl $(FLOW_INPUTS) $(FLOW_BUILD)/final.odb $(VIEWS_WORK)/parasitics.key $(VIEWS_WORK)/constraints.key,$(VIEWS_DIR)/foehn_roi_ff.lib,$(foreach corner,$(VIEWS_CORNERS),VIEWS_STEP=timing VIEWS_CORNER=$(corner) $(VIEWS_OPENROAD) flow/views.tcl &&) true)

# GDS AND NETLIST
views-copies: views-final
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_BUILD)/final.gds $(VIEWS_DIR)/foehn_roi.gds
	cp $(FLOW_BUILD)/final.v $(VIEWS_DIR)/foehn_roi.v

# READERS
# Each view is read by the tool that takes it, and the timing models are
# compared with the block's own timing at the detection port. The negative
# run gives each reader one broken view, and passes only if every reader fails.
views: views-parasitics views-abstract views-timing views-copies
	$(VIEWS_CHECK) 2>&1 | tee $(VIEWS_LOGS)/check_views.log

views-negative: views-parasitics views-abstract views-timing views-copies
	$(VIEWS_CHECK) --negative 2>&1 | tee $(VIEWS_LOGS)/check_views_negative.log

# INTEGRATION TABLES
# The pin map and the clock figures of the integration notes, from the final
# database and its parasitics, with RUN_NAME in their titles.
RUN_NAME ?= unnamed

views-tables: views-final
	@mkdir -p $(VIEWS_LOGS)
	RUN_NAME=$(RUN_NAME) THREADS=$(VIEWS_THREADS) openroad -no_init -threads $(VIEWS_THREADS) -exit scripts/pin_map.tcl > $(VIEWS_LOGS)/pin_map.log 2>&1
	RUN_NAME=$(RUN_NAME) THREADS=$(VIEWS_THREADS) tclsh scripts/clock_table.tcl > $(VIEWS_LOGS)/clock_table.log 2>&1
	@echo "tables in $(VIEWS_LOGS)/pin_map.log and $(VIEWS_LOGS)/clock_table.log"
