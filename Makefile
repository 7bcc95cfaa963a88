include tools/tools.mk
-include formal/model.mk
-include flow/rte_top/top.mk
include ci.mk

.PHONY: FORCE synth-engine floorplan-engine place-engine check-engine-place picture-engine synth-top ci-engine-place ci-equivalence
.DELETE_ON_ERROR:

RTL := rtl/rte_pkg.sv $(filter-out rtl/rte_pkg.sv,$(wildcard rtl/*.sv))
ENGINE_SOURCES ?= $(RTL)
TOP_SOURCES ?= $(RTL)

# engine
ENGINE := build/flow/rte_engine
ENGINE_CONFIG := flow/rte_engine/config.mk
ENGINE_RESULTS := $(ENGINE)/orfs/results/asap7/rte_engine/base
ENGINE_FLOORPLAN := $(ENGINE_CONFIG) $(addprefix flow/rte_engine/,floorplan.tcl pins.tcl scan_swap.tcl macro_place.tcl pdn.tcl)
ENGINE_PLACE := $(addprefix flow/rte_engine/,scan_stitch.tcl write_views.tcl write_abstract.tcl report_timing.tcl report_place.tcl libraries.tcl)
ENGINE_MODES := func mbist shift

synth-engine: $(ENGINE)/synth/netlist.v
floorplan-engine: $(ENGINE)/floorplan/floorplan.odb
place-engine: $(ENGINE)/place/place.odb

# the list of sources is a prerequisite too, so that a change of the list synthesizes again
$(ENGINE)/sources.txt: FORCE
	@mkdir -p $(@D) && echo "$(ENGINE_SOURCES)" | cmp -s - $@ || echo "$(ENGINE_SOURCES)" > $@

$(ENGINE)/synth/netlist.v: $(ENGINE_SOURCES) $(ENGINE)/sources.txt constraints/rte_engine/flow.sdc tools/synth.tcl
	$(call synthesize,rte_engine,$(ENGINE)/synth,constraints/rte_engine/flow.sdc,$(ENGINE_SOURCES),)
	tools/count_cells.sh $(ENGINE)/synth/cells.txt | tee $(ENGINE)/synth/summary.txt

# the netlist stands in for the flow's own synthesis result
$(ENGINE)/floorplan/floorplan.odb: $(ENGINE)/synth/netlist.v constraints/rte_engine/flow.sdc $(ENGINE_FLOORPLAN)
	rm -rf $(ENGINE)/orfs $(ENGINE)/floorplan && mkdir -p $(ENGINE_RESULTS) $(ENGINE)/floorplan
	cp $(ENGINE)/synth/netlist.v $(ENGINE_RESULTS)/1_2_yosys.v
	cp constraints/rte_engine/flow.sdc $(ENGINE_RESULTS)/1_2_yosys.sdc
	$(call layout,$(ENGINE_CONFIG),$(ENGINE)/orfs,do-1_synth do-floorplan)
	cp $(ENGINE_RESULTS)/2_floorplan.sdc $(ENGINE)/floorplan/floorplan.sdc
	cp $(ENGINE_RESULTS)/2_floorplan.odb $@

$(ENGINE)/place/place.odb: $(ENGINE)/floorplan/floorplan.odb $(ENGINE_PLACE) $(wildcard constraints/rte_engine/*.sdc)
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

$(TOP)/sources.txt: FORCE
	@mkdir -p $(@D) && echo "$(TOP_SOURCES)" | cmp -s - $@ || echo "$(TOP_SOURCES)" > $@

$(TOP)/synth/netlist.v: $(TOP_SOURCES) $(TOP)/sources.txt constraints/rte_top/flow.sdc tools/synth.tcl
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

# the same check on a copy with macro E0 turned to face west, which it must reject
check-layout-fault: $(ENGINE)/place/place.odb
	mkdir -p $(ENGINE_CHECKS)
	sed 's/^\( *- u_e0\.u_macro .*)\) FN ;/\1 N ;/' $(ENGINE)/place/place.def > $(ENGINE_CHECKS)/turned.def
	! $(call check_layout,rte_engine,$(ENGINE_CHECKS)/turned.def,$(ENGINE_CONFIG),$(ENGINE_LEFS),$(ENGINE_CHECKS)/turned.log)
	grep "^FAIL macro_orientation: u_e0" $(ENGINE_CHECKS)/turned.log
