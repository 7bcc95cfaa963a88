#!/usr/bin/env bash
# make signoff: each item in turn, its log under build/closure, and one line an item at the end
set -u
mkdir -p build/closure
summary=build/closure/summary.txt
: > "$summary"
failed=0

item() {
  local name=$1
  shift
  local start=$SECONDS
  local log=build/closure/$name.log
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$summary"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), see $log" | tee -a "$summary"
    tail -15 "$log"
  fi
}

# a whole sign-off run passes only with its last line SIGNOFF PASS; SIGNOFF_RELEASE=1 holds it to the release bars
signoff_whole() {
  local config=$1 out=$2
  local verdict=build/closure/$(basename "$out").verdict
  signoff run "$config" --out "$out" ${SIGNOFF_RELEASE:+--release} | tee "$verdict"
  tail -1 "$verdict" | grep -q "^SIGNOFF PASS "
}

# the speed grade's clock period in every SDC of func and mbist, in flat timing's and in synthesis
item clock_period make check-period
item clock_period_fault make check-period-fault

# both levels from RTL to GDS
item engine_gds make final-engine views-engine
item budget_view_fault make check-budget-view-fault
item top_gds make gds-top

# sign-off of the partition and of the top
item engine_signoff signoff_whole signoff/rte_engine.toml build/signoff/rte_engine
item top_signoff signoff_whole signoff/rte_top.toml build/signoff/rte_top
item period_goal_fault make check-period-goal-fault
item flat_timing make flat-timing FLAT_TOP_RUN=build/signoff/rte_top
item port_budgets make -j3 -k port-budgets FLAT_TOP_RUN=build/signoff/rte_top
item port_budget_faults make -j2 -k check-budget-fault check-budget-hold-fault FLAT_TOP_RUN=build/signoff/rte_top
item flat_timing_faults make -j2 -k check-flat-fault check-flat-unclocked-fault FLAT_TOP_RUN=build/signoff/rte_top
item engine_scan_shift make scan-engine
item top_scan_shift make scan-top
item engine_layout_targets make check-layout-engine-final
item top_layout_targets make check-layout-top-final
item top_revision make check-revision-top
item revision_fault make check-revision-fault
item engine_slvt make check-vt-engine
item top_slvt make check-vt-top
item engine_sram_setup make check-macro-slack-engine
item mbist_per_macro make mbist-table MBIST_RUN=build/signoff/rte_top
item power_breakdown make power-breakdown
item power_breakdown_fault make check-power-breakdown-fault
item handoff make handoff
item top_lef make check-top-lef
item top_lef_fault make check-top-lef-fault

echo
echo "make signoff:"
cat "$summary"
test "$failed" -eq 0
