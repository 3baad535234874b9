#!/bin/bash
# Usage: scripts/select_gate.sh [SELECT_EDIT.sed]
set -uo pipefail

edit=${1:-}
out=build/tb_select
bench=tests/cases/select_gate_tb.sv

for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || { echo "FAIL $tool is not installed"; exit 1; }
done
for file in $bench rtl/mbaff_best_select.sv rtl/mbaff_clock_gate.sv $edit; do
    [ -r "$file" ] || { echo "FAIL cannot read $file"; exit 1; }
done

# SOURCE
source_file=rtl/mbaff_best_select.sv
if [ -n "$edit" ]; then
    out=$out/$(basename "$edit" .sed)
    mkdir -p "$out"
    source_file=$out/mbaff_best_select.sv
    sed -f "$edit" rtl/mbaff_best_select.sv > "$source_file"
    if cmp -s rtl/mbaff_best_select.sv "$source_file"; then
        echo "FAIL $edit changed nothing"
        exit 1
    fi
    diff rtl/mbaff_best_select.sv "$source_file" | grep '^>' | sed 's/^> */edited: /'
fi
mkdir -p "$out"

# COMPILE
iverilog -g2012 -o "$out/select_gate_tb.vvp" -s select_gate_tb \
    $bench "$source_file" rtl/mbaff_clock_gate.sv \
    > "$out/compile.log" 2>&1 \
    || { grep -v 'cannot be synthesized' "$out/compile.log" | tail -20; echo "FAIL compile"; exit 1; }

# RUN
log=$out/select_gate.log
timeout 60 vvp -n "$out/select_gate_tb.vvp" > "$log" 2>&1
status=$?
grep '^MISS\|^NOTE' "$log"
grep '^CHECK' "$log" | grep -v ': 0 of'

# SUMMARY
# The RTL's own assertion prints an ERROR line and lets the run go on.
verdict=PASS
if grep -q '^ERROR' "$log"; then
    grep -A1 '^ERROR' "$log" | head -8
    verdict="FAIL (an RTL assertion failed)"
elif [ $status -ne 0 ] && ! grep -q '^FATAL.*BENCH FAIL' "$log"; then
    tail -5 "$log"
    verdict="FAIL (the bench stopped with status $status before its summary)"
elif [ $status -ne 0 ]; then
    verdict="FAIL (misses in $(grep "^CHECK" "$log" | grep -vc ": 0 of") checks)"
elif ! grep -q '^BENCH PASS' "$log"; then
    verdict="FAIL (the bench ended without BENCH PASS)"
fi
echo "select gate: $verdict"
[ "$verdict" = PASS ]
