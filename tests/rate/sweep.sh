#!/usr/bin/env bash
# single-engine descriptor rate of the top-level bench over transfer sizes and acknowledgment delays
set -u
cd "$(dirname "$0")/../.."

out=${SWEEP_OUT:-build/rate_sweep}
jobs=${SWEEP_JOBS:-4}
sizes=${SWEEP_SIZES:-"4 5 6 7 8 9 12 16 31 32 63 64 127 128 200 254 255 256 300 511 512"}
delays=${SWEEP_DELAYS:-"3 4 5 6"}
engine=${SWEEP_ENGINE:-0}
bench=${SWEEP_BENCH:-}
lowest=980

if ! [[ "$jobs" =~ ^[1-4]$ ]]; then
  echo "sweep: SWEEP_JOBS must be 1 to 4, not '$jobs'"
  exit 2
fi
mkdir -p "$out/runs"
rm -f "$out"/runs/*.log

# bench build, unless SWEEP_BENCH names one
if [ -z "$bench" ]; then
  command -v verilator > /dev/null || { echo "sweep: verilator not found"; exit 2; }
  rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 2
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --top-module rte_tb -Mdir "$out/obj" -o rte_tb \
      $rtl rtl/macro/*.sv tests/unit/engine/ICGx1_ASAP7_75t_R.sv tests/cells/*.sv \
      model/rte_model.sv tb/rte_message.sv tb/rte_tb.sv > "$out/build.log" 2>&1; then
    echo "sweep: bench build failed, see $out/build.log"
    exit 2
  fi
  bench=$out/obj/rte_tb
fi
[ -x "$bench" ] || { echo "sweep: no bench at $bench"; exit 2; }
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])") || exit 2

# runs, a fixed number at a time
export bench out engine period
for size in $sizes; do
  for delay in $delays; do
    echo "$size $delay"
  done
done | xargs -P "$jobs" -L 1 bash -c '
  log=$out/runs/$1_$2.log
  timeout 300 "$bench" +test=engine_steady +engine=$engine +extents=$1 +ack_delay=$2 +period_ns=$period > "$log" 2>&1
  echo "exit $?" >> "$log"' run

# A case passes with its worst window at the bar or above, a last verdict of BENCH PASS and a clean exit. A run that
# timed out, crashed or printed no window fails.
failures=()
table=$out/table.txt
{
  printf "%-8s" extents
  for delay in $delays; do
    printf "%8s" "d=$delay"
  done
  echo
  for size in $sizes; do
    printf "%-8s" "$size"
    for delay in $delays; do
      log=$out/runs/${size}_${delay}.log
      window=$(sed -n 's/^engine_steady: worst window \([0-9]*\) descriptors in 1000 cycles from cycle \([0-9]*\) .*/\1 \2/p' "$log" | tail -1)
      verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
      status=$(sed -n 's/^exit //p' "$log" | tail -1)
      worst=${window%% *}
      if [ -z "$window" ]; then
        printf "%8s" none
        failures+=("extents $size d=$delay: no window printed, exit ${status:-none}, see $log")
      elif [ "$worst" -lt "$lowest" ]; then
        printf "%8s" "$worst!"
        failures+=("extents $size d=$delay: worst window $worst from cycle ${window##* }, below $lowest")
      elif [ "$verdict" != "BENCH PASS" ] || [ "$status" != 0 ]; then
        printf "%8s" "$worst!"
        failures+=("extents $size d=$delay: worst window $worst, verdict '${verdict:-none}', exit ${status:-none}, see $log")
      else
        printf "%8s" "$worst"
      fi
    done
    echo
  done
} > "$table"
for failure in "${failures[@]}"; do
  echo "FAIL $failure"
done >> "$table"

cat "$table"
cases=$(( $(echo $sizes | wc -w) * $(echo $delays | wc -w) ))
echo "$((cases - ${#failures[@]})) of $cases cases at $lowest or more descriptors in every 1000 cycles, table in $table"
[ "${#failures[@]}" -eq 0 ]
