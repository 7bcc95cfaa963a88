# rte_top: floorplan, power grid, scan and global placement, from the netlist of synth-top and the views of
# the placed partition

TOP_FLOW_DIR := flow/rte_top
TOP_FLOW_FILES := $(TOP_FLOW_DIR)/config.mk flow/rte_engine/scan_swap.tcl \
  $(addprefix $(TOP_FLOW_DIR)/,outline.tcl floorplan_post.tcl crossing.tcl regions.tcl partitions.tcl pdn.tcl \
  fastroute.tcl scan_stitch.tcl pins.tcl global_place_post.tcl drivers.tcl unfence.tcl)
TOP_BUILD := build/topflow
TOP_WORK := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/rte_top/base
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_CORES := 4

TOP_NETLIST ?= build/flow/rte_top/synth/netlist.v
TOP_FLOW_SDC ?= constraints/rte_top/flow.sdc
ENGINE_LEF ?= build/flow/rte_engine/place/rte_engine.lef
ENGINE_LIB ?= build/flow/rte_engine/place/rte_engine_ss.lib

.PHONY: floorplan-top place-top route-check-top picture-top

floorplan-top: $(TOP_BUILD)/floorplan/floorplan.odb
place-top: $(TOP_BUILD)/place/rte_top.def
route-check-top: $(TOP_REPORTS)/route_check.log
picture-top: $(TOP_BUILD)/place/rte_top.png

# every step of the top runs on its own share of the machine, with the partition's views
$(TOP_BUILD)/%: NUM_CORES := $(TOP_CORES)
$(TOP_BUILD)/%: export ENGINE_LEF := $(abspath $(ENGINE_LEF))
$(TOP_BUILD)/%: export ENGINE_LIB := $(abspath $(ENGINE_LIB))
$(TOP_BUILD)/%: export TOP_RESULTS := $(abspath $(TOP_RESULTS))
$(TOP_BUILD)/%: export TOP_REPORTS := $(abspath $(TOP_REPORTS))

# the netlist stands in for the flow's own synthesis result
$(TOP_BUILD)/floorplan/floorplan.odb: $(TOP_NETLIST) $(TOP_FLOW_SDC) $(ENGINE_LEF) $(ENGINE_LIB) $(TOP_FLOW_FILES)
	rm -rf $(TOP_WORK) $(TOP_BUILD)/floorplan && mkdir -p $(TOP_RESULTS) $(TOP_BUILD)/floorplan
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_FLOW_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call layout,$(TOP_FLOW_DIR)/config.mk,$(TOP_WORK),do-1_synth do-floorplan)
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP_BUILD)/floorplan/floorplan.sdc
	cp $(TOP_RESULTS)/2_floorplan.odb $@

# placement, then timing repair of the placed design, then its timing, regions and DEF
$(TOP_BUILD)/place/rte_top.def: $(TOP_BUILD)/floorplan/floorplan.odb $(TOP_FLOW_DIR)/place_report.tcl \
  $(TOP_FLOW_DIR)/libraries.tcl
	rm -rf $(TOP_BUILD)/place $(TOP_REPORTS) && mkdir -p $(TOP_BUILD)/place $(TOP_REPORTS)
	rm -f $(TOP_RESULTS)/3_*
	$(call layout,$(TOP_FLOW_DIR)/config.mk,$(TOP_WORK),do-place do-3_6_place_repair_timing)
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_BUILD)/place/rte_top.sdc
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_BUILD)/place/rte_top.odb
	STAGE=3_5_place_dp $(call router,$(TOP_FLOW_DIR)/place_report.tcl,$(TOP_REPORTS)/place_before_repair.log)
	STAGE=3_6_place_repair_timing OUT=$(abspath $@) \
	  $(call router,$(TOP_FLOW_DIR)/place_report.tcl,$(TOP_REPORTS)/place.log)
	grep -h "^worst\|^tns\|^region\|^cells" $(TOP_REPORTS)/place.log

# global route of the placed top, and the nets that cross the spine, the channel and the south strip
$(TOP_REPORTS)/route_check.log: $(TOP_BUILD)/place/rte_top.def $(TOP_FLOW_DIR)/route_check.tcl
	$(call router,$(TOP_FLOW_DIR)/route_check.tcl,$@.new)
	mv $@.new $@
	grep -h "^Total\|^cut\|^overflow" $@

$(TOP_BUILD)/place/rte_top.png: $(TOP_BUILD)/place/rte_top.def $(TOP_FLOW_DIR)/picture.tcl
	DEF=$< OUT=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(TOP_FLOW_DIR)/picture.tcl \
	  > $(TOP_BUILD)/place/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/place/picture.log; exit 1; }
