#!/bin/bash
# Checks of every landing: each step runs, and the last line counts the steps that passed.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS  $name ($((SECONDS - started)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL  $name ($((SECONDS - started)) s)"
    tail -40 "build/ci/$name.log"
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

# A signoff run passes here only with the verdict that its scope allows.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.out" 2>&1
  local status=$?
  cat "$log.out"
  [ $status -eq 0 ] && grep -q "^SIGNOFF PARTIAL" "$log.out"
}

step model make model
step proof make proof
step function signoff_step build/ci/function signoff/negombo_mev.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j 8
step flow make flow-ci
step flow-negative make flow-ci-negative
step place make place
step early signoff_step build/ci/early signoff/negombo_mev.toml \
  --early build/flow/placed.odb --out build/signoff/ci-early -j 8
step floorplan make check-floorplan
step floorplan-negative make test-check-floorplan

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
