#!/bin/sh
# Faulty copies of a view set against compare_views.py
set -u

repo=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$repo/tests/cases/compare_views
views=$(realpath -m -s "${1:-$repo/build/nhr/views}")
work=$(realpath -m -s "${2:-$repo/build/view_compare}")
status=0

[ -d "$views" ] || { echo "RUN BAD INPUTS FAIL: no views in $views"; exit 1; }
mkdir -p "$work"

# Result of one item in the report's summary table
item_result() {
  awk -v item="$2" 'index($0, item "  ") == 1 {
    rest = substr($0, length(item) + 1)
    sub(/^ +/, "", rest)
    sub(/ +(yes|no)$/, "", rest)
    print rest
    exit
  }' "$1"
}

# Each case changes one file of a copy whose other files link to the views.
# An expected pass is an ECO-like change, which must still be seen in its item.
while read -r name file expected item; do
  copy=$work/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  for view in "$views"/*; do
    [ -f "$view" ] && ln -s "$view" "$copy/"
  done
  rm -f "$copy/$file"
  if [ -f "$cases/$name.sed" ]; then
    sed -f "$cases/$name.sed" "$views/$file" > "$copy/$file"
    if cmp -s "$views/$file" "$copy/$file"; then
      echo "$name: $name.sed left $file as it was"
      status=1
      continue
    fi
  fi

  python3 "$repo/scripts/compare_views.py" "$views" "$copy" --out "$work/$name.rst" > /dev/null
  code=$?
  result=$(item_result "$work/$name.rst" "$item")
  others=$(awk -v item="$item" '/  yes$/ && index($0, item "  ") != 1 && $0 !~ /  equal  +yes$/' "$work/$name.rst")
  verdict=ok
  if [ "$expected" = fail ] && [ "$code" -eq 0 ]; then
    verdict="wrong, passed"
  elif [ "$expected" = pass ] && [ "$code" -ne 0 ]; then
    verdict="wrong, failed"
  elif [ -z "$result" ] || [ "$result" = equal ]; then
    verdict="wrong, $item saw no change"
  elif [ -n "$others" ]; then
    verdict="wrong, other items differ too"
  fi
  printf '%-24s %-20s exit %s  %-15s %-22s expected %s: %s\n' "$name" "$file" "$code" "$item" "$result" "$expected" "$verdict"
  [ "$verdict" = ok ] || status=1
done <<EOF
lef_moved_pin nhr.lef fail Abstract (LEF)
pins_swapped nhr_pins.txt fail Pin order
chain_reordered nhr_scan_chains.txt fail Scan chains
netlist_buffer_inserted nhr.v pass Netlist
netlist_buffer_miswired nhr.v fail Netlist
netlist_resized nhr.v fail Netlist
liberty_hold_changed nhr_FF.lib pass Timing model FF
liberty_arc_removed nhr_SS.lib fail Timing model SS
liberty_truncated nhr_TT.lib fail Timing model TT
spef_missing nhr.spef fail Files
EOF

if [ $status -ne 0 ]; then
  echo "RUN BAD INPUTS FAIL"
  exit 1
fi
echo "RUN BAD INPUTS PASS"
