export DESIGN_NAME = rte_top
export DESIGN_NICKNAME = rte_top
export PLATFORM = asap7

TOP_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

# the netlist of synth-top stands in for the flow's synthesis; the partition's views of its routed layout
export VERILOG_FILES = $(PROJECT_DIR)/rtl/rte_top.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/rte_top/flow.sdc
ENGINE_VIEWS ?= $(PROJECT_DIR)/build/flow/rte_engine/views
ENGINE_LEF ?= $(ENGINE_VIEWS)/rte_engine.lef
ENGINE_LIB ?= $(PROJECT_DIR)/build/flow/rte_engine/budget_views/rte_engine_ss.lib
ENGINE_LIB_FAST ?= $(PROJECT_DIR)/build/flow/rte_engine/budget_views/rte_engine_ff.lib
ENGINE_GDS ?= $(ENGINE_VIEWS)/rte_engine.gds
export ADDITIONAL_LEFS = $(ENGINE_LEF)
export ADDITIONAL_LIBS = $(ENGINE_LIB)

# slow corner, with the flops and clock buffers in RVT; setup at SS, hold at SS and FF, each corner with the
# partition's view of it
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ENGINE_LIB_FAST)

# floorplan: the die polygon follows from the partition's size
export DIE_AREA := $(shell tclsh $(TOP_FLOW_DIR)outline.tcl die $(ENGINE_LEF))
ifeq ($(DIE_AREA),)
$(error no outline: the partition's LEF $(ENGINE_LEF) is missing or has no size)
endif
# one row in from the south and north edges, so that the rails there stay inside the die
export CORE_AREA := $(shell tclsh $(TOP_FLOW_DIR)outline.tcl core $(ENGINE_LEF))
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)floorplan_pre.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)partitions.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(TOP_FLOW_DIR)pdn.tcl
# spare cells at fixed sites, before global placement
export POST_PDN_TCL = $(TOP_FLOW_DIR)spares.tcl

# routing layers: the partitions leave M7 to the top, M8 and M9 carry the supply
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW_DIR)fastroute.tcl

# pins and placement
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)pins.tcl
# every pin where release 1.6 has it, read from the abstract of its LEF that the pin check compares against
export TOP_PIN_REFERENCE = $(PROJECT_DIR)/signoff/rte_top_1_6.abstract
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)scan_stitch.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)global_place_post.tcl

# the fences close their rows to every other cell, so the port buffers come before them and the placer adds
# no buffers of its own
export DONT_BUFFER_PORTS = 1
export GPL_KEEP_OVERFLOW = 0

# clock tree: the top's registers get the builder's tree, and the partitions' clock pins a trunk of the top's
# own up the spine, balanced to the insertion delay in the partition's view. The hooks read the constraints
# again once the tree stands.
export TOP_FLOW_SDC_FILE = $(SDC_FILE)
export ENGINE_LIB_SLOW = $(ENGINE_LIB)
export PRE_CTS_TCL = $(TOP_FLOW_DIR)cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)cts_post.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)global_route_pre.tcl

# fill and GDS: the partitions' layout is merged in, and the fakeregfiles inside it have none
export ADDITIONAL_GDS = $(ENGINE_GDS)
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)final_pre.tcl

# repeatable runs
export OR_SEED = 1
export SKIP_REPORT_METRICS = 1
