#!/bin/bash
# Antenna check of a GDS in which a driver or diode protects a gate only from the metal layer
# that joins it to the gate
#
# The kit's antenna deck (SG13G2 Layout Rules, Antenna Rules) lets any diode on a net lift the
# whole net to the diode limit of Ant.e, even one that only a higher metal joins. This check
# makes a copy of that deck at run time, in OUTDIR outside the repository, with three edits:
# no net counts as protected as a whole, a diode is read on every layer's net, and a layer's
# metal counts against the gate only while no diode or driver is joined to the gate through
# that layer and those below it. Every net is then held to the Ant.b ratio. The GDS holds the
# SRAMs' own metal and gates, which check_antennas does not see.
#
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUTDIR
# Fails on any marker, on a deck whose edits did not all apply, on a run that fails or a report
# that is missing, unreadable or lacks a rule.
set -euo pipefail

if [ $# -ne 3 ]; then
  echo "usage: $0 GDS TOPCELL OUTDIR"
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

# The three edits, and the deck's own folder for its rule values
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
