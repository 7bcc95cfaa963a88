# hand-off views of both levels from their closed databases, one folder a level
HANDOFF := build/handoff
HANDOFF_ENGINE := $(HANDOFF)/rte_engine
HANDOFF_TOP := $(HANDOFF)/rte_top
HANDOFF_CORNERS := slow:ss typical:tt fast:ff
HANDOFF_MODES := func mbist shift
KIT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ENGINE_MACRO_LIBS := $(KIT_NLDM)/fakeregfile_128x64.lib $(KIT_NLDM)/fakeregfile_64x64.lib

.PHONY: handoff handoff-engine handoff-top

handoff: handoff-engine handoff-top
	cd $(HANDOFF) && find . -type f ! -name '*.log' ! -name manifest.sha256 | sort | xargs sha256sum > manifest.sha256
	cat $(HANDOFF)/manifest.sha256

# $(call handoff_sdcs,DIR,LEVEL,DB,SPEF,MACRO_LIBS,SDC_DIR): each mode's constraints as the timer reads them
define handoff_sdcs
	for mode in $(HANDOFF_MODES); do \
	  DB=$3 SPEF=$4 MACRO_LIBS="$5" SDC=$6/$$mode.sdc OUT=$1/$2_$$mode.sdc \
	    $(call router,flow/handoff_sdc.tcl,$1/sdc_$$mode.log) || exit 1; \
	done
endef

handoff-engine: $(ENGINE_VIEWS)/rte_engine.lef
	rm -rf $(HANDOFF_ENGINE) && mkdir -p $(HANDOFF_ENGINE)
	cp $(addprefix $(ENGINE_VIEWS)/,rte_engine.gds rte_engine.lef rte_engine.v rte_engine_ss.lib rte_engine_tt.lib \
	  rte_engine_ff.lib) $(HANDOFF_ENGINE)/
	cp $(ENGINE)/final/final.spef $(HANDOFF_ENGINE)/rte_engine.spef
	$(call handoff_sdcs,$(HANDOFF_ENGINE),rte_engine,$(ENGINE)/final/final.odb,$(ENGINE)/final/final.spef,\
	  $(ENGINE_MACRO_LIBS),constraints/rte_engine)
	echo "$(ENGINE)/final/final.odb $$(git rev-parse --short HEAD)" > $(HANDOFF_ENGINE)/source.txt

# the released top is the base's routed layout: the final database, DEF, parasitics and GDS of the top's flow
RELEASED_TOP := $(TOP_BUILD)/final

handoff-top: $(RELEASED_TOP)/rte_top.gds
	rm -rf $(HANDOFF_TOP) && mkdir -p $(HANDOFF_TOP)
	cp $(RELEASED_TOP)/rte_top.gds $(RELEASED_TOP)/rte_top.spef $(HANDOFF_TOP)/
	DB=$(RELEASED_TOP)/rte_top.odb OUT=$(HANDOFF_TOP)/rte_top.new \
	  $(call router,flow/rte_engine/write_final_views.tcl,$(HANDOFF_TOP)/write_final_views.log)
	mv $(HANDOFF_TOP)/rte_top.new.lef $(HANDOFF_TOP)/rte_top.lef
	mv $(HANDOFF_TOP)/rte_top.new.v $(HANDOFF_TOP)/rte_top.v
	grep -v set_driving_cell constraints/rte_top/func.sdc > $(HANDOFF_TOP)/views.sdc
	for view in $(HANDOFF_CORNERS); do \
	  corner=$${view%:*} suffix=$${view#*:}; \
	  DB=$(RELEASED_TOP)/rte_top.odb SPEF=$(RELEASED_TOP)/rte_top.spef SDC=$(HANDOFF_TOP)/views.sdc \
	    CORNER=$$corner MACRO_LIBS=$(abspath $(ENGINE_VIEWS))/rte_engine_$$suffix.lib LIBRARY=rte_top_$$suffix \
	    OUT=$(HANDOFF_TOP)/rte_top_$$suffix.lib \
	    $(call router,flow/handoff_liberty.tcl,$(HANDOFF_TOP)/liberty_$$suffix.log) || exit 1; \
	done
	rm $(HANDOFF_TOP)/views.sdc
	$(call handoff_sdcs,$(HANDOFF_TOP),rte_top,$(RELEASED_TOP)/rte_top.odb,$(RELEASED_TOP)/rte_top.spef,\
	  $(abspath $(ENGINE_VIEWS))/rte_engine_ss.lib,constraints/rte_top)
	echo "$(RELEASED_TOP)/rte_top.odb $$(git rev-parse --short HEAD)" > $(HANDOFF_TOP)/source.txt
