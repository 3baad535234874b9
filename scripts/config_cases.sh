#!/bin/bash
# Usage: scripts/config_cases.sh [CONFIG_SYNC_SOURCE]
set -uo pipefail

source_file=${1:-rtl/mbaff_config_sync.sv}
out=build/tb_cfg
if [ $# -ge 1 ]; then
    out=build/tb_cfg/$(basename "$source_file" .sv)
fi
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
cases="1a 1b 2 3 4"
phases="33.7 12.9"

for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || { echo "FAIL $tool is not installed"; exit 1; }
done
for file in tb/config_sync_tb.sv "$source_file" rtl/mbaff_ring.sv rtl/mbaff_sync.sv \
        $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v; do
    [ -r "$file" ] || { echo "FAIL cannot read $file"; exit 1; }
done
mkdir -p "$out"

# COMPILE
iverilog -g2012 -gno-specify -o "$out/config_sync_tb.vvp" -s config_sync_tb \
    tb/config_sync_tb.sv "$source_file" rtl/mbaff_ring.sv rtl/mbaff_sync.sv \
    $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v > "$out/compile.log" 2>&1 \
    || { grep -v 'sorry:' "$out/compile.log" | tail -20; echo "FAIL compile"; exit 1; }

# RUN AT TWO RING_CLK PHASES
failed=0
for phase in $phases; do
    log=$out/phase_$phase.log
    timeout 60 vvp -n "$out/config_sync_tb.vvp" +ring_phase_ns=$phase > "$log" 2>&1
    status=$?
    grep '^MISS\|^NOTE' "$log" | sed "s/^/ring phase $phase ns: /"
    grep '^CHECK' "$log" | grep -v ': 0 of' | sed "s/^/ring phase $phase ns: /"
    if [ $status -ne 0 ] && ! grep -q '^CASE .* FAIL' "$log"; then
        tail -5 "$log"
        echo "FAIL ring phase $phase ns: the bench stopped with status $status before its summary"
        failed=1
    fi
    if [ $status -eq 0 ] && ! grep -q '^BENCH PASS' "$log"; then
        echo "FAIL ring phase $phase ns: the bench ended without BENCH PASS"
        failed=1
    fi
done

# SUMMARY
for case in $cases; do
    verdict=PASS
    detail=""
    for phase in $phases; do
        line=$(grep "^CASE $case " "$out/phase_$phase.log" | head -1)
        if [ -z "$line" ]; then
            verdict=FAIL
            detail="$detail; ring phase $phase ns: no result"
        elif [[ $line != "CASE $case PASS:"* ]]; then
            verdict=FAIL
            detail="$detail; ring phase $phase ns:${line#CASE $case FAIL:}"
        fi
    done
    if [ $verdict = PASS ]; then
        echo "config case $case: PASS"
    else
        echo "config case $case: FAIL (${detail#; })"
        failed=1
    fi
done
exit $failed
