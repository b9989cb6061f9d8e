export PLATFORM = asap7
export DESIGN_NAME = nzc_tile
export DESIGN_NICKNAME = nzc_tile

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_FLOW := $(PROJECT_ROOT)/flow/nzc_tile
SHARED_FLOW := $(PROJECT_ROOT)/flow/scripts

# sources and constraints
TILE_RTL ?= $(PROJECT_ROOT)/rtl/nzc_pkg.sv $(PROJECT_ROOT)/rtl/nzc_clock_gate.sv \
            $(sort $(wildcard $(PROJECT_ROOT)/rtl/nzc_tile*.sv))
export VERILOG_FILES = $(TILE_RTL)
export SDC_FILE := $(PROJECT_ROOT)/constraints/nzc_tile_func.sdc
export SCAN_ENABLE_FREE = 1

# ORFS unsets SDC_FILE after synthesis, and the hooks read the SDC again
export FLOW_SDC := $(SDC_FILE)

# libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(TILE_FLOW)/layer_rc.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
# Synthesis is flat. With the compressors kept as modules, their constant rows stopped
# at the module ports and left 592 flops with a constant D. Keeping only the large
# compressors (SYNTH_MINIMUM_KEEP_SIZE = 3000) folded all but 3 of them and cost the
# pre-adder 85 ps at placement, while flat synthesis folds all but 2 and keeps it.
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# scan insertion, shared with the top
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAIN_PLAN = clk 4 0
export SCAN_CHAIN_LIMIT = 1000
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out

# floorplan
export PRE_FLOORPLAN_TCL = $(SHARED_FLOW)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(SHARED_FLOW)/scan_swap.tcl
TILE_FLOORPLAN ?= $(WORK_HOME)/floorplan/nzc_tile_floorplan.mk
-include $(TILE_FLOORPLAN)
export FOOTPRINT_TCL = $(TILE_FLOW)/pins.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SHARED_FLOW)/check_grid.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.70
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(SHARED_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(SHARED_FLOW)/check_place.tcl

# clock tree and repair
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(SHARED_FLOW)/post_cts.tcl
export SETUP_SLACK_MARGIN = 0
# Hold is repaired at both corners on estimated wires. At a margin of 15 ps the routed
# tile read +9.9 ps at FF, and the top's flat timing reads a tile's hold 4 to 6 ps
# worse, so the margin is 25 ps, which costs about 1,000 more hold buffers.
export HOLD_SLACK_MARGIN = 25
