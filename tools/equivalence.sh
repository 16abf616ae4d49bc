#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# equivalence.sh : eqcheck of a netlist against the RTL
# ----------------------------------------------------------------------------
# usage: tools/equivalence.sh NETLIST STAGES_DIR OUT_DIR ENGINES THREADS [PORT..]
# Each PORT is an output that the netlist drives from its scan chains. It is
# taken off the reference and off the copy of the netlist, and scan_en is held
# low. eqcheck refuses paths through links and inputs in its working folder,
# so the job runs in the real OUT_DIR with its inputs one folder below.

set -euo pipefail

netlist=$(realpath "$1")
stages=$(realpath "$2")
mkdir -p "$3"
out=$(realpath "$3")
engines="$4"
threads="$5"
shift 5
scan_ports=("$@")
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
remove_flags=()
for port in "${scan_ports[@]}"; do
  remove_flags+=(--remove-port "${port}")
done
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
gatesyn ref --top karst_scr -G "ENGINES=${engines}" "${lib_flags[@]}" "${remove_flags[@]}" \
  -o "${out}/in/ref.v" --findings "${out}/in/findings.txt" ${rtl} > "${out}/ref.log" 2>&1

# Netlist copy, scan outputs turned into plain wires
python3 - "${netlist}" "${out}/in/net.v" "${scan_ports[@]}" <<'EOF'
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
header_end = text.index(");")
header = text[:header_end]
for port in ports:
    header, count = re.subn(r",\s*" + re.escape(port) + r"\b", "", header)
    if count != 1:
        sys.exit(f"port {port} not in the header of {source}")
text = header + text[header_end:]
for port in ports:
    pattern = r"^(\s*)output(\s*\[[^\]]+\])?\s+" + re.escape(port) + r"\s*;"
    text, count = re.subn(pattern, r"\1wire\2 " + port + ";", text, flags=re.M)
    if count != 1:
        sys.exit(f"port {port} not declared in {source}")
open(target, "w").write(text)
EOF
cp -r "${stages}" "${out}/in/stages"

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

cd "${out}"
status=0
eqcheck --config job.yaml > out/run.txt 2>&1 || status=$?
grep -E "Verdict" out/run.txt || tail -5 out/run.txt
exit "${status}"
