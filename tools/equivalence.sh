#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equivalence.sh : eqcheck of a netlist against the RTL
# ----------------------------------------------------------------------------
# usage: tools/equivalence.sh NETLIST STAGES_DIR OUT_DIR ENGINES THREADS [PORT..]
# Each PORT is an output that the netlist drives from its scan chains. It is
# taken off both references and off the copy of the netlist, and scan_en is
# held low. eqcheck refuses paths through links and inputs in its working
# folder, so the jobs run in the real OUT_DIR with their inputs one folder
# below.

set -euo pipefail

# A step that fails before the jobs must not read as a difference (exit 1)
trap 'echo "equivalence: setup failed" >&2; exit 5' ERR

netlist=$(realpath "$1")
stages=$(realpath "$2")
mkdir -p "$3"
out=$(realpath "$3")
engines="$4"
threads="$5"
shift 5
scan_ports=("$@")
root=$(pwd)
edit="${root}/tools/equivalence_edit.py"

rm -rf "${out}/in" "${out}/out" "${out}/out_paired"
mkdir -p "${out}/in" "${out}/out" "${out}/out_paired"

# Libraries: the slow cells and the macros, as synthesis read them
libraries=$(tclsh <<EOF
source ${root}/flow/settings.tcl
puts [join [concat \$slow_cell_libs \$macro_libs] " "]
EOF
)
spare_prefix=$(tclsh <<EOF
source ${root}/flow/settings.tcl
puts \$spare_prefix
EOF
)
spare_used=$(tclsh <<EOF
source ${root}/flow/settings.tcl
puts [join \$spare_used " "]
EOF
)
lib_flags=()
lib_list=""
for lib in ${libraries}; do
  lib_flags+=(--lib "${lib}")
  lib_list="${lib_list}${lib_list:+, }'${lib}'"
done

# Reference from the RTL of design.json
remove_flags=()
for port in "${scan_ports[@]}"; do
  remove_flags+=(--remove-port "${port}")
done
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
gatesyn ref --top karst_scr -G "ENGINES=${engines}" "${lib_flags[@]}" "${remove_flags[@]}" \
  -o "${out}/in/ref.v" --findings "${out}/in/findings.txt" ${rtl} > "${out}/ref.log" 2>&1

# Netlist copy, scan outputs turned into plain wires
python3 "${edit}" ports "${netlist}" "${out}/in/net.v" "${scan_ports[@]}"
cp -r "${stages}" "${out}/in/stages"

# Paired reference: the mapped stage of synthesis, whose flip-flops take the
# cells and names that the register record gives them in the netlist. With
# the stage's own word-level flip-flops the pairs differ in polarity, and
# under polarity: either eqcheck leaves every difference open (exit 2).
python3 "${edit}" pair "${stages}/mapped.v" "${stages}/ladder.txt" "${netlist}" "${out}/in/stage.v"
python3 "${edit}" ports "${out}/in/stage.v" "${out}/in/paired.v" "${scan_ports[@]}"
rm "${out}/in/stage.v"

# =============================================================================
# Jobs
# =============================================================================

# Register by register against the stage. The stage already holds the values
# that synthesis chose for the x of the RTL, so no x is left to excuse, and a
# wrong gate shows at the data pin of its register without a search from reset.
cat > "${out}/paired.yaml" <<EOF
input_paths:
  - ['in/paired.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'karst_scr'
verilog_design2_top: 'karst_scr'
liberty_files: [${lib_list}]
registers: paired
coarse_cells: true
clock: ['clk_core', 'clk_mc']
control_rule: off
constants: {scan_en: 0}
threads: ${threads}
budget_wall_s: ${EQUIVALENCE_BUDGET:-1200}
budget_rss_gb: ${EQUIVALENCE_MEMORY_GB:-16}
report_json: out_paired/report.json
log_file: out_paired/eqcheck.log
EOF

# The reference holds x where the response queue (80 entries) and the return
# tag queue of the memory port (72 entries) are read past their ends, as the
# findings list. Under golden_x: free the netlist would have to match every
# value of those x, which no netlist can, and the search runs out of time.
# Synthesis is free to pick any value there, so the check lets any pass.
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
golden_x: dont_care
coarse_cells: true
clock: ['clk_core', 'clk_mc']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${threads}
budget_wall_s: ${EQUIVALENCE_BUDGET:-1200}
budget_rss_gb: ${EQUIVALENCE_MEMORY_GB:-16}
report_json: out/report.json
log_file: out/eqcheck.log
EOF

# =============================================================================
# Runs
# =============================================================================

trap - ERR
cd "${out}"
paired=0
eqcheck --config paired.yaml > out_paired/run.txt 2>&1 || paired=$?
echo "paired with the stage: $(grep -o 'Verdict: .*' out_paired/run.txt || tail -1 out_paired/run.txt)"

# Spare cells stay in the netlist that is proved. Their inputs are tied and
# their outputs open, so no compare point (output, register input or macro
# pin) depends on them, and the paired job leaves their flip-flops unpaired.
# A pass counts only when the unpaired flip-flops are exactly the free spare
# flops of the netlist (those that no fix has taken, spare_used) and the
# stage has none; the RTL job takes them as free registers that nothing reads.
if [ "${paired}" -eq 0 ]; then
  python3 - out_paired/report.json "${netlist}" "${spare_prefix}" "${spare_used}" <<'EOF' || paired=2
import json, re, sys
report, netlist, prefix, used = sys.argv[1:]
golden, candidate = json.load(open(report))["registers"]["unpaired"]
pattern = re.compile(r"^\s*(?:SDF|DFF)\w*\s+\\?(" + re.escape(prefix) + r"\S*)", re.M)
spares = len(set(pattern.findall(open(netlist).read())) - set(used.split()))
print(f"spare flops: {spares} free in the netlist, {candidate} registers of the netlist and {golden} of the stage unpaired")
if golden != 0 or candidate != spares:
    print("equivalence: the unpaired registers are not the spare flops, so the pass does not cover the netlist")
    sys.exit(1)
EOF
fi

# A difference found register by register decides the run. The free search
# from reset would only spend its budget on it.
if [ "${paired}" -eq 1 ]; then
  exit 1
fi

free=0
eqcheck --config job.yaml > out/run.txt 2>&1 || free=$?
echo "against the RTL: $(grep -o 'Verdict: .*' out/run.txt || tail -1 out/run.txt)"

# A difference counts before a job that stayed open
if [ "${free}" -eq 1 ]; then
  exit 1
elif [ "${paired}" -ne 0 ]; then
  exit "${paired}"
fi
exit "${free}"
