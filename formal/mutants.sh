#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")"
export TMPDIR=/tmp

rtl=../rtl/mev_accumulator.sv
out=../build/formal/mutants

# MUTANTS
# Each mutant is a copy of the RTL with whole lines replaced. A line that is not found exactly once
# stops the run, so a mutant that no longer differs from the RTL cannot be taken for a caught one.
mutate() {
  local name=$1
  local text
  shift
  text=$(<"$rtl")
  while [ $# -gt 0 ]; do
    if [ "$(grep -cxF -- "$1" "$rtl")" != 1 ]; then
      echo "mutant $name: line not found once in $rtl: $1"
      exit 1
    fi
    text=${text/"$1"/"$2"}
    shift 2
  done
  mkdir -p "$out/$name"
  printf '%s\n' "$text" > "$out/$name/mev_accumulator.sv"
}

# Forwarding only two deep, which misses the write at distance three.
mutate depth \
  '    forward_oldest <= match_oldest && !match_middle && !match_newest;' \
  "    forward_oldest <= 1'b0;" \
  '    forward_none <= !(match_oldest || match_middle || match_newest);' \
  '    forward_none <= !(match_middle || match_newest);'

# The middle forward no longer yields to the newest one.
mutate priority \
  '    forward_middle <= match_middle && !match_newest;' \
  '    forward_middle <= match_middle;'

# The read at distance three is issued, so it meets the earlier write of its bin.
mutate read \
  '  assign inc_read = inc_hit && !(data_inc && data_address == inc_bin);' \
  '  assign inc_read = inc_hit;'

# RUNS
# The mutant tasks expect FAIL, so sby returns 0 only for a failed proof. The failure must also
# name the property that the mutant breaks.
status=0
for run in depth:count_exact priority:count_exact read:ports_apart; do
  name=${run%%:*}
  property=${run#*:}
  log=$out/run_$name.log
  if ! sby -f -d "$out/run_$name" accumulator.sby "mutant_$name" > "$log" 2>&1; then
    echo "mutant $name: not caught, see $log"
    grep "DONE" "$log" || tail -5 "$log"
    status=1
  elif grep -q "failed assertion accumulator_proof\.$property " "$out/run_$name/FAIL"; then
    echo "mutant $name: caught by $property, $(grep -o 'step [0-9]*' "$out/run_$name/FAIL" | head -1)"
  else
    echo "mutant $name: failed, but not on $property"
    grep "failed assertion" "$out/run_$name/FAIL" || true
    status=1
  fi
done
exit $status
