#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD="${BUILD:-build}"
LOGS="$BUILD/ci"
mkdir -p "$LOGS"
passed=0
failed=0
failures=""

# Run one step and record its result
step() {
  local name="$1"
  shift
  local start
  start=$(date +%s)
  echo "ci: $name: started"
  if "$@" >"$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name: FAILED in $(( $(date +%s) - start )) s, last lines of $LOGS/$name.log:"
    tail -n 30 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# Flow through global placement and scan stitching, with the constraint, macro, supply, floorplan and scan checks,
# then signoff --early on the placed database. It runs beside the other steps and reports at the end.
flow_steps() {
  passed=0 failed=0 failures=""
  step flow make ci-flow BUILD="$BUILD" THREADS="${THREADS:-8}"
  step floorplan-check-bad make check-floorplan-bad BUILD="$BUILD" FLOORPLAN_DB="$BUILD/adrastea_sre/3_4_scan_stitch.odb"
  step signoff-early signoff run signoff/adrastea_sre.toml --early "$BUILD/adrastea_sre/3_4_scan_stitch.odb" \
    --out "$BUILD/signoff/ci-early"
  echo "$passed $failed $failures" > "$LOGS/flow.result"
}
flow_steps > "$LOGS/flow_steps.log" 2>&1 &
flow_pid=$!

# The fix revision's patched sources first, then its model tests and bench beside the other steps, and apart from
# them its new cases failing on the base revision's RTL. The fix revision's mutants and coverage repeat the base's on
# RTL that differs in two lines and take most of an hour, so they run in its full sign-off under make signoff.
step fix-src make fix-src BUILD="$BUILD"
fix_steps() {
  passed=0 failed=0 failures=""
  step fix-model-tests python3 -m pytest -q "$BUILD/adrastea_sre_fix/src/model/tests"
  step signoff-fix-bench signoff run signoff/adrastea_sre_fix.toml --only lock,design,bench \
    -j 4 --out "$BUILD/signoff/ci-fix-bench"
  echo "$passed $failed $failures" > "$LOGS/fix.result"
}
fix_steps > "$LOGS/fix_steps.log" 2>&1 &
fix_pid=$!
fix_base_steps() {
  passed=0 failed=0 failures=""
  step fix-bench-base make fix-bench-base BUILD="$BUILD"
  echo "$passed $failed $failures" > "$LOGS/fix_base.result"
}
fix_base_steps > "$LOGS/fix_base_steps.log" 2>&1 &
fix_base_pid=$!

# Reference model and unit tests
step model-tests python3 -m pytest -q model/tests
step unit make -f tests/unit/unit.mk unit BUILD="$BUILD"
step unit_request make -f tests/unit_request/unit_request.mk unit_request BUILD="$BUILD"
step unit_return make -f tests/unit_return/unit_return.mk unit_return BUILD="$BUILD"
step unit_top make -f tests/unit_top/unit_top.mk unit_top BUILD="$BUILD"

# Sign-off of the sources: lock, design, bench, mutants and coverage
step signoff-function signoff run signoff/adrastea_sre.toml --only lock,design,bench,mutants,coverage \
  --out "$BUILD/signoff/ci-function"


# Collect the steps that ran beside
for group in flow fix fix_base; do
  pid_name=${group}_pid
  wait "${!pid_name}"
  cat "$LOGS/${group}_steps.log"
  if [ -f "$LOGS/$group.result" ]; then
    read -r group_passed group_failed group_failures < "$LOGS/$group.result"
    passed=$((passed + group_passed))
    failed=$((failed + group_failed))
    failures="$failures ${group_failures:-}"
  else
    failed=$((failed + 1))
    failures="$failures $group-steps"
    echo "ci: the $group steps ended without a result"
  fi
done

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
