#!/bin/bash
set -u

database=${ODB:-build/flow/final/negombo_mev.odb}
signoff_out=${SIGNOFF_OUT:-build/signoff/negombo_mev}
parasitics=${SLEW_PARASITICS:-extract}
work=${LAYOUT_OUT:-build/layout-checks}/negative
cases=tests/cases/check_layout
check=scripts/check_layout.py
odb_check="timeout 900 openroad -python -no_splash $check"
rm -rf "$work"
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

# Exit status 1 is a check that ran and failed, 2 one that could not run.
fails() {
  [ "$1" -eq 1 ] && echo yes || echo no
}

# MOVED PIN
$odb_check pins "$database" > "$work/pins_reference.log" 2>&1
status=$?
expect $([ $status -eq 0 ] && echo yes || echo no) "the pin check passes on $database (exit $status)"
moved=$(timeout 900 openroad -python -no_splash $cases/move_pin.py "$database" "$work/moved_pin.odb" 2>/dev/null | tail -1)
$odb_check pins "$work/moved_pin.odb" > "$work/pins_moved.log" 2>&1
status=$?
expect $(fails $status) "swapping $moved fails the pin check (exit $status)"
grep -q "^MISS  south order .*2 out of order" "$work/pins_moved.log"
expect $([ $? -eq 0 ] && echo yes || echo no) "the swap is reported as two pins out of order on the south edge"

# UTILIZATION
$odb_check util "$database" > "$work/util_reference.log" 2>&1
status=$?
expect $([ $status -eq 0 ] && echo yes || echo no) "the utilization check passes on $database (exit $status)"
added=$(timeout 900 openroad -python -no_splash $cases/add_cells.py "$database" "$work/crowded.odb" 2>/dev/null | tail -1)
$odb_check util "$work/crowded.odb" > "$work/util_crowded.log" 2>&1
status=$?
expect $(fails $status) "adding $added fails the utilization check (exit $status)"
grep -q "^MISS  utilization" "$work/util_crowded.log"
expect $([ $? -eq 0 ] && echo yes || echo no) "the added cells are reported as a miss of 'utilization'"

# TOPMETAL2 SPACING
$PYTHON_EXE $cases/make_tm2_gds.py "$work/tm2" > "$work/tm2_cases.log" 2>&1
for name in too_close fill_close; do
  $PYTHON_EXE $check tm2 "$work/tm2/$name.gds" > "$work/tm2_$name.log" 2>&1
  status=$?
  expect $(fails $status) "TM2.bR fails on $name.gds (exit $status)"
done
grep -q "^MISS  TM2.bR drawn .*closest such pair 3.00 um" "$work/tm2_too_close.log"
expect $([ $? -eq 0 ] && echo yes || echo no) "two 10 um lines 3 um apart over 120 um are reported"
for name in at_rule short_run narrow_pair; do
  $PYTHON_EXE $check tm2 "$work/tm2/$name.gds" > "$work/tm2_$name.log" 2>&1
  status=$?
  expect $([ $status -eq 0 ] && echo yes || echo no) "TM2.bR passes on $name.gds (exit $status)"
done

# IR DROP
python3 $check ir "$signoff_out" > "$work/ir_reference.log" 2>&1
status=$?
expect $([ $status -ne 2 ] && echo yes || echo no) "the ir check reads every file in $signoff_out (exit $status)"
mkdir -p "$work/ir_low/ir" "$work/ir_missing/ir"
for file in "$signoff_out"/ir/*.csv; do
  ln -sf "$(realpath "$file")" "$work/ir_low/ir/"
  ln -sf "$(realpath "$file")" "$work/ir_missing/ir/"
done
rm -f "$work/ir_low/ir/VDD.voltage.csv" "$work/ir_missing/ir/VSS.voltage.csv"
lowered=$(python3 $cases/lower_node.py "$signoff_out/ir/VDD.voltage.csv" "$work/ir_low/ir/VDD.voltage.csv")
python3 $check ir "$work/ir_low" > "$work/ir_low.log" 2>&1
status=$?
expect $(fails $status) "a VDD pin at 1.0 V fails the ir check (exit $status)"
grep -q "^MISS  drop VDD .*80.00 mV" "$work/ir_low.log"
expect $([ $? -eq 0 ] && echo yes || echo no) "$lowered is reported as a drop of 80 mV"
python3 $check ir "$work/ir_missing" > "$work/ir_missing.log" 2>&1
status=$?
expect $([ $status -eq 2 ] && grep -q "no file .*VSS.voltage.csv" "$work/ir_missing.log" && echo yes || echo no) \
  "a missing VSS voltage file stops the ir check (exit $status)"

# IR DROP BY SEGMENT
python3 $cases/make_ir_grid.py "$work/ir_grid" > "$work/ir_grid_cases.log" 2>&1
python3 $check ir-segments "$work/ir_grid/good" > "$work/ir_grid_good.log" 2>&1
status=$?
expect $([ $status -eq 0 ] && echo yes || echo no) "the ir-segments check passes on a chain within every share (exit $status)"
python3 $check ir-segments "$work/ir_grid/metal5_over" > "$work/ir_grid_metal5_over.log" 2>&1
status=$?
expect $(fails $status) "16 mV on Metal5 fails the ir-segments check (exit $status)"
grep -q "^MISS  Metal5 VDD .*up to 16.00 mV" "$work/ir_grid_metal5_over.log"
expect $([ $? -eq 0 ] && echo yes || echo no) "the Metal5 part is reported over its share of 15.12 mV"
python3 $check ir-segments "$work/ir_grid/no_metal5" > "$work/ir_grid_no_metal5.log" 2>&1
status=$?
expect $([ $status -eq 1 ] && grep -q "^MISS  nodes VDD .*no node on Metal5" "$work/ir_grid_no_metal5.log" && echo yes || echo no) \
  "a grid without Metal5 nodes fails the ir-segments check (exit $status)"
rm "$work/ir_grid/good/VSS/psm_V.txt"
python3 $check ir-segments "$work/ir_grid/good" > "$work/ir_grid_no_dump.log" 2>&1
status=$?
expect $([ $status -eq 2 ] && grep -q "no solver dump .*VSS/psm_V.txt" "$work/ir_grid_no_dump.log" && echo yes || echo no) \
  "a missing VSS dump stops the ir-segments check (exit $status)"

# CLOCK SLEW
mkdir -p "$work/slew"
SLEW_ODB=$database SLEW_CORNER=slow SLEW_MODE=func SLEW_SDC=$cases/clock_slew_low.sdc SLEW_PARASITICS=$parasitics \
  SLEW_OUT=$work/slew/slow_func timeout 900 openroad -no_init -no_splash -threads 4 -exit scripts/clock_slew.tcl \
  > "$work/slew/slow_func.log" 2>&1
python3 $check slew "$work/slew" slow_func > "$work/slew_low.log" 2>&1
status=$?
expect $(fails $status) "a clock-path limit of 10 ps fails the slew check (exit $status)"
grep -q "^MISS  slew slow_func .*limit 10 ps" "$work/slew_low.log"
expect $([ $? -eq 0 ] && echo yes || echo no) "the pins over 10 ps are reported as a miss of 'slew'"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
