#!/bin/bash
set -u

# NETLIST rtl simulates the RTL, which has no supply pins, so NETLIST_PG is then not read.
# GATESIM_RTL names another folder of RTL sources, for a bad input of a check.
if [ $# -lt 5 ]; then
    echo "usage: gatesim/simulate.sh TOP NETLIST|rtl NETLIST_PG FOLDER pass|FAILURE_PATTERN [PLUSARG...]"
    exit 2
fi
top=$1
netlist=$2
netlist_pg=$3
folder=$4
verdict=$5
shift 5
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
case $top in
    power_tb) name=gatesim-swoff ;;
    mbist_tb) name=gatesim-mbist ;;
    reset_tb) name=gatesim-reset ;;
    *) name=$top ;;
esac
rtl_folder=${GATESIM_RTL:-rtl}
if [ "$netlist" = rtl ]; then
    sources="-DRTL $(ls $rtl_folder/*.sv)"
    inputs="$rtl_folder/negombo_mev.sv $rtl_folder/mev_cdc.sv"
else
    sources=$netlist
    inputs="$netlist $netlist_pg"
fi

stop() {
    echo "FAIL $name: $1"
    exit 1
}

# INPUTS
for file in $inputs "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v gatesim/$top.sv gatesim/harness.svh; do
    [ -f "$file" ] || stop "missing input $file"
done
for tool in iverilog vvp python3 timeout yosys; do
    command -v $tool >/dev/null || stop "missing tool $tool"
done
mkdir -p "$folder"

# MODELS AND HOOKS
python3 gatesim/cells.py --q-delay "${GATESIM_Q_DELAY:-0.1}" "$cells/sg13g2_stdcell.v" "$folder/sg13g2_cells.v" \
    >"$folder/cells.log" 2>&1 \
    || stop "gatesim/cells.py failed, see $folder/cells.log"
if [ "$netlist" = rtl ]; then
    python3 gatesim/rtl_state.py --out "$folder/rtl_state.svh" >"$folder/rtl_state.log" 2>&1 \
        || stop "gatesim/rtl_state.py failed, see $folder/rtl_state.log"
    python3 gatesim/power_domain.py --rtl --out "$folder/netlist.svh" >"$folder/power_domain.log" 2>&1
else
    python3 gatesim/power_domain.py --netlist "$netlist" --netlist-pg "$netlist_pg" \
        --models "$cells/sg13g2_stdcell.v" tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
        --out "$folder/netlist.svh" >"$folder/power_domain.log" 2>&1
fi || stop "gatesim/power_domain.py failed, see $folder/power_domain.log"

# BUILD AND RUN
rm -f "$folder/$top.vvp" "$folder/$top.log"
timeout 600 iverilog -g2012 -o "$folder/$top.vvp" -I gatesim -I "$folder" -s $top gatesim/$top.sv $sources \
    "$folder/sg13g2_cells.v" "$cells/sg13g2_udp.v" tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    >"$folder/compile.log" 2>&1 || stop "iverilog failed or timed out, see $folder/compile.log"
start=$(date +%s)
timeout 1200 vvp -n "$folder/$top.vvp" "$@" >"$folder/$top.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
[ $status -eq 124 ] && stop "vvp timed out after $seconds s, see $folder/$top.log"

# VERDICT
# The bank model reports its unknown tie-offs and clock while VDD_SW is off, which is expected.
# Its other errors, and every error outside an off window, fail the run.
errors=$(python3 gatesim/model_errors.py "$folder/$top.log") || stop "cannot read $folder/$top.log"
passed=$(grep -c '^PASS gatesim-' "$folder/$top.log")
failure=$(grep -m 1 '^GATESIM FAIL' "$folder/$top.log")
if [ "$verdict" = pass ]; then
    [ $status -eq 0 ] || stop "vvp exited with $status, see $folder/$top.log"
    [ -z "$failure" ] || stop "${failure#GATESIM FAIL *: }"
    [ "$passed" -eq 1 ] || stop "no verdict line in $folder/$top.log"
    [ "$errors" = 0 ] || stop "$errors model errors outside the off windows, see $folder/$top.log"
    echo "simulation time $seconds s, log $folder/$top.log"
    grep '^PASS gatesim-' "$folder/$top.log"
else
    name=$name-negative
    [ "$passed" -eq 0 ] || stop "the check passed on the bad input, see $folder/$top.log"
    [ -n "$failure" ] || stop "the run ended without a verdict (status $status), see $folder/$top.log"
    echo "$failure" | grep -q -- "$verdict" || stop "the check failed for another reason: ${failure#GATESIM FAIL *: }"
    echo "simulation time $seconds s, log $folder/$top.log"
    echo "PASS ${failure#GATESIM FAIL }" | sed 's/^PASS \([^:]*\):/PASS \1-negative: fails as it must:/'
fi
