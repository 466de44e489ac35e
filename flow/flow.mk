# pta_slice flow targets

PTA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK ?= $(PTA_ROOT)/build/flow
FLOW_STAMPS = $(FLOW_WORK)/stamps
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/pta_slice/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/pta_slice/base
NUM_CORES ?= 12

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 and DFFLQx4 have no
# scan twin and would stop the scan flop swap.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

FLOW_MAKE = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PTA_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

# Stages in order
FLOW_STAGES = synth floorplan ci-place place cts route grid eco final
flow-after = $(if $(filter $(1),$(firstword $(2))),$(wordlist 2,99,$(2)),$(call flow-after,$(1),$(wordlist 2,99,$(2))))
FLOW_BEFORE_floorplan = synth
FLOW_BEFORE_ci-place = floorplan
FLOW_BEFORE_place = ci-place
FLOW_BEFORE_cts = place
FLOW_BEFORE_route = cts
FLOW_BEFORE_grid = route
FLOW_BEFORE_eco = grid
FLOW_BEFORE_final = eco

# Settings that each stage reads
# These are the ORFS variables that ORFS lists for the stage, with those of resizing and detailed placement
# kept out of global placement.
FLOW_COMMON_VARS = PLATFORM DESIGN_NAME CORNER CORNERS LIB_FILES SLOW_LIB_FILES FAST_LIB_FILES \
  ADDITIONAL_LEFS ADDITIONAL_LIBS DONT_USE_CELLS TECH_LEF SC_LEF SET_RC_TCL LAYER_PARASITICS_FILE \
  CAP_MARGIN SLEW_MARGIN RECOVER_POWER ASAP7_USE_VT PTA_MODE PTA_SDC_FILE
flow-stage-vars = $(FLOW_COMMON_VARS) $(shell python3 -c 'import sys, yaml; \
  table = yaml.safe_load(open(sys.argv[1])); \
  print(" ".join(name for name, entry in table.items() if set(sys.argv[2:]) & set(entry.get("stages") or [])))' \
  $(FLOW_HOME)/scripts/variables.yaml $(1))
FLOW_DETAIL_PLACE_VARS = PRE_RESIZE_TCL POST_RESIZE_TCL PRE_DETAIL_PLACE_TCL POST_DETAIL_PLACE_TCL \
  DETAIL_PLACEMENT_ARGS CELL_PAD_IN_SITES_DETAIL_PLACEMENT EARLY_SIZING_CAP_RATIO BALANCE_ROWS
FLOW_VARS_synth = $(call flow-stage-vars,synth)
FLOW_VARS_floorplan = $(call flow-stage-vars,floorplan)
FLOW_VARS_ci-place = $(filter-out $(FLOW_DETAIL_PLACE_VARS),$(call flow-stage-vars,place))
FLOW_VARS_place = $(call flow-stage-vars,place)
FLOW_VARS_cts = $(call flow-stage-vars,cts) PTA_SRAM_CLOCK_LEVELS PTA_MACRO_HALO_X PTA_CLOCK_LEAF_REACH \
  PTA_CLOCK_LEAF_LINK PTA_PORT_CLOCK_WINDOW PTA_PORT_CLOCK_LEVELS \
  PTA_PORT_CLOCK_BIAS
FLOW_VARS_route = $(call flow-stage-vars,grt route)
FLOW_VARS_grid = $(call flow-stage-vars,grt route) PTA_GRID_ADDED_PAIRS PTA_GRID_SPACING PTA_GRID_THREADS PTA_GRID_FREED_NETS PTA_GRID_LOAD_BIN PTA_GRID_LOAD_LIMIT
FLOW_VARS_eco = $(call flow-stage-vars,grt route) PTA_ECO_HOLD_MARGIN PTA_ECO_HOLD_TARGET \
  PTA_ECO_FASTER_CLOCK_CELLS PTA_ECO_SLOWER_CELLS RCX_RULES
FLOW_VARS_final = $(call flow-stage-vars,final)

# Further inputs that no setting names
FLOW_FILES_synth = $(FLOW_STAMPS)/tools.txt /opt/signoff/sdc.tcl $(PTA_ROOT)/flow/synth_report.tcl
FLOW_FILES_floorplan = $(wildcard $(PTA_ROOT)/flow/floorplan.mk)
FLOW_FILES_grid = $(PTA_ROOT)/flow/grid.tcl $(PTA_ROOT)/flow/columns.tcl
FLOW_FILES_eco = $(PTA_ROOT)/flow/eco.tcl $(PTA_ROOT)/flow/eco_extract.tcl

# ORFS steps of each stage
FLOW_STEPS_synth = do-yosys-canonicalize do-yosys do-1_synth \
  run RUN_SCRIPT=$(PTA_ROOT)/flow/synth_report.tcl RUN_LOG_NAME_STEM=1_3_synth_report
FLOW_STEPS_floorplan = do-floorplan
FLOW_STEPS_ci-place = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
FLOW_STEPS_place = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
FLOW_STEPS_cts = do-cts
FLOW_STEPS_route = do-route
FLOW_STEPS_grid = run RUN_SCRIPT=$(PTA_ROOT)/flow/grid.tcl RUN_LOG_NAME_STEM=5_3_grid
FLOW_STEPS_eco = run RUN_SCRIPT=$(PTA_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
FLOW_STEPS_final = do-finish do-gds

# Old results that a rerun of each stage removes first, its own and those of every later stage
# The ECO leaves the final results to the final stage's own clean, since it reads no file that they replace.
# Resizing and detailed placement remove their own files, because clean_place would take global placement too.
FLOW_REMOVE_place = $(FLOW_RESULTS)/3_4_* $(FLOW_RESULTS)/3_5_* $(FLOW_RESULTS)/3_place.*
FLOW_CLEAN_synth = clean_synth clean_floorplan clean_place clean_cts clean_route clean_finish
FLOW_CLEAN_floorplan = clean_floorplan clean_place clean_cts clean_route clean_finish
FLOW_CLEAN_ci-place = clean_place clean_cts clean_route clean_finish
FLOW_CLEAN_place = clean_cts clean_route clean_finish
FLOW_CLEAN_cts = clean_cts clean_route clean_finish
FLOW_CLEAN_route = clean_route clean_finish
FLOW_CLEAN_final = clean_finish

# Tool versions, rewritten only when they change
$(FLOW_STAMPS)/tools.txt: flow-force
	@mkdir -p $(FLOW_STAMPS)
	@{ yosys -V && openroad -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Digest of a stage's inputs, rewritten only when it changes
# It covers the stage's settings, the project files that they name, the project scripts that those files name
# in turn, and the digest of the stage before. Dates play no part, so a fresh checkout reruns nothing whose
# content is unchanged.
$(foreach stage,$(filter-out synth,$(FLOW_STAGES)),\
  $(eval $(FLOW_STAMPS)/$(stage).digest: $(FLOW_STAMPS)/$(FLOW_BEFORE_$(stage)).done))
$(FLOW_STAMPS)/%.digest: $(FLOW_STAMPS)/tools.txt flow-force
	@mkdir -p $(FLOW_STAMPS)
	@$(FLOW_MAKE) -s $(addprefix print-,$(FLOW_VARS_$*)) > $(FLOW_STAMPS)/$*.settings
	@files="$(FLOW_FILES_$*) $$(tr ' ' '\n' < $(FLOW_STAMPS)/$*.settings | grep '^$(PTA_ROOT)/')"; \
	for round in 1 2; do \
	  for file in $$files; do \
	    if [ -f "$$file" ]; then \
	      for name in $$(grep -o '[A-Za-z0-9_.-]*\.\(tcl\|py\|mk\)' "$$file"); do \
	        files="$$files $$(dirname $$file)/$$name"; \
	      done; \
	    fi; \
	  done; \
	done; \
	{ $(if $(FLOW_BEFORE_$*),cat $(FLOW_STAMPS)/$(FLOW_BEFORE_$*).digest;) cat $(FLOW_STAMPS)/$*.settings; \
	  for file in $$(for file in $$files; do [ -f "$$file" ] && realpath "$$file"; done | sort -u); do \
	    echo "$$file"; cat "$$file"; \
	  done; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $* inputs changed"; fi

# Run a stage whose digest has changed
$(FLOW_STAMPS)/%.done: $(FLOW_STAMPS)/%.digest
	@echo "flow: running $* in $(FLOW_WORK)"
	@rm -f $(addprefix $(FLOW_STAMPS)/,$(addsuffix .done,$* $(call flow-after,$*,$(FLOW_STAGES))))
	$(if $(FLOW_REMOVE_$*),rm -f $(FLOW_REMOVE_$*))
	$(if $(FLOW_CLEAN_$*),$(FLOW_MAKE) $(FLOW_CLEAN_$*))
	$(FLOW_MAKE) $(FLOW_STEPS_$*)
	@touch $@
	@echo "flow: $* finished"

# Targets
# synth: synthesis, clock gating and the scan flop swap, so that the floorplan counts the scan netlist
# floorplan: outline, macros, pins, taps and power grid
# ci-place: global placement and scan stitching, as CI runs them
# place: resizing, detailed placement and setup repair
# cts, route: clock tree with timing repair, and routing
# grid: M6 straps added over the eastern SRAM columns on the routed design, with the nets in their way
#   rerouted (5_3_grid.odb from 5_3_fillcell.odb)
# eco: port net names, and threshold voltage swaps for setup and slew on the extracted routed design, with no
#   cell moved or added, which rewrite 5_route.odb from 5_3_grid.odb; final follows it, so make final and
#   make signoff run it
# final: fill, reports and GDS
.PHONY: $(FLOW_STAGES) flow-force clean-flow
$(FLOW_STAGES): %: $(FLOW_STAMPS)/%.done
flow-force:

.PRECIOUS: $(FLOW_STAMPS)/%.digest $(FLOW_STAMPS)/%.done

# Any other ORFS or floorplan target, with the same settings (make flow-floorplan-check)
flow-%:
	$(FLOW_MAKE) $*

clean-flow:
	rm -rf $(FLOW_WORK)
