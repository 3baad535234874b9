#!/bin/bash
# Usage: scripts/power_breakdown.sh [-s SPEF] [-e NETLIST_EDIT.sed] [-u MAX_UNANNOTATED] STAGE_ODB OUT_DIR
set -euo pipefail

usage="usage: $0 [-s SPEF] [-e NETLIST_EDIT.sed] [-u MAX_UNANNOTATED] STAGE_ODB OUT_DIR"
spef=""
edit=""
max_unannotated=100
while getopts "s:e:u:" option; do
    case $option in
        s) spef=$OPTARG ;;
        e) edit=$OPTARG ;;
        u) max_unannotated=$OPTARG ;;
        *) echo "FAIL $usage" >&2; exit 1 ;;
    esac
done
shift $((OPTIND - 1))
if [ $# -ne 2 ]; then
    echo "FAIL $usage" >&2
    exit 1
fi
odb=$1
out=$2
stage=$(basename "$odb" .odb)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
srams=$kit/sg13g2_sram/verilog

# The sustained workload must give exactly these figures, or the activity is not the workload's.
expected_decisions=24
expected_pair_cycles=708

for tool in openroad yosys verilator python3; do
    command -v $tool > /dev/null || { echo "FAIL $tool is not installed" >&2; exit 1; }
done
verilator --help 2>/dev/null | grep -q -- '--trace-saif' || { echo "FAIL verilator has no --trace-saif" >&2; exit 1; }
for file in "$odb" $spef $edit "$cell_lib" tb/mbaff_tb.sv scripts/power_breakdown.tcl scripts/power_breakdown.py \
        $srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
        $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v; do
    [ -r "$file" ] || { echo "FAIL cannot read $file" >&2; exit 1; }
done
rm -rf "$out"
mkdir -p "$out/models"

# PARASITICS SOURCE
if [ -n "$spef" ]; then
    parasitics=spef
elif [[ $stage == *groute* ]]; then
    parasitics=global_routing
else
    parasitics=placement
fi

# NETLIST
cat > "$out/netlist.tcl" <<EOF
read_db $odb
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} $out/stage.v
EOF
openroad -no_init -no_splash -exit "$out/netlist.tcl" > "$out/netlist.log" 2>&1 \
    || { tail -20 "$out/netlist.log"; echo "FAIL no netlist from $odb" >&2; exit 1; }
design=$out/netlist.v
if [ -n "$edit" ]; then
    sed -f "$edit" "$out/stage.v" > "$design"
    if cmp -s "$out/stage.v" "$design"; then
        echo "FAIL $edit changed nothing" >&2
        exit 1
    fi
else
    cp "$out/stage.v" "$design"
fi

# CELL MODELS
# The kit's clock gates are described by a state table, which Yosys cannot turn into a
# model, so they are skipped here and the one gate the design uses is modelled below.
yosys -q -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $out/models/cells_raw.v" \
    > "$out/models/yosys.log" 2>&1 || { tail -20 "$out/models/yosys.log"; echo "FAIL cell models" >&2; exit 1; }

# In zero delay a flop behind a deeper branch of the clock tree already sees its
# neighbour's new value, so every flop output and every SRAM output gets 0.1 ns.
sed -E '/^module sg13g2_s?df/,/^endmodule/ s/^(\s*)assign (Q|Q_N) = /\1assign #0.1 \2 = /' \
    "$out/models/cells_raw.v" > "$out/models/cells.v"
if ! grep -q 'assign #0.1 Q = ' "$out/models/cells.v"; then
    echo "FAIL no flop output delay could be set in the cell models" >&2
    exit 1
fi
cat >> "$out/models/cells.v" <<'EOF'
module sg13g2_slgcp_1(GATE, SCE, CLK, GCLK);
  input GATE;
  input SCE;
  input CLK;
  output GCLK;
  reg enable;
  always_latch
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
EOF
sed -E 's/^assign A_DOUT\s*=\s*dr_r;/assign #0.1 A_DOUT = dr_r;/' \
    $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v > "$out/models/sram_core.v"
if ! grep -q 'assign #0.1 A_DOUT' "$out/models/sram_core.v"; then
    echo "FAIL no SRAM output delay could be set in the SRAM model" >&2
    exit 1
fi

# BENCH TOP
cat > "$out/power_top.sv" <<EOF
module power_top;
  mbaff_tb bench ();
  initial begin
    \$dumpfile("$out/activity_raw.saif");
    \$dumpvars(0, bench.dut);
  end
endmodule
EOF

# SIMULATION
verilator --binary --timing --trace-saif -j 4 --build-jobs 4 --top-module power_top \
    -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL \
    -Mdir "$out/sim" -o power_sim \
    "$out/power_top.sv" tb/mbaff_tb.sv "$design" "$out/models/cells.v" \
    $srams/RM_IHPSG13_1P_64x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v "$out/models/sram_core.v" \
    > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; echo "FAIL compile" >&2; exit 1; }
timeout 1200 "$out/sim/power_sim" +test=workload > "$out/bench.log" 2>&1 \
    || { tail -20 "$out/bench.log"; echo "FAIL simulation did not finish" >&2; exit 1; }
grep -E '^(FIGURE|BENCH|[0-9]+ decisions)' "$out/bench.log"
if ! grep -q '^BENCH PASS$' "$out/bench.log"; then
    echo "FAIL the workload bench did not pass on the netlist of $stage" >&2
    exit 1
fi
if ! grep -q "^FIGURE pair_cycles $expected_pair_cycles\$" "$out/bench.log" \
        || ! grep -qE "^$expected_decisions decisions checked in [0-9]+ cycles\$" "$out/bench.log"; then
    echo "FAIL the workload did not give $expected_decisions decisions at $expected_pair_cycles cycles a pair" >&2
    exit 1
fi

# ACTIVITY
# OpenSTA reads one top instance whose name starts with a letter, so Verilator's own
# port scope is dropped.
awk '/^ \(INSTANCE /{skip = ($2 != "power_top")} /^\)/{skip = 0} !skip' "$out/activity_raw.saif" > "$out/activity.saif"
if ! grep -qE '^ +\(INSTANCE dut$' "$out/activity.saif"; then
    echo "FAIL the SAIF has no scope power_top/bench/dut" >&2
    exit 1
fi
rm "$out/activity_raw.saif"

# POWER
POWER_ODB=$odb POWER_SPEF=$spef POWER_SAIF=$out/activity.saif POWER_SCOPE=${POWER_SCOPE:-power_top/bench/dut} \
    POWER_PARASITICS=$parasitics POWER_OUT=$out POWER_MAX_UNANNOTATED=$max_unannotated \
    openroad -no_init -no_splash -exit scripts/power_breakdown.tcl > "$out/power.log" 2>&1 \
    || { tail -20 "$out/power.log"; echo "FAIL power analysis" >&2; exit 1; }
grep '^power:' "$out/power.log"

# BREAKDOWN
python3 scripts/power_breakdown.py --stage "$stage" --parasitics $parasitics \
    "$out/instances.tsv" "$out/clock_cells.tsv" "$out/report_power.txt" "$out/breakdown.txt"
