# scan shift of each level's stitched netlist in poppy
.PHONY: scan-engine scan-top scan-engine-fault scan-metal

SCAN := build/scan
SCAN_FAULTS := swap tie

scan-engine:
	tools/scan_shift.sh engine

scan-top: scan-engine
	tools/scan_shift.sh top

# the same run on copies of the partition's netlist with one scan fault each, which it must reject
scan-engine-fault: scan-engine
	mkdir -p $(SCAN)/fault
	for fault in $(SCAN_FAULTS); do \
	  python3 tests/scan/chains.py fault $(SCAN)/engine/netlist.v $$fault $(SCAN)/fault/$$fault.v || exit 1; \
	  rm -f $(SCAN)/engine-$$fault/sim.log; \
	  if tools/scan_shift.sh engine $(SCAN)/fault/$$fault.v > $(SCAN)/fault/$$fault.log 2>&1; then \
	    echo "FAIL scan-engine-fault: the $$fault copy passed"; exit 1; \
	  fi; \
	  grep -q "SCAN FAIL" $(SCAN)/engine-$$fault/sim.log \
	    || { echo "FAIL scan-engine-fault: the $$fault copy did not reach a verdict"; tail -5 $(SCAN)/fault/$$fault.log; exit 1; }; \
	  grep "^chain" $(SCAN)/fault/$$fault.log; \
	done
	@echo "PASS scan-engine-fault: every faulty copy was rejected"

# the released top's chains, on the base's routed layout with its metal-only change
scan-metal: scan-engine
	mkdir -p $(SCAN)/metal/final
	ln -sfn $(abspath build/metal/rte_top/rte_top.odb) $(SCAN)/metal/final/rte_top.odb
	TOP_FLOW=$(SCAN)/metal tools/scan_shift.sh top
