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
tools_dir=$(dirname "$(realpath "$0")")

# The checker refuses paths through links and inputs in its working folder.
mkdir -p "$work_dir"
work=$(realpath "$work_dir")
rm -rf "$work/in" "$work/words" "$work/report.json" "$work/report_free.json"
mkdir -p "$work/in" "$work/words"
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
quoted_libs=$(printf "'%s', " "${libs[@]}")

# ----------------------------------------------------------------------------
# Word-level reference with the netlist's flip-flops
# ----------------------------------------------------------------------------

# The synthesis script runs again with its own settings and also writes the
# design as read, in word cells, around flip-flop cells named as in the
# netlist. Registers then pair by name and polarity with no guess. Its
# register record must match that of the flow's synthesis, or the names
# would not belong to this netlist.
cat > "$work/words/synth_words.tcl" <<TCL
rename synthesize synthesize_netlist
proc synthesize {args} { synthesize_netlist {*}\$args -words $work/words/words.v }
rename set_thread_count set_thread_count_script
proc set_thread_count {count} { set_thread_count_script $threads }
set argv [list $work/words $depth $(realpath "$file_list") $tools_dir/../constraints/func.sdc]
source $tools_dir/synth.tcl
TCL
gatesyn "$work/words/synth_words.tcl" > "$work/words/synth.log" 2>&1 \
  || { tail -20 "$work/words/synth.log"; exit 1; }
if ! cmp -s <(grep -v '^#' "$work/words/synth_stages/ladder.txt") <(grep -v '^#' "$stages/ladder.txt"); then
  echo "the register record of the reference run differs from that of the flow's synthesis"
  exit 1
fi

# Scan outputs become inner wires in both, since the RTL ties them low.
python3 - "$work/words/words.v" "$work/in/words.v" "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re, sys
for source, copy in zip(sys.argv[1::2], sys.argv[2::2]):
    text = open(source).read()
    text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
    text = re.sub(r"\boutput\s+\[15:0\]\s+scan_out\s*;", "", text, count=1)
    text = re.sub(r"\bwire\s+\[15:0\]\s+scan_out\s*;", "", text, count=1)
    text = re.sub(r"(\bmodule\s+sneffels_odp\s*\([^;]*\)\s*;)", r"\1\n  wire [15:0] scan_out;", text, count=1)
    open(copy, "w").write(text)
PYTHON

# ----------------------------------------------------------------------------
# Proof with registers paired
# ----------------------------------------------------------------------------

cat > "$work/job.yaml" <<YAML
input_paths:
  - 'in/words.v'
  - 'in/netlist.v'
verilog_design1_top: 'sneffels_odp'
verilog_design2_top: 'sneffels_odp'
liberty_files: [${quoted_libs%, }]
registers: paired
controls: plain
golden_x: free
coarse_cells: words
clock: ['core_clk', 'csr_clk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
hints: ['in/stages']
threads: $threads
budget_wall_s: 480
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml
cd - > /dev/null

# ----------------------------------------------------------------------------
# Proof against the plain reference, registers free
# ----------------------------------------------------------------------------

# The word-level reference takes the bits that synthesis removed as unread on
# trust. This second proof reads the RTL without synthesis, so a removed bit
# that something does read would show here.
mapfile -t sources < "$file_list"
gatesyn ref --top sneffels_odp -G TRACKER_DEPTH="$depth" "${lib_args[@]}" \
  --remove-port scan_out --findings "$work/in/findings.txt" --threads "$threads" \
  -o "$work/in/reference.v" "${sources[@]}"

cat > "$work/job_free.yaml" <<YAML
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
budget_wall_s: 300
report_json: 'report_free.json'
log_file: 'eqcheck_free.log'
YAML

cd "$work"
eqcheck --config job_free.yaml
