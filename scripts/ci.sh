#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh : landing checks, from the sources to the placed layout
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
threads="${CI_THREADS:-8}"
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

# Sources, bench and mutants
step signoff_function signoff run signoff/karst_scr.toml -j "${threads}" \
  --only "${CI_FUNCTION_CHECKS:-lock,design,bench}" --out build/signoff/ci_function

# Layout at full size
step flow make -j1 THREADS="${threads}" ci-flow
step floorplan_check make check-floorplan
step signoff_early signoff run signoff/karst_scr.toml -j "${threads}" \
  --early "$(make -s print-ci-def)" --out build/signoff/ci_early
step flow_reports make check-flow-reports

# Equivalence of the synthesized netlist. An unproved result stays a failure
# unless signoff/pending lists it under the key "equivalence" with its figure.
if grep -q "^equivalence " signoff/pending; then
  if make THREADS="${threads}" EQUIVALENCE_BUDGET="${CI_EQUIVALENCE_BUDGET:-1200}" equivalence > build/ci/equivalence.log 2>&1; then
    failed=$((failed + 1))
    failures+=("equivalence")
    echo "--- equivalence proved, but signoff/pending still lists it: remove the row"
  else
    echo "--- equivalence open, as signoff/pending lists: $(grep "^equivalence " signoff/pending | cut -c13-)"
    tail -n 3 build/ci/equivalence.log
  fi
else
  step equivalence make THREADS="${threads}" equivalence
fi

echo
if [ "${failed}" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
