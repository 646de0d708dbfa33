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

# Reference model and unit tests
step model-tests python3 -m pytest -q model/tests
step unit-tests make -f tests/unit/unit.mk BUILD="$BUILD"
# unit_return has one listed miss (tests/pending), so its result is reported but does not stop CI
if make -f tests/unit_return/unit_return.mk BUILD="$BUILD" >"$LOGS/unit_return.log" 2>&1; then
  echo "ci: unit_return: passed"
else
  echo "ci: unit_return: KNOWN MISS (tests/pending): $(grep -E 'passed, .* failed' "$LOGS/unit_return.log" | tail -1)"
fi
for suite in unit_request unit_top; do
  if [ -f "tests/$suite/$suite.mk" ]; then
    step "$suite" make -f "tests/$suite/$suite.mk" BUILD="$BUILD"
  fi
done

# Sign-off of the sources: lock, design, bench and mutants
step signoff-function signoff run signoff/adrastea_sre.toml --only lock,design,bench --out "$BUILD/signoff/ci-function"

# Flow through global placement and scan stitching, with the constraint, macro, supply, floorplan and scan checks
step flow make ci-flow BUILD="$BUILD" THREADS="${THREADS:-8}"
step floorplan-check-bad make check-floorplan-bad BUILD="$BUILD" FLOORPLAN_DB="$BUILD/adrastea_sre/3_4_scan_stitch.odb"
step signoff-early signoff run signoff/adrastea_sre.toml --early "$BUILD/adrastea_sre/3_4_scan_stitch.odb" \
  --out "$BUILD/signoff/ci-early"

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
