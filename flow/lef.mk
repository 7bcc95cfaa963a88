# the top's LEF abstract against release 1.6's: pins, outline and the M8 and M9 obstructions stay as the chip
# placed them
LEF_CHECK := build/lef
TOP_LEF_REFERENCE := signoff/rte_top_1_6.abstract

.PHONY: release-1-6-abstract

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
