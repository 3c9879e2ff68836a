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
step function signoff run signoff/trg.toml --only lock,design,bench --out build/signoff/ci-function -j "$cores"
step bench-four-state make bench-four-state
if grep -q '^mutants' signoff/ci_checks.txt 2>/dev/null; then
  step mutants signoff run signoff/trg.toml --only mutants --out build/signoff/ci-mutants -j "$cores"
fi
if grep -q '^coverage' signoff/ci_checks.txt 2>/dev/null; then
  step coverage signoff run signoff/trg.toml --only coverage --out build/signoff/ci-coverage -j "$cores"
fi

# RELEASES 1.3 AND 1.4
# Release 1.3's memory gates apply after release 1.1's patches, and release 1.4's timer patches after
# them. Release 1.4's design file and bench pass on its RTL, which holds release 1.3's, and its replay
# run fails on release 1.3's RTL.
step sources-1.3 make release-sources RELEASE=1.3
step sources-1.4 make release-sources RELEASE=1.4
step function-1.4 signoff run signoff/trg14.toml --only design,bench --out build/signoff/ci-function-14 -j "$cores"
step bench14-release make bench14-release RELEASE=1.4

# FLOW THROUGH GLOBAL PLACEMENT
# Release 1.3, the release under work, is placed. Release 1.0's database is frozen, and make signoff
# rebuilds it.
if grep -q '^flow' signoff/ci_checks.txt 2>/dev/null; then
  step flow make ci-flow RELEASE=1.3 NUM_CORES="$cores"
  step early make early RELEASE=1.3 NUM_CORES="$cores"
fi

# EQUIVALENCE OF THE PLACED NETLIST
# Release 1.3's placed netlist, the one placed above, unit by unit. Pinned at four threads, the count
# at which its run time was measured.
if grep -q '^equivalence' signoff/ci_checks.txt 2>/dev/null; then
  step equivalence make equivalence RELEASE=1.3 NUM_CORES=4
  step equivalence-test make equivalence-test RELEASE=1.3 NUM_CORES=4
fi

# RELEASE 1.1
# The patches apply to a clean copy of release 1.0's RTL and bench. The bench passes on the patched RTL,
# and its replay run, which holds the new checks, fails on release 1.0's RTL.
step eco-patch make eco-src
step eco-function signoff run signoff/trg_eco.toml --only design,bench --out build/signoff/ci-eco-function -j "$cores"
step eco-bench-four-state make eco-bench-four-state
step eco-bench-release make eco-bench-release

# OWN SCRIPTS ON BAD INPUTS
step script-selftests make netsim-selftest check-targets-test same-lef-test power-groups-test

echo "CI: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
