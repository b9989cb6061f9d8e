export PLATFORM = asap7
export DESIGN_NAME = nzc
export DESIGN_NICKNAME = nzc

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW := $(PROJECT_ROOT)/flow/nzc
SHARED_FLOW := $(PROJECT_ROOT)/flow/scripts
export PROJECT_ROOT

# sources and constraints; the tile enters as a black box through its Liberty view
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                  $(PROJECT_ROOT)/designs/nzc.json)
TOP_RTL ?= $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/nzc_tile.sv,$(DESIGN_FILES)))
export VERILOG_FILES = $(TOP_RTL)
export SDC_FILE = $(TOP_FLOW)/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# hardened tile and SRAM views
export TILE_VIEWS ?= $(WORK_HOME)/views
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_VIEWS)/nzc_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_VIEWS)/nzc_tile_flow_slow.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
# The flow reads copies of the tile's views whose data pins allow a faster edge than
# sign-off's views, so that the repairs leave room for detailed routing (mk/top.mk).
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/nzc_tile_flow_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/nzc_tile_flow_fast.lib
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# scan on the top's own flops: five chains on clk, one on axi_clk
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAIN_PLAN = clk 5 32 axi_clk 1 37
export SCAN_CHAIN_LIMIT = 1000
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export POST_SYNTH_TCL = $(SHARED_FLOW)/scan_swap.tcl

# floorplan, written by flow/floorplan/top_floorplan.py
TOP_FLOORPLAN ?= $(WORK_HOME)/floorplan
-include $(TOP_FLOORPLAN)/nzc_floorplan.mk
export TOP_FLOORPLAN_TCL = $(TOP_FLOORPLAN)/nzc_floorplan.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_TAPCELL_TCL = $(TOP_FLOW)/blockages.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/post_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.65
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/spares.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl

# clock tree and repair
export CTS_BUF_LIST = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
# The tree builder sizes its own clusters only while neither setting is given
# (CTS-0205), and with the diameter alone it made leaves of about 30 flops. Its own
# sizing gave a median leaf of 9 flops over 6 um on route 3, so both are set near that.
export CTS_CLUSTER_SIZE = 10
export CTS_CLUSTER_DIAMETER = 20
export PRE_CTS_TCL = $(TOP_FLOW)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts_post.tcl
export SETUP_SLACK_MARGIN = 0

# The first routed top read hold 12 ps and slew up to 38% worse than the global-route
# estimates that the repairs see, so both are repaired with room to spare.
export HOLD_SLACK_MARGIN = 20
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/clock_trim.tcl

# layout with the tile's GDS merged
export ADDITIONAL_GDS = $(TILE_VIEWS)/nzc_tile.gds
