#!/usr/bin/env bash
set -u -o pipefail

level=${1:-}
override=${2:-}
seed=${SEED:-1}
threads=2
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
started=$SECONDS

fail() {
  echo "FAIL scan $level: $*"
  exit 1
}

case $level in
  engine)
    module=rte_engine
    ports=20
    ;;
  top)
    module=rte_top
    ports=100
    ;;
  *)
    echo "usage: tools/scan_shift.sh engine|top [NETLIST]"
    exit 2
    ;;
esac

# the database of the last stage that is not older than the stage before it, since an older one is left over
# from an earlier run
latest_stage() {
  local chosen=""
  local stage candidate
  for stage in place cts grt route eco final; do
    candidate=$(ls -t "$1/$stage"/*.odb 2> /dev/null | head -1)
    [ -n "$candidate" ] || continue
    [ -z "$chosen" ] || [ ! "$candidate" -ot "$chosen" ] || break
    chosen=$candidate
  done
  echo "$chosen"
}

# the router writes the stage's netlist, and the chains are traced from it
prepare() {
  local name=$1 flow=$2 work=build/scan/$1
  local database
  database=$(latest_stage "$flow")
  [ -n "$database" ] || fail "no placed database of $name under $flow"
  mkdir -p "$work"
  if [ ! -s "$work/netlist.v" ] || [ "$database" -nt "$work/netlist.v" ] \
      || [ "$(cat "$work/source" 2> /dev/null)" != "$database" ]; then
    printf 'read_db %s\nwrite_verilog %s\n' "$database" "$work/netlist.v.new" > "$work/write_netlist.tcl"
    laypnr -no_init -no_splash -threads $threads -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
      || fail "the router could not write a netlist from $database (see $work/write_netlist.log)"
    mv "$work/netlist.v.new" "$work/netlist.v"
    echo "$database" > "$work/source"
  fi
  echo "$name: $database"
}

prepare engine "${ENGINE_FLOW:-build/flow/rte_engine}"
engine_database=$(cat build/scan/engine/source)
DB=$engine_database laypnr -no_init -no_splash -threads $threads -exit flow/rte_engine/report_scan.tcl \
  > build/scan/engine/report_scan.log 2>&1
grep "^FAIL" build/scan/engine/report_scan.log | sed 's/^/note: the layout flow'"'"'s report: /'
python3 tests/scan/chains.py trace build/scan/engine/netlist.v build/scan/engine/chains.txt \
  --report build/scan/engine/report_scan.log > build/scan/engine/trace.log \
  || { grep "^FAIL" build/scan/engine/trace.log; fail "the chains of the partition's netlist are not whole"; }
netlists=build/scan/engine/netlist.v
chains=build/scan/engine/chains.txt

if [ "$level" = top ]; then
  prepare top "${TOP_FLOW:-build/topflow}"
  python3 tests/scan/chains.py trace build/scan/top/netlist.v build/scan/top/chains.txt \
    --partition rte_engine=build/scan/engine/chains.txt > build/scan/top/trace.log \
    || { grep "^FAIL" build/scan/top/trace.log; fail "the chains of the top's netlist are not whole"; }
  netlists="build/scan/top/netlist.v $netlists"
  chains=build/scan/top/chains.txt
fi

# a netlist given on the command line is judged against the chains of the flow's own
work=build/scan/$level
if [ -n "$override" ]; then
  [ -s "$override" ] || fail "no netlist $override"
  work=build/scan/$level-$(basename "$override" .v)
  mkdir -p "$work"
  if [ "$level" = top ]; then
    netlists="$override build/scan/engine/netlist.v"
  else
    netlists=$override
  fi
fi

# the kit models only the regular threshold, so the low and super-low cells are renamed copies of it
mkdir -p build/scan/cells
models=""
for file in "$stdcell"/asap7sc7p5t_*.v "$stdcell"/empty.v; do
  [ -s "$file" ] || fail "no cell models in $stdcell"
  models="$models -v $file"
  for vt in L SL; do
    copy=build/scan/cells/$(basename "$file" .v)_$vt.v
    if [ ! -s "$copy" ] || [ "$file" -nt "$copy" ]; then
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" > "$copy.new" && mv "$copy.new" "$copy"
    fi
    models="$models -v $copy"
  done
done

{
  echo tests/scan/scan_shift_tb.sv
  echo $netlists | tr ' ' '\n'
  echo rtl/macro/fakeregfile_128x64.sv rtl/macro/fakeregfile_64x64.sv | tr ' ' '\n'
  echo $models | sed 's/ -v/\n-v/g'
} > "$work/files.f"

timeout 300 poppy sim -f "$work/files.f" --top scan_shift_tb --seed "$seed" -nospecify --timescale 1ns/10ps \
  --threads $threads --build-threads $threads -DSCAN_DUT=$module -DSCAN_PORTS=$ports +chains=$chains \
  > "$work/sim.log" 2>&1
status=$?
grep "^chain .*: .*\(expected\|does not\|unknown\)" "$work/sim.log"
[ $status -eq 124 ] && fail "the simulator timed out after 300 s (see $work/sim.log)"
grep -q "^SCAN PASS" "$work/sim.log" && [ $status -eq 0 ] \
  || { grep -m 5 -i "error\|fatal" "$work/sim.log"; fail "the shift failed, exit status $status (see $work/sim.log)"; }

summary=$(awk '/^chain .* random bits in order/ { sub(",", "", $5); print $3, $5 }' "$work/sim.log" | sort | uniq -c \
  | awk '{ printf "%s%d of %d flops %s", (NR > 1 ? ", " : ""), $1, $2, $3 }')
echo "PASS scan $level: $(grep "^SCAN PASS" "$work/sim.log" | cut -d' ' -f3-), $summary, seed $seed, $((SECONDS - started)) s"
