# setup at a shorter clock on the routed databases of a sign-off run of each level: the partition alone, the top
# with the partition's slow view, and both flat, in func and mbist at SS
PERIOD_ENGINE_RUN ?= build/signoff/rte_engine
PERIOD_TOP_RUN ?= build/signoff/rte_top
PERIOD_STUDY ?= 1111 1000
PERIOD_DIR := build/period
PERIOD_CASES := $(foreach period,$(PERIOD_STUDY),$(foreach level,engine top flat,$(foreach mode,func mbist,\
  $(level)_$(mode)_$(period))))

.PHONY: period-study

period-study: $(PERIOD_DIR)/classes.rst

$(PERIOD_DIR)/classes.rst: flow/period_classes.py $(addprefix $(PERIOD_DIR)/,$(addsuffix .log,$(PERIOD_CASES)))
	python3 flow/period_classes.py $(foreach case,$(PERIOD_CASES),"$(subst _, ,$(case))=$(PERIOD_DIR)/$(case)") > $@.new
	mv $@.new $@
	grep -h "^period " $(addprefix $(PERIOD_DIR)/,$(addsuffix .log,$(PERIOD_CASES)))

$(PERIOD_DIR)/%.log: flow/period_analysis.tcl $(FLAT_SEQ_LIBS) $(TOP_SDCS) constraints/rte_engine/func.sdc \
    constraints/rte_engine/mbist.sdc
	@mkdir -p $(@D)/$*
	LEVEL=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) PERIOD=$(word 3,$(subst _, ,$*)) \
	  SCRATCH_DIR=$(@D)/$* SEQ_LIB_DIR=$(FLAT_SEQ_DIR) SLACK_MAX=60 \
	  ENGINE_NETLIST=$(PERIOD_ENGINE_RUN)/layout/final.v ENGINE_SPEF=$(PERIOD_ENGINE_RUN)/parasitics/SS.spef \
	  TOP_NETLIST=$(PERIOD_TOP_RUN)/layout/final.v TOP_SPEF=$(PERIOD_TOP_RUN)/parasitics/SS.spef \
	  ENGINE_LIB=build/flow/rte_engine/views/rte_engine_ss.lib \
	  sta -no_init -no_splash -threads 2 -exit flow/period_analysis.tcl > $@.new 2>&1 || { tail -30 $@.new; exit 1; }
	mv $@.new $@
