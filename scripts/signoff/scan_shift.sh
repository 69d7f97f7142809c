#!/usr/bin/env bash
# Scan shift simulation of the scan-inserted netlist

set -u
netlist=${1:-build/zsu/scan.v}
work=${2:-build/checks/scan_shift}
here=$(dirname "$0")
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

fail() {
    echo "scan_shift: FAIL ($1)"
    exit 1
}

for tool in yosys iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f "$netlist" ] || fail "$netlist does not exist"
[ -f "$liberty" ] || fail "$liberty does not exist"
models=(tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv tb/sg13g2_slgcp_1.sv)
for file in "${models[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work"

# Count the chains and the scan flops
chains=$(grep -oE 'input +\[([0-9]+):0\] +scan_in' "$netlist" | head -1 | sed -E 's/.*\[([0-9]+):0\].*/\1/')
[ -n "$chains" ] || fail "no scan_in bus in $netlist"
chains=$((chains + 1))
flops=$(grep -cE '^\s*sg13g2_sdf[a-z0-9_]+\s' "$netlist")
[ "$flops" -gt 0 ] || fail "no scan flop in $netlist"
echo "scan_shift: $netlist has $chains chains and $flops scan flops"

# Build cell models from the kit's Liberty
# Flops come out as nonblocking always blocks, so a zero-delay clock tree shifts without races.
# The clock gate has no Liberty function, so the bench's own model of it is used.
echo "scan_shift: writing cell models from $(basename "$liberty")"
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
    > "$work/cells.log" 2>&1 || { tail -5 "$work/cells.log"; fail "yosys could not read the Liberty"; }

# Build and run in Icarus
echo "scan_shift: building with Icarus"
iverilog -g2012 -I. -o "$work/scan_shift.vvp" -P zsu_scan_shift_tb.CHAINS=$chains -P zsu_scan_shift_tb.FLOPS=$flops \
    "$here/macro_hooks_pkg.sv" "${models[@]}" "$work/cells.v" "$netlist" "$here/scan_shift_tb.sv" \
    > "$work/build.log" 2>&1 || { grep -v -i warning "$work/build.log" | head -20; fail "Icarus build failed"; }
echo "scan_shift: shifting"
timeout 3600 vvp -n "$work/scan_shift.vvp" > "$work/run.log" 2>&1
status=$?
grep '^scan_shift:' "$work/run.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"
verdict=$(grep '^scan_shift: \(PASS\|FAIL\)' "$work/run.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $work/run.log"
case $verdict in
    "scan_shift: PASS"*) exit 0 ;;
    *) exit 1 ;;
esac
