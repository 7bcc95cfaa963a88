#!/bin/sh
# usage: tools/equivalence_metal.sh TOP GOLDEN CANDIDATE JOB_DIR SOURCES..
# proves a changed netlist equal to the synthesis of the patched RTL, both gate netlists; the partitions are
# boxes whose ports come from the RTL, the golden's scan outputs become a wire, since the changed netlist's
# copy has none, and scan_en is held low
set -e
top=$1 golden=$2 candidate=$3 job=$4
shift 4
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=$(for vt in RVT LVT SLVT; do for group in AO INVBUF OA SEQ SIMPLE; do ls $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*; done; done)
macros="$lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib"

rm -rf "$job" && mkdir -p "$job/in"
job=$(realpath "$job")
gatesyn ref --top "$top" --lib "$libs $macros" --blackbox rte_engine --remove-port scan_out \
  -o "$job/in/boxes.v" "$@" > "$job/boxes.log" 2>&1
sed -e '1,40s/, scan_out);$/);/' -e '1,80s/^  output \[99:0\] scan_out;$/  wire [99:0] scan_out;/' \
  "$golden" > "$job/in/golden.v"
grep -q '^  wire \[99:0\] scan_out;$' "$job/in/golden.v"
cp "$candidate" "$job/in/netlist.v"

quoted=$(for lib in $libs $macros; do printf "'%s', " "$lib"; done)
cat > "$job/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/boxes.v.boxes']
  - ['in/netlist.v', 'in/boxes.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
clock: ['clk']
constants: {scan_en: 0}
ignored_cells: ['TAPCELL*']
threads: $NUM_CORES
budget_wall_s: 900
report_json: 'report.json'
JOB
cd "$job"
eqcheck --config job.yaml > eqcheck.log 2>&1 && status=0 || status=$?
tail -3 eqcheck.log
exit $status
