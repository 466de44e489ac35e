# Hold repair and wire RC reports

REPORTS_OUT ?= $(PTA_ROOT)/build/reports
REPORTS_SDC = $(PTA_ROOT)/constraints/pta_slice.sdc
REPORTS_OPENROAD = openroad -no_init -no_splash -threads 4 -exit

# A setting as the flow sees it
reports-flow-value = $$($(FLOW_MAKE) -s print-$(1) | sed 's/^[A-Z_]*: //')
reports-need = @for file in $(1); do test -f $$file || { echo "$(2): $$file is missing"; exit 1; }; done
reports-log = 2>&1 | tee $(1); exit $${PIPESTATUS[0]}

.PHONY: hold-report rc-correlation rc-correlation-grt rc-correlation-final rc-correlation-fit

# Hold buffers by endpoint class and SRAM clock arrivals, on a database with a built tree
HOLD_REPORT_STAGE ?= 4_cts
HOLD_REPORT_DB = $(FLOW_RESULTS)/$(HOLD_REPORT_STAGE).odb
HOLD_REPORT_SPEF ?= $(if $(filter 6_final,$(HOLD_REPORT_STAGE)),$(FLOW_RESULTS)/6_final.spef)

hold-report:
	$(call reports-need,$(HOLD_REPORT_DB) $(HOLD_REPORT_SPEF),Hold report)
	@mkdir -p $(REPORTS_OUT)
	PTA_HOLD_ODB=$(HOLD_REPORT_DB) PTA_HOLD_SPEF=$(HOLD_REPORT_SPEF) PTA_SDC_FILE=$(REPORTS_SDC) \
	  SLOW_LIB_FILES="$(call reports-flow-value,SLOW_LIB_FILES)" \
	  FAST_LIB_FILES="$(call reports-flow-value,FAST_LIB_FILES)" \
	  SET_RC_TCL="$(call reports-flow-value,SET_RC_TCL)" \
	  $(REPORTS_OPENROAD) $(PTA_ROOT)/flow/hold_report.tcl $(call reports-log,$(REPORTS_OUT)/hold_$(HOLD_REPORT_STAGE).log)

# Wire RC estimates against extraction
# The global route step needs 5_1_grt.odb, and the others the routed database with its SPEF. RC_SIGNAL and
# RC_CLOCK ("kohm/um fF/um") replace the estimate's wire values in the placement step. RC_FIT_SPEFS can add
# sign-off's SPEF of each corner to the fit (CORNER=FILE).
RC_OUT = $(REPORTS_OUT)/rc_correlation
RC_GRT_DB ?= $(FLOW_RESULTS)/5_1_grt.odb
RC_FINAL_DB ?= $(FLOW_RESULTS)/6_final.odb
RC_SPEF ?= $(FLOW_RESULTS)/6_final.spef
RC_FIT_SPEFS ?= extracted=$(RC_SPEF)
RC_SIGNAL ?=
RC_CLOCK ?=

# Run one step of flow/rc_correlation.tcl: $(1) step, $(2) database
rc-correlation-step = PTA_RC_STEP=$(1) PTA_RC_ODB=$(2) PTA_RC_OUT=$(RC_OUT)/$(1).tsv PTA_SDC_FILE=$(REPORTS_SDC) \
  PTA_RC_SPEF=$(RC_SPEF) PTA_RC_ESTIMATE_SPEF=$(RC_OUT)/placement.spef \
  $(if $(RC_SIGNAL),PTA_RC_SIGNAL="$(RC_SIGNAL)") $(if $(RC_CLOCK),PTA_RC_CLOCK="$(RC_CLOCK)") \
  SLOW_LIB_FILES="$(call reports-flow-value,SLOW_LIB_FILES)" SET_RC_TCL="$(call reports-flow-value,SET_RC_TCL)" \
  $(REPORTS_OPENROAD) $(PTA_ROOT)/flow/rc_correlation.tcl $(call reports-log,$(RC_OUT)/$(1).log)

rc-correlation-grt:
	$(call reports-need,$(RC_GRT_DB),RC correlation)
	@mkdir -p $(RC_OUT)
	$(call rc-correlation-step,grt,$(RC_GRT_DB))

rc-correlation-final:
	$(call reports-need,$(RC_FINAL_DB) $(RC_SPEF),RC correlation)
	@mkdir -p $(RC_OUT)
	$(call rc-correlation-step,wires,$(RC_FINAL_DB))
	$(call rc-correlation-step,spef,$(RC_FINAL_DB))
	$(call rc-correlation-step,placement,$(RC_FINAL_DB))

rc-correlation-fit:
	$(call reports-need,$(RC_OUT)/wires.tsv $(RC_OUT)/spef.tsv $(RC_OUT)/grt.tsv $(RC_OUT)/placement.tsv $(RC_SPEF),RC correlation)
	$(PYTHON) $(PTA_ROOT)/flow/rc_fit.py --wires $(RC_OUT)/wires.tsv --spef $(RC_FIT_SPEFS) \
	  --slack-estimate grt=$(RC_OUT)/grt.tsv placement=$(RC_OUT)/placement.tsv --slack-extracted $(RC_OUT)/spef.tsv \
	  --estimate-spef placement=$(RC_OUT)/placement.spef $(call reports-log,$(RC_OUT)/fit.txt)

# The steps run one after another, because each session holds the whole design.
rc-correlation:
	$(MAKE) --no-print-directory rc-correlation-grt
	$(MAKE) --no-print-directory rc-correlation-final
	$(MAKE) --no-print-directory rc-correlation-fit

# Signal wires that the grid stage changed, against the nets it lists as rerouted
# grid-wires-bad takes the first net off the list, so that its changed wires must make the comparison fail.
GRID_WIRES_OUT = $(REPORTS_OUT)/grid_wires
GRID_WIRES_LIST = $(FLOW_REPORTS)/5_3_grid_rerouted.txt
grid-wires-run = GRID_BEFORE=$(FLOW_RESULTS)/5_3_fillcell.odb GRID_AFTER=$(FLOW_RESULTS)/5_3_grid.odb GRID_LIST=$(1) \
  openroad -no_init -no_splash -threads 1 -exit -python $(PTA_ROOT)/flow/grid_wires.py

.PHONY: grid-wires grid-wires-bad
grid-wires:
	$(call reports-need,$(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_3_grid.odb $(GRID_WIRES_LIST),Grid wires)
	@mkdir -p $(GRID_WIRES_OUT)
	$(call grid-wires-run,$(GRID_WIRES_LIST)) $(call reports-log,$(GRID_WIRES_OUT)/grid_wires.log)

grid-wires-bad:
	$(call reports-need,$(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_RESULTS)/5_3_grid.odb $(GRID_WIRES_LIST),Grid wires)
	@mkdir -p $(GRID_WIRES_OUT)
	tail -n +2 $(GRID_WIRES_LIST) > $(GRID_WIRES_OUT)/short_list.txt
	@if $(call grid-wires-run,$(GRID_WIRES_OUT)/short_list.txt) > $(GRID_WIRES_OUT)/grid_wires_bad.log 2>&1; then \
	  echo "Grid wires: the comparison passed with a rerouted net left off the list"; exit 1; \
	else \
	  grep -q "changed but not listed" $(GRID_WIRES_OUT)/grid_wires_bad.log && \
	    grep -qxF "  changed, not listed: $$(head -1 $(GRID_WIRES_LIST))" $(GRID_WIRES_OUT)/grid_wires_bad.log || \
	    { echo "Grid wires: the comparison failed, but not on the net left off"; cat $(GRID_WIRES_OUT)/grid_wires_bad.log; exit 1; }; \
	  echo "Grid wires: the comparison failed on the net left off the list, as it must"; \
	fi

# What-if timing of threshold voltage swaps, one corner (WHATIF_CORNER = SS or FF) and mode (WHATIF_MODE) a run,
# on the final database by default; WHATIF_BASE and WHATIF_CANDIDATES are pairs of cell and master
WHATIF_CORNER ?= FF
WHATIF_MODE ?= func
WHATIF_DB ?= $(FLOW_RESULTS)/6_final.odb
WHATIF_SPEF ?= $(FLOW_RESULTS)/6_final.spef
WHATIF_BASE ?=
WHATIF_CANDIDATES ?=
WHATIF_TAG_SS = WC
WHATIF_TAG_TT = TC
WHATIF_TAG_FF = BC

.PHONY: eco-whatif
eco-whatif:
	$(call reports-need,$(WHATIF_DB) $(WHATIF_SPEF),What-if)
	@test -n "$(WHATIF_TAG_$(WHATIF_CORNER))" || { echo "What-if: WHATIF_CORNER is SS, TT or FF"; exit 1; }
	@mkdir -p $(REPORTS_OUT)
	WHATIF_LIBS="$(call reports-flow-value,$(WHATIF_TAG_$(WHATIF_CORNER))_NLDM_LIB_FILES) $(call reports-flow-value,ADDITIONAL_LIBS)" \
	  WHATIF_DB=$(WHATIF_DB) WHATIF_SPEF=$(WHATIF_SPEF) PTA_MODE=$(WHATIF_MODE) \
	  WHATIF_BASE='$(WHATIF_BASE)' WHATIF_CANDIDATES='$(WHATIF_CANDIDATES)' \
	  $(REPORTS_OPENROAD) $(PTA_ROOT)/flow/eco_whatif.tcl \
	  $(call reports-log,$(REPORTS_OUT)/whatif_$(WHATIF_MODE)_$(WHATIF_CORNER).log)
