#!/bin/bash
# Runs the CI steps in order, keeps going past a failure, and ends with one summary line.
set -u
cores=${NUM_CORES:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name ($(( $(date +%s) - start )) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/      /'
  fi
}

# FUNCTION
# Release 1.5, the release under work: its RTL and bench are release 1.0's with the release patches
# applied, and its design file, bench, mutants and coverage are judged on its own configuration. The
# bench also runs in four states, and each new check fails on the RTL without its mend.
step sources make release-sources RELEASE=1.5
step function signoff run signoff/trg15.toml --only lock,design,bench --out build/signoff/ci-function -j "$cores"
step bench-four-state make bench15-four-state RELEASE=1.5
step bench-release make bench15-release RELEASE=1.5
step bench-fill make bench15-fill RELEASE=1.5
if grep -q '^mutants' signoff/ci_checks.txt 2>/dev/null; then
  step mutants signoff run signoff/trg15.toml --only mutants --out build/signoff/ci-mutants -j "$cores"
fi
if grep -q '^coverage' signoff/ci_checks.txt 2>/dev/null; then
  step coverage signoff run signoff/trg15.toml --only coverage --out build/signoff/ci-coverage -j "$cores"
fi

# FLOW THROUGH GLOBAL PLACEMENT
# Release 1.5 is placed, with the floorplan and scan targets, the grid and target scripts' own cases,
# and the sign-off's early checks on the placed DEF.
if grep -q '^flow' signoff/ci_checks.txt 2>/dev/null; then
  step flow make ci-flow RELEASE=1.5 NUM_CORES="$cores"
  step early make early RELEASE=1.5 NUM_CORES="$cores"
fi

# EQUIVALENCE OF THE PLACED NETLIST
# The netlist placed above, unit by unit, pinned at four threads.
if grep -q '^equivalence' signoff/ci_checks.txt 2>/dev/null; then
  step equivalence make equivalence RELEASE=1.5 NUM_CORES=4
  step equivalence-test make equivalence-test RELEASE=1.5 NUM_CORES=4
fi

# OWN SCRIPTS ON BAD INPUTS
step script-selftests make netsim-selftest check-targets-test same-lef-test power-groups-test

echo "CI: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
