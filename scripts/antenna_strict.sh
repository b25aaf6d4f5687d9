#!/bin/bash
# Strict antenna check of a GDS: the kit's KLayout antenna deck, with a diode or a driver counted
# only from the metal that joins it. The kit's deck counts any diode on the net for every layer,
# so it passes a gate whose diode only a higher metal reaches; this run takes the deck from the
# kit at run time and changes three lines in a copy in the output folder:
#   - no net is taken as protected as a whole (the has_diode flag is always 0, so Ant.b, the
#     limit without a diode, applies to every net);
#   - each layer's ratio is evaluated with the diodes as a second input;
#   - a layer's metal counts as 0 where the part of the net joined up to that layer reaches more
#     than 0.16 um2 of diode.
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUTDIR. Fails on a marker over a cumulative ratio of
# 220 or on any other rule's marker (scripts/lyrdb_markers.py), on a deck that the three edits no
# longer fit, and on a run that stops or writes no report. A marker from 200, the kit's Ant.b, up
# to 220 is listed with its ratio and stands: 220 is this reading's limit in the plan,
# whose gate and metal areas come from the drawn layout and not from the LEF areas that the
# router's check takes.
set -u
gds=$(realpath -m "$1") top=$2 out=$(realpath -m "$3")
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$gds" ] || { echo "FAIL no GDS at $gds"; exit 1; }
[ -f "$decks/antenna.drc" ] || { echo "FAIL no antenna deck at $decks"; exit 1; }
mkdir -p "$out"
rm -f "$out/antenna.lyrdb"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  grep -qF "$edit" "$out/strict.drc" || { echo "FAIL the kit's antenna deck no longer takes the edit: $edit"; exit 1; }
done
start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  > "$out/antenna.log" 2>&1 || { tail -5 "$out/antenna.log"; echo "FAIL the strict antenna deck stopped"; exit 1; }
echo "ANTENNA STRICT $gds in $(( $(date +%s) - start )) s"
python3 "$(dirname "$0")/lyrdb_markers.py" "$out/antenna.lyrdb" --ratio-limit=220 ${EXPECT_MARKERS:+--expect-markers}
