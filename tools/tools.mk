# synthesis: gatesyn, layout: laypnr through the ORFS make flow, simulation: poppy, equivalence: eqcheck
NUM_CORES := 8
CLOCK_PERIOD_PS := 1111
export NUM_CORES
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
ROUTER_EXE := /usr/local/bin/laypnr

# $(call synthesize,TOP,OUT,SDC,SOURCES,BLACKBOXES), at the functional clock
define synthesize
	rm -rf $2 && mkdir -p $2
	SYNTH_BLACKBOXES="$5" gatesyn --run-record $2/run.json tools/synth.tcl $1 $2 $3 $(CLOCK_PERIOD_PS) $4 > $2/synth.log 2>&1 \
	  || { tail -30 $2/synth.log; exit 1; }
endef

# $(call layout,CONFIG,WORK,TARGETS): the stock ORFS steps and the level's hooks, run by laypnr. DFFHQx4 has
# no scan twin, and the platform sets DONT_USE_CELLS after the design's settings, so it goes on the command line.
define layout
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $1) WORK_HOME=$(abspath $2) \
	  OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(NUM_CORES) PNR_SEED=1 \
	  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' $3
endef

# $(call router,SCRIPT,LOG): a script of OpenROAD commands; the caller sets its variables in the environment
define router
$(ROUTER_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit $1 > $2 2>&1 || { tail -30 $2; exit 1; }
endef

# $(call equivalence,TOP,NETLIST,STAGES,JOB_DIR,SOURCES): eqcheck against the RTL, scan_en held low
define equivalence
tools/equivalence.sh $1 $2 $3 $4 $5
endef

# $(call simulate,FILE_LIST,TOP,SEED): the testbench in four states; a failed assertion or $$error exits 1
define simulate
poppy sim -f $1 --top $2 --seed $3
endef

# $(call equivalence_metal,TOP,GOLDEN,CANDIDATE,JOB_DIR,SOURCES): eqcheck of a changed netlist against the
# synthesis of the patched RTL, scan_en held low
define equivalence_metal
tools/equivalence_metal.sh $1 $2 $3 $4 $5
endef
