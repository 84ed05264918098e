#!/usr/bin/env bash
# STRICT ANTENNA CHECK ON THE GDS
# Usage: antenna_strict.sh GDS TOPCELL OUT_DIR [THREADS]
#
# The kit's antenna deck counts a net as protected once any diffusion is joined to it through all layers,
# so a gate whose wire reaches its driver only through a higher metal passes it, and OpenROAD's
# check_antennas sees neither the metal nor the gates inside the SRAM macros. This check runs a copy of the
# kit's deck, made at run time in OUT_DIR, in which a driver or diode counts for a metal layer only when
# that layer and the ones below it join it to the gate, and in which every net is held to the ratio without
# a protection diode (200 for the cumulative metal, 20 for the cumulative vias). It reads the GDS with the
# macros' own layout. Every item of the report is a failure; the figure is the count of items, by rule.
# A missing tool or file, a copy of the deck that the edit did not change as planned, a crash or an
# unreadable report fails the check.
set -euo pipefail

gds=${1:?usage: antenna_strict.sh GDS TOPCELL OUT_DIR [THREADS]}
topcell=${2:?usage: antenna_strict.sh GDS TOPCELL OUT_DIR [THREADS]}
out=${3:?usage: antenna_strict.sh GDS TOPCELL OUT_DIR [THREADS]}
threads=${4:-4}
: "${PDK_ROOT:?PDK_ROOT is not set}"
python=${PYTHON_EXE:-python3}

decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || { echo "FAIL  antenna_strict  no kit deck at $decks/antenna.drc"; exit 1; }
[ -f "$gds" ] || { echo "FAIL  antenna_strict  no GDS at $gds"; exit 1; }
command -v klayout > /dev/null || { echo "FAIL  antenna_strict  klayout is not on PATH"; exit 1; }
mkdir -p "$out"
# KLayout reads a relative report path from the layout's folder, so both paths are made absolute.
out=$(realpath "$out")
gds=$(realpath "$gds")
rm -f "$out/strict.drc" "$out/antenna.lyrdb"

# The edit: the diode flag is always 0 (every net is judged without a protection diode), each layer's
# ratio is evaluated with the diffusion joined through that layer and is 0 where one is, and the deck's
# own folder is named, since the copy does not lie beside it.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
for expected in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
    "script_dir = '$decks'"; do
    if ! grep -q -F -- "$expected" "$out/strict.drc"; then
        echo "FAIL  antenna_strict  the kit's deck did not take the edit: no \"$expected\" in $out/strict.drc"
        exit 1
    fi
done

echo "strict antenna deck on $gds (top cell $topcell), $threads threads, from $(date +%T)"
status=0
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" > "$out/klayout.log" 2>&1 || status=$?
echo "klayout ended at $(date +%T) with exit status $status"
if [ $status -ne 0 ] || [ ! -s "$out/antenna.lyrdb" ]; then
    tail -20 "$out/klayout.log"
    echo "FAIL  antenna_strict  klayout did not finish (exit status $status), see $out/klayout.log"
    exit 1
fi
"$python" tests/layout/antenna_report.py "$out/antenna.lyrdb"
