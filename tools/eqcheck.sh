#!/usr/bin/env bash
# eqcheck of a level's layout netlist after a flow stage against its RTL
# usage: tools/eqcheck.sh LEVEL STAGE   (for example rbp_port 3_3_place_gp)
set -euo pipefail

level=$1
stage=$2
build=${BUILD:-build}
mkdir -p "$build/$level"
root=$(realpath "$build/$level")
work=$root/equivalence
results=$root/orfs/results/asap7/$level/base
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# eqcheck refuses links and inputs in its own folder: inputs go one folder below.
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for vt in R L SL; do
  for group in AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
      OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib; do
    libs+=("$kit/lib/NLDM/asap7sc7p5t_$group")
  done
done

# netlist of the stage, without its taps
cat > "$work/write_netlist.tcl" <<EOF
read_db $results/$stage.odb
write_verilog -remove_cells {TAPCELL*} $work/in/layout.v
EOF
/usr/local/bin/laypnr -exit -no_init "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1

# Scan outputs carry the chains only, so both sides lose them; scan_en is held at 0.
python3 - "$work/in/layout.v" <<'EOF'
import re, sys
path = sys.argv[1]
text = open(path).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
rest = re.sub(r"^\s*output\s*(\[[^]]*\])?\s*scan_out\s*;", r" wire \1 scan_out;", rest, count=1, flags=re.M)
open(path, "w").write(head + ");" + rest)
EOF

synth=$root/synth
sources=$(grep -o 'SYNTH_SOURCES=.*' "$synth/sources.txt" | cut -d= -f2-)
top_args=()
for box in $(cat "$synth/blackboxes.txt"); do
  top_args+=(--blackbox "$box")
done
gatesyn ref --top "$level" "${top_args[@]}" $(for lib in "${libs[@]}"; do printf -- '--lib %s ' "$lib"; done) \
  $(for lib in $(cat "$synth/macro_liberty.txt"); do printf -- '--lib %s ' "$lib"; done) \
  --remove-port scan_out -o "$work/in/reference.v" $sources > "$work/reference.log" 2>&1
cp -r "$synth/stages" "$work/in/stages"

clocks=$(cat "$synth/clocks.txt")
lib_list=$(printf "'%s', " "${libs[@]}" $(cat "$synth/macro_liberty.txt"))
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/layout.v', 'in/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1200
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
echo "eqcheck $level $stage: exit $status"
exit $status
