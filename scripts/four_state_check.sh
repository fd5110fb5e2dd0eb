#!/bin/bash
# ---------------------------------------------------------------------------
# four_state_check.sh : control outputs known after reset, Icarus
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

# RTL_DIR replaces rtl/ in the file list, to check a modified copy
rtl_dir=${RTL_DIR:-rtl}
out=${FOUR_STATE_DIR:-build/checks/four_state}
mkdir -p "$out"

fail() {
    echo "FAIL four_state: $*"
    exit 1
}

# ===========================================================================
# Sources
# ===========================================================================

# DESIGN names another design description, such as the final revision's
design=${DESIGN:-designs/spur_canceller.json}
if [ -f "$design" ]; then
    rtl_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
        "$design") || fail "$design has no file list"
    rtl_files=$(echo "$rtl_files" | sed "s|^rtl/|$rtl_dir/|")
else
    rtl_files=$(ls "$rtl_dir"/*.v)
fi

sources=()
for file in $rtl_files models/fakeregfile_*.v tb/cells/ICGx1_ASAP7_75t_L.v tests/four_state_tb.v; do
    [ -f "$file" ] || fail "missing source $file"
    sources+=("$file")
done

# ===========================================================================
# Build
# ===========================================================================

if ! timeout 300 iverilog -g2012 -s four_state_tb -o "$out/four_state.vvp" "${sources[@]}" \
        >"$out/build.log" 2>&1; then
    cat "$out/build.log"
    fail "the simulation did not build (log: $out/build.log)"
fi

# ===========================================================================
# Runs
# ===========================================================================

# order 0 releases the core reset first, order 1 releases both together.
# reg_phase 1 moves reg_clk by one core cycle against both releases.
failed=0
for order in 0 1; do
    for phase in 0 1; do
        name="order${order}_phase${phase}"
        log="$out/$name.log"
        timeout 300 vvp -n "$out/four_state.vvp" "+order=$order" "+reg_phase=$phase" >"$log" 2>&1
        status=$?
        grep '^four_state:' "$log"
        if [ "$status" -ne 0 ]; then
            echo "FAIL $name: vvp exit status $status (log: $log)"
            failed=1
        elif grep -qx 'FOUR_STATE PASS' "$log"; then
            echo "PASS $name"
        else
            unknown=$(sed -n 's/^four_state: unknown \([^ ]*\) .*/\1/p' "$log" | tr '\n' ' ')
            echo "FAIL $name: unknown ${unknown:-(no verdict, log: $log)}"
            failed=1
        fi
    done
done

if [ "$failed" -ne 0 ]; then
    echo "FAIL four_state"
    exit 1
fi
echo "PASS four_state"
