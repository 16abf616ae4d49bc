#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equivalence.sh : eqcheck of a netlist against the RTL
# ----------------------------------------------------------------------------
# usage: tools/equivalence.sh NETLIST STAGES_DIR OUT_DIR ENGINES THREADS
# eqcheck refuses paths through links and inputs in its working folder, so the
# job runs in the real OUT_DIR with its inputs one folder below.

set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
mkdir -p "$3"
out=$(realpath "$3")
engines="$4"
threads="$5"
root=$(pwd)

rm -rf "${out}/in" "${out}/out"
mkdir -p "${out}/in" "${out}/out"

# Libraries: the slow cells and the macros, as synthesis read them
libraries=$(tclsh <<EOF
source ${root}/flow/settings.tcl
puts [join [concat \$slow_cell_libs \$macro_libs] " "]
EOF
)
lib_flags=()
lib_list=""
for lib in ${libraries}; do
  lib_flags+=(--lib "${lib}")
  lib_list="${lib_list}${lib_list:+, }'${lib}'"
done

# Reference from the RTL of design.json
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
gatesyn ref --top karst_scr -G "ENGINES=${engines}" "${lib_flags[@]}" \
  -o "${out}/in/ref.v" --findings "${out}/in/findings.txt" ${rtl} > "${out}/ref.log" 2>&1

cp "${netlist}" "${out}/in/net.v"
cp -r "${stages}" "${out}/in/stages"

cat > "${out}/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'karst_scr'
verilog_design2_top: 'karst_scr'
liberty_files: [${lib_list}]
mode: replace
reset: {rst_core_n: 0, rst_mc_n: 0}
reset_cycles: 8
golden_x: free
unset_registers: chosen_after_reset
coarse_cells: true
clock: ['clk_core', 'clk_mc']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${threads}
budget_wall_s: ${EQUIVALENCE_BUDGET:-3600}
report_json: out/report.json
log_file: out/eqcheck.log
EOF

cd "${out}"
status=0
eqcheck --config job.yaml > out/run.txt 2>&1 || status=$?
grep -E "Verdict" out/run.txt || tail -5 out/run.txt
exit "${status}"
