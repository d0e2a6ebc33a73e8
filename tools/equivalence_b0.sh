#!/bin/bash
# ============================================================================
# equivalence_b0.sh : B0 final netlist against the A0 final netlist
# ============================================================================

# Called as: tools/equivalence_b0.sh WORK_DIR A0_NETLIST B0_NETLIST THREADS
set -euo pipefail
work_dir=$1
golden=$2
candidate=$3
threads=$4

# The checker refuses paths through links and inputs in its working folder.
mkdir -p "$work_dir"
work=$(realpath "$work_dir")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cp "$golden" "$work/in/a0.v"
cp "$candidate" "$work/in/b0.v"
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

# Both netlists hold the same registers, scan chains included, so they are
# paired one to one and compared in every mode, with no input held.
cat > "$work/job.yaml" <<YAML
input_paths: ['in/a0.v', 'in/b0.v']
verilog_design1_top: 'sneffels_odp'
verilog_design2_top: 'sneffels_odp'
liberty_files: [${quoted_libs%, }]
registers: paired
clock: ['core_clk', 'csr_clk']
ignored_cells: ['TAPCELL_ASAP7_75t_R', 'FILLER_ASAP7_75t_R', 'FILLER_ASAP7_75t_L', 'FILLER_ASAP7_75t_SL', 'FILLERxp5_ASAP7_75t_R', 'FILLERxp5_ASAP7_75t_L', 'FILLERxp5_ASAP7_75t_SL']
threads: $threads
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
eqcheck --config job.yaml
