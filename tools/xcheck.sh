#!/usr/bin/env bash
# four-state run of the top-level bench in poppy, in which no handshake output may be unknown after reset
set -u
cd "$(dirname "$0")/.."

# XCHECK_RTL names a copy of rtl/, with its macro/ folder, to check in its place
rtl=${XCHECK_RTL:-rtl}
threads=${XCHECK_THREADS:-4}

# the context tables run in two states from a random start, so that the generation registers, which have no
# reset, start known and every other register and memory starts unknown. An input that is unknown outside a table
# reads 0 inside it. XCHECK_GENERATIONS=unknown leaves the tables in four states, which the check must reject.
generations=${XCHECK_GENERATIONS:-known}
case $generations in
  known)
    out=${XCHECK_OUT:-build/xcheck}
    start=(--two-state=random:"${XCHECK_START_SEED:-1}" --two-state-module rte_context_table)
    ;;
  unknown)
    out=${XCHECK_OUT:-build/xcheck_unknown}
    start=()
    ;;
  *)
    echo "xcheck FAIL: XCHECK_GENERATIONS is '$generations', not known or unknown"
    exit 1
    ;;
esac
log=$out/xcheck.log

fail() {
  echo "xcheck FAIL: $*"
  exit 1
}

command -v poppy > /dev/null || fail "poppy not found"
[ -f "$rtl/rte_pkg.sv" ] && [ -d "$rtl/macro" ] || fail "no package or macro models in $rtl"
mkdir -p "$out"
rm -f "$log"

# package first, the models of the clock gate and tie cells, the RTL and macro models, then the bench
{
  echo "$rtl/rte_pkg.sv"
  echo tests/unit/engine/ICGx1_ASAP7_75t_R.sv
  ls tests/cells/*.sv
  ls "$rtl"/*.sv | grep -v '/rte_pkg\.sv$'
  ls "$rtl"/macro/*.sv
  echo model/rte_model.sv
  echo tb/rte_message.sv
  echo tb/rte_tb.sv
} > "$out/files.f"
for file in $(cat "$out/files.f"); do
  [ -f "$file" ] || fail "missing $file"
done

echo "xcheck: generations $generations ${start[*]}"
timeout 600 poppy sim -f "$out/files.f" --top rte_tb --seed 1 --timescale 1ns/1ps --threads "$threads" \
  --build-threads "$threads" "${start[@]}" +test=xcheck +period_ns=1.111 > "$log" 2>&1
status=$?

# a time-out, a crash or a failed assertion exits non-zero; the bench's own verdict must be the last one
if [ $status -ne 0 ] || grep -q "^ERROR" "$log"; then
  grep -m 5 "^BENCH FAIL" "$log"
  grep -m 5 "^ERROR" "$log"
  fail "poppy exited with $status, see $log"
fi
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
[ "$verdict" = "BENCH PASS" ] || fail "bench verdict '${verdict:-none}', see $log"
grep "^xcheck: " "$log"
echo "xcheck PASS: $log"
