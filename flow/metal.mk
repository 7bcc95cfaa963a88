# metal-only changes on the routed databases of the base release: a change list of cuts and connections, the
# touched nets routed again, then extraction, reports and GDS; cells and fill stay those of the base

METAL := build/metal
METAL_CORES := 4

.PHONY: metal-top check-metal-fault metal-demo-top metal-demo-engine

# $(call metal_needs,VARIABLE,TARGETS,WHAT): stops make before it builds anything when one of TARGETS is asked
# for on the command line and VARIABLE is empty. A change's list, patch, map and sign-off run are its own and
# have no default: release 1.6's, under eco/release_1_6, apply only to its own commit 69c0293 (the cells of
# the 1.5 netlist, revision 0x03 before the change)
metal_needs = $(if $(and $(filter $2,$(MAKECMDGOALS)),$(if $(strip $($1)),,none)),\
  $(error $(firstword $(filter $2,$(MAKECMDGOALS))): no $3, give $1 on make's command line))

$(METAL)/%: NUM_CORES := $(METAL_CORES)
$(METAL)/%: export ENGINE_LEF := $(abspath $(ENGINE_LEF))
$(METAL)/%: export ENGINE_LIB := $(abspath $(ENGINE_LIB))
$(METAL)/%: export ENGINE_LIB_FAST := $(abspath $(ENGINE_LIB_FAST))
$(METAL)/%: export ENGINE_GDS := $(abspath $(ENGINE_GDS))

# $(call metal_change,DIR,BASE_ODB,CHANGES,LAYERS,SPEF_SCRIPT): the change in a session of its own, which writes
# DIR/stage.odb, .def and .v, then its parasitics
define metal_change
	rm -rf $1 && mkdir -p $1
	DB=$2 CHANGES=$3 OUT=$1/stage ECO_LAYERS=$(strip $4) ROUTE_CHECK=tools/route_check.tcl \
	  $(call router,flow/metal_eco.tcl,$1/metal_eco.log)
	grep "^eco:" $1/metal_eco.log
	DB=$1/stage.odb OUT=$1/stage.spef $(call router,$(strip $5),$1/write_spef.log)
endef

# $(call metal_gds,DIR,CONFIG,DESIGN,DEF): the flow's merge in a work folder whose final DEF is the change's
define metal_gds
	rm -rf $1/orfs && mkdir -p $1/orfs/results/asap7/$3/base $1/orfs/logs/asap7/$3/base
	cp $4 $1/orfs/results/asap7/$3/base/6_final.def
	$(call layout,$2,$1/orfs,do-gds) > $1/gds.log 2>&1 || { tail -30 $1/gds.log; exit 1; }
	python3 flow/gds_dates.py $1/orfs/results/asap7/$3/base/6_final.gds $1/$3.gds
endef

# the top's change: database, netlist, DEF and parasitics, the reports of every mode, and the GDS
METAL_TOP := $(METAL)/rte_top
# a change's own list and patch, under eco/, given on make's command line; there is no default
METAL_TOP_CHANGES ?=
$(call metal_needs,METAL_TOP_CHANGES,metal-top $(METAL_TOP)/rte_top.def $(METAL_TOP)/rte_top.gds check-revision-metal \
  check-revision-metal-fault check-layout-metal check-vt-metal check-equivalence-metal metal-flop-timing,change list)

metal-top: $(METAL_TOP)/rte_top.gds

$(eval $(call content,$(METAL)/stamps/top.sha256,$(TOP_BUILD)/final/rte_top.odb $(METAL_TOP_CHANGES) \
  flow/metal_eco.tcl $(TOP_FLOW_DIR)/write_spef.tcl flow/rerouted_nets.py))

$(METAL_TOP)/rte_top.def: $(METAL)/stamps/top.sha256
	test -n "$(METAL_TOP_CHANGES)" || { echo "metal-top: no change list, give METAL_TOP_CHANGES"; exit 1; }
	$(call metal_change,$(METAL_TOP)/change,$(TOP_BUILD)/final/rte_top.odb,$(METAL_TOP_CHANGES),M2-M7,\
	  $(TOP_FLOW_DIR)/write_spef.tcl)
	$(call top_reports,$(METAL_TOP)/change,$(METAL_TOP)/change/stage.odb,$(METAL_TOP)/change/stage.spef)
	for suffix in odb v spef; do cp $(METAL_TOP)/change/stage.$$suffix $(METAL_TOP)/rte_top.$$suffix; done
	python3 flow/rerouted_nets.py $(TOP_BUILD)/final/rte_top.def $(METAL_TOP)/change/stage.def > $(METAL_TOP)/rerouted.txt
	tail -1 $(METAL_TOP)/rerouted.txt
	cp $(METAL_TOP)/change/stage.def $@

$(eval $(call content,$(METAL)/stamps/top_gds.sha256,$(METAL_TOP)/rte_top.def $(ENGINE_GDS)))

$(METAL_TOP)/rte_top.gds: $(METAL)/stamps/top_gds.sha256
	$(call metal_gds,$(METAL_TOP),$(TOP_FLOW_DIR)/config.mk,rte_top,$(METAL_TOP)/rte_top.def)

# the stage on a change list that resizes a cell, which it must refuse before it edits anything
check-metal-fault: $(TOP_BUILD)/final/rte_top.odb
	rm -rf $(METAL)/fault && mkdir -p $(METAL)/fault
	! DB=$(TOP_BUILD)/final/rte_top.odb CHANGES=tests/cases/metal/resize.eco OUT=$(METAL)/fault/stage ECO_LAYERS=M2-M7 \
	  ROUTE_CHECK=tools/route_check.tcl \
	  $(ROUTER_EXE) -no_init -no_splash -threads $(METAL_CORES) -exit flow/metal_eco.tcl > $(METAL)/fault/metal_eco.log 2>&1
	grep "^eco: FAIL line 4: 'resize' changes a cell, and a metal-only change connects only$$" $(METAL)/fault/metal_eco.log
	test ! -e $(METAL)/fault/stage.odb

# scratch changes that put a spare gate into a live net of each level's base, never released: the change, its
# GDS, and a sign-off configuration of its own with a frozen table, for 'signoff run --only frozen,timing,routing'
# $(call metal_demo_config,BASE_CONFIG,NAME,DIR,LEVEL,BASE_DEF): the base's configuration on the change's layout
define metal_demo_config
	sed -e 's|^def = .*|def = "$3/$4.def"|' -e 's|^gds = .*|gds = "$3/$4.gds"|' $1 > $3/signoff.toml.new
	printf '%s\n' 'name = "$2"' > $3/signoff.toml
	cat $3/signoff.toml.new >> $3/signoff.toml && rm $3/signoff.toml.new
	printf '\n[frozen]\nstart = "%s"\nkeep = ["base_layers", "pins", "outline"]\nreason = "%s"\n' $(strip $5) \
	  "a scratch metal-only change: cells, fill, pins and outline stay those of the base" >> $3/signoff.toml
	grep -q '^def = "$3/$4.def"' $3/signoff.toml && grep -q '^gds = "$3/$4.gds"' $3/signoff.toml
endef

METAL_DEMO_TOP := $(METAL)/demo_top
METAL_DEMO_ENGINE := $(METAL)/demo_engine

metal-demo-top: $(METAL_DEMO_TOP)/rte_top.gds
	$(call metal_demo_config,signoff/rte_top.toml,rte_top_spare_gate,$(METAL_DEMO_TOP),rte_top,$(TOP_BUILD)/final/rte_top.def)

$(eval $(call content,$(METAL)/stamps/demo_top.sha256,$(TOP_BUILD)/final/rte_top.odb tests/cases/metal/top_spare_gate.eco \
  flow/metal_eco.tcl $(ENGINE_GDS)))

$(METAL_DEMO_TOP)/rte_top.gds: $(METAL)/stamps/demo_top.sha256
	$(call metal_change,$(METAL_DEMO_TOP)/change,$(TOP_BUILD)/final/rte_top.odb,tests/cases/metal/top_spare_gate.eco,\
	  M2-M7,$(TOP_FLOW_DIR)/write_spef.tcl)
	cp $(METAL_DEMO_TOP)/change/stage.def $(METAL_DEMO_TOP)/rte_top.def
	$(call metal_gds,$(METAL_DEMO_TOP),$(TOP_FLOW_DIR)/config.mk,rte_top,$(METAL_DEMO_TOP)/rte_top.def)

metal-demo-engine: $(METAL_DEMO_ENGINE)/rte_engine.gds
	$(call metal_demo_config,signoff/rte_engine.toml,rte_engine_spare_gate,$(METAL_DEMO_ENGINE),rte_engine,\
	  $(ENGINE)/final/final.def)

$(eval $(call content,$(METAL)/stamps/demo_engine.sha256,$(ENGINE)/final/final.odb \
  tests/cases/metal/engine_spare_gate.eco flow/metal_eco.tcl))

$(METAL_DEMO_ENGINE)/rte_engine.gds: $(METAL)/stamps/demo_engine.sha256
	$(call metal_change,$(METAL_DEMO_ENGINE)/change,$(ENGINE)/final/final.odb,tests/cases/metal/engine_spare_gate.eco,\
	  M2-M6,flow/rte_engine/write_spef.tcl)
	cp $(METAL_DEMO_ENGINE)/change/stage.def $(METAL_DEMO_ENGINE)/rte_engine.def
	$(call metal_gds,$(METAL_DEMO_ENGINE),$(ENGINE_CONFIG),rte_engine,$(METAL_DEMO_ENGINE)/rte_engine.def)

# the RTL of a change: a copy of the sources with the change's patch, its description for sign-off and its
# synthesis, which equivalence compares with the changed layout
METAL_PATCH ?=
$(call metal_needs,METAL_PATCH,metal-rtl metal-synth $(METAL)/design.json $(METAL)/synth/netlist.v check-revision-metal \
  check-revision-metal-fault check-equivalence-metal check-equivalence-metal-fault,RTL patch)
METAL_RTL := $(METAL)/rtl
METAL_SOURCES := $(patsubst rtl/%,$(METAL_RTL)/%,$(RTL))

.PHONY: metal-rtl metal-synth check-revision-metal check-revision-metal-fault check-layout-metal check-vt-metal

metal-rtl: $(METAL)/design.json
metal-synth: $(METAL)/synth/netlist.v

$(eval $(call content,$(METAL)/stamps/rtl.sha256,$(RTL) $(wildcard rtl/macro/*.sv) design.json $(METAL_PATCH)))

$(METAL)/design.json: $(METAL)/stamps/rtl.sha256
	test -n "$(METAL_PATCH)" || { echo "metal-rtl: no patch, give METAL_PATCH"; exit 1; }
	rm -rf $(METAL_RTL) && mkdir -p $(METAL) && cp -r rtl $(METAL_RTL)
	patch -p1 -d $(METAL) --no-backup-if-mismatch < $(METAL_PATCH)
	sed 's|"rtl/|"$(METAL_RTL)/|g' design.json > $@.new
	! grep -q '"rtl/' $@.new
	mv $@.new $@

$(eval $(call content,$(METAL)/stamps/synth.sha256,$(METAL)/design.json constraints/rte_top/flow.sdc tools/synth.tcl))

$(METAL)/synth/netlist.v: $(METAL)/stamps/synth.sha256
	$(call synthesize,rte_top,$(METAL)/synth,constraints/rte_top/flow.sdc,$(METAL_SOURCES),rte_engine)
	tools/count_cells.sh $(METAL)/synth/cells.txt | tee $(METAL)/synth/summary.txt

# the revision that the changed top's cells give, against the patched package's, and against one more
METAL_REVISION = $(shell sed -n "s/^ *localparam logic \[7:0\] REVISION = 8'h\([0-9A-Fa-f][0-9A-Fa-f]\);.*/\1/p" \
  $(METAL_RTL)/rte_pkg.sv)

check-revision-metal: $(METAL_TOP)/rte_top.def $(METAL)/design.json
	test -n "$(METAL_REVISION)"
	$(call check_revision,$<,$(METAL_REVISION),$(METAL_TOP)/revision.log) || { cat $(METAL_TOP)/revision.log; exit 1; }
	tail -1 $(METAL_TOP)/revision.log

check-revision-metal-fault: $(METAL_TOP)/rte_top.def $(METAL)/design.json
	test -n "$(METAL_REVISION)"
	! $(call check_revision,$<,$(shell printf %02X $$((0x$(METAL_REVISION) + 1))),$(METAL_TOP)/revision_fault.log)
	grep "^FAIL revision: the cells give 0x$(METAL_REVISION), 0x.. expected" $(METAL_TOP)/revision_fault.log

# floorplan, scan and SLVT targets of the changed top
check-layout-metal: $(METAL_TOP)/rte_top.def
	$(call check_layout,rte_top,$<,$(TOP_FLOW_DIR)/config.mk,$(TOP_LEFS),$(METAL_TOP)/layout.log) \
	  || { grep "^FAIL" $(METAL_TOP)/layout.log; tail -3 $(METAL_TOP)/layout.log; exit 1; }
	tail -1 $(METAL_TOP)/layout.log

check-vt-metal: $(METAL_TOP)/rte_top.def
	python3 flow/vt_share.py rte_top $< 25

# equivalence of the changed top with the synthesis of the patched RTL, each spare flop that the change uses
# named after its register by the change's map, given on make's command line like the list
METAL_MAP ?=
$(call metal_needs,METAL_MAP,check-equivalence-metal check-equivalence-metal-fault metal-flop-timing,register map)

.PHONY: check-equivalence-metal check-equivalence-metal-fault

# $(call metal_equivalence,DIR,ODB): the netlist without scan outputs and with the map's names, then the proof
define metal_equivalence
	test -n "$(METAL_MAP)" || { echo "equivalence: no register map, give METAL_MAP"; exit 1; }
	DB=$2 MAP=$(METAL_MAP) OUT=$1/equivalence.v $(call router,$(TOP_FLOW_DIR)/equivalence_netlist.tcl,$1/equivalence_netlist.log)
	$(call equivalence_metal,rte_top,$(METAL)/synth/netlist.v,$1/equivalence.v,$1/equivalence,$(METAL_SOURCES))
endef

check-equivalence-metal: $(METAL_TOP)/rte_top.def $(METAL)/synth/netlist.v
	$(call metal_equivalence,$(METAL_TOP),$(METAL_TOP)/rte_top.odb)

# wrong change lists, each of which the proof must find unequal (exit 1, not a run without an answer); those
# under tests/cases/metal are release 1.6's list with one fault each, so they apply with its map on its base alone
METAL_EQUIVALENCE_FAULTS := done_wrong_net done_no_reset

check-equivalence-metal-fault: $(TOP_BUILD)/final/rte_top.odb $(METAL)/synth/netlist.v
	test -n "$(METAL_MAP)" || { echo "check-equivalence-metal-fault: no register map, give METAL_MAP"; exit 1; }
	for fault in $(METAL_EQUIVALENCE_FAULTS); do \
	  dir=$(METAL)/equivalence_fault/$$fault; \
	  rm -rf $$dir && mkdir -p $$dir; \
	  DB=$(TOP_BUILD)/final/rte_top.odb CHANGES=tests/cases/metal/$$fault.eco OUT=$$dir/stage ECO_LAYERS=M2-M7 \
	    ROUTE_CHECK=tools/route_check.tcl \
	    $(ROUTER_EXE) -no_init -no_splash -threads $(METAL_CORES) -exit flow/metal_eco.tcl > $$dir/metal_eco.log 2>&1 \
	    || { tail -5 $$dir/metal_eco.log; exit 1; }; \
	  DB=$$dir/stage.odb MAP=$(METAL_MAP) OUT=$$dir/equivalence.v \
	    $(ROUTER_EXE) -no_init -no_splash -threads $(METAL_CORES) -exit $(TOP_FLOW_DIR)/equivalence_netlist.tcl \
	    > $$dir/equivalence_netlist.log 2>&1 || { tail -5 $$dir/equivalence_netlist.log; exit 1; }; \
	  status=0; tools/equivalence_metal.sh rte_top $(METAL)/synth/netlist.v $$dir/equivalence.v $$dir/equivalence \
	    $(METAL_SOURCES) || status=$$?; \
	  echo "$$fault: equivalence exit $$status"; \
	  test $$status -eq 1 || exit 1; \
	done

# the spare flops' paths and clock skew in func and mbist at SS and FF, each corner in a session of its own, on
# the parasitics of the changed top's sign-off run, with a configuration of the change's own
METAL_RUN ?=
$(call metal_needs,METAL_RUN,metal-flop-timing,sign-off run of the changed top)

.PHONY: metal-flop-timing

metal-flop-timing: $(METAL_TOP)/rte_top.def
	test -n "$(METAL_RUN)" || { echo "metal-flop-timing: no sign-off run of the changed top, give METAL_RUN"; exit 1; }
	test -n "$(METAL_MAP)" || { echo "metal-flop-timing: no register map, give METAL_MAP"; exit 1; }
	test -s $(METAL_RUN)/parasitics/SS.spef && test -s $(METAL_RUN)/parasitics/FF.spef
	rm -f $(METAL_TOP)/flop_timing.txt
	for mode in func mbist; do \
	  for corner in slow fast; do \
	    suffix=$$(test $$corner = slow && echo SS || echo FF); \
	    DB=$(METAL_TOP)/rte_top.odb SPEF=$(METAL_RUN)/parasitics/$$suffix.spef SDC=constraints/rte_top/$$mode.sdc \
	      CORNER=$$corner MAP=$(METAL_MAP) ENGINE_LIB=$(ENGINE_LIB) ENGINE_LIB_FAST=$(ENGINE_LIB_FAST) \
	      $(call router,$(TOP_FLOW_DIR)/metal_flop_timing.tcl,$(METAL_TOP)/flop_timing_$${mode}_$$suffix.log) || exit 1; \
	    grep "^flop" $(METAL_TOP)/flop_timing_$${mode}_$$suffix.log >> $(METAL_TOP)/flop_timing.txt; \
	  done; \
	done
	cat $(METAL_TOP)/flop_timing.txt
