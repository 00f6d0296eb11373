#!/bin/bash
set -u

database=${1:-build/flow/placed.odb}
work=build/tests/check_floorplan
check="openroad -python -no_splash scripts/check_floorplan.py"
mkdir -p "$work"
passed=0
failed=0

expect() {
  if [ "$1" = yes ]; then
    echo "PASS  $2"
    passed=$((passed + 1))
  else
    echo "FAIL  $2"
    failed=$((failed + 1))
  fi
}

# REFERENCE RUN
$check "$database" flow > "$work/reference.log" 2>&1
status=$?
grep -q " passed, " "$work/reference.log" && [ $status -ne 2 ]
expect $([ $? -eq 0 ] && echo yes || echo no) "the check runs on $database (exit $status)"

# MOVED SRAM
moved=$(openroad -python -no_splash tests/cases/check_floorplan/move_sram.py "$database" "$work/moved.odb" 2>/dev/null | tail -1)
$check "$work/moved.odb" flow > "$work/moved.log" 2>&1
status=$?
expect $([ $status -eq 1 ] && echo yes || echo no) "a moved SRAM fails the check (exit $status)"
for item in "orientation  SW" "fence srams"; do
  grep -q "^MISS  $item" "$work/moved.log" && ! grep -q "^MISS  $item" "$work/reference.log"
  expect $([ $? -eq 0 ] && echo yes || echo no) "moving $moved is reported as a miss of '$item'"
done

# SW CHAIN PAST ITS CLAMP
bypassed=$(openroad -python -no_splash tests/cases/check_floorplan/bypass_scan_clamp.py "$database" "$work/bypassed.odb" 2>/dev/null | tail -1)
$check "$work/bypassed.odb" flow > "$work/bypassed.log" 2>&1
status=$?
expect $([ $status -eq 1 ] && echo yes || echo no) "an SW chain that bypasses its clamp fails the check (exit $status)"
grep -q "^MISS  chain .*without a clamp" "$work/bypassed.log"
expect $([ $? -eq 0 ] && echo yes || echo no) "bypassing the clamp of $bypassed is reported as a miss of 'chain'"

# SIGNALS ON TOPMETAL2
rm -rf "$work/flow"
cp -r flow "$work/flow"
cp tests/cases/check_floorplan/signal_layers_topmetal2.tcl "$work/flow/"
$check "$database" "$work/flow" > "$work/layers.log" 2>&1
status=$?
expect $([ $status -eq 1 ] && echo yes || echo no) "a setting that routes signals on TopMetal2 fails the check (exit $status)"
grep -q "^MISS  layer limit .*signal_layers_topmetal2.tcl.*TopMetal2" "$work/layers.log"
expect $([ $? -eq 0 ] && echo yes || echo no) "the TopMetal2 setting is reported as a miss of 'layer limit'"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
