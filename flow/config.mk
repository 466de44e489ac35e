# pta_slice flow settings

export PLATFORM = asap7
export DESIGN_NAME = pta_slice
export DESIGN_NICKNAME = pta_slice

PTA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Floorplan, pins, power grid and taps
-include $(PTA_ROOT)/flow/floorplan.mk

# Sources
PTA_RTL ?= $(wildcard $(PTA_ROOT)/rtl/pta_pkg.sv) \
  $(filter-out %/pta_pkg.sv,$(sort $(wildcard $(PTA_ROOT)/rtl/*.sv)))
export VERILOG_FILES = $(PTA_RTL)
export SYNTH_HDL_FRONTEND = slang

# Constraints
# The flow times the functional clocks with scan_en and scan_mode left free, so that shift paths get hold repair.
export SDC_FILE = $(PTA_ROOT)/constraints/pta_slice.sdc
export PTA_SDC_FILE = $(SDC_FILE)
export PTA_MODE = flow

# Libraries
# Synthesis maps at the slow corner. The first threshold voltage named gives the flops and clock buffers, and
# RVT stays in the list because the RTL and the SDC name RVT cells.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SRAM macros
# The fakeram models have one view, which serves at both corners and takes a wider derate in the SDC.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis
# ABC_AREA selects the script that maps for delay with buffering and sizing. With it, Yosys's own ABC pass left
# in and no full-adder map, a test of the slice's arithmetic (96-bit increment, 12x12 and 16x16 products, 38-bit
# wrap) met 941 ps at the slow corner without wires, where the other script missed by 265 ps.
export SYNTH_SCRIPT = $(PTA_ROOT)/flow/synth.tcl
export SYNTH_ARGS =
export ADDER_MAP_FILE =
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 941
export POST_SYNTH_TCL = $(PTA_ROOT)/flow/scan_replace.tcl

# Scan chains
# The chains are stitched by placement once global placement is done. A check that flow/floorplan.mk hangs on
# the same hook is kept, and runs after the stitching.
PTA_PLACEMENT_CHECK_TCL := $(filter-out $(PTA_ROOT)/flow/scan_stitch.tcl,$(POST_GLOBAL_PLACE_TCL))
export PTA_PLACEMENT_CHECK_TCL
export POST_GLOBAL_PLACE_TCL = $(PTA_ROOT)/flow/scan_stitch.tcl

# Placement
# Setup is repaired once detailed placement is done, so that the placed design is judged after repair.
export POST_DETAIL_PLACE_TCL = $(PTA_ROOT)/flow/place_repair.tcl

# Routing layers
# M8 and M9 carry the power grid only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PTA_ROOT)/flow/grt_setup.tcl

# Power straps added on the routed design
# Sign-off's power-virus map put the worst drop at the eastern SRAM column, where the M8 straps carry the SRAM
# current sideways from the last bump column at the deck's densest. Three M6 pairs added between the core pairs
# over the eastern two columns took it from 10.2 to 7.9 mV (VDD) in a trial of sign-off's IR script on the routed
# layout of run closure_2_eco (runs/ir_hot_spots.rst). Signal nets within the spacing (um) of an added strap are
# rerouted. The stage is off (0 pairs: the routed database passes on unchanged) until a run with 3 pairs has
# routed cleanly and passed sign-off. Its detailed router runs on PTA_GRID_THREADS, pinned.
export PTA_GRID_ADDED_PAIRS = 3
export PTA_GRID_SPACING = 0.1
export PTA_GRID_THREADS = 14
# An added strap is left out of a bin (um wide, from the region's west edge) where the signal wiring on M6
# beside it would fill more than this share of the M6 tracks that the straps leave free (flow/grid.tcl).
export PTA_GRID_LOAD_BIN = 10
export PTA_GRID_LOAD_LIMIT = 0.75
# Nets whose wires the stage also removes, for a pin that the router finds without an access point (DRT-1231) when
# it reopens nets outside the region. The list names nets of one netlist and is empty until a run needs it.
export PTA_GRID_FREED_NETS =

# Timing repair
# The hold margin covers the gap between placement estimates and extracted parasitics, and the few picoseconds
# by which flat timing at the chip top reads worse than the block alone.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 15

# The ECO swaps threshold voltages on the extraction that sign-off reads (its slack before the swaps equalled
# sign-off's to the tenth of a picosecond), and takes back any swap on a hold path within this margin, which
# covers flat timing at the chip top, 4 to 6 ps worse than the block alone.
export PTA_ECO_HOLD_MARGIN = 5
# Hold paths under this slack (ps) on the extraction get slower threshold voltages where setup can spare them.
export PTA_ECO_HOLD_TARGET = 0
# Clock cells that the ECO speeds up by threshold voltage, and cells that it slows by one threshold voltage for
# misses that sign-off names and its own rounds leave alone (flops, clock cells, hold buffers already at the
# slowest). Both lists name cells of one layout, read from its sign-off and the project's checks. The lists of
# run closure_4_eco and their reasons stand at commit 9adbb57.
# Run closure_5: the project's port skew check found 7 port registers over 30 ps at SS, all on gated trees that
# the tree builder hung below a chain of delay buffers, up to +53.2 ps (u_picture.u_accumulate.finished_q[255],
# the first flop of a scan chain). Two shared delay buffers, the picture accumulator's leaf buffer, the gates of
# its finished and context registers and the finished gate's leaf buffer one threshold voltage faster take the
# five worst to +28.1 ps or less at SS on the same wires, setup at SS from +2.5 to +2.0 ps and hold at FF from
# +0.4 to +1.4 ps (what-if timing on the final database, one corner a session). The check then found
# u_picture.u_accumulate.crc_fresh at +32.5 ps, on another branch; the two buffers of its gate's tree above it
# take it 9.7 ps earlier in what-if timing on the result, with no change to the worst setup or hold.
export PTA_ECO_FASTER_CLOCK_CELLS = delaybuf_48_core_clk delaybuf_50_core_clk clkbuf_leaf_40_core_clk \
  u_picture.u_accumulate.g_finished[1].u_entry_gate.u_icg \
  clkbuf_4_4_0_u_picture.u_accumulate.g_finished[1].entry_clock u_picture.u_accumulate.u_context_gate.u_icg \
  clkbuf_0_u_picture.u_accumulate.step_4_clock clkbuf_2_3__f_u_picture.u_accumulate.step_4_clock
export PTA_ECO_SLOWER_CELLS =
export TNS_END_PERCENT = 100

# Slew repair aims 20% under Liberty's 320 ps, because extracted wires gave up to 16% more slew than the
# estimates at the slow corner.
export SLEW_MARGIN = 20

# Clock tree
# BUFx12 drives the branches and leaves. The SRAM clock pins leave the tree while it is built and join it after.
# Port delays follow the built tree, so timing repair moves from the CTS step into a hook that reads the SDC again.
# The builder's macro avoidance moved branch points of the gated trees off the SRAM columns to up to 120 um from
# their flops, and those leaves broke the clock slew limit. Without it, the buffers that fall on a macro are
# legalized beside it: on the same placement, estimated clock pins over 60 ps at the typical corner fell from 59
# to 2, and hold buffers from 14,310 to 10,982 (runs/clock_tree.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_obstruction_aware -buf_list BUFx12_ASAP7_75t_L \
  -root_buf BUFx24_ASAP7_75t_L
export PTA_SRAM_CLOCK_LEVELS = 2
# Leaf buffers with a flop further than the reach (um) move to their flops; flops within the link of each other
# stay on one buffer (flow/clock_leaves.tcl).
export PTA_CLOCK_LEAF_REACH = 40
export PTA_CLOCK_LEAF_LINK = 12
# Port registers later than their mean arrival by more than the window (ps, slow corner) get a trunk from up to
# this many levels higher in the tree, aiming at the mean less the bias (flow/port_clock.tcl).
export PTA_PORT_CLOCK_WINDOW = 8
export PTA_PORT_CLOCK_BIAS = 8
export PTA_PORT_CLOCK_LEVELS = 12
export PRE_CTS_TCL = $(PTA_ROOT)/flow/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PTA_ROOT)/flow/cts_repair.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(PTA_ROOT)/flow/final_rc.tcl

# GDS
# The fakeram macros have an abstract and no layout, so the merge leaves their cells empty.
export GDS_ALLOW_EMPTY = fakeram_.*
