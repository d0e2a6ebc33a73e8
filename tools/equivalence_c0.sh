#!/bin/bash
# ============================================================================
# equivalence_c0.sh : C0 final netlist against B0's, differing points listed
# ============================================================================

# Called as: tools/equivalence_c0.sh WORK_DIR B0_NETLIST C0_NETLIST THREADS
# Writes WORK_DIR/points.txt, one differing register or output a line, and
# exits 0 when the proof ended with every point decided, else 2.
set -uo pipefail
work_dir=$1
golden=$2
candidate=$3
threads=$4

# The checker refuses paths through links and inputs in its working folder.
mkdir -p "$work_dir"
work=$(realpath "$work_dir")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/points.txt"
mkdir -p "$work/in"
cp "$golden" "$work/in/b0.v"
cp "$candidate" "$work/in/c0.v"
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
quoted_libs=$(printf "'%s', " "${libs[@]}")

# Both netlists hold the same registers and scan chains, so they are paired
# by name. One sweep then lists every point that differs under those pairs,
# and ends with exit 2 (points left) when there are any.
cat > "$work/job.yaml" <<YAML
input_paths: ['in/b0.v', 'in/c0.v']
verilog_design1_top: 'sneffels_odp'
verilog_design2_top: 'sneffels_odp'
liberty_files: [${quoted_libs%, }]
registers: paired
search: points
clock: ['core_clk', 'csr_clk']
ignored_cells: ['TAPCELL_ASAP7_75t_R', 'FILLER_ASAP7_75t_R', 'FILLER_ASAP7_75t_L', 'FILLER_ASAP7_75t_SL', 'FILLERxp5_ASAP7_75t_R', 'FILLERxp5_ASAP7_75t_L', 'FILLERxp5_ASAP7_75t_SL']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml
status=$?
[ $status = 0 ] || [ $status = 2 ] || { echo "the proof ended with exit $status"; exit 2; }

# Points by register instance (or output port), the ':data' suffix dropped.
# Exit 2 is an answer only when every point was decided.
python3 - report.json points.txt $status <<'PYTHON'
import json, re, sys
report = json.load(open(sys.argv[1]))
points = set()
if sys.argv[3] == "2":
    reasons = [reason for reason in report.get("reasons", []) if reason.get("code") == "points-left"]
    if len(reasons) != 1:
        sys.exit(f"no answer: {report.get('why')}")
    detail = reasons[0]["detail"]
    undecided = re.search(r"(\d+) are not decided", detail)
    if not undecided or undecided.group(1) != "0":
        sys.exit(f"no answer: {detail}")
    objects = reasons[0]["objects"]
    if len(objects) != reasons[0]["objects_count"]:
        sys.exit("the list of points was cut short")
    for item in objects:
        kind, point = item.split(" ", 1)
        if kind != "differs":
            sys.exit(f"point not decided: {item}")
        points.add(point.rsplit(":", 1)[0])
open(sys.argv[2], "w").write("".join(point + "\n" for point in sorted(points)))
print(f"every point decided, {len(points)} differ (listed in points.txt)" if points else "equivalent, no point differs")
PYTHON
