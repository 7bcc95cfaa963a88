#!/usr/bin/env bash
# unit bench of rte_engine; run from the repository root
set -u

out=${UNIT_OUT:-build/engine_rtl/unit}
tests="quiet single long ooo b2b alternate ack_start errors random reset stale_reopen mbist pool_single"
faults="u_e0 u_e1 u_c u_a u_b"
passed=0
failed=0

run() {
  local binary=$1
  shift
  if timeout 120 "$binary" "$@" > "$out/last.log" 2>&1 && grep -q "^BENCH PASS" "$out/last.log" && ! grep -q "BENCH FAIL\|Assertion failed" "$out/last.log"; then
    passed=$((passed + 1))
    echo "pass $*"
  else
    failed=$((failed + 1))
    echo "FAIL $*"
    grep -m 5 "BENCH FAIL\|Assertion failed\|Error" "$out/last.log"
  fi
}

mkdir -p "$out"
for lanes in 8 4; do
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -GLANES=$lanes \
      -Mdir "$out/lanes$lanes" -o engine_tb --top-module engine_tb -f tests/unit/engine/files.f > "$out/build$lanes.log" 2>&1; then
    echo "build with $lanes lanes failed, see $out/build$lanes.log"
    failed=$((failed + 1))
    continue
  fi
  for test in $tests; do
    run "$out/lanes$lanes/engine_tb" +test=$test +seed=1
  done
  for seed in 2 3 4; do
    run "$out/lanes$lanes/engine_tb" +test=random +seed=$seed
  done
done
for macro in $faults; do
  run "$out/lanes8/engine_tb" +test=mbist +sram_fault=engine_tb.dut.$macro.u_macro
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
