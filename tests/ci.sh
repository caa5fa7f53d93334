#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh    Landing checks, one line of verdict each
# ----------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
names=()

check() {
  local name=$1
  shift
  echo "==== $name"
  if "$@" >"build/ci/$name.log" 2>&1; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (log build/ci/$name.log)"
    tail -n 40 "build/ci/$name.log"
    failed=$((failed + 1))
    names+=("$name")
  fi
}

# Function: lock, design and bench, then mutants
check function signoff run signoff/prfe.toml --only lock,design,bench --out build/ci/function
check mutants signoff run signoff/prfe.toml --only mutants,coverage --out build/ci/mutants

# Unit benches and review cases; a failing case needs its row in signoff/pending
check units make -j4 -f tests/units.mk unit-check UNIT_DIR=build/ci/units
check pending-broken make -f tests/units.mk pending-check-broken UNIT_DIR=build/ci/units

# The REFUSED case on its own bench, against its generator
check refused make refused-data refused-bench REFUSED_DIR=build/ci/refused

# The case bench's cases at both filter lengths
check cases make -f tests/bench.mk bench-cases BENCH_DIR=build/ci/bench

# Case eos_locked must fail on a copy with the line write's enable stuck at 1
check line-mutant make -f tests/bench.mk bench-line-mutant BENCH_DIR=build/ci/bench

# Flow through global placement
check flow make place
check equivalence make equivalence
check early signoff run signoff/prfe.toml --early build/prfe/place.def --out build/ci/early
check floorplan make check-floorplan

# Compact derivative through global placement, its floorplan targets, a
# floorplan on release 2.1's core that must fail them, and its pins
check compact-flow make VARIANT=compact place
check compact-floorplan make VARIANT=compact check-floorplan
check compact-floorplan-broken make VARIANT=compact check-floorplan-broken
check compact-pins make VARIANT=compact check-pin-plan "PIN_PLAN_VIEW=--def build/prfe_compact/place.def"
check compact-early signoff run signoff/prfe_compact.toml --early build/prfe_compact/place.def --out build/ci/early_compact

echo "CI: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
