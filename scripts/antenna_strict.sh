#!/bin/bash
# Usage: scripts/antenna_strict.sh GDS TOP OUT_DIR
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "FAIL usage: $0 GDS TOP OUT_DIR" >&2
    exit 1
fi
# KLayout reads a relative report path from the deck's folder, so every path is made absolute.
gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
threads=${ANTENNA_THREADS:-4}

for tool in klayout python3; do
    command -v $tool > /dev/null || { echo "FAIL $tool is not installed" >&2; exit 1; }
done
for file in "$gds" $decks/antenna.drc $decks/sg13g2_tech_default.json; do
    [ -r "$file" ] || { echo "FAIL cannot read $file" >&2; exit 1; }
done
mkdir -p "$out"
rm -f "$out/antenna.lyrdb" "$out/summary.txt"

# STRICT DECK
# The kit's deck lets any diffusion on a net protect its gates at every layer, and so
# passes a gate whose driver only a higher metal joins. This copy counts a layer's metal
# for as long as no diffusion is joined at or below it, and never applies the relaxed
# ratio for protected gates.
deck=$out/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" $decks/antenna.drc > "$deck"
for pattern in "put('has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
    grep -qF "$pattern" "$deck" || { echo "FAIL the kit's antenna deck no longer takes the edit ($pattern)" >&2; exit 1; }
done

# RUN
if ! klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
        -rd threads=$threads > "$out/antenna.log" 2>&1; then
    tail -20 "$out/antenna.log" >&2
    echo "FAIL the strict antenna deck did not finish, see $out/antenna.log" >&2
    exit 1
fi

python3 scripts/antenna_strict.py "$out/antenna.lyrdb" "$out/summary.txt"
