#!/usr/bin/env bash
# ============================================================================
# antenna_strict.sh : antenna rules with every gate counted unprotected
# ============================================================================
set -euo pipefail

gds=$(realpath "$1")
top=$2
out=$(realpath -m "$3")
mkdir -p "$out"

# The kit's deck takes a gate as protected when any diode joins its net at
# any metal, so a tile input reached only from a higher metal passes. This
# copy counts a diode only where it is on the lower metals with the gate.
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"
for edit in "'has_diode', 0)" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})'; do
  if ! grep -qF "$edit" "$out/strict.drc"; then
    echo "ANTENNA STRICT ERROR: the deck was not changed to hold: $edit"
    exit 2
  fi
done

rm -f "$out/antenna.lyrdb"
if ! klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$out/antenna.lyrdb" > "$out/klayout.log" 2>&1; then
  echo "ANTENNA STRICT ERROR: the deck stopped, see $out/klayout.log"
  exit 2
fi
python3 "$(dirname "$0")/antenna_report.py" "$out/antenna.lyrdb" --limit 200
