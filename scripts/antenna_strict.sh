#!/usr/bin/env bash
set -euo pipefail

# Runs the kit's antenna deck with one change: a diode protects a gate only
# where it is joined to the gate's net at or below the metal being summed.
# The kit's own deck also credits a diode that only a higher metal joins.
# The edited deck is written at run time and never committed.

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

gds=${1:-build/flow/results/ihp-sg13g2/maumee_brx/base/6_final.gds}
out=${ANTENNA_OUT:-build/antenna_strict}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

[ -f "$gds" ] || { echo "antenna_strict: no GDS at $gds"; exit 1; }
mkdir -p "$out"

# DECK
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/antenna_strict.drc"
for pattern in 'has_diode'"'"', 0' '"d" => diode, var' 'area(d) > 0.16 ? 0 : area'; do
  grep -qF "$pattern" "$out/antenna_strict.drc" || { echo "antenna_strict: deck edit failed ($pattern)"; exit 1; }
done

# RUN
klayout -b -r "$out/antenna_strict.drc" -rd input="$gds" -rd topcell=maumee_brx \
  -rd report="$out/antenna.lyrdb" > "$out/antenna.log" 2>&1 \
  || { tail -20 "$out/antenna.log"; echo "antenna_strict: klayout failed"; exit 1; }

# REPORT
python3 - "$out/antenna.lyrdb" <<'PY'
import sys
import xml.etree.ElementTree as ET

root = ET.parse(sys.argv[1]).getroot()
places = {}
for item in root.iter("item"):
    rule = item.find("category").text.strip("'")
    ratios = {}
    where = ""
    for value in item.find("values").findall("value"):
        text = value.text or ""
        if text.startswith("[#sum_"):
            ratios[text.split("]")[0][2:]] = float(text.split("float:")[1])
        elif text.startswith("polygon") or text.startswith("box"):
            where = text.split("(")[1].split(";")[0]
    worst = max(ratios.values()) if ratios else 0.0
    places.setdefault(where, (rule, worst))
for where, (rule, worst) in sorted(places.items(), key=lambda entry: -entry[1][1]):
    print("ANTENNA %s cumulative ratio %.1f at (%s)" % (rule, worst, where))
if places:
    print("ANTENNA FAIL: %d gates over the ratio" % len(places))
    sys.exit(1)
print("ANTENNA PASS")
PY
