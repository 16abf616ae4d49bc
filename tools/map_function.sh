#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# map_function.sh : gatesyn mapping of a patch function onto spare kinds
# ----------------------------------------------------------------------------
# usage: tools/map_function.sh VERILOG TOP LIBERTY OUT

set -euo pipefail
gatesyn --top "$2" --lib "$3" --threads 1 -o "$4" "$1" > "$4.log" 2>&1 || { tail -20 "$4.log" >&2; exit 1; }
