#!/bin/bash
# ============================================================================
# equivalence.sh : placed netlist against the RTL, scan held off
# ============================================================================

# Called as: tools/equivalence.sh WORK_DIR NETLIST TRACKER_DEPTH FILE_LIST THREADS STAGES_DIR
set -euo pipefail
work_dir=$1
netlist=$2
depth=$3
file_list=$4
threads=$5
stages=$6

# The checker refuses paths through links and inputs in its working folder.
mkdir -p "$work_dir"
work=$(realpath "$work_dir")
rm -rf "$work/in" "$work/report.json"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

libs=()
for vt in LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64; do
  libs+=("$lib_dir/$macro.lib")
done
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done

# Reference from the RTL, without the scan outputs, which the RTL ties low
mapfile -t sources < "$file_list"
gatesyn ref --top sneffels_odp -G TRACKER_DEPTH="$depth" "${lib_args[@]}" \
  --remove-port scan_out --findings "$work/in/findings.txt" --threads "$threads" \
  -o "$work/in/reference.v" "${sources[@]}"

# Netlist copy with scan_out made an inner wire
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
text = re.sub(r"\boutput\s+\[15:0\]\s+scan_out\s*;", "wire [15:0] scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON

quoted_libs=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'sneffels_odp'
verilog_design2_top: 'sneffels_odp'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'csr_clk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['in/stages']
threads: $threads
budget_wall_s: 600
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml
