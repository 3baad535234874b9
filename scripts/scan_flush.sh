#!/bin/bash
# Usage: scripts/scan_flush.sh NETLIST CHAINS_TSV OUT_DIR [NETLIST_EDIT.sed]
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "FAIL usage: $0 NETLIST CHAINS_TSV OUT_DIR [NETLIST_EDIT.sed]" >&2
    exit 1
fi
netlist=$1
chains=$2
out=$3
edit=${4:-}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for tool in iverilog vvp; do
    command -v $tool > /dev/null || { echo "FAIL $tool is not installed" >&2; exit 1; }
done
for file in "$netlist" "$chains" tb/scan_flush_tb.v $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
        $srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
        $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
    [ -r "$file" ] || { echo "FAIL cannot read $file" >&2; exit 1; }
done
mkdir -p "$out"

# NETLIST
# A bad case edits a copy of the netlist, never the netlist itself.
design=$out/netlist.v
if [ -n "$edit" ]; then
    sed -f "$edit" "$netlist" > "$design"
    if cmp -s "$netlist" "$design"; then
        echo "FAIL $edit changed nothing" >&2
        exit 1
    fi
else
    cp "$netlist" "$design"
fi

# CHAIN LENGTHS
# Every scan flop of the netlist must be counted in exactly one chain.
plusargs=()
total=0
for chain in $(seq 0 15); do
    length=$(awk -F'\t' -v c=$chain '$1 == c' "$chains" | wc -l)
    if [ "$length" -eq 0 ]; then
        echo "FAIL chain $chain is empty in $chains" >&2
        exit 1
    fi
    plusargs+=("+length$chain=$length")
    total=$((total + length))
done
flops=$(grep -cE '^\s*sg13g2_sdfrbpq_[0-9]+\s' "$design" || true)
if [ "$total" -ne "$flops" ]; then
    echo "FAIL the chains hold $total flops, the netlist $flops" >&2
    exit 1
fi

# CELL MODELS
# In zero delay a flop behind a deeper branch of the clock tree already sees its
# neighbour's new value, so a copy of the kit's models gives every flop output 0.1 ns.
sed -E '/^module sg13g2_s?df/,/^endmodule/ s/^(\s*)buf \((QN?), /\1buf #0.1 (\2, /' \
    $cells/sg13g2_stdcell.v > "$out/sg13g2_stdcell_delayed.v"
if ! grep -q 'buf #0.1 (Q' "$out/sg13g2_stdcell_delayed.v"; then
    echo "FAIL no flop output delay could be set in the cell models" >&2
    exit 1
fi

# SIMULATION
# The kit's models carry zero-delay specify blocks that Icarus cannot read, so they are
# compiled without them.
iverilog -g2012 -gno-specify -o "$out/scan_flush.vvp" -s scan_flush_tb tb/scan_flush_tb.v "$design" \
    "$out/sg13g2_stdcell_delayed.v" $cells/sg13g2_udp.v \
    $srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v > "$out/compile.log" 2>&1 \
    || { tail -20 "$out/compile.log"; echo "FAIL compile" >&2; exit 1; }
timeout 1800 vvp -n "$out/scan_flush.vvp" "${plusargs[@]}" > "$out/scan_flush.log" 2>&1 \
    || { tail -20 "$out/scan_flush.log"; echo "FAIL simulation did not finish" >&2; exit 1; }
tail -25 "$out/scan_flush.log"
if grep -q '^FAIL\|^MISMATCH' "$out/scan_flush.log" || ! grep -q '^PASS scan flush' "$out/scan_flush.log"; then
    exit 1
fi
echo "scan flush: $total flops in 16 chains"
