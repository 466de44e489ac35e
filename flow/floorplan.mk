# Floorplan, pins and power grid

FLOORPLAN_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOORPLAN_PROJECT := $(abspath $(FLOORPLAN_DIR)/..)
FLOORPLAN_LIMITS := $(FLOORPLAN_PROJECT)/signoff/pta_slice.limits.toml
floorplan_default_goal := $(.DEFAULT_GOAL)

# Outline, sized from the netlist at the floorplan step; the tap distance is the one that
# the platform's tap cell script uses
export FLOORPLAN_UTILIZATION  = 54
export FLOORPLAN_ASPECT_RATIO = 1.5
export FLOORPLAN_CORE_MARGIN  = 2.16
# The core is held at the outline of the RTL freeze, which the die area target names. Sized from the netlist of
# the changed RTL (2.2% more cell area), the die grew to 45,953 um2 in run closure_3. The floorplan check still
# judges the utilization against the target.
export FLOORPLAN_CORE_SIZE    = 170.64 254.88
export FLOORPLAN_TAP_DISTANCE = 25
export PRE_FLOORPLAN_TCL      = $(FLOORPLAN_DIR)/floorplan.tcl

# Macros, pins and taps
export MACRO_PLACEMENT_TCL    = $(FLOORPLAN_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X      = 1
export MACRO_ROWS_HALO_Y      = 1
export MACRO_STACK_GAP        = 2.16
# ORFS clears the macro halo after the floorplan, so the SRAM clock buffers read it under a name of their own
export PTA_MACRO_HALO_X       = $(MACRO_ROWS_HALO_X)
export POST_MACRO_PLACE_TCL   = $(FLOORPLAN_DIR)/pins.tcl

# Power grid
export PDN_TCL                = $(FLOORPLAN_DIR)/pdn.tcl

# Checks and reports on the floorplan and the placed design
# ORFS sets the result folders after this file is read, so each recipe checks its inputs itself.
FLOORPLAN_REPORTS = $(REPORTS_DIR)/floorplan
floorplan-need = @for file in $(1); do test -f $$file || { echo "Floorplan: $$file is missing"; exit 1; }; done
FLOORPLAN_BAD = $(FLOORPLAN_PROJECT)/tests/cases/floorplan_bad
FLOORPLAN_PLACED_STAGE ?= 3_3_place_gp
FLOORPLAN_PLACED = $(RESULTS_DIR)/$(FLOORPLAN_PLACED_STAGE).odb
FLOORPLAN_CHECK_ARGS = --limits $(FLOORPLAN_LIMITS) \
  --utilization $(FLOORPLAN_UTILIZATION) --tolerance 1.0 --aspect-ratio $(FLOORPLAN_ASPECT_RATIO) \
  --halo $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y) --min-channel 15 --min-stack-gap $(MACRO_STACK_GAP) \
  --chains 16 --chain-length 1000

.PHONY: floorplan-ir floorplan-check-placed floorplan-check floorplan-check-bad \
  floorplan-congestion floorplan-picture floorplan-sources

floorplan-ir:
	$(call floorplan-need,$(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/2_floorplan.sdc)
	@mkdir -p $(FLOORPLAN_REPORTS)
	IR_ESTIMATE_DIR=$(FLOORPLAN_REPORTS)/ir IR_LIMITS_FILE=$(FLOORPLAN_LIMITS) \
	  $(OPENROAD_CMD) $(FLOORPLAN_DIR)/ir_estimate.tcl 2>&1 | tee $(FLOORPLAN_REPORTS)/ir.log; \
	  exit $${PIPESTATUS[0]}

floorplan-check-placed:
	$(call floorplan-need,$(RESULTS_DIR)/3_3_place_gp.odb)
	@mkdir -p $(FLOORPLAN_REPORTS)
	CHECK_PLACED_DB=$(RESULTS_DIR)/3_3_place_gp.odb CHECK_PLACED_SDC=$(SDC_FILE) \
	  $(OPENROAD_CMD) $(FLOORPLAN_DIR)/check_placed.tcl 2>&1 | tee $(FLOORPLAN_REPORTS)/check_placed.log; \
	  exit $${PIPESTATUS[0]}

floorplan-check:
	$(call floorplan-need,$(RESULTS_DIR)/2_floorplan.odb $(FLOORPLAN_PLACED))
	@mkdir -p $(FLOORPLAN_REPORTS)
	$(OPENROAD_EXE) -python -exit $(FLOORPLAN_DIR)/check_floorplan.py --floorplan $(RESULTS_DIR)/2_floorplan.odb \
	  --placed $(FLOORPLAN_PLACED) $(FLOORPLAN_CHECK_ARGS) 2>&1 | tee $(FLOORPLAN_REPORTS)/check_floorplan.log; \
	  exit $${PIPESTATUS[0]}

# The bad input must fail every check that it names
floorplan-check-bad:
	$(call floorplan-need,$(FLOORPLAN_PLACED))
	@mkdir -p $(FLOORPLAN_REPORTS)/bad
	DAMAGE_INPUT=$(FLOORPLAN_PLACED) DAMAGE_OUTPUT=$(FLOORPLAN_REPORTS)/bad/damaged.odb \
	  $(OPENROAD_CMD) $(FLOORPLAN_BAD)/damage.tcl
	cat $(SDC_FILE) $(FLOORPLAN_BAD)/extra.sdc > $(FLOORPLAN_REPORTS)/bad/damaged.sdc
	-CHECK_PLACED_DB=$(FLOORPLAN_REPORTS)/bad/damaged.odb CHECK_PLACED_SDC=$(FLOORPLAN_REPORTS)/bad/damaged.sdc \
	  $(OPENROAD_CMD) $(FLOORPLAN_DIR)/check_placed.tcl > $(FLOORPLAN_REPORTS)/bad/checks.log 2>&1
	-MAX_ROUTING_LAYER=M9 $(OPENROAD_EXE) -python -exit $(FLOORPLAN_DIR)/check_floorplan.py \
	  --floorplan $(FLOORPLAN_REPORTS)/bad/damaged.odb --placed $(FLOORPLAN_REPORTS)/bad/damaged.odb \
	  $(FLOORPLAN_CHECK_ARGS) >> $(FLOORPLAN_REPORTS)/bad/checks.log 2>&1
	@grep "^check " $(FLOORPLAN_REPORTS)/bad/checks.log
	@for name in $$(cat $(FLOORPLAN_BAD)/expected_failures); do \
	  grep -q "^check $$name *FAIL" $(FLOORPLAN_REPORTS)/bad/checks.log || \
	    { echo "Bad input: the $$name check did not fail"; exit 1; }; \
	done; echo "Bad input: every listed check failed"

# Pictures need the viewer, which runs offscreen
FLOORPLAN_VIEWER = QT_QPA_PLATFORM=offscreen $(OPENROAD_EXE) -gui -exit $(OPENROAD_ARGS)

floorplan-congestion:
	$(call floorplan-need,$(FLOORPLAN_PLACED))
	CONGESTION_DB=$(FLOORPLAN_PLACED) CONGESTION_DIR=$(FLOORPLAN_REPORTS)/congestion \
	  $(FLOORPLAN_VIEWER) $(FLOORPLAN_DIR)/congestion.tcl

FLOORPLAN_PICTURE_STAGE ?= $(FLOORPLAN_PLACED_STAGE)
FLOORPLAN_PICTURE_WIDTH ?= 320

floorplan-picture:
	$(call floorplan-need,$(RESULTS_DIR)/$(FLOORPLAN_PICTURE_STAGE).odb)
	@mkdir -p $(FLOORPLAN_REPORTS)
	PICTURE_DB=$(RESULTS_DIR)/$(FLOORPLAN_PICTURE_STAGE).odb PICTURE_PNG=$(FLOORPLAN_REPORTS)/layout.png PICTURE_WIDTH=$(FLOORPLAN_PICTURE_WIDTH) \
	  $(FLOORPLAN_VIEWER) $(FLOORPLAN_DIR)/picture.tcl

floorplan-sources:
	$(call floorplan-need,$(RESULTS_DIR)/2_floorplan.odb)
	BUMP_SOURCES_DB=$(RESULTS_DIR)/2_floorplan.odb BUMP_SOURCES_TOML=$(FLOORPLAN_REPORTS)/power_sources.toml \
	  $(OPENROAD_CMD) $(FLOORPLAN_DIR)/bump_sources.tcl

# Keep the including makefile's default goal
.DEFAULT_GOAL := $(floorplan_default_goal)
