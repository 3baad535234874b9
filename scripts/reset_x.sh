#!/bin/bash
# Usage: scripts/reset_x.sh NETLIST OUT_DIR [NETLIST_EDIT.sed]
set -euo pipefail

if [ $# -lt 2 ]; then
    echo "FAIL usage: $0 NETLIST OUT_DIR [NETLIST_EDIT.sed]" >&2
    exit 1
fi
netlist=$1
out=$2
edit=${3:-}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

for tool in iverilog vvp; do
    command -v $tool > /dev/null || { echo "FAIL $tool is not installed" >&2; exit 1; }
done
for file in "$netlist" tb/reset_x_tb.v $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v \
        $srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
        $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
    [ -r "$file" ] || { echo "FAIL cannot read $file" >&2; exit 1; }
done
mkdir -p "$out"

# NETLIST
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

# CELL MODELS
# A flop output gets 0.1 ns, as in the scan flush, so that no flop behind a deeper
# branch of the clock tree sees its neighbour's new value.
sed -E '/^module sg13g2_s?df/,/^endmodule/ s/^(\s*)buf \((QN?), /\1buf #0.1 (\2, /' \
    $cells/sg13g2_stdcell.v > "$out/sg13g2_stdcell_delayed.v"
if ! grep -q 'buf #0.1 (Q' "$out/sg13g2_stdcell_delayed.v"; then
    echo "FAIL no flop output delay could be set in the cell models" >&2
    exit 1
fi

# SIMULATION
iverilog -g2012 -gno-specify -o "$out/reset_x.vvp" -s reset_x_tb tb/reset_x_tb.v "$design" \
    "$out/sg13g2_stdcell_delayed.v" $cells/sg13g2_udp.v \
    $srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v > "$out/compile.log" 2>&1 \
    || { tail -20 "$out/compile.log"; echo "FAIL compile" >&2; exit 1; }
timeout 1800 vvp -n "$out/reset_x.vvp" > "$out/reset_x.log" 2>&1 \
    || { tail -20 "$out/reset_x.log"; echo "FAIL simulation did not finish" >&2; exit 1; }
tail -25 "$out/reset_x.log"
if grep -q '^FAIL\|^UNKNOWN' "$out/reset_x.log" || ! grep -q '^PASS reset' "$out/reset_x.log"; then
    exit 1
fi
