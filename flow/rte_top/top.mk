# rte_top: floorplan, power grid, scan and placement from the netlist of synth-top, then clock tree, routing,
# repair, fill and GDS, with the views of the routed partition

TOP_FLOW_DIR := flow/rte_top
TOP_FLOW_FILES := $(TOP_FLOW_DIR)/config.mk flow/rte_engine/scan_swap.tcl \
  $(addprefix $(TOP_FLOW_DIR)/,outline.tcl floorplan_post.tcl crossing.tcl regions.tcl partitions.tcl pdn.tcl \
  fastroute.tcl scan_stitch.tcl pins.tcl global_place_post.tcl drivers.tcl reset_buffers.tcl unfence.tcl \
  floorplan_pre.tcl spares.tcl revision.tcl) flow/spare_cells.tcl signoff/rte_top_1_6.abstract
TOP_BUILD := build/topflow
TOP_WORK := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/rte_top/base
TOP_ORFS_REPORTS := $(TOP_WORK)/reports/asap7/rte_top/base
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_CORES := 6

TOP_NETLIST ?= build/flow/rte_top/synth/netlist.v
TOP_FLOW_SDC ?= constraints/rte_top/flow.sdc
ENGINE_VIEWS ?= build/flow/rte_engine/views
ENGINE_LEF ?= $(ENGINE_VIEWS)/rte_engine.lef
# the layout flow times the partitions by their budget views, so that the top closes its own part of each
# interface to the partition's port budgets; sign-off and flat timing read the real views and netlists
ENGINE_LIB ?= build/flow/rte_engine/budget_views/rte_engine_ss.lib
ENGINE_LIB_FAST ?= build/flow/rte_engine/budget_views/rte_engine_ff.lib
ENGINE_GDS ?= $(ENGINE_VIEWS)/rte_engine.gds
ENGINE_NETLIST ?= $(ENGINE_VIEWS)/rte_engine.v
ENGINE_SPEF ?= $(ENGINE_VIEWS)/rte_engine.spef
TOP_MODES := func mbist shift

.PHONY: floorplan-top place-top route-check-top picture-top cts-top grt-top route-top eco-top final-top gds-top \
  picture-routed-top flat-timing check-flat-fault check-layout-top check-layout-top-final check-vt-top check-outline-fault check-flat-unclocked-fault

floorplan-top: $(TOP_BUILD)/floorplan/floorplan.odb
place-top: $(TOP_BUILD)/place/rte_top.def
route-check-top: $(TOP_REPORTS)/route_check.log
picture-top: $(TOP_BUILD)/place/rte_top.png

# every step of the top runs on its own share of the machine, with the partition's views
$(TOP_BUILD)/%: NUM_CORES := $(TOP_CORES)
$(TOP_BUILD)/%: export ENGINE_LEF := $(abspath $(ENGINE_LEF))
$(TOP_BUILD)/%: export ENGINE_LIB := $(abspath $(ENGINE_LIB))
$(TOP_BUILD)/%: export ENGINE_LIB_FAST := $(abspath $(ENGINE_LIB_FAST))
$(TOP_BUILD)/%: export ENGINE_GDS := $(abspath $(ENGINE_GDS))
$(TOP_BUILD)/%: export TOP_RESULTS := $(abspath $(TOP_RESULTS))
$(TOP_BUILD)/%: export TOP_REPORTS := $(abspath $(TOP_REPORTS))

# each stage is redone when the content of its inputs changes, the partition's views included
TOP_VIEW_FILES = $(ENGINE_LEF) $(ENGINE_LIB) $(ENGINE_LIB_FAST)
TOP_STAMPS := $(TOP_BUILD)/stamps

# the netlist stands in for the flow's own synthesis result
$(eval $(call content,$(TOP_STAMPS)/floorplan.sha256,$(TOP_NETLIST) $(TOP_FLOW_SDC) $(TOP_VIEW_FILES) $(TOP_FLOW_FILES)))

$(TOP_BUILD)/floorplan/floorplan.odb: $(TOP_STAMPS)/floorplan.sha256
	rm -rf $(TOP_WORK) $(TOP_BUILD)/floorplan && mkdir -p $(TOP_RESULTS) $(TOP_BUILD)/floorplan
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_FLOW_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(call layout,$(TOP_FLOW_DIR)/config.mk,$(TOP_WORK),do-1_synth do-floorplan)
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP_BUILD)/floorplan/floorplan.sdc
	cp $(TOP_RESULTS)/2_floorplan.odb $@

# placement, then timing repair of the placed design, then its timing, regions and DEF
# placement and the tree time the partitions by their views, which the floorplan's database does not hold. The
# flow's settings and hooks count here too, since a change to a placement hook leaves the floorplan as it was.
$(eval $(call content,$(TOP_STAMPS)/place.sha256,$(TOP_BUILD)/floorplan/floorplan.odb $(TOP_BUILD)/floorplan/floorplan.sdc \
  $(TOP_FLOW_DIR)/place_report.tcl \
  $(TOP_FLOW_DIR)/libraries.tcl $(TOP_VIEW_FILES) $(TOP_FLOW_FILES)))

$(TOP_BUILD)/place/rte_top.def: $(TOP_STAMPS)/place.sha256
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
$(eval $(call content,$(TOP_STAMPS)/route_check.sha256,$(TOP_BUILD)/place/rte_top.def $(TOP_FLOW_DIR)/route_check.tcl))

$(TOP_REPORTS)/route_check.log: $(TOP_STAMPS)/route_check.sha256
	$(call router,$(TOP_FLOW_DIR)/route_check.tcl,$@.new)
	mv $@.new $@
	grep -h "^Total\|^cut\|^overflow" $@

$(TOP_BUILD)/place/rte_top.png: $(TOP_BUILD)/place/rte_top.def $(TOP_FLOW_DIR)/picture.tcl
	DEF=$< OUT=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(TOP_FLOW_DIR)/picture.tcl \
	  > $(TOP_BUILD)/place/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/place/picture.log; exit 1; }

# clock tree, global route, detailed route, ECO, fill and GDS; each stage starts from the database that the
# stage before it saved, so a change restarts the flow there
TOP_SDCS := $(TOP_FLOW_SDC) $(addprefix constraints/rte_top/,$(addsuffix .sdc,$(TOP_MODES)))
TOP_REPORT_FILES := $(addprefix $(TOP_FLOW_DIR)/,report_stage.tcl corners.tcl clock_balance.tcl)

# $(call top_reports,STAGE_DIR,DB,PARASITICS): cells, setup and hold of every mode at both corners, and the tree
define top_reports
	for sdc in $(TOP_SDCS); do \
	  DB=$2 SDC=$$sdc PARASITICS=$3 \
	    $(call router,$(TOP_FLOW_DIR)/report_stage.tcl,$1/timing_$$(basename $$sdc .sdc).log) || exit 1; \
	done
	grep -h "^cells\|^slvt\|^clock slow: top" $1/timing_func.log
	for sdc in $(TOP_SDCS); do \
	  grep -A12 "^mode" $1/timing_$$(basename $$sdc .sdc).log | grep "^mode\|^worst\|^tns\|^clk\|^corner"; \
	done
endef

cts-top: $(TOP_BUILD)/cts/rte_top.odb

$(eval $(call content,$(TOP_STAMPS)/cts.sha256,$(TOP_BUILD)/place/rte_top.def $(TOP_BUILD)/place/rte_top.sdc $(TOP_REPORT_FILES) \
  $(addprefix $(TOP_FLOW_DIR)/,cts_pre.tcl cts_post.tcl config.mk) $(TOP_VIEW_FILES)))

$(TOP_BUILD)/cts/rte_top.odb: $(TOP_STAMPS)/cts.sha256
	rm -rf $(TOP_BUILD)/cts && mkdir -p $(TOP_BUILD)/cts
	rm -f $(TOP_RESULTS)/[456]_*
	cp $(TOP_BUILD)/place/rte_top.odb $(TOP_RESULTS)/3_place.odb
	cp $(TOP_BUILD)/place/rte_top.sdc $(TOP_RESULTS)/3_place.sdc
	$(call layout,$(TOP_FLOW_DIR)/config.mk,$(TOP_WORK),do-cts) > $(TOP_BUILD)/cts/flow.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/cts/flow.log; exit 1; }
	grep -h "^clock tree" $(TOP_WORK)/logs/asap7/rte_top/base/4_1_cts.log
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP_BUILD)/cts/rte_top.sdc
	cp $(TOP_RESULTS)/4_cts.odb $(TOP_BUILD)/cts/stage.odb
	$(call top_reports,$(TOP_BUILD)/cts,$(TOP_BUILD)/cts/stage.odb,placement)
	mv $(TOP_BUILD)/cts/stage.odb $@

grt-top: $(TOP_BUILD)/grt/rte_top.odb

$(eval $(call content,$(TOP_STAMPS)/grt.sha256,$(TOP_BUILD)/cts/rte_top.odb $(TOP_BUILD)/cts/rte_top.sdc \
  $(TOP_FLOW_DIR)/global_route_pre.tcl \
  $(TOP_FLOW_DIR)/config.mk tools/noise_cures_off.tcl))

$(TOP_BUILD)/grt/rte_top.odb: $(TOP_STAMPS)/grt.sha256
	rm -rf $(TOP_BUILD)/grt && mkdir -p $(TOP_BUILD)/grt
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	cp $(TOP_BUILD)/cts/rte_top.odb $(TOP_RESULTS)/4_cts.odb
	cp $(TOP_BUILD)/cts/rte_top.sdc $(TOP_RESULTS)/4_cts.sdc
	$(call layout,$(TOP_FLOW_DIR)/config.mk,$(TOP_WORK),do-5_1_grt) > $(TOP_BUILD)/grt/flow.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/grt/flow.log; exit 1; }
	grep -h "overflow\|Tightest" $(TOP_WORK)/logs/asap7/rte_top/base/5_1_grt.log | tail -4
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_BUILD)/grt/rte_top.sdc
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_BUILD)/grt/stage.odb
	$(call top_reports,$(TOP_BUILD)/grt,$(TOP_BUILD)/grt/stage.odb,global_routing)
	mv $(TOP_BUILD)/grt/stage.odb $@

# detailed route, then the parasitics that the later stages and reports read
route-top: $(TOP_BUILD)/route/rte_top.odb

$(eval $(call content,$(TOP_STAMPS)/route.sha256,$(TOP_BUILD)/grt/rte_top.odb $(TOP_BUILD)/grt/rte_top.sdc \
  $(TOP_FLOW_DIR)/write_spef.tcl))

$(TOP_BUILD)/route/rte_top.odb: $(TOP_STAMPS)/route.sha256
	rm -rf $(TOP_BUILD)/route && mkdir -p $(TOP_BUILD)/route
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route* $(TOP_RESULTS)/6_*
	cp $(TOP_BUILD)/grt/rte_top.odb $(TOP_RESULTS)/5_1_grt.odb
	cp $(TOP_BUILD)/grt/rte_top.sdc $(TOP_RESULTS)/5_1_grt.sdc
	$(call layout,$(TOP_FLOW_DIR)/config.mk,$(TOP_WORK),do-5_2_route) > $(TOP_BUILD)/route/flow.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/route/flow.log; exit 1; }
	cp $(TOP_ORFS_REPORTS)/5_route_drc.rpt $(TOP_BUILD)/route/drc.rpt
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_BUILD)/route/stage.odb
	DB=$(TOP_BUILD)/route/stage.odb OUT=$(TOP_BUILD)/route/rte_top.spef \
	  $(call router,$(TOP_FLOW_DIR)/write_spef.tcl,$(TOP_BUILD)/route/write_spef.log)
	$(call top_reports,$(TOP_BUILD)/route,$(TOP_BUILD)/route/stage.odb,$(TOP_BUILD)/route/rte_top.spef)
	mv $(TOP_BUILD)/route/stage.odb $@

# the last violations are mended on the routed database, with margins that cover the difference between the
# flow's extraction and sign-off's
TOP_ECO_MARGINS := ECO_SETUP_MARGIN=25 ECO_HOLD_MARGIN=12

eco-top: $(TOP_BUILD)/eco/rte_top.odb

$(eval $(call content,$(TOP_STAMPS)/eco.sha256,$(TOP_BUILD)/route/rte_top.odb tools/eco_top.tcl $(TOP_FLOW_SDC)))

$(TOP_BUILD)/eco/rte_top.odb: $(TOP_STAMPS)/eco.sha256
	rm -rf $(TOP_BUILD)/eco && mkdir -p $(TOP_BUILD)/eco
	DB=$(TOP_BUILD)/route/rte_top.odb SPEF=$(TOP_BUILD)/route/rte_top.spef OUT=$(TOP_BUILD)/eco/stage TOP_FLOW_SDC_FILE=$(TOP_FLOW_SDC) \
	  TOP_CHAINS_AT_CLOCK=1 \
	  $(TOP_ECO_MARGINS) $(call router,tools/eco_top.tcl,$(TOP_BUILD)/eco/eco.log)
	mv $(TOP_BUILD)/eco/stage.sdc $(TOP_BUILD)/eco/rte_top.sdc
	DB=$(TOP_BUILD)/eco/stage.odb OUT=$(TOP_BUILD)/eco/rte_top.spef \
	  $(call router,$(TOP_FLOW_DIR)/write_spef.tcl,$(TOP_BUILD)/eco/write_spef.log)
	$(call top_reports,$(TOP_BUILD)/eco,$(TOP_BUILD)/eco/stage.odb,$(TOP_BUILD)/eco/rte_top.spef)
	mv $(TOP_BUILD)/eco/stage.odb $@

# fill, the final database, netlist, DEF and parasitics
final-top: $(TOP_BUILD)/final/rte_top.def

$(eval $(call content,$(TOP_STAMPS)/final.sha256,$(TOP_BUILD)/eco/rte_top.odb $(TOP_FLOW_DIR)/final_pre.tcl))

$(TOP_BUILD)/final/rte_top.def: $(TOP_STAMPS)/final.sha256
	rm -rf $(TOP_BUILD)/final && mkdir -p $(TOP_BUILD)/final
	rm -f $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route* $(TOP_RESULTS)/6_*
	cp $(TOP_BUILD)/eco/rte_top.odb $(TOP_RESULTS)/5_2_route.odb
	cp $(TOP_BUILD)/eco/rte_top.sdc $(TOP_RESULTS)/5_1_grt.sdc
	$(call layout,$(TOP_FLOW_DIR)/config.mk,$(TOP_WORK),do-5_3_fillcell do-5_route do-5_route.sdc do-finish) \
	  > $(TOP_BUILD)/final/flow.log 2>&1 || { tail -30 $(TOP_BUILD)/final/flow.log; exit 1; }
	for suffix in odb v sdc spef; do cp $(TOP_RESULTS)/6_final.$$suffix $(TOP_BUILD)/final/rte_top.$$suffix; done
	$(call top_reports,$(TOP_BUILD)/final,$(TOP_BUILD)/final/rte_top.odb,$(TOP_BUILD)/final/rte_top.spef)
	cp $(TOP_RESULTS)/6_final.def $@

# the GDS, with the partition's layout merged into each placement
gds-top: $(TOP_BUILD)/final/rte_top.gds

$(eval $(call content,$(TOP_STAMPS)/gds.sha256,$(TOP_BUILD)/final/rte_top.def $(ENGINE_GDS)))

$(TOP_BUILD)/final/rte_top.gds: $(TOP_STAMPS)/gds.sha256
	rm -f $(TOP_RESULTS)/6_1_merged.gds $(TOP_RESULTS)/6_final.gds
	$(call layout,$(TOP_FLOW_DIR)/config.mk,$(TOP_WORK),do-gds) > $(TOP_BUILD)/final/gds.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/final/gds.log; exit 1; }
	python3 flow/gds_dates.py $(TOP_RESULTS)/6_final.gds $@

picture-routed-top: doc/rte_top_layout.png

# the released top: the base's routed layout
doc/rte_top_layout.png: $(TOP_BUILD)/final/rte_top.def $(TOP_FLOW_DIR)/picture_routed.tcl
	DEF=$< OUT=$@ ENGINE_LEF=$(ENGINE_LEF) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(TOP_FLOW_DIR)/picture_routed.tcl \
	  > $(TOP_BUILD)/final/picture.log 2>&1 || { tail -20 $(TOP_BUILD)/final/picture.log; exit 1; }

# setup and hold across both levels in every mode at SS and FF, from the final netlist and the parasitics of
# each level's sign-off run, whose extraction the partition's own views do not share
FLAT_TOP_RUN ?= build/signoff/rte_top
FLAT_ENGINE_RUN ?= build/signoff/rte_engine
FLAT_INPUTS := $(foreach run,$(FLAT_TOP_RUN) $(FLAT_ENGINE_RUN),$(run)/layout/final.v $(run)/parasitics/SS.spef \
  $(run)/parasitics/FF.spef)

flat-timing: $(TOP_BUILD)/flat/flat_timing.log

FLAT_RUNS := $(foreach mode,$(TOP_MODES),$(foreach corner,SS FF,$(mode)_$(corner)))

$(TOP_BUILD)/flat/flat_timing.log: $(addprefix $(TOP_BUILD)/flat/,$(addsuffix .log,$(FLAT_RUNS)))
	grep -h "^flat" $^ > $@
	cat $@

# the kit's sequential libraries without the condition on the clock gates' clock arc, for the flat sessions
FLAT_SEQ_DIR := $(TOP_BUILD)/flat_libraries
FLAT_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF,$(FLAT_SEQ_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(FLAT_SEQ_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@.new
	! grep -q 'when : "(ENA)' $@.new
	mv $@.new $@

# one session a mode and corner
$(eval $(call content,$(TOP_STAMPS)/flat.sha256,flow/flat_timing.tcl $(FLAT_INPUTS) $(TOP_SDCS) $(FLAT_SEQ_LIBS)))

$(TOP_BUILD)/flat/%.log: $(TOP_STAMPS)/flat.sha256
	@mkdir -p $(@D)/$*
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) SCRATCH_DIR=$(@D)/$* SEQ_LIB_DIR=$(FLAT_SEQ_DIR) \
	  TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v ENGINE_NETLIST=$(FLAT_ENGINE_RUN)/layout/final.v \
	  TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$(word 2,$(subst _, ,$*)).spef \
	  ENGINE_SPEF=$(FLAT_ENGINE_RUN)/parasitics/$(word 2,$(subst _, ,$*)).spef \
	  sta -no_init -no_splash -threads 4 -exit flow/flat_timing.tcl > $@.new 2>&1 \
	  || { tail -30 $@.new; exit 1; }
	mv $@.new $@

# the flat script on parasitics whose capacitances are all zero, which it must reject
check-flat-fault: $(TOP_STAMPS)/flat.sha256
	rm -rf $(TOP_BUILD)/flat_fault && mkdir -p $(TOP_BUILD)/flat_fault/func_FF
	awk '/^\*(CAP|RES|D_NET|CONN|END)/ { section = $$1 } \
	  /^\*D_NET/ { $$3 = 0 } section == "*CAP" && /^[0-9]/ { $$NF = 0 } { print }' \
	  $(FLAT_TOP_RUN)/parasitics/FF.spef > $(TOP_BUILD)/flat_fault/zero.spef
	! MODE=func CORNER=FF SCRATCH_DIR=$(TOP_BUILD)/flat_fault/func_FF SEQ_LIB_DIR=$(FLAT_SEQ_DIR) \
	  TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v ENGINE_NETLIST=$(FLAT_ENGINE_RUN)/layout/final.v \
	  TOP_SPEF=$(TOP_BUILD)/flat_fault/zero.spef ENGINE_SPEF=$(FLAT_ENGINE_RUN)/parasitics/FF.spef \
	  sta -no_init -no_splash -threads 4 -exit flow/flat_timing.tcl > $(TOP_BUILD)/flat_fault/func_FF.log 2>&1
	grep "^flat: FAIL net clk has no wire capacitance" $(TOP_BUILD)/flat_fault/func_FF.log

# floorplan and scan targets of the placed and of the routed top
TOP_LEFS = $(ENGINE_LEFS) $(ENGINE_LEF)

check-layout-top: $(TOP_BUILD)/place/rte_top.def
	$(call check_layout,rte_top,$<,$(TOP_FLOW_DIR)/config.mk,$(TOP_LEFS),$(TOP_REPORTS)/layout.log) \
	  || { grep "^FAIL" $(TOP_REPORTS)/layout.log; tail -3 $(TOP_REPORTS)/layout.log; exit 1; }
	tail -1 $(TOP_REPORTS)/layout.log

check-layout-top-final: $(TOP_BUILD)/final/rte_top.def
	$(call check_layout,rte_top,$<,$(TOP_FLOW_DIR)/config.mk,$(TOP_LEFS),$(TOP_BUILD)/final/layout.log) \
	  || { grep "^FAIL" $(TOP_BUILD)/final/layout.log; tail -3 $(TOP_BUILD)/final/layout.log; exit 1; }
	tail -1 $(TOP_BUILD)/final/layout.log

# SLVT share of the routed top's own cells
check-vt-top: $(TOP_BUILD)/final/rte_top.def
	python3 flow/vt_share.py rte_top $< 25

# the frozen outline refuses a partition of another size
check-outline-fault:
	mkdir -p $(TOP_BUILD)/outline_fault
	sed 's/SIZE 105.03 BY 126.09/SIZE 105.3 BY 126.09/' $(ENGINE_LEF) > $(TOP_BUILD)/outline_fault/wider.lef
	! tclsh $(TOP_FLOW_DIR)/outline.tcl die $(TOP_BUILD)/outline_fault/wider.lef > $(TOP_BUILD)/outline_fault/log 2>&1
	grep "^outline: the partition is 105.3 x 126.09 um" $(TOP_BUILD)/outline_fault/log

# the flat script on the kit's own sequential libraries in shift, whose clock gates then leave registers without
# a clock, which it must reject
check-flat-unclocked-fault: $(TOP_STAMPS)/flat.sha256
	rm -rf $(TOP_BUILD)/flat_unclocked && mkdir -p $(TOP_BUILD)/flat_unclocked/shift_SS
	! MODE=shift CORNER=SS SCRATCH_DIR=$(TOP_BUILD)/flat_unclocked/shift_SS \
	  SEQ_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v ENGINE_NETLIST=$(FLAT_ENGINE_RUN)/layout/final.v \
	  TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/SS.spef ENGINE_SPEF=$(FLAT_ENGINE_RUN)/parasitics/SS.spef \
	  sta -no_init -no_splash -threads 4 -exit flow/flat_timing.tcl > $(TOP_BUILD)/flat_unclocked/shift_SS.log 2>&1
	grep "^flat: FAIL [0-9]* unconstrained endpoints in shift at SS" $(TOP_BUILD)/flat_unclocked/shift_SS.log

# the partition's port budgets at each of its four placements, in every mode at SS and FF, on the databases of
# flat timing. OpenSTA runs it, since the router stops returning path points after about a thousand queries.
BUDGET_ENGINE_SDCS := $(addprefix constraints/rte_engine/,$(addsuffix .sdc,$(TOP_MODES)))

.PHONY: port-budgets check-budget-fault check-budget-hold-fault

port-budgets: $(TOP_BUILD)/budgets/budgets.log

$(TOP_BUILD)/budgets/budgets.log: $(addprefix $(TOP_BUILD)/budgets/,$(addsuffix .log,$(FLAT_RUNS)))
	grep -h "^budget: " $^ > $@
	cat $@

$(eval $(call content,$(TOP_STAMPS)/budgets.sha256,flow/port_budgets.tcl $(FLAT_INPUTS) $(TOP_SDCS) $(BUDGET_ENGINE_SDCS) $(FLAT_SEQ_LIBS)))

$(TOP_BUILD)/budgets/%.log: $(TOP_STAMPS)/budgets.sha256
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) SEQ_LIB_DIR=$(FLAT_SEQ_DIR) \
	  TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v ENGINE_NETLIST=$(FLAT_ENGINE_RUN)/layout/final.v \
	  TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/$(word 2,$(subst _, ,$*)).spef \
	  ENGINE_SPEF=$(FLAT_ENGINE_RUN)/parasitics/$(word 2,$(subst _, ,$*)).spef \
	  sta -no_init -no_splash -threads 4 -exit flow/port_budgets.tcl > $@.new 2>&1 \
	  || { grep "^budget.*FAIL" $@.new; exit 1; }
	mv $@.new $@

# the check on a copy of the partition's func constraints whose credit inputs keep 200 ps, whatever their budget,
# which the top's credit paths into u_engine0 must miss
check-budget-fault: $(TOP_STAMPS)/budgets.sha256
	rm -rf $(TOP_BUILD)/budget_fault && mkdir -p $(TOP_BUILD)/budget_fault
	sed -E '/desc_credit cpl_credit/s/-max [0-9.]+/-max 200/' constraints/rte_engine/func.sdc \
	  > $(TOP_BUILD)/budget_fault/func.sdc
	test "$$(diff constraints/rte_engine/func.sdc $(TOP_BUILD)/budget_fault/func.sdc | grep -c '^>.*-max 200 ')" = 1
	! MODE=func CORNER=SS ENGINE_SDC=$(TOP_BUILD)/budget_fault/func.sdc SEQ_LIB_DIR=$(FLAT_SEQ_DIR) \
	  TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v ENGINE_NETLIST=$(FLAT_ENGINE_RUN)/layout/final.v \
	  TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/SS.spef ENGINE_SPEF=$(FLAT_ENGINE_RUN)/parasitics/SS.spef \
	  sta -no_init -no_splash -threads 4 -exit flow/port_budgets.tcl > $(TOP_BUILD)/budget_fault/func_SS.log 2>&1
	grep "^budget func SS u_engine0 east_in .*(max 200.0, margin -.*: FAIL$$" $(TOP_BUILD)/budget_fault/func_SS.log

# the check on a copy of the partition's func constraints whose BIST results promise to change no earlier than
# 35 ps before the mean clock arrival instead of 35 ps after it, which the top's BIST capture registers, clocked
# after that mean, must miss at FF
check-budget-hold-fault: $(TOP_STAMPS)/budgets.sha256
	rm -rf $(TOP_BUILD)/budget_hold_fault && mkdir -p $(TOP_BUILD)/budget_hold_fault
	sed '/bist_fail/s/-min -35/-min 35/' constraints/rte_engine/func.sdc > $(TOP_BUILD)/budget_hold_fault/func.sdc
	test "$$(diff constraints/rte_engine/func.sdc $(TOP_BUILD)/budget_hold_fault/func.sdc | grep -c '^>.*-min 35 ')" = 1
	! MODE=func CORNER=FF ENGINE_SDC=$(TOP_BUILD)/budget_hold_fault/func.sdc SEQ_LIB_DIR=$(FLAT_SEQ_DIR) \
	  TOP_NETLIST=$(FLAT_TOP_RUN)/layout/final.v ENGINE_NETLIST=$(FLAT_ENGINE_RUN)/layout/final.v \
	  TOP_SPEF=$(FLAT_TOP_RUN)/parasitics/FF.spef ENGINE_SPEF=$(FLAT_ENGINE_RUN)/parasitics/FF.spef \
	  sta -no_init -no_splash -threads 4 -exit flow/port_budgets.tcl > $(TOP_BUILD)/budget_hold_fault/func_FF.log 2>&1
	grep "^budget func FF u_engine[0-3] bist_out .*(at most -35.0, margin -.*: FAIL$$" \
	  $(TOP_BUILD)/budget_hold_fault/func_FF.log

# the revision that the routed top's revision cells give, against the package's; and the same check against one
# revision more, which it must reject
TOP_REVISION = $(shell sed -n "s/^ *localparam logic \[7:0\] REVISION = 8'h\([0-9A-Fa-f][0-9A-Fa-f]\);.*/\1/p" rtl/rte_pkg.sv)
check_revision = CHECK_DEF=$1 CHECK_LEFS="$(TOP_LEFS)" EXPECTED=$2 openroad -no_init -no_splash -exit \
  $(TOP_FLOW_DIR)/check_revision.tcl > $3 2>&1

.PHONY: check-revision-top check-revision-fault

check-revision-top: $(TOP_BUILD)/final/rte_top.def
	test -n "$(TOP_REVISION)"
	$(call check_revision,$<,$(TOP_REVISION),$(TOP_BUILD)/final/revision.log) || { cat $(TOP_BUILD)/final/revision.log; exit 1; }
	tail -1 $(TOP_BUILD)/final/revision.log

check-revision-fault: $(TOP_BUILD)/final/rte_top.def
	test -n "$(TOP_REVISION)"
	! $(call check_revision,$<,$(shell printf %02X $$((0x$(TOP_REVISION) + 1))),$(TOP_BUILD)/final/revision_fault.log)
	grep "^FAIL revision: the cells give 0x$(TOP_REVISION), 0x.. expected" $(TOP_BUILD)/final/revision_fault.log
