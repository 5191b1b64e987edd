#!/usr/bin/env bash
# The kit's deck counts a gate as protected once any diode joins its net, even through a higher metal, and
# OpenROAD's abstract of a hardened block has no antenna values, so nets across the partition's edge can
# break the rule while every other check passes. The stricter copy counts no such diode. It is made here
# from the kit's deck at run time and never committed.
# usage: antenna_strict.sh --level LEVEL [--gds GDS --top CELL] [--db CELL=ODB ...] [--out DIR] [--threads N]
set -euo pipefail
cd "$(dirname "$0")/.."

level= gds= top= out= threads=4 dbs=()
while (($#)); do
  case "$1" in
    --level) level=$2; shift 2 ;;
    --gds) gds=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --db) dbs+=("$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    *) echo "antenna_strict: FAIL unknown argument $1"; exit 1 ;;
  esac
done
[[ -n $level ]] || { echo "antenna_strict: FAIL no --level"; exit 1; }
gds=${gds:-build/$level/final.gds}
top=${top:-$level}
out=${out:-build/scripts/antenna_strict/$level}
deck_dir=${PDK_ROOT:?}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
for file in "$gds" "$deck_dir/antenna.drc"; do
  [[ -f $file ]] || { echo "antenna_strict: FAIL $file is missing"; exit 1; }
done
for entry in "${dbs[@]}"; do
  [[ -f ${entry#*=} ]] || { echo "antenna_strict: FAIL ${entry#*=} is missing"; exit 1; }
done
command -v klayout >/dev/null || { echo "antenna_strict: FAIL klayout is not on PATH"; exit 1; }
rm -rf "$out" && mkdir -p "$out"

# each edit must take exactly once, or the kit's deck has changed
deck=$out/strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  count=$(grep -cF -- "$edit" "$deck" || true)
  [[ $count == 1 ]] || { echo "antenna_strict: FAIL the kit's deck took the edit '$edit' $count times, expected once"; exit 1; }
done

echo "antenna_strict $level: $gds (cell $top), $threads threads"
start=$(date +%s)
if ! timeout 3h klayout -b -r "$deck" -rd input="$(realpath "$gds")" -rd topcell="$top" -rd report="$(realpath "$out")/$top.lyrdb" \
    -rd threads="$threads" -rd log="$(realpath "$out")/deck.log" > "$out/klayout.log" 2>&1; then
  tail -n 20 "$out/klayout.log"
  echo "antenna_strict: FAIL the deck did not finish on $gds"
  exit 1
fi
echo "antenna_strict $level: deck took $(( ($(date +%s) - start) / 60 )) min"

status=0
python3 scripts/antenna_report.py "$out/$top.lyrdb" --top "$top" --out "$out/markers.tsv" || status=1
if ((${#dbs[@]})) && [[ -f $out/markers.tsv ]] && [[ $(wc -l < "$out/markers.tsv") -gt 1 ]]; then
  ANT_MARKERS=$out/markers.tsv ANT_DBS="${dbs[*]}" ANT_OUT=$out/nets.tsv \
    openroad -exit -no_init -no_splash scripts/antenna_nets.tcl > "$out/nets.log" 2>&1 || { cat "$out/nets.log"; status=1; }
  grep "^antenna_" "$out/nets.log" || true
fi
exit $status
