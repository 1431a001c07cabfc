#!/bin/sh
set -u
name=$1
folder=$2
files=$3
check=$4
expect=$5   # "pass", or the text that the failure on a bad input must print
shift 5

mkdir -p "$folder"
log=$folder/sim.log
rm -f "$log" "$folder/result" "$folder/timing_checks.txt"
if [ -z "${SIM_NETLIST_CMD:-}" ]; then
    echo "$name: FAIL (no simulation command; SIM_NETLIST_CMD is empty)" | tee "$folder/result"
    exit 1
fi

start=$(date +%s)
SIM_DIR=$folder SIM_FILES=$files SIM_TOP=emap_netlist_tb SIM_ARGS="+check=$check $*" SIM_LOG=$log \
    $SIM_NETLIST_CMD
status=$?
seconds=$(( $(date +%s) - start ))

# TIMING CHECKS
# A violation at a cell makes its state unknown, so the testbench sees its effect, and one inside the window that
# the testbench marks fails the run even where it has none. The kit's SRAM models ignore their own violations, so
# those are only counted.
late=0
if [ -f "$folder/timing_checks.txt" ]; then
    window=$(sed -n "s/^$check: window from \([0-9]*\) ps$/\1/p" "$log" | head -1)
    summary=$(awk -F '\t' -v window="${window:-0}" 'NR > 1 {
            if ($3 ~ /^RM_/) macro++; else if ($1 >= window) late++; else early++
        }
        END { printf "%d %d %d", late, early, macro }' "$folder/timing_checks.txt")
    set -- $summary
    late=$1
    echo "$name | timing checks: $1 at cells in the window from ${window:-0} ps, $2 at cells before it, $3 at SRAM models"
    if [ "$late" -gt 0 ]; then
        awk -F '\t' -v window="${window:-0}" 'NR > 1 && $3 !~ /^RM_/ && $1 >= window' "$folder/timing_checks.txt" \
            | head -5 | sed "s/^/$name | /"
    fi
fi

# VERDICT
# A pass needs both a clean exit and the testbench's own PASS line, so a run that stops early never passes.
grep "^$check:" "$log" | sed "s/^/$name | /"
if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && [ "$late" -eq 0 ] && grep -q "^$check: PASS" "$log"; then
        verdict="PASS"
    else
        verdict="FAIL (exit $status, $late timing violations at cells)"
        grep -m 5 -i 'error' "$log"
    fi
else
    if [ $status -ne 0 ] && grep -q "^$check: FAIL" "$log" && grep -q -F -- "$expect" "$log"; then
        verdict="PASS (fails as it must: $expect)"
    else
        verdict="FAIL (the bad input was not caught: exit $status, no \"$expect\")"
    fi
fi
echo "$name: $verdict in $seconds s" | tee "$folder/result"
case $verdict in PASS*) exit 0 ;; *) exit 1 ;; esac
