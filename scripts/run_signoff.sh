#!/bin/bash
# Sign-off of the final layout: the signoff command in every mode and corner, then the project's
# own checks on the same database, GDS and netlist. An own check that fails counts as open only
# where signoff/pending lists it as own:TARGET; every other failure fails the run. SIGNOFF_ARGS
# passes options such as --record to the signoff command.
set -u
cd "$(dirname "$0")/.."
out=build/signoff/negombo_mev
logs=build/signoff/logs
mkdir -p "$logs"
status=0

# OWN CHECKS ALONGSIDE
# Checks that read only the layout and netlist run while the signoff command runs, three at a
# time; the IR checks read its power results and run after it.
alongside="gatesim-scan gatesim-reset gatesim-swoff gatesim-mbist layout-tm2 layout-util layout-pins \
  layout-slew layout-antenna-strict"
after="layout-ir layout-ir-segments"
rm -f "$logs"/*.status
run_check() {
  local target=$1
  make --no-print-directory "$target" SIGNOFF_OUT="$out" > "$logs/$target.log" 2>&1
  echo $? > "$logs/$target.status"
}
export -f run_check
export out logs
echo $alongside | tr ' ' '\n' | grep . | xargs -P 3 -I{} bash -c 'run_check {}' &
own_jobs=$!

echo "=== signoff run"
signoff run signoff/negombo_mev.toml --out "$out" -j "${SIGNOFF_JOBS:-8}" ${SIGNOFF_ARGS:-} > "$logs/signoff.log" 2>&1
verdict=$(tail -1 "$logs/signoff.log")
echo "$verdict"
case "$verdict" in
  "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
  *) status=1 ;;
esac

for target in $after; do
  run_check "$target"
done
wait $own_jobs

pending() {
  grep -q "^own:$1[[:space:]]" signoff/pending 2>/dev/null
}

for target in $alongside $after; do
  log=$logs/$target.log
  result=$(cat "$logs/$target.status" 2>/dev/null || echo missing)
  if [ "$result" = 0 ]; then
    echo "PASS  $target: $(grep -E '^(PASS|FAIL)' "$log" | tail -1)"
  elif [ "$result" != missing ] && pending "$target"; then
    echo "OPEN  $target: $(grep -E '^(PASS|FAIL)' "$log" | tail -1)"
  else
    echo "FAIL  $target (exit status $result)"
    tail -20 "$log"
    status=1
  fi
done
exit $status
