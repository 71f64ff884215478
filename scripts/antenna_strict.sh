#!/bin/bash
# Strict antenna check of a GDS
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 GDS TOPCELL OUTDIR"
  echo "fails on any marker, a deck edit that did not apply, a failed run or an incomplete report"
  exit 2
fi
gds=$(realpath -m "$1")
top=$2
out=$(realpath -m "$3")
threads=${ANTENNA_THREADS:-8}
KLAYOUT=${KLAYOUT:-klayout}
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
  echo "antenna-strict: FAIL: $*"
  exit 1
}

[ -f "$deck_dir/antenna.drc" ] || fail "no antenna deck in $deck_dir"
[ -f "$gds" ] || fail "no GDS at $gds"
command -v "$KLAYOUT" >/dev/null || fail "no $KLAYOUT on PATH"
mkdir -p "$out"
rm -f "$out/strict.drc" "$out/strict.lyrdb" "$out/strict.log" "$out/strict.rpt"

# Copy the kit's deck with three edits, outside the repository
# The kit's deck lifts a whole net to the Ant.e limit for any diode on it, even one that only a
# higher metal joins. The copy holds every gate to Ant.b and counts a layer's metal only while no
# diode or driver is joined to the gate through that layer and those below it.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
    "script_dir = '$deck_dir'"; do
  count=$(grep -cF -- "$edit" "$out/strict.drc" || true)
  [ "$count" = 1 ] || fail "the edit giving \"$edit\" applied $count times, not once; the kit's deck has changed"
done

# Run the deck and report its markers
echo "antenna-strict: $gds ($top), $threads threads, deck $out/strict.drc"
start=$(date +%s)
if ! "$KLAYOUT" -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$out/strict.lyrdb" -rd threads="$threads" > "$out/strict.log" 2>&1; then
  tail -n 20 "$out/strict.log"
  fail "klayout failed, see $out/strict.log"
fi
echo "antenna-strict: deck ran in $(( $(date +%s) - start )) s"
python3 "$(dirname "$0")/antenna_report.py" "$out/strict.lyrdb" | tee "$out/strict.rpt"
exit "${PIPESTATUS[0]}"
