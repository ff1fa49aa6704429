#!/usr/bin/env bash
# Landing checks: bench, mutants and coverage, layout through placement, equivalence, early
# sign-off, the floorplan check and the own checks. Every step runs; the last line counts them.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name"
    tail -25 "build/ci/$name.log"
  fi
}

step signoff_function signoff run signoff/unst_bpu_1g.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci/function -j 4
step layout make layout_place
step equivalence make equivalence EQUIVALENCE_NETLIST=build/pnr/detail_place.v
step signoff_early signoff run signoff/unst_bpu_1g.toml --early build/pnr/detail_place.def --out build/signoff_ci/early -j 4
step floorplan_check make floorplan_check FLOORPLAN_CHECK_STAGE=detail_place
step own_checks make -k checks
step check_failures make check_failures
step enable_assertions make enable_assertions
step enable_failures make enable_failures
step equal_loads_short make equal_loads_short
step equal_loads_failures make equal_loads_failures
step documents make docs

grep -h "^SIGNOFF" build/ci/signoff_function.log build/ci/signoff_early.log 2>/dev/null || true
if [ "$failed" -ne 0 ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
