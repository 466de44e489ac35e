# pta_slice

.DEFAULT_GOAL := help
SHELL := /bin/bash

SIGNOFF_CONFIG = signoff/pta_slice.toml
SIGNOFF_OUT = build/signoff
SIGNOFF_CORES ?= 8
PYTHON ?= python3

include flow/flow.mk
include model/model.mk
include tb/lanes.mk
include tb/latency.mk
include tb/activity.mk
include checks/checks.mk
include formal/formal.mk
include flow/reports.mk
include flow/handoff.mk
include flow/pictures.mk

PLACED_DB = $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: grid-tracks help cases model-test bench function coverage early placed-checks sources sources-check signoff final-floorplan-check \
  ci ci-function ci-flow

help:
	@echo "make cases         write tests/cases from the reference model"
	@echo "make model-test    check the reference model against hand-worked figures"
	@echo "make bench         sign-off's design and bench checks on the RTL"
	@echo "make function      bench, mutants and lock, as CI runs them"
	@echo "make coverage      sign-off's line and branch coverage, failing unless it passes"
	@echo "make model         the Murphi models (needs rumur; outside CI)"
	@echo "make lanes         the bench at 13 to 16 pixel lanes, side by side (lanes13 to lanes16: one alone)"
	@echo "make mutant-proofs formal proofs of the unpacker and reorder mutants that survive the mutant check (mutant-proofs-bad: their bad inputs)"
	@echo "make activity      lane and SRAM activity of the power-virus window, with a hand estimate of cell power (activity-bad: its bad inputs)"
	@echo "make latency       every bench run with probes on the flow-state loop and E to write-back latencies"
	@echo "make latency-bad   the latency probes on delayed copies of the design, which must fail"
	@echo "make synth | floorplan | ci-place | place | cts | route | grid | eco | final"
	@echo "make early         sign-off's early checks on the globally placed database"
	@echo "make placed-checks the project's own checks of the placed design"
	@echo "make checks        the project's scan shift, four-state reset and SLVT checks (checks-bad: their bad inputs)"
	@echo "make grid-tracks   the routing tracks and vias that the power grid takes, by layer"
	@echo "make grid-wires    the signal nets whose wires the grid stage changed, against its list (grid-wires-bad: its bad input)"
	@echo "make sources       write the bump array's power sources from the floorplan"
	@echo "make signoff       every result to GDS, the whole sign-off run and the project's own checks"
	@echo "make eco-whatif    timing of threshold voltage swaps on the routed design, one corner and mode a run (WHATIF_CORNER, WHATIF_MODE, WHATIF_CANDIDATES)"
	@echo "make ir-report     static IR drop by unit and region from sign-off's tables, at 1x and 1.25x (ir-report-bad: its bad input)"
	@echo "make pictures      layout pictures of the placed, routed, clock and congestion views and the IR map of each rail"
	@echo "make handoff       every hand-off view of the routed design into build/handoff, small ones into handoff/"
	@echo "make handoff-bad   the hand-off LEF, SDC and Liberty checks on their bad inputs"
	@echo "make ci            everything that CI runs"

# Reference model and cases
cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) -m pytest -q model/test_model.py

# Sign-off on the sources
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

# Judge coverage by the check's status in the report, because signoff exits 0 on a partial run.
coverage:
	rm -f $(SIGNOFF_OUT)/coverage/report.json
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only coverage --out $(SIGNOFF_OUT)/coverage
	$(PYTHON) -c 'import json, sys; status = json.load(open(sys.argv[1]))["checks"]["coverage"]["status"]; print("coverage check:", status); sys.exit(status != "pass")' $(SIGNOFF_OUT)/coverage/report.json

# Early sign-off on the globally placed database
early: ci-place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_DB) --out $(SIGNOFF_OUT)/early

# Placed-design checks: constraints, macros and supplies, then floorplan and scan targets
placed-checks: ci-place
	$(FLOW_MAKE) floorplan-check-placed
	$(FLOW_MAKE) floorplan-check

# Netlist checks on the placed design and the synthesized netlist
checks-scan checks-slvt checks-scan-bad checks-slvt-bad: ci-place
checks-reset checks-reset-bad: synth

# Floorplan and scan targets on the routed design
final-floorplan-check:
	$(FLOW_MAKE) floorplan-check FLOORPLAN_PLACED_STAGE=6_final

# Power sources of the bump array
# The committed file is generated from the floorplan, and sign-off fails while it differs from a fresh copy.
SOURCES_TOML = signoff/pta_slice.sources.toml
SOURCES_NEW = $(FLOW_WORK)/reports/asap7/pta_slice/base/floorplan/power_sources.toml

sources: floorplan
	mkdir -p $(dir $(SOURCES_NEW))
	$(FLOW_MAKE) floorplan-sources
	cp $(SOURCES_NEW) $(SOURCES_TOML)

sources-check: floorplan
	mkdir -p $(dir $(SOURCES_NEW))
	$(FLOW_MAKE) floorplan-sources
	@cmp -s $(SOURCES_NEW) $(SOURCES_TOML) || { echo "$(SOURCES_TOML) differs from the floorplan's: run make sources"; exit 1; }
	@echo "Power sources: $(SOURCES_TOML) matches the floorplan"

# Routing tracks and vias that the power grid takes
grid-tracks: floorplan
	GRID_DB=$(FLOW_RESULTS)/2_4_floorplan_pdn.odb openroad -no_init -no_splash -exit flow/grid_tracks.tcl

# Static IR drop by unit and region, at the power-virus power and at 1.25 times it
# The drops come from sign-off's tables, and ir-report-bad raises one terminal's drop past the limit.
IR_SIGNOFF ?= $(SIGNOFF_OUT)/full
IR_OUT = build/reports/ir
IR_SUPPLY = 0.7
IR_SRAMS = u_lookup.u_way0.u_ram u_lookup.u_way1.u_ram u_model.u_sequence_state.u_ram u_model.u_timing_state.u_ram \
  u_picture.u_state_a.u_ram u_picture.u_state_b.u_ram u_reorder.u_bank0_high.u_ram u_reorder.u_bank0_low.u_ram \
  u_reorder.u_bank1_high.u_ram u_reorder.u_bank1_low.u_ram
ir-report-rail = $(PYTHON) flow/ir_report.py --voltages $(1)/$(2).voltage.csv $(if $(3),--currents $(1)/$(2).current.csv) \
  --rail $(2) --rail-volts $(if $(filter VDD,$(2)),$(IR_SUPPLY),0) --supply $(IR_SUPPLY) \
  --limit-pct 2.4 --scale 1.25 --scaled-limit-pct 3.0 --macros $(IR_SRAMS)

.PHONY: ir-report ir-report-bad
ir-report:
	@mkdir -p $(IR_OUT)
	@status=0; \
	$(call ir-report-rail,$(IR_SIGNOFF)/ir,VDD,currents) | tee $(IR_OUT)/VDD.txt; test $${PIPESTATUS[0]} = 0 || status=1; \
	$(call ir-report-rail,$(IR_SIGNOFF)/ir,VSS,currents) | tee $(IR_OUT)/VSS.txt; test $${PIPESTATUS[0]} = 0 || status=1; \
	exit $$status

ir-report-bad:
	@mkdir -p $(IR_OUT)/bad
	head -n 1 $(IR_SIGNOFF)/ir/VDD.voltage.csv > $(IR_OUT)/bad/VDD.voltage.csv
	awk -F, 'NR == 2 { OFS = ","; $$6 = $(IR_SUPPLY) - 0.025; print }' $(IR_SIGNOFF)/ir/VDD.voltage.csv >> $(IR_OUT)/bad/VDD.voltage.csv
	tail -n +3 $(IR_SIGNOFF)/ir/VDD.voltage.csv >> $(IR_OUT)/bad/VDD.voltage.csv
	@if $(call ir-report-rail,$(IR_OUT)/bad,VDD,); then \
	  echo "Bad input: the IR report passed a 25 mV drop"; exit 1; \
	else echo "Bad input: the IR report failed a 25 mV drop, as it should"; fi

# Whole sign-off
# The grid stage's wire check runs when the stage adds straps, and is reported as skipped when it adds none.
GRID_ADDED_PAIRS := $(shell sed -n 's/^export PTA_GRID_ADDED_PAIRS *= *//p' $(PTA_ROOT)/flow/config.mk)
GRID_OWN_CHECKS = grid-wires grid-wires-bad
SIGNOFF_OWN_CHECKS = checks-final final-floorplan-check checks-port-skew checks-port-skew-bad \
  $(if $(filter-out 0,$(GRID_ADDED_PAIRS)),$(GRID_OWN_CHECKS))
SIGNOFF_ARGS ?=
# Every result is rebuilt as far as the GDS, then sign-off runs in full and the project's own checks follow.
# The recipe runs every check before it fails, so that one run lists every miss.
signoff: final sources-check
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(if $(filter-out 0,$(GRID_ADDED_PAIRS)),,echo "Own checks skipped: $(GRID_OWN_CHECKS), since the grid stage adds no straps (PTA_GRID_ADDED_PAIRS = $(GRID_ADDED_PAIRS))";) \
	for target in $(SIGNOFF_OWN_CHECKS); do \
	  echo "Own check: $$target"; \
	  $(MAKE) --no-print-directory $$target || { echo "Own check failed: $$target"; status=1; }; \
	done; \
	exit $$status

# CI
ci-function: model-test function coverage lanes latency latency-bad mutant-proofs mutant-proofs-bad

ci-flow: early placed-checks checks checks-bad

# The function checks and the flow share the machine, so they run side by side.
ci:
	$(MAKE) -j2 --output-sync=line ci-function ci-flow
