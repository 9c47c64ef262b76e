# Chemainus-LSC flow settings

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
SOURCE_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = lsc
export DESIGN_NICKNAME = lsc
export PLATFORM = ihp-sg13g2

# Sources
RTL_LIST := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SOURCE_DIR)/design.json)
export VERILOG_FILES ?= $(addprefix $(SOURCE_DIR)/,$(RTL_LIST))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/lsc.sdc

# Later stages lose SDC_FILE, so the hooks find the constraints under this name
export LSC_SDC = $(SDC_FILE)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/setup.tcl

# Test pins stay free in the flow, so shift paths are timed and repaired too
export SDC_TEST_FREE = 1

# SRAM views
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Synthesis
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7300
export REMOVE_ABC_BUFFERS = 1

# Flops map to sg13g2_dfrbpq_1 alone, whose scan twin is sg13g2_sdfrbpq_1
export DONT_USE_CELLS = sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
                        sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
                        sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1

# Floorplan
export FLOOR_UTILIZATION = 53
export FLOOR_ASPECT_RATIO = 1.4

# Core outline frozen with the RTL, from the measured area of variant r8 at
# 53% and 1.4:1; with the margins the die is 2,209.92 x 1,587.60 um
export LSC_CORE_SIZE = 2189.76 1564.92
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/layers.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export LSC_PINS = $(FLOW_DIR)/lsc.pins
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/ties.tcl
export PRE_TAPCELL_TCL = $(FLOW_DIR)/keepouts.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export SKIP_REPAIR_TIE_FANOUT = 1
export TIE_FANOUT = 8

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1

# The placer's congestion estimate counts demand over the SRAMs, where only
# Metal5 is free, and never settles; global route is the judge instead
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/stitch.tcl
# Spare cell groups (specification, section Spare cells), created after global
# placement and before the scan chains are stitched
export LSC_SPARES_TCL = $(FLOW_DIR)/spares.tcl
export LSC_SPARE_DENSITY_GROUPS = 16
export LSC_SPARE_REACH = 350
export LSC_SPARE_PCLK_GROUPS = 2
export POST_RESIZE_TCL = $(FLOW_DIR)/place.tcl
# Buffer trees built for every net of 64 sinks or more (flow/wide.tcl), in
# place of the placement repair's chains (scan_en 22 and the core reset 19
# buffers in series in release 1.4.1)
export LSC_WIDE_TCL = $(FLOW_DIR)/wide.tcl
export LSC_WIDE_NET_SINKS = 64
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.2

# Clock tree (specification, section Clock tree). Up to release 1.4.1:
# CTS_BUF_DISTANCE 200, dummy loads, trunk of sg13g2_buf_8 every 500 um with
# a repeater at every spine tap, no leaf merging, sg13g2_buf_8 leaves and an
# advance floor of 0.95 ns
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 400
export CTS_BUF_LIST = sg13g2_buf_8
export PRE_CTS_TCL = $(FLOW_DIR)/tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export LSC_CTS_DUMMY_LOADS = 0
export LSC_TRUNK_CELL = sg13g2_buf_16
export LSC_TRUNK_STEP = 800
export LSC_SPINE_TAPS = shared
export LSC_LEAF_MERGE_SPAN = 200
export LSC_LEAF_CELL = sg13g2_buf_4
# Delay the register tree at its root until the SRAM read clocks lead it by
# this much at placement (flow/cts.tcl), in the part that every register
# shares; 0 rebuilds release 1.0 (run r15)
export LSC_TREE_ADVANCE_FLOOR = 1.20

# Global route, with a last repair on its routes
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
# Antenna diodes beside the SRAM inputs and the gates that SRAMs drive, put
# in after the repairs at global route and again in the closure stage
export LSC_DIODES_TCL = $(FLOW_DIR)/diodes.tcl
# The repeater spacing of the specification (section Timing budget): up to
# release 1.4.1, 400 um
export LSC_MAX_WIRE_LENGTH = 1000

# Closure on the routed block, with sign-off's parasitics
export CLOSURE_SETUP_MARGIN = 0.05
export CLOSURE_HOLD_MARGIN = 0.02
export CLOSURE_MACRO_WIRE = 150
# The longest link (um) of a rebuffer chain that the closure stage removes
export CLOSURE_CHAIN_SPAN = 40
# The fill lives in the GDS alone, so sign-off's parasitics leave it out. The
# closure keeps the bound of its effect on top of each margin; make
# check-fill-timing measures the bound and fails if it exceeds these. The
# setup bound was 0.138 ns on release 1.1's layout and 0.062 ns in release
# 1.4.1; with the 1,000 um repeater spacing its wires between repeaters are
# longer, and run r40 measured 0.196 ns (revision A) and 0.187 ns (B). With
# the spare cells, run r43 measured 0.2226 ns (A) and 0.2214 ns (B)
export CLOSURE_FILL_SETUP_MARGIN = 0.24
export CLOSURE_FILL_HOLD_MARGIN = 0.02

# Fill without decap
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
