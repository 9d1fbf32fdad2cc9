#!/bin/sh
# Hand-off views of nhr read back in fresh openroad and sta sessions
set -u

fail() {
  echo "CHECK VIEWS FAIL: $1"
  exit 1
}

# The views folder may be named, for example a copy with a faulty file.
repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo" || fail "no project folder"
views=$(realpath -m "${1:-build/nhr/views}")
out=$views/check

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in openroad sta; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in nhr.gds nhr.lef nhr.v nhr.spef nhr_pins.txt nhr_scan_chains.txt \
  nhr_SS.lib nhr_TT.lib nhr_FF.lib func.sdc shift.sdc bist.sdc; do
  [ -s "$views/$file" ] || fail "no $views/$file"
done
mkdir -p "$out"
rm -f "$out"/*.log "$out/summary.txt"
status=0

# The constraints must read without any other file
for mode in func shift bist; do
  if grep -n '^[[:space:]]*source' "$views/$mode.sdc"; then
    echo "$mode.sdc sources a file" | tee -a "$out/summary.txt"
    status=1
  fi
done

# One session: its exit, its problems and its warnings by message
run() {
  name=$1
  shift
  env VIEWS_DIR="$views" "$@" > "$out/$name.log" 2>&1
  code=$?
  log=$out/$name.log
  warnings=$(grep -cE '^(\[WARNING|Warning)' "$log")
  errors=$(grep -cE '^(\[ERROR|Error)' "$log")
  messages=$(grep -oE '^(\[WARNING [A-Z]+-[0-9]+|Warning [0-9]+)' "$log" | sed 's/^\[WARNING //; s/^Warning /STA-/' |
    sort | uniq -c | awk '{printf "%s%s x%s", (NR > 1 ? ", " : ""), $2, $1}')
  printf '%-16s exit %s, %s errors, %s warnings%s\n' "$name" "$code" "$errors" "$warnings" \
    "${messages:+ ($messages)}" | tee -a "$out/summary.txt"
  grep -E '^(PROBLEM|\[ERROR|Error)' "$log" | head -20 | tee -a "$out/summary.txt"
  grep -vE '^(\[|Warning|OpenROAD|Features|This program|Components|PROBLEM)' "$log" | sed 's/^/    /' >> "$out/summary.txt"
  if [ "$code" -ne 0 ] || [ "$errors" -ne 0 ] || ! grep -q '^integration load: done' "$log"; then
    status=1
  fi
}

# LEF with the platform's views, Liberty and a wrapper top
run physical env LOAD=physical openroad -exit -no_init -threads 1 flow/integration_load.tcl

# The three timing models as corners
run models env LOAD=models sta -no_init -no_splash -exit -threads 1 flow/integration_load.tcl

# Netlist, parasitics and each mode's constraints, with no warning from the constraints
for mode in func shift bist; do
  run "netlist_$mode" env LOAD=netlist MODE=$mode sta -no_init -no_splash -exit -threads 1 flow/integration_load.tcl
  sdc_warnings=$(sed -n "/^== reading $mode.sdc/,/^== read $mode.sdc/p" "$out/netlist_$mode.log" | grep -cE '^(\[WARNING|Warning)')
  if ! grep -q "^== read $mode.sdc" "$out/netlist_$mode.log"; then
    echo "$mode.sdc was not read" | tee -a "$out/summary.txt"
    status=1
  elif [ "$sdc_warnings" -ne 0 ]; then
    echo "$mode.sdc: $sdc_warnings warnings while reading" | tee -a "$out/summary.txt"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  fail "see $out/summary.txt"
fi
echo "CHECK VIEWS PASS"
