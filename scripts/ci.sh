#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : landing checks, from the sources to the routed layout
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
threads="${CI_THREADS:-8}"
function_jobs="${CI_FUNCTION_JOBS:-4}"
mkdir -p build/ci
passed=0
failed=0
failures=()

# One step: name, then the command
step() {
  local name="$1"
  shift
  local log="build/ci/${name}.log"
  local start=$SECONDS
  echo "=== ${name}: $*"
  if "$@" >"${log}" 2>&1; then
    passed=$((passed + 1))
    echo "--- ${name} passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("${name}")
    echo "--- ${name} FAILED in $((SECONDS - start)) s, last lines of ${log}:"
    tail -n 25 "${log}"
  fi
}

step tools make tools-present
step reset_x make check-reset-x

# Sources, bench, mutants and coverage run beside the layout, on their own
# share of the cores; their result is read once the layout is done.
function_log=build/ci/signoff_function.log
function_start=$SECONDS
echo "=== signoff_function (beside the layout)"
signoff run signoff/karst_scr.toml -j "${function_jobs}" \
  --only "${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}" --out build/signoff/ci_function \
  > "${function_log}" 2>&1 &
function_pid=$!

# Layout at full size, through the last repair on the routed database
step flow make -j1 THREADS="${threads}" ci-flow

# The project's faults need the layout's netlist for their clean run, so they
# start once it is built, beside the checks below.
faults_log=build/ci/signoff_faults.log
faults_start=$SECONDS
echo "=== signoff_faults (beside the checks)"
signoff run signoff/karst_scr.toml -j 2 --only faults --out build/signoff/ci_faults \
  > "${faults_log}" 2>&1 &
faults_pid=$!
step floorplan_check make check-floorplan
step spares make check-spares check-spares-bad
step flow_reports make check-flow-reports
step figures make THREADS="${threads}" check-figures
step scan_shift make THREADS="${threads}" check-scan-shift
step signoff_early signoff run signoff/karst_scr.toml -j "${threads}" \
  --early "$(make -s print-ci-def)" --out build/signoff/ci_early

if wait "${function_pid}"; then
  passed=$((passed + 1))
  echo "--- signoff_function passed in $((SECONDS - function_start)) s"
else
  failed=$((failed + 1))
  failures+=("signoff_function")
  echo "--- signoff_function FAILED in $((SECONDS - function_start)) s, last lines of ${function_log}:"
  tail -n 25 "${function_log}"
fi

if wait "${faults_pid}"; then
  passed=$((passed + 1))
  echo "--- signoff_faults passed in $((SECONDS - faults_start)) s"
else
  failed=$((failed + 1))
  failures+=("signoff_faults")
  echo "--- signoff_faults FAILED in $((SECONDS - faults_start)) s, last lines of ${faults_log}:"
  tail -n 25 "${faults_log}"
fi

# Equivalence of the synthesized and the final netlist with the RTL
step equivalence make THREADS="${threads}" equivalence
step equivalence_layout make THREADS="${threads}" equivalence-layout
step equivalence_faults make THREADS="${threads}" equivalence-bad equivalence-bad-nand equivalence-bad-scan

# Hand-off views and their timing models against the layout
step views make THREADS="${threads}" views
step check_views make THREADS="${threads}" check-views

echo
if [ "${failed}" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
