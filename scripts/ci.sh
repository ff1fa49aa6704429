#!/usr/bin/env bash
# Landing checks of both levels side by side, then the checks that the levels share. Every step
# runs; the last line counts them. CI_FUNCTION_LEVELS names the levels whose bench also runs the
# mutants and coverage.
set -u
cd "$(dirname "$0")/.."

LEVELS="unst_bpu_1g unst_bpu_t8"
CI_FUNCTION_LEVELS=${CI_FUNCTION_LEVELS:-unst_bpu_1g unst_bpu_t8}
CI_DIR=build/ci
rm -rf "$CI_DIR"
mkdir -p "$CI_DIR"
started=$(date +%s)

# One line a step in results.txt, which the level runs share
step() {
  local name=$1
  shift
  local begun=$(date +%s)
  if "$@" > "$CI_DIR/$name.log" 2>&1; then
    echo "PASS $name $(( $(date +%s) - begun )) s" >> "$CI_DIR/results.txt"
  else
    echo "FAIL $name $(( $(date +%s) - begun )) s" >> "$CI_DIR/results.txt"
  fi
}

build_of() {
  make --no-print-directory -s LEVEL=$1 print_build
}

# Each level from its design description to the placed layout
level_steps() {
  local level=$1
  local build
  build=$(build_of "$level") || { echo "FAIL $level build folder 0 s" >> "$CI_DIR/results.txt"; return; }
  local checks=lock,design,bench
  case " $CI_FUNCTION_LEVELS " in *" $level "*) checks=$checks,mutants,coverage;; esac
  step "$level.signoff_function" signoff run "signoff/$level.toml" --only "$checks" --out "$CI_DIR/$level/function" -j 4
  step "$level.layout" make LEVEL="$level" layout_place
  step "$level.equivalence" make LEVEL="$level" equivalence EQUIVALENCE_NETLIST="$build/pnr/detail_place.v"
  step "$level.signoff_early" signoff run "signoff/$level.toml" --early "$build/pnr/detail_place.def" --out "$CI_DIR/$level/early" -j 4
  step "$level.floorplan_check" make LEVEL="$level" floorplan_check FLOORPLAN_CHECK_STAGE=detail_place
  step "$level.own_checks" make -k LEVEL="$level" checks
  step "$level.check_failures" make LEVEL="$level" check_failures
}

for level in $LEVELS; do
  level_steps "$level" &
done
wait

# Checks that the levels share: the derivative's design description, the clock gate checks of the
# ten-table RTL against 2.0's, and the documents
step level_design make level_design_check
step enable_assertions make enable_assertions
step enable_failures make enable_failures
step equal_loads_short make equal_loads_short
step equal_loads_failures make equal_loads_failures
step documents make docs

while read -r verdict name seconds unit; do
  echo "$verdict $name ($seconds $unit)"
  if [ "$verdict" = FAIL ]; then
    tail -25 "$CI_DIR/$name.log"
  fi
done < "$CI_DIR/results.txt"
grep -h "^SIGNOFF" "$CI_DIR"/*.signoff_*.log 2>/dev/null || true
passed=$(grep -c "^PASS" "$CI_DIR/results.txt")
failed=$(grep -c "^FAIL" "$CI_DIR/results.txt")
echo "mutants and coverage ran for: $CI_FUNCTION_LEVELS"
echo "$passed passed, $failed failed, in $(( $(date +%s) - started )) s"
[ "$failed" -eq 0 ]
