#!/bin/sh
# usage: tools/equivalence.sh TOP NETLIST STAGES JOB_DIR SOURCES..
# proves a placed netlist, scan outputs taken off and scan_en held low, equal to the RTL
set -e
top=$1 netlist=$2 stages=$3 job=$4
shift 4
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=$(for vt in RVT LVT SLVT; do for group in AO INVBUF OA SEQ SIMPLE; do ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*; done; done)
macros="$lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib"

# eqcheck refuses inputs reached through a link or lying in its own folder
rm -rf "$job" && mkdir -p "$job/in"
job=$(realpath "$job")
gatesyn ref --top "$top" --lib "$libs $macros" --remove-port scan_out --findings "$job/in/findings.txt" \
  -o "$job/in/reference.v" "$@" > "$job/reference.log" 2>&1
cp "$netlist" "$job/in/netlist.v"
cp -r "$stages" "$job/in/stages"

# an x of the RTL (a read past an end, an undriven net) may take any value that serves
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$job/in/findings.txt"; then
  golden_x=dont_care
fi

quoted=$(for lib in $libs $macros; do printf "'%s', " "$lib"; done)
cat > "$job/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
golden_x: $golden_x
mode: replace
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
ignored_cells: ['TAPCELL*']
hints: ['in/stages']
threads: $NUM_CORES
budget_wall_s: 900
report_json: 'report.json'
JOB
cd "$job"
eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
tail -5 eqcheck.log
exit $status
