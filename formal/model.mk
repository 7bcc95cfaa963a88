model_default_goal := $(.DEFAULT_GOAL)

MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_MEMORY_KB := 4194304

# each run: model, constant settings, and the expected outcome (pass, or a line of the error trace)
model_runs := messages messages-copy messages-reserve merge
model_runs += messages-weak-release messages-no-last-exception messages-no-count-wait
model_runs += messages-decode-open messages-age messages-early-copy
model_runs += messages-reserve-weak-release messages-reserve-two-pairs
model_runs += merge-no-forwarding merge-initialisation-priority merge-registered-write

messages_model := formal/rte_messages.m
messages_expect := pass

messages-copy_model := formal/rte_messages.m
messages-copy_settings := MESSAGES=2 COPIES=1
messages-copy_expect := pass

messages-reserve_model := formal/rte_messages.m
messages-reserve_settings := RESERVE_SUCCESSOR=true PAIRS=3 MAX_COUNT=7 MESSAGES=2
messages-reserve_expect := pass

merge_model := formal/rte_merge.m
merge_expect := pass

messages-weak-release_model := formal/rte_messages.m
messages-weak-release_settings := FREE_RULE=1
messages-weak-release_expect := extents issued out of order

messages-no-last-exception_model := formal/rte_messages.m
messages-no-last-exception_settings := FREE_RULE=2
messages-no-last-exception_expect := every pair in use belongs to an open transfer

messages-no-count-wait_model := formal/rte_messages.m
messages-no-count-wait_settings := WALKER_WAITS_FOR_COUNT=false
messages-no-count-wait_expect := deadlock

messages-decode-open_model := formal/rte_messages.m
messages-decode-open_settings := MERGE_OPEN_BIT=false
messages-decode-open_expect := acknowledgment of an earlier use or a cut transfer applied

messages-age_model := formal/rte_messages.m
messages-age_settings := AGE_LIMIT=false
messages-age_expect := acknowledgment of an earlier use or a cut transfer applied

messages-early-copy_model := formal/rte_messages.m
messages-early-copy_settings := MESSAGES=2 COPIES=1 EARLY_COPY=true
messages-early-copy_expect := deadlock

messages-reserve-weak-release_model := formal/rte_messages.m
messages-reserve-weak-release_settings := RESERVE_SUCCESSOR=true PAIRS=3 MAX_COUNT=7 MESSAGES=2 FREE_RULE=1
messages-reserve-weak-release_expect := extents issued out of order

messages-reserve-two-pairs_model := formal/rte_messages.m
messages-reserve-two-pairs_settings := RESERVE_SUCCESSOR=true
messages-reserve-two-pairs_expect := deadlock

merge-no-forwarding_model := formal/rte_merge.m
merge-no-forwarding_settings := FORWARDING=false
merge-no-forwarding_expect := read of undefined value

merge-initialisation-priority_model := formal/rte_merge.m
merge-initialisation-priority_settings := INIT_PRIORITY=true
merge-initialisation-priority_expect := acknowledgment starved

merge-registered-write_model := formal/rte_merge.m
merge-registered-write_settings := WRITE_REGISTERED=true
merge-registered-write_expect := read of undefined value

.PHONY: model model-checker $(addprefix model-,$(model_runs))
.NOTPARALLEL: model

model: $(addprefix model-,$(model_runs))

model-checker:
	@command -v rumur > /dev/null || { echo "model: rumur not found, install the Debian package rumur" >&2; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler (cc) found" >&2; exit 1; }
	@mkdir -p "$$(readlink -m $(MODEL_DIR))"

# a run that must fail is checked for its own error, so a model that stops failing is caught
$(addprefix model-,$(model_runs)): model-%: model-checker
	@run=$*; \
	source=$($*_model); \
	expect="$($*_expect)"; \
	test -n "$$source" -a -f "$$source" || { echo "model $$run: no model file" >&2; exit 1; }; \
	copy=$(MODEL_DIR)/$$run.m; \
	cp $$source $$copy; \
	for setting in $($*_settings); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  sed -i "s/^  $$name : .*;$$/  $$name : $$value;/" $$copy; \
	  grep -q "^  $$name : $$value;$$" $$copy || { echo "model $$run: no constant $$name in $$source" >&2; exit 1; }; \
	done; \
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_DIR)/$$run.c $$copy \
	  > $(MODEL_DIR)/$$run.generate.log 2>&1 || { cat $(MODEL_DIR)/$$run.generate.log >&2; echo "model $$run: rumur failed" >&2; exit 1; }; \
	cc -O2 -mcx16 -o $(MODEL_DIR)/$$run $(MODEL_DIR)/$$run.c -lpthread || { echo "model $$run: compile failed" >&2; exit 1; }; \
	status=0; \
	( ulimit -v $(MODEL_MEMORY_KB); timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$run ) > $(MODEL_DIR)/$$run.log 2>&1 || status=$$?; \
	explored=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_DIR)/$$run.log | tail -1 | sed 's/^[[:space:]]*//'); \
	error=$$(grep -A2 'error trace for the error' $(MODEL_DIR)/$$run.log | sed -n '3s/^[[:space:]]*//p'); \
	if [ $$status -eq 124 ]; then \
	  echo "model $$run: FAIL, no result within $(MODEL_SECONDS) s" >&2; exit 1; \
	elif [ "$$expect" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$run.log && ! grep -q 'not hit' $(MODEL_DIR)/$$run.log; then \
	    echo "model $$run: pass, $$explored"; \
	  else \
	    grep 'not hit' $(MODEL_DIR)/$$run.log >&2; \
	    echo "model $$run: FAIL (exit $$status) $$error, see $(MODEL_DIR)/$$run.log" >&2; exit 1; \
	  fi; \
	elif [ $$status -eq 1 ] && grep -qF "$$expect" $(MODEL_DIR)/$$run.log; then \
	  echo "model $$run: fails as expected, $$error"; \
	else \
	  echo "model $$run: FAIL, expected \"$$expect\" but got (exit $$status) $$error, see $(MODEL_DIR)/$$run.log" >&2; exit 1; \
	fi

# an include must not become the default goal of the project
.DEFAULT_GOAL := $(model_default_goal)
