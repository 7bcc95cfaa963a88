# $(call content,STAMP,FILES): a stamp that changes only when the content of FILES or their list does, so that
# a stage is redone when its inputs change and not when a checkout renews their dates
define content
$1: $2 FORCE
	@mkdir -p $$(@D)
	@sha256sum $2 > $$@.new || { rm -f $$@.new; echo "inputs of $$@ missing"; exit 1; }
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

include tools/tools.mk
-include formal/model.mk
-include flow/rte_top/top.mk
-include flow/period.mk
include ci.mk
include flow/handoff.mk
-include flow/lef.mk

.PHONY: FORCE budget-views-engine check-budget-view-fault signoff mbist-table check-mbist-table-fault check-vt-engine synth-engine floorplan-engine place-engine check-engine-place picture-engine synth-top ci-engine-place ci-equivalence cts-engine grt-engine route-engine eco-engine final-engine views-engine check-layout-engine-final picture-engine-final check-macro-slack-engine
.DELETE_ON_ERROR:


RTL := rtl/rte_pkg.sv $(filter-out rtl/rte_pkg.sv,$(wildcard rtl/*.sv))
ENGINE_SOURCES ?= $(RTL)
TOP_SOURCES ?= $(RTL)

# engine
ENGINE := build/flow/rte_engine
ENGINE_CORES := 8

# the partition runs on a fixed share of the machine also when a top target asks for it, so that its layout
# repeats whatever the target
$(ENGINE)/%: NUM_CORES := $(ENGINE_CORES)
ENGINE_CONFIG := flow/rte_engine/config.mk
ENGINE_RESULTS := $(ENGINE)/orfs/results/asap7/rte_engine/base
ENGINE_FLOORPLAN := $(ENGINE_CONFIG) $(addprefix flow/rte_engine/,floorplan.tcl pins.tcl scan_swap.tcl macro_place.tcl pdn.tcl spares.tcl) \
  flow/spare_cells.tcl
ENGINE_PLACE := $(addprefix flow/rte_engine/,scan_stitch.tcl write_views.tcl write_abstract.tcl report_timing.tcl report_place.tcl libraries.tcl)
ENGINE_MODES := func mbist shift

synth-engine: $(ENGINE)/synth/netlist.v
floorplan-engine: $(ENGINE)/floorplan/floorplan.odb
place-engine: $(ENGINE)/place/place.odb

ENGINE_STAMPS := $(ENGINE)/stamps
$(eval $(call content,$(ENGINE_STAMPS)/synth.sha256,$(ENGINE_SOURCES) constraints/rte_engine/flow.sdc tools/synth.tcl))

$(ENGINE)/synth/netlist.v: $(ENGINE_STAMPS)/synth.sha256
	$(call synthesize,rte_engine,$(ENGINE)/synth,constraints/rte_engine/flow.sdc,$(ENGINE_SOURCES),)
	tools/count_cells.sh $(ENGINE)/synth/cells.txt | tee $(ENGINE)/synth/summary.txt

# the netlist stands in for the flow's own synthesis result
$(eval $(call content,$(ENGINE_STAMPS)/floorplan.sha256,$(ENGINE)/synth/netlist.v constraints/rte_engine/flow.sdc \
  $(ENGINE_FLOORPLAN)))

$(ENGINE)/floorplan/floorplan.odb: $(ENGINE_STAMPS)/floorplan.sha256
	rm -rf $(ENGINE)/orfs $(ENGINE)/floorplan && mkdir -p $(ENGINE_RESULTS) $(ENGINE)/floorplan
	cp $(ENGINE)/synth/netlist.v $(ENGINE_RESULTS)/1_2_yosys.v
	cp constraints/rte_engine/flow.sdc $(ENGINE_RESULTS)/1_2_yosys.sdc
	$(call layout,$(ENGINE_CONFIG),$(ENGINE)/orfs,do-1_synth do-floorplan)
	cp $(ENGINE_RESULTS)/2_floorplan.sdc $(ENGINE)/floorplan/floorplan.sdc
	cp $(ENGINE_RESULTS)/2_floorplan.odb $@

$(eval $(call content,$(ENGINE_STAMPS)/place.sha256,$(ENGINE)/floorplan/floorplan.odb $(ENGINE_PLACE) $(ENGINE_CONFIG) \
  $(wildcard constraints/rte_engine/*.sdc)))

$(ENGINE)/place/place.odb: $(ENGINE_STAMPS)/place.sha256
	rm -rf $(ENGINE)/place && mkdir -p $(ENGINE)/place
	rm -f $(ENGINE_RESULTS)/3_*
	$(call layout,$(ENGINE_CONFIG),$(ENGINE)/orfs,do-place)
	cp $(ENGINE_RESULTS)/3_place.sdc $(ENGINE)/place/place.sdc
	cp $(ENGINE_RESULTS)/3_place.odb $(ENGINE)/place/place.odb.new
	DB=$(ENGINE)/place/place.odb.new OUT=$(ENGINE)/place/place \
	  $(call router,flow/rte_engine/write_views.tcl,$(ENGINE)/place/write_views.log)
	grep -v set_driving_cell constraints/rte_engine/flow.sdc > $(ENGINE)/place/views.sdc
	DB=$(ENGINE)/place/place.odb.new SDC=$(ENGINE)/place/views.sdc OUT=$(ENGINE)/place/rte_engine \
	  $(call router,flow/rte_engine/write_abstract.tcl,$(ENGINE)/place/write_abstract.log)
	DB=$(ENGINE)/place/place.odb.new $(call router,flow/rte_engine/report_place.tcl,$(ENGINE)/place/summary.log)
	for mode in $(ENGINE_MODES); do \
	  DB=$(ENGINE)/place/place.odb.new SDC=constraints/rte_engine/$$mode.sdc \
	    $(call router,flow/rte_engine/report_timing.tcl,$(ENGINE)/place/timing_$$mode.log) || exit 1; \
	done
	mv $(ENGINE)/place/place.odb.new $@

# the partition's abstract and timing view for the top come with the placed database
$(ENGINE)/place/rte_engine.lef $(ENGINE)/place/rte_engine_ss.lib: $(ENGINE)/place/place.odb

picture-engine: $(ENGINE)/place/place.odb
	klayout -zz -r flow/rte_engine/picture.py -rd def_file=$(ENGINE)/place/place.def -rd out=$(ENGINE)/place/place.png

# clock tree, global route, detailed route, ECO and final stages; each stage starts from the database that
# the stage before it saved, so a change restarts the flow there
ENGINE_CTS := $(addprefix flow/rte_engine/,cts_pre.tcl cts_post.tcl macro_margin.tcl scan_restitch.tcl)

cts-engine: $(ENGINE)/cts/cts.odb

# $(call engine_reports,STAGE_DIR,DB,PARASITICS): cells and utilization, then setup and hold in each mode
define engine_reports
	DB=$2 $(call router,flow/rte_engine/report_place.tcl,$1/summary.log)
	for mode in $(ENGINE_MODES); do \
	  DB=$2 SDC=constraints/rte_engine/$$mode.sdc PARASITICS=$3 \
	    $(call router,flow/rte_engine/report_stage.tcl,$1/timing_$$mode.log) || exit 1; \
	done
	DB=$2 SDC=constraints/rte_engine/func.sdc PARASITICS=$3 CORNERS_READ='slow typical fast' \
	  $(call router,flow/rte_engine/report_clock.tcl,$1/clock.log)
endef

$(eval $(call content,$(ENGINE_STAMPS)/cts.sha256,$(ENGINE)/place/place.odb $(ENGINE_CTS) $(ENGINE_CONFIG) \
  constraints/rte_engine/flow.sdc))

$(ENGINE)/cts/cts.odb: $(ENGINE_STAMPS)/cts.sha256
	rm -rf $(ENGINE)/cts && mkdir -p $(ENGINE)/cts
	rm -f $(ENGINE_RESULTS)/[456]_*
	cp $(ENGINE)/place/place.odb $(ENGINE_RESULTS)/3_place.odb
	cp $(ENGINE)/place/place.sdc $(ENGINE_RESULTS)/3_place.sdc
	$(call layout,$(ENGINE_CONFIG),$(ENGINE)/orfs,do-cts) > $(ENGINE)/cts/flow.log 2>&1 || { tail -30 $(ENGINE)/cts/flow.log; exit 1; }
	cp $(ENGINE_RESULTS)/4_cts.sdc $(ENGINE)/cts/cts.sdc
	cp $(ENGINE_RESULTS)/4_cts.odb $(ENGINE)/cts/cts.odb.new
	$(call engine_reports,$(ENGINE)/cts,$(ENGINE)/cts/cts.odb.new,placement)
	mv $(ENGINE)/cts/cts.odb.new $@

grt-engine: $(ENGINE)/grt/grt.odb

$(eval $(call content,$(ENGINE_STAMPS)/grt.sha256,$(ENGINE)/cts/cts.odb $(ENGINE)/cts/cts.sdc $(ENGINE_CONFIG)))

$(ENGINE)/grt/grt.odb: $(ENGINE_STAMPS)/grt.sha256
	rm -rf $(ENGINE)/grt && mkdir -p $(ENGINE)/grt
	rm -f $(ENGINE_RESULTS)/5_* $(ENGINE_RESULTS)/6_*
	cp $(ENGINE)/cts/cts.odb $(ENGINE_RESULTS)/4_cts.odb
	cp $(ENGINE)/cts/cts.sdc $(ENGINE_RESULTS)/4_cts.sdc
	$(call layout,$(ENGINE_CONFIG),$(ENGINE)/orfs,do-5_1_grt) > $(ENGINE)/grt/flow.log 2>&1 || { tail -30 $(ENGINE)/grt/flow.log; exit 1; }
	cp $(ENGINE_RESULTS)/5_1_grt.sdc $(ENGINE)/grt/grt.sdc
	cp $(ENGINE_RESULTS)/5_1_grt.odb $(ENGINE)/grt/grt.odb.new
	cp $(ENGINE)/orfs/reports/asap7/rte_engine/base/congestion.rpt $(ENGINE)/grt/
	$(call engine_reports,$(ENGINE)/grt,$(ENGINE)/grt/grt.odb.new,global_routing)
	mv $(ENGINE)/grt/grt.odb.new $@

route-engine: $(ENGINE)/route/route.odb

$(eval $(call content,$(ENGINE_STAMPS)/route.sha256,$(ENGINE)/grt/grt.odb $(ENGINE)/grt/grt.sdc))

$(ENGINE)/route/route.odb: $(ENGINE_STAMPS)/route.sha256
	rm -rf $(ENGINE)/route && mkdir -p $(ENGINE)/route
	rm -f $(ENGINE_RESULTS)/5_2_* $(ENGINE_RESULTS)/5_3_* $(ENGINE_RESULTS)/5_route* $(ENGINE_RESULTS)/6_*
	cp $(ENGINE)/grt/grt.odb $(ENGINE_RESULTS)/5_1_grt.odb
	cp $(ENGINE)/grt/grt.sdc $(ENGINE_RESULTS)/5_1_grt.sdc
	$(call layout,$(ENGINE_CONFIG),$(ENGINE)/orfs,do-5_2_route) > $(ENGINE)/route/flow.log 2>&1 || { tail -30 $(ENGINE)/route/flow.log; exit 1; }
	cp $(ENGINE)/orfs/reports/asap7/rte_engine/base/5_route_drc.rpt $(ENGINE)/route/drc.rpt
	cp $(ENGINE_RESULTS)/5_2_route.odb $(ENGINE)/route/route.odb.new
	DB=$(ENGINE)/route/route.odb.new OUT=$(ENGINE)/route/route.spef \
	  $(call router,flow/rte_engine/write_spef.tcl,$(ENGINE)/route/write_spef.log)
	$(call engine_reports,$(ENGINE)/route,$(ENGINE)/route/route.odb.new,$(ENGINE)/route/route.spef)
	mv $(ENGINE)/route/route.odb.new $@

# the last violations are mended on the routed database, with margins that cover the difference between the
# flow's extraction and sign-off's
ENGINE_ECO_MARGINS := ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=6

eco-engine: $(ENGINE)/eco/eco.odb

$(eval $(call content,$(ENGINE_STAMPS)/eco.sha256,$(ENGINE)/route/route.odb tools/eco_routed.tcl \
  flow/rte_engine/macro_margin.tcl constraints/rte_engine/flow.sdc))

$(ENGINE)/eco/eco.odb: $(ENGINE_STAMPS)/eco.sha256
	rm -rf $(ENGINE)/eco && mkdir -p $(ENGINE)/eco
	DB=$(ENGINE)/route/route.odb SPEF=$(ENGINE)/route/route.spef OUT=$(ENGINE)/eco/eco.new ENGINE_FLOW_SDC=constraints/rte_engine/flow.sdc \
	  $(ENGINE_ECO_MARGINS) $(call router,tools/eco_routed.tcl,$(ENGINE)/eco/eco.log)
	mv $(ENGINE)/eco/eco.new.sdc $(ENGINE)/eco/eco.sdc
	DB=$(ENGINE)/eco/eco.new.odb OUT=$(ENGINE)/eco/eco.spef \
	  $(call router,flow/rte_engine/write_spef.tcl,$(ENGINE)/eco/write_spef.log)
	$(call engine_reports,$(ENGINE)/eco,$(ENGINE)/eco/eco.new.odb,$(ENGINE)/eco/eco.spef)
	mv $(ENGINE)/eco/eco.new.odb $@

# fill, final report and GDS of the mended database
final-engine: $(ENGINE)/final/final.gds

$(eval $(call content,$(ENGINE_STAMPS)/final.sha256,$(ENGINE)/eco/eco.odb))

$(ENGINE)/final/final.gds: $(ENGINE_STAMPS)/final.sha256
	rm -rf $(ENGINE)/final && mkdir -p $(ENGINE)/final
	rm -f $(ENGINE_RESULTS)/5_3_* $(ENGINE_RESULTS)/5_route* $(ENGINE_RESULTS)/6_*
	cp $(ENGINE)/eco/eco.odb $(ENGINE_RESULTS)/5_2_route.odb
	cp $(ENGINE)/eco/eco.sdc $(ENGINE_RESULTS)/5_1_grt.sdc
	$(call layout,$(ENGINE_CONFIG),$(ENGINE)/orfs,do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds) \
	  > $(ENGINE)/final/flow.log 2>&1 || { tail -30 $(ENGINE)/final/flow.log; exit 1; }
	cd $(ENGINE_RESULTS) && cp 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef $(abspath $(ENGINE))/final/
	cd $(ENGINE)/final && mv 6_final.odb final.odb && mv 6_final.def final.def && mv 6_final.v final.v \
	  && mv 6_final.sdc final.sdc && mv 6_final.spef final.spef
	$(call engine_reports,$(ENGINE)/final,$(ENGINE)/final/final.odb,$(ENGINE)/final/final.spef)
	DB=$(ENGINE)/final/final.odb $(call router,flow/rte_engine/report_scan.tcl,$(ENGINE)/final/scan.log)
	DB=$(ENGINE)/final/final.odb $(call router,flow/rte_engine/check_macros.tcl,$(ENGINE)/final/macros.log)
	python3 flow/gds_dates.py $(ENGINE_RESULTS)/6_final.gds $@

# hand-off views of the routed partition for the top: abstract, netlist, GDS, parasitics and constraints, and
# a timing view at each corner, each written in a session of its own
ENGINE_VIEWS := $(ENGINE)/views

views-engine: $(ENGINE_VIEWS)/rte_engine.lef

$(eval $(call content,$(ENGINE_STAMPS)/views.sha256,$(ENGINE)/final/final.gds \
  $(addprefix flow/rte_engine/,write_corner_view.tcl write_final_views.tcl)))

$(addprefix $(ENGINE_VIEWS)/,rte_engine_ss.lib rte_engine_tt.lib rte_engine_ff.lib rte_engine_ss.mean \
  rte_engine_ff.mean rte_engine.gds rte_engine.v rte_engine.spef): $(ENGINE_VIEWS)/rte_engine.lef ;

$(ENGINE_VIEWS)/rte_engine.lef: $(ENGINE_STAMPS)/views.sha256
	rm -rf $(ENGINE_VIEWS) && mkdir -p $(ENGINE_VIEWS)
	grep -v set_driving_cell constraints/rte_engine/flow.sdc > $(ENGINE_VIEWS)/rte_engine.sdc
	for view in slow:ss typical:tt fast:ff; do \
	  corner=$${view%:*} suffix=$${view#*:}; \
	  DB=$(ENGINE)/final/final.odb SPEF=$(ENGINE)/final/final.spef SDC=$(ENGINE_VIEWS)/rte_engine.sdc \
	    CORNERS_READ=$$corner LIBRARY=rte_engine_$$suffix OUT=$(ENGINE_VIEWS)/rte_engine_$$suffix.lib \
	    $(call router,flow/rte_engine/write_corner_view.tcl,$(ENGINE_VIEWS)/view_$$suffix.log) || exit 1; \
	done
	cp $(ENGINE)/final/final.gds $(ENGINE_VIEWS)/rte_engine.gds
	cp $(ENGINE)/final/final.spef $(ENGINE_VIEWS)/rte_engine.spef
	DB=$(ENGINE)/final/final.odb OUT=$(ENGINE_VIEWS)/rte_engine.new \
	  $(call router,flow/rte_engine/write_final_views.tcl,$(ENGINE_VIEWS)/write_final_views.log)
	mv $(ENGINE_VIEWS)/rte_engine.new.v $(ENGINE_VIEWS)/rte_engine.v
	mv $(ENGINE_VIEWS)/rte_engine.new.lef $@

# budget views of the partition for the top's layout flow: the timing views with each port's boundary timing set
# to its budget in the partition's constraints, so that the top closes its own part of every interface to the
# budget; the slow view holds the setup budgets of the outputs, the fast view their hold budgets
ENGINE_BUDGET_VIEWS := $(ENGINE)/budget_views

budget-views-engine: $(ENGINE_BUDGET_VIEWS)/rte_engine_ss.lib $(ENGINE_BUDGET_VIEWS)/rte_engine_ff.lib

$(foreach suffix,ss ff,$(eval $(call content,$(ENGINE_STAMPS)/budget_view_$(suffix).sha256,\
  $(ENGINE_VIEWS)/rte_engine_$(suffix).lib $(ENGINE_VIEWS)/rte_engine_$(suffix).mean flow/rte_engine/budget_view.py \
  constraints/rte_engine/flow.sdc constraints/rte_engine/func.sdc constraints/rte_top/flow.sdc)))

$(ENGINE_BUDGET_VIEWS)/rte_engine_%.lib: $(ENGINE_STAMPS)/budget_view_%.sha256
	@mkdir -p $(@D)
	python3 flow/rte_engine/budget_view.py $(if $(filter ss,$*),slow,fast) $(ENGINE_VIEWS)/rte_engine_$*.lib \
	  $(ENGINE_VIEWS)/rte_engine_$*.mean constraints/rte_engine/flow.sdc constraints/rte_engine/func.sdc \
	  constraints/rte_top/flow.sdc $@.new \
	  $(ENGINE_BUDGET_VIEWS)/rte_engine_$*.rpt
	mv $@.new $@

# the generator on a copy of the constraints that gives the credit inputs no hold budget, which it must refuse
# rather than leave those pins' tables as they are
check-budget-view-fault: $(ENGINE_VIEWS)/rte_engine.lef
	rm -rf $(ENGINE)/budget_view_fault && mkdir -p $(ENGINE)/budget_view_fault
	grep -v -- '-min 0 \[get_ports {desc_credit cpl_credit}\]' constraints/rte_engine/flow.sdc \
	  > $(ENGINE)/budget_view_fault/flow.sdc
	test "$$(diff constraints/rte_engine/flow.sdc $(ENGINE)/budget_view_fault/flow.sdc | grep -c '^<')" = 1
	! python3 flow/rte_engine/budget_view.py slow $(ENGINE_VIEWS)/rte_engine_ss.lib $(ENGINE_VIEWS)/rte_engine_ss.mean \
	  $(ENGINE)/budget_view_fault/flow.sdc constraints/rte_engine/func.sdc constraints/rte_top/flow.sdc \
	  $(ENGINE)/budget_view_fault/view.lib \
	  $(ENGINE)/budget_view_fault/view.rpt > $(ENGINE)/budget_view_fault/view.log 2>&1
	cat $(ENGINE)/budget_view_fault/view.log
	grep -Eq "^budget view: FAIL .* gives pin (desc|cpl)_credit no min delay$$" $(ENGINE)/budget_view_fault/view.log
	test ! -e $(ENGINE)/budget_view_fault/view.lib

picture-engine-final: $(ENGINE)/final/final.gds
	klayout -zz -r flow/rte_engine/picture.py -rd def_file=$(ENGINE)/final/final.def -rd out=$(ENGINE)/final/layout.png

# checks of the placed partition, each on its own
ENGINE_SDCS := flow $(ENGINE_MODES)
ENGINE_CHECKS := $(ENGINE)/checks

check-engine-place: $(ENGINE)/place/place.odb
	rm -rf $(ENGINE_CHECKS) && mkdir -p $(ENGINE_CHECKS)
	for sdc in $(ENGINE_SDCS); do \
	  DB=$< SDC=constraints/rte_engine/$$sdc.sdc \
	    $(call router,flow/rte_engine/check_constraints.tcl,$(ENGINE_CHECKS)/constraints_$$sdc.log) && \
	  DB=$< SDC=constraints/rte_engine/$$sdc.sdc OUT=$(ENGINE_CHECKS)/endpoints_$$sdc.rpt \
	    $(call router,flow/rte_engine/check_endpoints.tcl,$(ENGINE_CHECKS)/endpoints_$$sdc.log) || exit 1; \
	done
	DB=$< $(call router,flow/rte_engine/check_macros.tcl,$(ENGINE_CHECKS)/macros.log)
	DB=$< OUT=$(ENGINE_CHECKS)/supplies $(call router,flow/rte_engine/check_supplies.tcl,$(ENGINE_CHECKS)/supplies.log)
	DB=$< $(call router,flow/rte_engine/report_scan.tcl,$(ENGINE_CHECKS)/scan.log)
	grep -h "^PASS\|^FAIL" $(ENGINE_CHECKS)/*.log

# CI: synthesis and the flow through placement of the partition, then its checks
ci-engine-place: check-engine-place

# the placed netlist against the RTL
ci-equivalence: $(ENGINE)/place/place.odb
	$(call equivalence,rte_engine,$(ENGINE)/place/place.no_scan_out.v,$(ENGINE)/synth/stages,$(ENGINE)/equivalence,$(ENGINE_SOURCES))

# top
TOP := build/flow/rte_top

synth-top: $(TOP)/synth/netlist.v

$(eval $(call content,$(TOP)/stamps/synth.sha256,$(TOP_SOURCES) constraints/rte_top/flow.sdc tools/synth.tcl))

$(TOP)/synth/netlist.v: $(TOP)/stamps/synth.sha256
	$(call synthesize,rte_top,$(TOP)/synth,constraints/rte_top/flow.sdc,$(TOP_SOURCES),rte_engine)
	tools/count_cells.sh $(TOP)/synth/cells.txt | tee $(TOP)/synth/summary.txt

# floorplan and scan targets of the placed partition, read by OpenROAD from the DEF
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
ENGINE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT_LEF)/fakeregfile_128x64.lef $(KIT_LEF)/fakeregfile_64x64.lef
check_layout = CHECK_LEVEL=$1 CHECK_DEF=$2 CHECK_CONFIG=$3 CHECK_LEFS="$4" \
  openroad -no_init -no_splash -exit flow/check_layout.tcl > $5 2>&1

check-layout-engine: $(ENGINE)/place/place.odb
	mkdir -p $(ENGINE_CHECKS)
	$(call check_layout,rte_engine,$(ENGINE)/place/place.def,$(ENGINE_CONFIG),$(ENGINE_LEFS),$(ENGINE_CHECKS)/layout.log) \
	  || { grep "^FAIL" $(ENGINE_CHECKS)/layout.log; tail -3 $(ENGINE_CHECKS)/layout.log; exit 1; }
	tail -1 $(ENGINE_CHECKS)/layout.log

# the same targets on the routed partition
check-layout-engine-final: $(ENGINE)/final/final.gds
	$(call check_layout,rte_engine,$(ENGINE)/final/final.def,$(ENGINE_CONFIG),$(ENGINE_LEFS),$(ENGINE)/final/layout.log) \
	  || { grep "^FAIL" $(ENGINE)/final/layout.log; tail -3 $(ENGINE)/final/layout.log; exit 1; }
	tail -1 $(ENGINE)/final/layout.log

# every path into or out of a macro pin keeps 60 ps of setup slack at SS, in the functional modes
check-macro-slack-engine: $(ENGINE)/final/final.gds
	for mode in func mbist; do \
	  DB=$(ENGINE)/final/final.odb SPEF=$(ENGINE)/final/final.spef SDC=constraints/rte_engine/$$mode.sdc \
	    $(call router,flow/rte_engine/check_macro_slack.tcl,$(ENGINE)/final/macro_slack_$$mode.log) || exit 1; \
	done
	grep -h "^PASS\|^FAIL" $(ENGINE)/final/macro_slack_*.log

# the same check on a copy with macro E0 turned to face west, which it must reject
check-layout-fault: $(ENGINE)/place/place.odb
	mkdir -p $(ENGINE_CHECKS)
	sed 's/^\( *- u_e0\.u_macro .*)\) FN ;/\1 N ;/' $(ENGINE)/place/place.def > $(ENGINE_CHECKS)/turned.def
	! $(call check_layout,rte_engine,$(ENGINE_CHECKS)/turned.def,$(ENGINE_CONFIG),$(ENGINE_LEFS),$(ENGINE_CHECKS)/turned.log)
	grep "^FAIL macro_orientation: u_e0" $(ENGINE_CHECKS)/turned.log

# SLVT share of the routed partition
check-vt-engine: $(ENGINE)/final/final.gds
	python3 flow/vt_share.py rte_engine $(ENGINE)/final/final.def 25

# the assembled design from a clean checkout: both levels to GDS, their whole sign-off, and the project's own checks
signoff:
	bash flow/signoff_steps.sh

# MBIST result per macro, from the whole sign-off run of the top: its bench on the RTL and its simulation of the
# routed netlist, each with the march on every macro and with one macro's fault
MBIST_RUN := build/signoff/rte_top
MBIST_FAULT_LOG = $(wildcard $(MBIST_RUN)/$1/run.test=mbist_fault,*$2.log)

mbist-table:
	mkdir -p build/closure
	python3 flow/mbist_table.py --out build/closure/mbist_table.rst \
	  --run rtl=$(MBIST_RUN)/bench/run.test=mbist,mbist_done.log \
	  --run gate=$(MBIST_RUN)/gatesim/final/run.test=mbist,mbist_done.seed1.log \
	  --run rtl_fault=$(call MBIST_FAULT_LOG,bench,) \
	  --run gate_fault=$(call MBIST_FAULT_LOG,gatesim/final,.seed1)

# the table's judgement on a fault run that flags a second macro, which it must reject
check-mbist-table-fault:
	mkdir -p build/closure
	! python3 flow/mbist_table.py --out build/closure/mbist_table_fault.rst --run rtl=tests/cases/mbist_table/pass.log \
	  --run gate=tests/cases/mbist_table/pass.log --run rtl_fault=tests/cases/mbist_table/fault_one_flag.log \
	  --run gate_fault=tests/cases/mbist_table/fault_two_flags.log > build/closure/mbist_table_fault.log
	grep "^FAIL mbist: gate_fault: status 02 data 00003000" build/closure/mbist_table_fault.log

# the clock period of the speed grade, 1,111 ps (900 MHz) in func and mbist: the create_clock of the func, mbist
# and flow SDCs of both levels, those that flat timing reads, and the synthesis period, all in ps. Sign-off's own
# figure period_ns reads the func clock alone, so an mbist SDC left at a slower clock would pass it.
PERIOD_LIMIT_PS := 1111
PERIOD_SDCS := $(foreach level,rte_engine rte_top,$(addprefix constraints/$(level)/,func.sdc mbist.sdc flow.sdc))
# $(call check_period,ROOT): the check on the files under ROOT, or on the project's own when ROOT is empty
check_period = python3 flow/check_period.py --limit $(PERIOD_LIMIT_PS) --root $(or $1,.) --flat flow/flat_timing.tcl \
  --synth $(1:%=%/)tools/tools.mk $(addprefix $(1:%=%/),$(PERIOD_SDCS))

.PHONY: check-period check-period-fault

check-period:
	$(call check_period,)

# the check on copies of those files, first all at the limit, which it must pass, then each fault with one file
# changed, which it must fail on that file alone with the fault's message
PERIOD_FAULT := build/period_fault
PERIOD_CLOCK_SED := s/^(create_clock .*-period )[0-9.]+/\1$(PERIOD_LIMIT_PS)/

# $(call period_fault,NAME,FILE,COMMAND,MESSAGE): the copy at the limit with COMMAND run on FILE
define period_fault
	rm -rf $(PERIOD_FAULT)/$1 && cp -r $(PERIOD_FAULT)/pass $(PERIOD_FAULT)/$1
	$3 $(PERIOD_FAULT)/$1/$2
	test "$$(diff -r $(PERIOD_FAULT)/pass $(PERIOD_FAULT)/$1 | grep -c '^<\|^Only in')" = 1
	! $(call check_period,$(PERIOD_FAULT)/$1) > $(PERIOD_FAULT)/$1.log 2>&1
	grep "^FAIL" $(PERIOD_FAULT)/$1.log
	test "$$(grep -c '^FAIL period: $(PERIOD_FAULT)/' $(PERIOD_FAULT)/$1.log)" = 1
	grep '^FAIL period: $(PERIOD_FAULT)/$1/$2[ :]' $(PERIOD_FAULT)/$1.log | grep -qF -- '$4'
	tail -1 $(PERIOD_FAULT)/$1.log | grep -q '^FAIL period: 1 of '
endef

# each fault's change of its file, and the message that names it
period_slow := sed -i -E 's/-period $(PERIOD_LIMIT_PS) /-period 1250 /'
period_synth_slow := sed -i -E 's/^(CLOCK_PERIOD_PS *:?= *).*/\11250/'
period_no_clock := sed -i '/^create_clock /d'
period_variable := sed -i -E 's/-period [0-9]+ /-period $$period /'
period_ns := sed -i -E 's/-period [0-9]+ /-period 1.111 /'
period_above := clk 1250 ps, above $(PERIOD_LIMIT_PS) ps
period_synth_above := CLOCK_PERIOD_PS 1250 ps, above $(PERIOD_LIMIT_PS) ps
period_in_ns := is below 100 ps, so not a period in ps

check-period-fault:
	rm -rf $(PERIOD_FAULT) && mkdir -p $(PERIOD_FAULT)/pass/tools
	for sdc in $(PERIOD_SDCS); do \
	  mkdir -p $(PERIOD_FAULT)/pass/$$(dirname $$sdc) && sed -E '$(PERIOD_CLOCK_SED)' $$sdc > $(PERIOD_FAULT)/pass/$$sdc || exit 1; \
	  test "$$(diff $$sdc $(PERIOD_FAULT)/pass/$$sdc | grep '^[<>]' | grep -vc '^[<>] create_clock ')" = 0 || exit 1; \
	  grep -q '^create_clock .*-period $(PERIOD_LIMIT_PS) ' $(PERIOD_FAULT)/pass/$$sdc || exit 1; \
	done
	sed -E 's/^(CLOCK_PERIOD_PS *:?= *).*/\1$(PERIOD_LIMIT_PS)/' tools/tools.mk > $(PERIOD_FAULT)/pass/tools/tools.mk
	test "$$(diff tools/tools.mk $(PERIOD_FAULT)/pass/tools/tools.mk | grep '^[<>]' | grep -vc '^[<>] CLOCK_PERIOD_PS ')" = 0
	$(call check_period,$(PERIOD_FAULT)/pass) > $(PERIOD_FAULT)/pass.log 2>&1 || { cat $(PERIOD_FAULT)/pass.log; exit 1; }
	tail -1 $(PERIOD_FAULT)/pass.log
	$(call period_fault,engine_func,constraints/rte_engine/func.sdc,$(period_slow),$(period_above))
	$(call period_fault,top_func,constraints/rte_top/func.sdc,$(period_slow),$(period_above))
	$(call period_fault,engine_mbist,constraints/rte_engine/mbist.sdc,$(period_slow),$(period_above))
	$(call period_fault,top_mbist,constraints/rte_top/mbist.sdc,$(period_slow),$(period_above))
	$(call period_fault,synthesis,tools/tools.mk,$(period_synth_slow),$(period_synth_above))
	$(call period_fault,no_clock,constraints/rte_top/mbist.sdc,$(period_no_clock),has no create_clock)
	$(call period_fault,variable,constraints/rte_engine/func.sdc,$(period_variable),is not a number)
	$(call period_fault,in_ns,constraints/rte_engine/mbist.sdc,$(period_ns),$(period_in_ns))
	$(call period_fault,unreadable,constraints/rte_top/flow.sdc,rm,be read (No such file or directory))
	@echo "PASS check-period-fault: the copy at $(PERIOD_LIMIT_PS) ps passed, and each fault failed on its file alone"

# sign-off's goal period_ns (signoff/rte_engine.toml, signoff/rte_top.toml) on a scratch configuration of each
# level whose func mode reads a copy of the func SDC with a 1,250 ps clock. The figure is the slack check's, timed
# on the routed layout, so the run is 'signoff run --only slack,goals' on each level's final DEF, and it must end
# in SIGNOFF FAIL with the goal's item period_ns failed at 1.25 ns; the other goals' figures come from checks left
# out, so their items have no figure. An early run judges no goal.
PERIOD_GOAL_FAULT := build/period_goal_fault
PERIOD_GOAL_CORES := 4

.PHONY: check-period-goal-fault check-period-goal-fault-engine check-period-goal-fault-top

check-period-goal-fault: check-period-goal-fault-engine check-period-goal-fault-top

# $(call period_goal_sdc,LEVEL): the level's func SDC with its clock at 1,250 ps and nothing else changed
define period_goal_sdc
	rm -rf $(PERIOD_GOAL_FAULT)/$1 && mkdir -p $(PERIOD_GOAL_FAULT)/$1
	sed -E 's/^(create_clock .*-period )[0-9.]+ /\11250 /' constraints/$1/func.sdc > $(PERIOD_GOAL_FAULT)/$1/func.sdc
	grep -q '^create_clock -name clk -period 1250 ' $(PERIOD_GOAL_FAULT)/$1/func.sdc
	test "$$(diff constraints/$1/func.sdc $(PERIOD_GOAL_FAULT)/$1/func.sdc | grep '^[<>]' | grep -vc '^[<>] create_clock ')" = 0
endef

# $(call period_goal_run,LEVEL,CONFIG): the run, its verdict and the goal's item in its report
define period_goal_run
	test "$$(cat $(PERIOD_GOAL_FAULT)/$1/*.toml | grep -c '"$(PERIOD_GOAL_FAULT)/$1/func.sdc"')" = 1
	! grep -rq '"constraints/$1/func.sdc"' $(PERIOD_GOAL_FAULT)/$1/*.toml
	signoff validate $2
	! signoff run $2 --only slack,goals -j $(PERIOD_GOAL_CORES) --out $(PERIOD_GOAL_FAULT)/$1/run \
	  > $(PERIOD_GOAL_FAULT)/$1/run.log 2>&1
	tail -1 $(PERIOD_GOAL_FAULT)/$1/run.log | grep "^SIGNOFF FAIL "
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  item = [one for one in report["checks"]["goals"]["items"] if one["name"] == "period_ns"]; \
	  print("verdict", report["verdict"], "figure period_ns", report["figures"].get("period_ns"), "goal", item); \
	  sys.exit(0 if report["verdict"] == "FAIL" and report["figures"].get("period_ns") == 1.25 \
	    and len(item) == 1 and item[0]["status"] == "fail" else 1)' $(PERIOD_GOAL_FAULT)/$1/run/report.json
endef

check-period-goal-fault-engine: $(ENGINE)/final/final.gds
	$(call period_goal_sdc,rte_engine)
	sed 's|"constraints/rte_engine/func.sdc"|"$(PERIOD_GOAL_FAULT)/rte_engine/func.sdc"|' signoff/rte_engine.toml \
	  > $(PERIOD_GOAL_FAULT)/rte_engine/rte_engine.toml
	$(call period_goal_run,rte_engine,$(PERIOD_GOAL_FAULT)/rte_engine/rte_engine.toml)

# the top's modes are in the common file that its configuration includes, so the scratch one includes a copy
check-period-goal-fault-top: $(TOP_BUILD)/final/rte_top.gds $(ENGINE_VIEWS)/rte_engine.lef
	$(call period_goal_sdc,rte_top)
	sed 's|"constraints/rte_top/func.sdc"|"$(PERIOD_GOAL_FAULT)/rte_top/func.sdc"|' signoff/rte_top.common.toml \
	  > $(PERIOD_GOAL_FAULT)/rte_top/rte_top.common.toml
	sed 's|"signoff/rte_top.common.toml"|"$(PERIOD_GOAL_FAULT)/rte_top/rte_top.common.toml"|' signoff/rte_top.toml \
	  > $(PERIOD_GOAL_FAULT)/rte_top/rte_top.toml
	grep -q '"$(PERIOD_GOAL_FAULT)/rte_top/rte_top.common.toml"' $(PERIOD_GOAL_FAULT)/rte_top/rte_top.toml
	$(call period_goal_run,rte_top,$(PERIOD_GOAL_FAULT)/rte_top/rte_top.toml)

# metal-only changes on the base's routed databases, which need the variables of both levels above
include flow/metal.mk

# power by kind, unit and cell class, and each macro's enable duty, from the whole sign-off runs of both levels
POWER_ENGINE_RUN := build/signoff/rte_engine
POWER_TOP_RUN := build/signoff/rte_top

.PHONY: power-breakdown check-power-breakdown-fault

power-breakdown:
	mkdir -p build/closure
	python3 flow/power_breakdown.py --level engine --limits signoff/rte_engine.limits.toml $(POWER_ENGINE_RUN) \
	  > build/closure/power_breakdown_engine.rst
	python3 flow/power_breakdown.py --level top --partition $(POWER_ENGINE_RUN) \
	  --partition-limits signoff/rte_engine.limits.toml $(POWER_TOP_RUN) > build/closure/power_breakdown_top.rst
	grep -c "list-table" build/closure/power_breakdown_engine.rst build/closure/power_breakdown_top.rst

# the breakdown on a power table with a cut line, which it must refuse
check-power-breakdown-fault:
	mkdir -p build/power_breakdown_fault
	! python3 flow/power_breakdown.py --level engine tests/cases/power_breakdown/malformed_row \
	  > build/power_breakdown_fault/run.log 2>&1
	grep "^FAIL power_breakdown: .*instances.tsv line 3: unparsed line" build/power_breakdown_fault/run.log
