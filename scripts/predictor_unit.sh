#!/bin/bash
# Usage: scripts/predictor_unit.sh [PREDICTOR_EDIT.sed]
set -uo pipefail

edit=${1:-}
out=build/tb_predictor
srams=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || { echo "FAIL $tool is not installed"; exit 1; }
done
for file in tb/mbaff_predictor_tb.sv rtl/mbaff_predictor.sv rtl/mbaff_sram_256x48.sv $edit \
        $srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
    [ -r "$file" ] || { echo "FAIL cannot read $file"; exit 1; }
done

# SOURCE
source_file=rtl/mbaff_predictor.sv
if [ -n "$edit" ]; then
    out=$out/$(basename "$edit" .sed)
    mkdir -p "$out"
    source_file=$out/mbaff_predictor.sv
    sed -f "$edit" rtl/mbaff_predictor.sv > "$source_file"
    if cmp -s rtl/mbaff_predictor.sv "$source_file"; then
        echo "FAIL $edit changed nothing"
        exit 1
    fi
    diff rtl/mbaff_predictor.sv "$source_file" | grep '^>' | sed 's/^> */edited: /'
fi
mkdir -p "$out"

# COMPILE
iverilog -g2012 -gno-specify -o "$out/mbaff_predictor_tb.vvp" -s mbaff_predictor_tb \
    tb/mbaff_predictor_tb.sv "$source_file" rtl/mbaff_sram_256x48.sv \
    $srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    > "$out/compile.log" 2>&1 \
    || { grep -v 'cannot be synthesized' "$out/compile.log" | tail -20; echo "FAIL compile"; exit 1; }

# RUN
log=$out/predictor_unit.log
timeout 60 vvp -n "$out/mbaff_predictor_tb.vvp" > "$log" 2>&1
status=$?
grep '^MISS\|^NOTE' "$log"
grep '^CHECK' "$log" | grep -v ': 0 of'

# SUMMARY
# The RTL's own assertions print an ERROR line and let the run go on.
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
echo "predictor unit: $verdict"
[ "$verdict" = PASS ]
