FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

export DESIGN_NAME = rte_engine
export DESIGN_NICKNAME = rte_engine
export PLATFORM = asap7

# design, corner and libraries
export VERILOG_FILES = $(PROJECT_DIR)/rtl/rte_pkg.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/rte_engine/flow.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_HOME)/asap7/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_HOME)/asap7/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_HOME)/asap7/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_HOME)/asap7/lib/NLDM/fakeregfile_64x64.lib
# setup at SS and hold at SS and FF, with the macros' one view at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
# the pins are placed with the floorplan, where the top expects them, so the flow's own pin placement is
# skipped and the scan stitching can aim at them
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 3.0 1.1
export MACRO_ROWS_HALO_X = 3.0
export MACRO_ROWS_HALO_Y = 1.1

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# spare cells at fixed sites, before global placement
export POST_PDN_TCL = $(FLOW_DIR)/spares.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# at 0.62 the extent pool's multiplexers in the western strip packed past what the router fills with ease
export PLACE_DENSITY = 0.56
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree, whose hooks read the flow's constraints again once the tree stands
export ENGINE_FLOW_SDC = $(PROJECT_DIR)/constraints/rte_engine/flow.sdc
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# the flow reads hold within 1 ps of sign-off, and routing takes about 2 ps of it
export HOLD_SLACK_MARGIN = 8

# the fakeregfiles have no layout
export GDS_ALLOW_EMPTY = fake.*

# repeatable runs
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1
