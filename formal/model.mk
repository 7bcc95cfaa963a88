model_default_goal := $(.DEFAULT_GOAL)

MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
MODEL_MEMORY_KB := 4194304

# each run: model, constant settings, and the expected outcome (pass, or a line of the error trace)
model_runs := messages messages-copy messages-reserve messages-truncation messages-status merge merge-finish
model_runs += messages-weak-release messages-reserve-weak-release messages-no-left-at-end
model_runs += messages-no-left-at-cancel messages-no-odd-flag messages-no-retire-flag messages-lone-decrement
model_runs += messages-no-count-wait messages-open-overtaken messages-failed-unreserved
model_runs += messages-drop-finishes messages-no-finish-hold messages-age messages-early-copy
model_runs += messages-reserve-two-pairs
model_runs += merge-no-forwarding merge-no-initialisation-forwarding merge-registered-write
model_runs += merge-no-retire-flag merge-unsampled-retirement merge-pending-held merge-no-odd-flag
model_runs += merge-lone-decrement merge-failed-unreserved merge-open-priority merge-decode-open
model_runs += merge-no-open-hold merge-no-initialisation-hold merge-initialisation-priority
model_runs += merge-drop-finishes merge-no-finish-hold merge-finish-before-open

messages_model := formal/rte_messages.m
messages_expect := pass

messages-copy_model := formal/rte_messages.m
messages-copy_settings := MESSAGES=2 COPIES=1
messages-copy_expect := pass

messages-reserve_model := formal/rte_messages.m
messages-reserve_settings := RESERVE_SUCCESSOR=true PAIRS=3 MAX_COUNT=7 MESSAGES=2
messages-reserve_expect := pass

messages-truncation_model := formal/rte_messages.m
messages-truncation_settings := RESERVE_SUCCESSOR=true PAIRS=3 MAX_COUNT=5 MESSAGES=2 TRUNCATION=true
messages-truncation_expect := pass

messages-status_model := formal/rte_messages.m
messages-status_settings := MESSAGES=2 MISMATCH=true FAILED_WRITES=1
messages-status_expect := pass

merge_model := formal/rte_merge.m
merge_expect := pass

merge-finish_model := formal/rte_merge.m
merge-finish_settings := TRUNCATION=true MISMATCH=true FAILED_WRITES=0 ACKNOWLEDGMENTS=2
merge-finish_expect := pass

messages-weak-release_model := formal/rte_messages.m
messages-weak-release_settings := FREE_NEEDS_LEFT=false
messages-weak-release_expect := extents issued out of order

messages-reserve-weak-release_model := formal/rte_messages.m
messages-reserve-weak-release_settings := RESERVE_SUCCESSOR=true PAIRS=3 MAX_COUNT=7 MESSAGES=2 FREE_NEEDS_LEFT=false
messages-reserve-weak-release_expect := extents issued out of order

messages-no-left-at-end_model := formal/rte_messages.m
messages-no-left-at-end_settings := LEFT_AT_END=false
messages-no-left-at-end_expect := every pair in use belongs to an open transfer

messages-no-left-at-cancel_model := formal/rte_messages.m
messages-no-left-at-cancel_settings := RESERVE_SUCCESSOR=true PAIRS=3 MAX_COUNT=5 MESSAGES=2 TRUNCATION=true LEFT_AT_CANCEL=false
messages-no-left-at-cancel_expect := every pair in use belongs to an open transfer

messages-no-odd-flag_model := formal/rte_messages.m
messages-no-odd-flag_settings := ODD_FLAG_AT_WRITE=false
messages-no-odd-flag_expect := deadlock

messages-no-retire-flag_model := formal/rte_messages.m
messages-no-retire-flag_settings := RETIRE_FLAG=false
messages-no-retire-flag_expect := every pair in use belongs to an open transfer

messages-lone-decrement_model := formal/rte_messages.m
messages-lone-decrement_settings := LONE_DECREMENT=2
messages-lone-decrement_expect := extent count below zero

messages-no-count-wait_model := formal/rte_messages.m
messages-no-count-wait_settings := WALKER_WAITS_FOR_COUNT=false
messages-no-count-wait_expect := live acknowledgment rejected

messages-open-overtaken_model := formal/rte_messages.m
messages-open-overtaken_settings := OPEN_CONTEXT_HOLD=false
messages-open-overtaken_expect := live acknowledgment rejected

messages-failed-unreserved_model := formal/rte_messages.m
messages-failed-unreserved_settings := MESSAGES=2 FAILED_WRITES=1 RESERVE_FAILED=false
messages-failed-unreserved_expect := completion status differs from the message

messages-drop-finishes_model := formal/rte_messages.m
messages-drop-finishes_settings := MESSAGES=2 MISMATCH=true DROP_ALL_FINISHES=true
messages-drop-finishes_expect := completion status differs from the message

messages-no-finish-hold_model := formal/rte_messages.m
messages-no-finish-hold_settings := MESSAGES=2 MISMATCH=true FINISH_HOLD=false
messages-no-finish-hold_expect := completion status differs from the message

messages-age_model := formal/rte_messages.m
messages-age_settings := AGE_LIMIT=false
messages-age_expect := acknowledgment of an earlier use or a cut transfer applied

messages-early-copy_model := formal/rte_messages.m
messages-early-copy_settings := MESSAGES=2 COPIES=1 EARLY_COPY=true
messages-early-copy_expect := deadlock

messages-reserve-two-pairs_model := formal/rte_messages.m
messages-reserve-two-pairs_settings := RESERVE_SUCCESSOR=true
messages-reserve-two-pairs_expect := deadlock

merge-no-forwarding_model := formal/rte_merge.m
merge-no-forwarding_settings := FORWARDING=false
merge-no-forwarding_expect := read of undefined value

merge-no-initialisation-forwarding_model := formal/rte_merge.m
merge-no-initialisation-forwarding_settings := FORWARD_INITIALISE=false
merge-no-initialisation-forwarding_expect := read of undefined value

merge-registered-write_model := formal/rte_merge.m
merge-registered-write_settings := WRITE_REGISTERED=true
merge-registered-write_expect := read of undefined value

merge-no-retire-flag_model := formal/rte_merge.m
merge-no-retire-flag_settings := RETIRE_FLAG=false
merge-no-retire-flag_expect := tables match the reference while no operation is in flight

merge-unsampled-retirement_model := formal/rte_merge.m
merge-unsampled-retirement_settings := SAMPLE_RETIREMENT=false
merge-unsampled-retirement_expect := outcome differs from the reference

merge-pending-held_model := formal/rte_merge.m
merge-pending-held_settings := PENDING_NOT_HELD=false
merge-pending-held_expect := outcome differs from the reference

merge-no-odd-flag_model := formal/rte_merge.m
merge-no-odd-flag_settings := ODD_FLAG_AT_WRITE=false
merge-no-odd-flag_expect := pair retirement differs from the reference

merge-lone-decrement_model := formal/rte_merge.m
merge-lone-decrement_settings := LONE_DECREMENT=2
merge-lone-decrement_expect := extent count below zero

merge-failed-unreserved_model := formal/rte_merge.m
merge-failed-unreserved_settings := RESERVE_FAILED=false
merge-failed-unreserved_expect := tables match the reference while no operation is in flight

merge-open-priority_model := formal/rte_merge.m
merge-open-priority_settings := OPEN_PRIORITY=true
merge-open-priority_expect := tables match the reference while no operation is in flight

merge-decode-open_model := formal/rte_merge.m
merge-decode-open_settings := OPEN_SLOT_FREE=false
merge-decode-open_expect := outcome differs from the reference

merge-no-open-hold_model := formal/rte_merge.m
merge-no-open-hold_settings := OPEN_HOLD=false ACKNOWLEDGMENTS=4 FAILED_WRITES=0
merge-no-open-hold_expect := open starved

merge-no-initialisation-hold_model := formal/rte_merge.m
merge-no-initialisation-hold_settings := INIT_HOLD=false
merge-no-initialisation-hold_expect := initialisation starved

merge-initialisation-priority_model := formal/rte_merge.m
merge-initialisation-priority_settings := INIT_PRIORITY=true
merge-initialisation-priority_expect := acknowledgment starved

merge-drop-finishes_model := formal/rte_merge.m
merge-drop-finishes_settings := MISMATCH=true FAILED_WRITES=0 DROP_ALL_FINISHES=true
merge-drop-finishes_expect := dropped finish changes the transfer

merge-no-finish-hold_model := formal/rte_merge.m
merge-no-finish-hold_settings := MISMATCH=true FAILED_WRITES=0 FINISH_HOLD=false
merge-no-finish-hold_expect := transfer completed before its finish

merge-finish-before-open_model := formal/rte_merge.m
merge-finish-before-open_settings := MISMATCH=true FAILED_WRITES=0 FINISH_AFTER_OPEN=false
merge-finish-before-open_expect := finish taken while its transfer is not open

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
