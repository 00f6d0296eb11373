#!/bin/bash
# Sign-off of the final layout: the signoff command in every mode and corner, then the project's
# own checks on the same database, GDS and netlist. An own check that fails counts as open only
# where signoff/pending lists it as own:TARGET; every other failure fails the run.
set -u
cd "$(dirname "$0")/.."
out=build/signoff/negombo_mev
mkdir -p build/signoff/logs
status=0

echo "=== signoff run"
signoff run signoff/negombo_mev.toml --out "$out" -j "${SIGNOFF_JOBS:-8}" > build/signoff/logs/signoff.log 2>&1
verdict=$(tail -1 build/signoff/logs/signoff.log)
echo "$verdict"
case "$verdict" in
  "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
  *) status=1 ;;
esac

pending() {
  grep -q "^own:$1[[:space:]]" signoff/pending 2>/dev/null
}

for target in gatesim-scan gatesim-reset gatesim-swoff gatesim-mbist \
              layout-ir layout-ir-segments layout-tm2 layout-util layout-pins layout-slew \
              layout-antenna-strict; do
  log=build/signoff/logs/$target.log
  if make --no-print-directory "$target" SIGNOFF_OUT="$out" > "$log" 2>&1; then
    echo "PASS  $target: $(grep -E '^(PASS|FAIL)' "$log" | tail -1)"
  elif pending "$target"; then
    echo "OPEN  $target: $(grep -E '^(PASS|FAIL)' "$log" | tail -1)"
  else
    echo "FAIL  $target"
    tail -20 "$log"
    status=1
  fi
done
exit $status
