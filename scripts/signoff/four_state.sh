#!/usr/bin/env bash
# Four-state simulation of the control outputs

set -u
source_root=${1:-.}
work=${2:-build/checks/four_state}
here=$(dirname "$0")

fail() {
    echo "four_state: FAIL ($1)"
    exit 1
}

# Collect the RTL in design.json's order
command -v iverilog > /dev/null || fail "iverilog is not on PATH"
[ -f "$source_root/design.json" ] || fail "no design.json in $source_root"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    "$source_root/design.json") || fail "design.json unreadable"
rtl=()
for file in $files; do
    [ -f "$source_root/$file" ] || fail "$source_root/$file is missing"
    rtl+=("$source_root/$file")
done
models=(tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv tb/sg13g2_slgcp_1.sv)
for file in "${models[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
done

# Build with Icarus
mkdir -p "$work"
echo "four_state: building ${#rtl[@]} RTL files from $source_root with Icarus"
iverilog -g2012 -I. -o "$work/four_state.vvp" "$here/macro_hooks_pkg.sv" "${models[@]}" "${rtl[@]}" \
    "$here/four_state_tb.sv" > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "Icarus build failed"; }

# Run, and take the verdict from the last line only
echo "four_state: simulating"
timeout 600 vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1
status=$?
grep '^four_state:' "$work/run.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"
verdict=$(grep '^four_state: \(PASS\|FAIL\)' "$work/run.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict in $work/run.log"
case $verdict in
    "four_state: PASS"*) exit 0 ;;
    *) exit 1 ;;
esac
