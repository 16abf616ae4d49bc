#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh : whole sign-off run and the project's own checks
# ----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
threads="${SIGNOFF_THREADS:-8}"
jobs="${SIGNOFF_JOBS:-4}"
out="${SIGNOFF_OUT:-build/signoff/full}"
mkdir -p build/signoff_checks
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="build/signoff_checks/${name}.log"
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

# Layout from the committed sources, then the project's own checks
step layout make -j1 THREADS="${threads}" all
step floorplan_check make check-floorplan
step spares make check-spares
step flow_reports make check-flow-reports
step figures make THREADS="${threads}" check-figures
step scan_shift make THREADS="${threads}" check-scan-shift
step reset_x make check-reset-x
step equivalence make THREADS="${threads}" equivalence
step equivalence_layout make THREADS="${threads}" equivalence-layout

# Hand-off views, which the rebuilt check compares with the committed ones
step views make THREADS="${threads}" views
step check_views make THREADS="${threads}" check-views

# Every check of the sign-off command, both modes; SIGNOFF_RELEASE=1 makes it
# the release run, at which nothing may be open
step signoff signoff run "${SIGNOFF_CONFIG:-signoff/karst_scr_metal.toml}" -j "${jobs}" --out "${out}" \
  ${SIGNOFF_RECORD:+--record} ${SIGNOFF_RELEASE:+--release}
grep -E "^(PASS|FAIL|OPEN|N/A|ERROR)|^SIGNOFF" "build/signoff_checks/signoff.log" || true

echo
if [ "${failed}" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
