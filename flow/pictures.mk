# Layout pictures and IR maps

PICTURES_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PICTURES_ROOT := $(abspath $(PICTURES_FLOW)/..)

# Inputs and output folder, which can point at any run
PICTURES_RESULTS ?= $(FLOW_RESULTS)
PICTURES_SIGNOFF ?= $(SIGNOFF_OUT)/full
PICTURES_IR_DB ?= $(PICTURES_RESULTS)/6_final.odb
PICTURES_DIR ?= $(FLOW_WORK)/reports/asap7/pta_slice/base/pictures
PICTURES_WORK = $(PICTURES_DIR)/work
PICTURE_RUN ?= commit $(shell git -C $(PICTURES_ROOT) describe --always --dirty 2>/dev/null)

# Size and tools
# The layout part is 1,150 pixels tall, and the title adds 52, so the long side is about 1,200.
PICTURES_HEIGHT ?= 1150
PICTURES_COLOURS ?= 128
PICTURES_THREADS ?= 1
PICTURES_SUPPLY ?= 0.7
PICTURES_OPENROAD ?= $(or $(OPENROAD_EXE),openroad)
PICTURES_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURES_VIEWER = QT_QPA_PLATFORM=offscreen $(PICTURES_OPENROAD) -gui -no_splash -threads $(PICTURES_THREADS) -exit
pictures-need = @for file in $(1); do test -r $$file || { echo "Pictures: $$file is missing or unreadable"; exit 1; }; done

# Layout views
PICTURES_VIEWS = placed routed clock congestion
PICTURES_STAGE_placed = 3_place
PICTURES_STAGE_routed = 6_final
PICTURES_STAGE_clock = 6_final
PICTURES_STAGE_congestion = 5_1_grt
PICTURES_TITLE_placed = Placed design
PICTURES_TITLE_routed = Routed design
PICTURES_TITLE_clock = Clock tree
PICTURES_TITLE_congestion = Global route congestion
PICTURES_NOTE_placed = SRAM macros outlined and named
PICTURES_NOTE_routed = Signal routing on every layer, supply nets hidden, cells dimmed
PICTURES_NOTE_clock = Nets of signal type CLOCK highlighted in cyan, cells dimmed
PICTURES_NOTE_congestion = Usage over capacity of each gcell. Blocked tracks count as used, so the macros read full.
PICTURES_DIM_routed = 0.5
PICTURES_DIM_clock = 0.5

# Sign-off IR maps, one for each rail
PICTURES_RAILS = VDD VSS
PICTURES_RAIL_VOLTS_VDD = $(PICTURES_SUPPLY)
PICTURES_RAIL_VOLTS_VSS = 0
# Top of the IR maps' colour scale in mV; empty for the worst drop of each map
PICTURES_IR_TOP ?=

.PHONY: pictures pictures-ir $(addprefix pictures-,$(PICTURES_VIEWS)) $(addprefix pictures-ir-,$(PICTURES_RAILS))

pictures: $(addprefix pictures-,$(PICTURES_VIEWS)) pictures-ir

pictures-ir: $(addprefix pictures-ir-,$(PICTURES_RAILS))

$(addprefix pictures-,$(PICTURES_VIEWS)): pictures-%:
	$(call pictures-need,$(PICTURES_RESULTS)/$(PICTURES_STAGE_$*).odb)
	@mkdir -p $(PICTURES_WORK)
	@rm -f $(PICTURES_WORK)/$*.ppm $(PICTURES_WORK)/$*.boxes $(PICTURES_DIR)/$*.png
	PICTURE_VIEW=$* PICTURE_DB=$(PICTURES_RESULTS)/$(PICTURES_STAGE_$*).odb PICTURE_HEIGHT=$(PICTURES_HEIGHT) \
	  PICTURE_BOXES=$(PICTURES_WORK)/$*.boxes PICTURE_IMAGE=$(PICTURES_WORK)/$*.ppm \
	  $(PICTURES_VIEWER) $(PICTURES_FLOW)/pictures.tcl 2>&1 | tee $(PICTURES_WORK)/$*.log; \
	  exit $${PIPESTATUS[0]}
	$(PICTURES_PYTHON) $(PICTURES_FLOW)/pictures.py layout --image $(PICTURES_WORK)/$*.ppm \
	  --boxes $(PICTURES_WORK)/$*.boxes --colours $(PICTURES_COLOURS) --dim $(or $(PICTURES_DIM_$*),1) \
	  --title "$(PICTURES_TITLE_$*) ($(PICTURES_STAGE_$*).odb), $(PICTURE_RUN)" \
	  --note "$(PICTURES_NOTE_$*)" --output $(PICTURES_DIR)/$*.png

$(addprefix pictures-ir-,$(PICTURES_RAILS)): pictures-ir-%:
	$(call pictures-need,$(PICTURES_SIGNOFF)/ir/$*.voltage.csv $(PICTURES_IR_DB))
	@mkdir -p $(PICTURES_WORK)
	@rm -f $(PICTURES_WORK)/ir_$*.boxes $(PICTURES_DIR)/ir_$*.png
	PICTURE_VIEW=boxes PICTURE_DB=$(PICTURES_IR_DB) PICTURE_HEIGHT=$(PICTURES_HEIGHT) \
	  PICTURE_BOXES=$(PICTURES_WORK)/ir_$*.boxes \
	  $(PICTURES_OPENROAD) -no_splash -threads $(PICTURES_THREADS) -exit $(PICTURES_FLOW)/pictures.tcl
	$(PICTURES_PYTHON) $(PICTURES_FLOW)/pictures.py ir --voltages $(PICTURES_SIGNOFF)/ir/$*.voltage.csv \
	  --rail $* --rail-volts $(PICTURES_RAIL_VOLTS_$*) --supply $(PICTURES_SUPPLY) \
	  --boxes $(PICTURES_WORK)/ir_$*.boxes --height $(PICTURES_HEIGHT) --colours $(PICTURES_COLOURS) \
	  $(if $(PICTURES_IR_TOP),--top $(PICTURES_IR_TOP)) \
	  --title "$* static IR drop of the power-virus run (sign-off ir/$*.voltage.csv), $(PICTURE_RUN)" \
	  --output $(PICTURES_DIR)/ir_$*.png
