# the top's LEF abstract against release 1.6's: pins, outline and the M8 and M9 obstructions stay as the chip
# placed them
LEF_CHECK := build/lef
TOP_LEF_REFERENCE := signoff/rte_top_1_6.abstract
TOP_LEF := $(HANDOFF_TOP)/rte_top.lef

.PHONY: check-top-lef check-top-lef-fault release-1-6-abstract

# the hand-off's own LEF as make handoff wrote it; one that is missing, older than the released top's database
# or written from another database is refused, not judged
define top_lef_current
	test -s $(TOP_LEF) || { echo "check-top-lef: no $(TOP_LEF), make handoff-top writes it"; exit 1; }
	test "$$(cut -d' ' -f1 $(HANDOFF_TOP)/source.txt)" = $(RELEASED_TOP)/rte_top.odb \
	  && test $(TOP_LEF) -nt $(RELEASED_TOP)/rte_top.odb \
	  || { echo "check-top-lef: $(TOP_LEF) is not from the current $(RELEASED_TOP)/rte_top.odb"; exit 1; }
endef

check-top-lef:
	$(top_lef_current)
	mkdir -p $(LEF_CHECK)
	python3 flow/lef_abstract.py compare $(TOP_LEF_REFERENCE) $(TOP_LEF) --macro rte_top > $(LEF_CHECK)/check.log \
	  || { cat $(LEF_CHECK)/check.log; exit 1; }
	cat $(LEF_CHECK)/check.log

# the check on a copy of the LEF whose pin ack_data[0] lies one M5 track (48 nm) east, which it must count as
# moved
check-top-lef-fault:
	$(top_lef_current)
	rm -rf $(LEF_CHECK)/fault && mkdir -p $(LEF_CHECK)/fault
	awk '$$1 == "PIN" { pin = $$2 } pin == "ack_data[0]" && $$1 == "RECT" { $$2 += 0.048; $$4 += 0.048; pin = "" } 1' \
	  $(TOP_LEF) > $(LEF_CHECK)/fault/rte_top.lef
	test "$$(diff $(TOP_LEF) $(LEF_CHECK)/fault/rte_top.lef | grep -c '^>')" = 1
	! python3 flow/lef_abstract.py compare $(TOP_LEF_REFERENCE) $(LEF_CHECK)/fault/rte_top.lef --macro rte_top \
	  > $(LEF_CHECK)/fault/check.log
	grep "^moved ack_data\[0\]$$" $(LEF_CHECK)/fault/check.log
	grep "^pins moved: 1$$" $(LEF_CHECK)/fault/check.log
	grep "^FAIL lef_abstract: " $(LEF_CHECK)/fault/check.log

# release 1.6 built again from its own commit in a folder of its own, both levels from their netlists, then the
# abstract of its hand-off LEF; a change of the reference only, never CI, because it runs the whole flow
RELEASE_1_6 := build/release_1_6
RELEASE_1_6_COMMIT := 69c0293

release-1-6-abstract:
	rm -rf $(RELEASE_1_6) && mkdir -p $(RELEASE_1_6)
	git archive $(RELEASE_1_6_COMMIT) | tar -x -C $(RELEASE_1_6)
	$(MAKE) --no-print-directory -C $(RELEASE_1_6) views-engine gds-top metal-top handoff-top
	python3 flow/lef_abstract.py summary $(RELEASE_1_6)/build/handoff/rte_top/rte_top.lef --macro rte_top \
	  --source "the top's LEF of release 1.6, commit $(RELEASE_1_6_COMMIT)" > $(TOP_LEF_REFERENCE).new \
	  || { cat $(TOP_LEF_REFERENCE).new; rm $(TOP_LEF_REFERENCE).new; exit 1; }
	mv $(TOP_LEF_REFERENCE).new $(TOP_LEF_REFERENCE)
	sha256sum $(RELEASE_1_6)/build/handoff/rte_top/rte_top.lef $(TOP_LEF_REFERENCE)
