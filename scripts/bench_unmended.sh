#!/bin/bash
# ---------------------------------------------------------------------------
# bench_unmended.sh : bridge tests against the release 1.1 bridge
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

# revision, its patched sources, the output folder, then TEST:CHECK pairs
revision=$1
source=$2
out=$3
shift 3

fail() {
    echo "FAIL bench_unmended $revision: $*"
    exit 1
}

[ -d "$source/rtl" ] || fail "no patched sources in $source"

# ===========================================================================
# Copy without the mend
# ===========================================================================

rm -rf "$out"
mkdir -p "$out"
cp -a "$source" "$out/src"

# --forward makes patch refuse a bridge that is already unmended, where
# --batch would apply the mend forward instead. KEEP_MEND=1 builds the
# mended bridge, on which every test must pass and the target must fail.
if [ "${KEEP_MEND:-0}" = 1 ]; then
    echo "$revision: mend kept"
elif ! patch -p1 -R --forward --fuzz=0 --no-backup-if-mismatch -d "$out/src" \
        < eco/clipped/rtl_bridge.patch > "$out/reverse.log" 2>&1; then
    cat "$out/reverse.log"
    fail "eco/clipped/rtl_bridge.patch does not reverse cleanly"
fi

# ===========================================================================
# Build
# ===========================================================================

# The sign-off bench's own options, with four threads
start=$(date +%s)
if ! timeout 3600 verilator --binary --timing --timescale 1ns/1ps -j 4 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        --top-module spur_canceller_tb --Mdir "$out/obj" -o bench \
        tb/cells/ICGx1_ASAP7_75t_L.v "$out"/src/models/fakeregfile_*.v "$out"/src/rtl/*.v \
        "$out/src/tb/spur_bench_pkg.sv" "$out/src/tb/spur_canceller_tb.sv" > "$out/build.log" 2>&1; then
    tail -n 30 "$out/build.log"
    fail "the bench did not build (log: $out/build.log)"
fi
echo "$revision: bench built in $(( $(date +%s) - start )) s"

# ===========================================================================
# Runs
# ===========================================================================

# Each test must end with the bench's own failure verdict and its named
# check failed. A crash, a time-out or a missing line counts as a fault.
faults=0
for pair in "$@"; do
    test=${pair%%:*}
    check=${pair#*:}
    log="$out/$test.log"
    start=$(date +%s%N)
    timeout 600 "$out/obj/bench" +verilator+seed+1 "+test=$test" +period_ns=1 > "$log" 2>&1
    status=$?
    centiseconds=$(( ($(date +%s%N) - start) / 10000000 ))
    wall=$(printf '%d.%02d' $((centiseconds / 100)) $((centiseconds % 100)))
    failed_line=$(grep -m1 "^check $check FAILED" "$log")
    verdict=$(grep -m1 '^BENCH ' "$log")
    if [ $status -eq 0 ] && [ -n "$failed_line" ] && [[ $verdict == "BENCH FAIL $test: "*" errors in "* ]]; then
        printf '%-6s %-24s fails as required: %s, %s s\n' "$revision" "$test" "$failed_line" "$wall"
    else
        printf '%-6s %-24s NOT SHOWN: exit %s, %s, %s s (log: %s)\n' "$revision" "$test" "$status" \
            "${verdict:-no verdict}" "$wall" "$log"
        faults=$((faults + 1))
    fi
done

[ $faults -eq 0 ] || fail "$faults of $# tests did not fail as required"
