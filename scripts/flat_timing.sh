#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# flat_timing.sh : flat timing of the top with all partitions
# ---------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

# ===========================================================================
# Inputs
# ===========================================================================

top_netlist=${TOP_NETLIST:-build/spur_canceller/6_final.v}
top_spef=${TOP_SPEF:-build/spur_canceller/6_final.spef}
top_spef_slow=${TOP_SPEF_SLOW:-$top_spef}
top_spef_fast=${TOP_SPEF_FAST:-$top_spef}
chain_netlist=${CHAIN_NETLIST:-build/spur_chain/6_final.v}
chain_spef_slow=${CHAIN_SPEF_SLOW:-build/spur_chain/spur_chain_slow.spef}
chain_spef_fast=${CHAIN_SPEF_FAST:-build/spur_chain/spur_chain_fast.spef}
sdc_dir=${FLAT_SDC_DIR:-constraints}
out=${FLAT_OUT:-build/flat_timing}
session_seconds=${FLAT_TIMEOUT:-1800}

missing=0
for file in "$top_netlist" "$top_spef_slow" "$top_spef_fast" "$chain_netlist" \
            "$chain_spef_slow" "$chain_spef_fast" \
            "$sdc_dir"/spur_canceller_{func,shift}.sdc "$sdc_dir"/spur_chain_{func,shift}.sdc; do
    if [ ! -s "$file" ]; then
        echo "flat_timing: missing or empty: $file"
        missing=1
    fi
done
if [ $missing -ne 0 ]; then
    echo "FLAT TIMING FAIL"
    exit 1
fi

mkdir -p "$out"
rm -f "$out"/*.rpt "$out"/*.log "$out"/*.spef "$out"/summary.txt

# ===========================================================================
# Parasitics
# ===========================================================================
# One SPEF of the whole block for each corner, the boundary nets joined.

python3 scripts/merge_spef.py "$top_spef_slow" "$chain_spef_slow" spur_chain "$out/flat_SS.spef" \
    >"$out/merge_SS.log" 2>&1 &
merge_slow=$!
python3 scripts/merge_spef.py "$top_spef_fast" "$chain_spef_fast" spur_chain "$out/flat_FF.spef" \
    >"$out/merge_FF.log" 2>&1 &
merge_fast=$!
merged=0
wait $merge_slow || merged=1
wait $merge_fast || merged=1
if [ $merged -ne 0 ]; then
    cat "$out"/merge_*.log
    echo "FLAT TIMING FAIL"
    exit 1
fi

# ===========================================================================
# Sessions
# ===========================================================================
# One sta session for each mode and corner, each on one thread.

# FLAT_SESSIONS="func_SS" runs a subset while debugging.
sessions=${FLAT_SESSIONS:-func_SS func_FF shift_SS shift_FF}
declare -A pid started

for session in $sessions; do
    mode=${session%_*}
    corner=${session#*_}
    if [ "$corner" = SS ]; then
        session_top_spef=$top_spef_slow
        session_chain_spef=$chain_spef_slow
    else
        session_top_spef=$top_spef_fast
        session_chain_spef=$chain_spef_fast
    fi
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC_DIR=$sdc_dir \
    TOP_NETLIST=$top_netlist TOP_SPEF=$session_top_spef \
    CHAIN_NETLIST=$chain_netlist CHAIN_SPEF=$session_chain_spef FLAT_SPEF=$out/flat_$corner.spef \
    FLAT_REPORT=$out/$session.rpt \
        timeout "$session_seconds" sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl \
        >"$out/$session.log" 2>&1 &
    pid[$session]=$!
    started[$session]=$(date +%s)
done

declare -A status seconds
for session in $sessions; do
    wait "${pid[$session]}"
    code=$?
    seconds[$session]=$(( $(date +%s) - ${started[$session]} ))
    if [ $code -eq 124 ]; then
        status[$session]="timed out"
    elif [ $code -ne 0 ]; then
        status[$session]="exit $code"
    elif ! grep -q "^flat timing complete" "$out/$session.rpt" 2>/dev/null; then
        status[$session]="no report"
    else
        status[$session]=ok
    fi
done

# ===========================================================================
# Summary
# ===========================================================================

figure() {
    awk -v key="$2" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' "$out/$1.rpt" 2>/dev/null
}

negative() {
    awk -v value="$1" 'BEGIN { exit !(value !~ /^-?[0-9.]+$/ || value < 0) }'
}

failed=0
summary=$out/summary.txt
{
    echo "Flat timing of spur_canceller with eight spur_chain copies (slack in ps)"
    echo
    echo "top netlist     $top_netlist"
    echo "top SPEF        SS $top_spef_slow, FF $top_spef_fast"
    echo "chain netlist   $chain_netlist"
    echo "chain SPEF      SS $chain_spef_slow, FF $chain_spef_fast"
    echo
    printf "%-9s %8s %9s %5s %8s %9s %5s %8s %8s %8s %8s %6s %5s %10s %6s %s\n" \
        session setup "setup TNS" viol hold "hold TNS" viol \
        "P setup" "P hold" "I setup" "I hold" uncon slew annotation time verdict
} >"$summary"

for session in $sessions; do
    verdict=${status[$session]}
    setup=$(figure $session setup_worst_ps)
    hold=$(figure $session hold_worst_ps)
    annotation=$(figure $session annotation)
    into_setup=$(figure $session setup_into_partition_ps)
    from_setup=$(figure $session setup_from_partition_ps)
    into_hold=$(figure $session hold_into_partition_ps)
    from_hold=$(figure $session hold_from_partition_ps)
    partition_setup=$(printf "%s\n%s\n" "$into_setup" "$from_setup" | grep -v none | sort -g | head -1)
    slew=$(figure $session slew_violations)
    partition_hold=$(printf "%s\n%s\n" "$into_hold" "$from_hold" | grep -v none | sort -g | head -1)
    if [ "$verdict" = ok ]; then
        problems=()
        if [ -z "$setup" ] || [ -z "$hold" ] || [ -z "$annotation" ]; then
            problems+=("figures missing")
        elif negative "$setup" || negative "$hold"; then
            problems+=("negative slack")
        fi
        if [ -n "$annotation" ] && [ "$annotation" != pass ]; then
            problems+=("annotation $annotation")
        fi
        if [ -z "$slew" ]; then
            problems+=("slew figures missing")
        elif [ "$slew" != 0 ]; then
            problems+=("$slew pins over the slew limit")
        fi
        balance=$(figure $session clock_balance)
        if [ "$balance" != pass ]; then
            problems+=("clock balance ${balance:-missing}")
        fi
        if [ ${#problems[@]} -ne 0 ]; then
            verdict=$(printf "%s, " "${problems[@]}")
            verdict=${verdict%, }
        fi
    fi
    [ "$verdict" = ok ] || failed=1
    printf "%-9s %8s %9s %5s %8s %9s %5s %8s %8s %8s %8s %6s %5s %10s %5ss %s\n" \
        "$session" "${setup:--}" "$(figure $session setup_tns_ps)" "$(figure $session setup_violations)" \
        "${hold:--}" "$(figure $session hold_tns_ps)" "$(figure $session hold_violations)" \
        "${partition_setup:--}" "${partition_hold:--}" \
        "$(figure $session setup_inside_partition_ps)" "$(figure $session hold_inside_partition_ps)" \
        "$(figure $session unconstrained_endpoints)" "${slew:--}" "${annotation:--}" "${seconds[$session]}" "$verdict" >>"$summary"
done

{
    echo
    echo "P: paths that start or end inside a partition. I: paths inside one partition."
    echo "slew: pins over their slew limit, partition cells included."
    echo
    echo "Port budget reference (at_mean_arrival over the top's own registers)"
    echo
    printf "%-9s %10s %10s  %s\n" session "mean" "top mean" "reference pin and arrival"
    for session in $sessions; do
        clock=core_clk
        [ "${session%_*}" = shift ] && clock=scan_clk
        printf "%-9s %10s %10s  %s\n" "$session" "$(figure $session ${clock}_mean_ps)" \
            "$(figure $session ${clock}_top_mean_ps)" "$(figure $session ${clock}_reference)"
    done
} >>"$summary"

cat "$summary"
skipped=$(for session in func_SS func_FF shift_SS shift_FF; do
    [[ " $sessions " == *" $session "* ]] || echo -n "$session "; done)
if [ -n "$skipped" ]; then
    echo "FLAT TIMING PARTIAL: not run: $skipped"
    exit 1
fi
if [ $failed -ne 0 ]; then
    echo "FLAT TIMING FAIL"
    exit 1
fi
echo "FLAT TIMING PASS"
