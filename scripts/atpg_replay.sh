#!/bin/sh
# Replay of stuck-at patterns on the routed nhr netlist, clean or with forced faults
set -eu

fail() {
  echo "ATPG REPLAY FAIL: $1"
  exit 1
}

# The mode is good (every pattern on the clean netlist) or faults (the drawn
# DT and RE faults of the fault list, one run each). -p stops the good replay
# and the RE runs after that many patterns. -i runs the good replay in Icarus
# with X macro outputs.
repo=$(cd "$(dirname "$0")/.." && pwd)
views=$repo/build/nhr/eco/views
netlist=$views/nhr.v
chain_file=$views/nhr_scan_chains.txt
stil=$views/nhr_stuck_at.stil
faults=""
out=$repo/build/atpg_replay
detected=200
redundant=50
seed=1450
jobs=2
pattern_limit=all
icarus=0
while getopts n:c:s:f:o:d:r:e:j:p:i option; do
  case $option in
    n) netlist=$(realpath -m "$OPTARG") ;;
    c) chain_file=$(realpath -m "$OPTARG") ;;
    s) stil=$(realpath -m "$OPTARG") ;;
    f) faults=$(realpath -m "$OPTARG") ;;
    o) out=$(realpath -m "$OPTARG") ;;
    d) detected=$OPTARG ;;
    r) redundant=$OPTARG ;;
    e) seed=$OPTARG ;;
    j) jobs=$OPTARG ;;
    p) pattern_limit=$OPTARG ;;
    i) icarus=1 ;;
    *) fail "usage: $0 [-n netlist] [-c chain file] [-s STIL] [-f fault list] [-o output folder] [-d DT faults]
  [-r RE faults] [-e seed] [-j jobs] [-p patterns] [-i] good|faults" ;;
  esac
done
shift $((OPTIND - 1))
mode=${1:-good}
case $mode in
  good | faults) ;;
  *) fail "no mode $mode" ;;
esac
[ -n "$faults" ] || faults=${stil%.stil}_faults.txt
[ "$mode" = good ] || [ "$icarus" -eq 0 ] || fail "the fault runs need Verilator, which forces one pin alone"

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
tools="python3 timeout"
if [ "$icarus" -eq 1 ]; then
  tools="$tools iverilog vvp"
else
  tools="$tools verilator"
fi
for tool in $tools; do
  command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$netlist" "$chain_file" "$stil"; do
  [ -f "$file" ] || fail "no file $file"
done
[ "$mode" = good ] || [ -f "$faults" ] || fail "no fault list $faults"
case $pattern_limit in
  all | [0-9]*) ;;
  *) fail "-p takes a pattern count or all" ;;
esac

bench=$repo/tests/cases/atpg_replay/atpg_replay_tb.sv
reader=$repo/scripts/stil_vectors.py
simulator=$([ "$icarus" -eq 1 ] && echo icarus || echo verilator)
work=$out/$simulator
run=$out/$mode
mkdir -p "$work/models" "$run"
rm -f "$run"/*.log "$run"/*.vec "$run"/*.idx "$run"/*.stil "$run"/faults*.txt "$run"/results.txt

now() {
  date +%s.%N
}

seconds() {
  awk -v start="$1" -v end="$2" 'BEGIN { printf "%.1f", end - start }'
}

# Cell models
#
# The kit has models of the RVT cells only, so each one is copied for the
# LVT and SLVT names. Flop and latch outputs get 100 ps of delay, because
# the clock tree's buffers have none and a flop behind a deeper branch
# would otherwise take the new bit of the flop before it.
kit=$FLOW_HOME/platforms/asap7/verilog
rm -f "$work"/models/*
for family in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
  model=$kit/stdcell/asap7sc7p5t_$family.v
  [ -f "$model" ] || fail "no model $model"
  for flavour in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.1) (\2, \3);/' \
      "$model" >"$work/models/${family}_$flavour.v"
  done
done
delayed=$(grep -c 'buf #(0.1) (QN\?,' "$work/models/SEQ_RVT_TT_220101_R.v") || true
[ "$delayed" -eq 23 ] || fail "found $delayed of the 23 flop and latch outputs in the sequential models"

# Macro models
#
# Verilator takes the tb/models behaviour with its package. Icarus cannot
# compile that package, and it gets models whose read data is always X,
# which is what the patterns assume of the macros when they mask them.
masters=$(awk '/^ [A-Za-z]/ && $1 != "wire" && $1 != "input" && $1 != "output" { print $1 }' "$netlist" | sort -u)
macros=$(echo "$masters" | grep '^fakeram' || true)
macro_models=""
for macro in $macros; do
  if [ "$icarus" -eq 1 ]; then
    [ -f "$kit/$macro.v" ] || fail "no model of $macro in $kit"
    awk '/^ *reg .*mem *\[/ { exit } { print }' "$kit/$macro.v" >"$work/models/$macro.v"
    grep -q 'output reg \[BITS-1:0\] *rd_out;' "$work/models/$macro.v" || fail "the kit model of $macro has no rd_out"
    printf "   initial rd_out = {BITS{1'bx}};\nendmodule\n" >>"$work/models/$macro.v"
  else
    [ -f "$repo/tb/models/$macro.sv" ] || fail "no model of $macro in tb/models"
    macro_models="$macro_models $repo/tb/models/$macro.sv"
  fi
done

# Cells without signal pins get empty modules, and every other cell needs a model
: >"$work/models/physical.v"
for master in $masters; do
  case $master in
    fakeram*) continue ;;
  esac
  if ! grep -q "^module $master " "$work"/models/*.v; then
    if grep -q "^ $master [^ ]* ();" "$netlist"; then
      printf "module %s;\nendmodule\n" "$master" >>"$work/models/physical.v"
    else
      fail "no model of the cell $master"
    fi
  fi
done

# Pattern set
#
# The ATPG may rewrite its files at any time, so both are copied first and
# the copy is kept only if neither file changed while it was made.
signature() {
  for file in "$stil" "$faults"; do
    [ ! -f "$file" ] || stat -c '%s %Y' "$file"
  done
}
before=$(signature)
cp "$stil" "$run/patterns.stil"
[ ! -f "$faults" ] || cp "$faults" "$run/faults_listed.txt"
[ "$(signature)" = "$before" ] || fail "the STIL file or the fault list changed while it was copied"
echo "INPUTS $netlist ($(md5sum <"$netlist" | cut -c 1-12)), $stil ($(md5sum <"$stil" | cut -c 1-12))$(
  [ ! -f "$faults" ] || echo ", $faults ($(md5sum <"$faults" | cut -c 1-12))")"
stil=$run/patterns.stil
[ ! -f "$faults" ] || faults=$run/faults_listed.txt

# Vectors, port map and faults
started=$(now)
python3 "$reader" --netlist "$netlist" --chains "$chain_file" --stil "$stil" --ports "$work/replay_ports.svh" \
  --vectors "$run/patterns.vec" --index "$run/patterns.idx" >"$run/reader.log" 2>&1 || {
  cat "$run/reader.log"
  fail "the STIL file could not be read"
}
grep -E '^(PORTS|STIL|CAPTURES) ' "$run/reader.log"
# A macro sequence reads back what it wrote, and the Icarus macro models
# read X, so Icarus can only replay single captures.
if [ "$icarus" -eq 1 ] && ! grep -q '^CAPTURES .*, 0 patterns with more than one$' "$run/reader.log"; then
  fail "the STIL file has macro sequences, which Icarus cannot replay with its X macros"
fi
# The good replay compiles in the same faults when it can read them, so
# that both modes share one build.
faults_read=0
if [ -f "$faults" ]; then
  # shellcheck disable=SC2086
  python3 "$reader" --netlist "$netlist" --faults "$faults" --models "$work"/models/*.v $macro_models \
    --detected "$detected" --redundant "$redundant" --seed "$seed" \
    --fault-svh "$work/replay_faults.svh.new" --fault-table "$run/faults.txt" >"$run/faults.log" 2>&1 && faults_read=1
fi
if [ "$faults_read" -eq 1 ]; then
  grep '^FAULTS ' "$run/faults.log"
elif [ "$mode" = faults ]; then
  cat "$run/faults.log"
  fail "the fault list could not be read"
else
  [ ! -f "$faults" ] || echo "FAULTS none compiled in, because $(tail -n 1 "$run/faults.log")"
  printf "localparam int FAULTS = 0;\ntask automatic apply_fault(int index);\nendtask\n%s\n%s\n" \
    "function automatic bit pin_differs(int index); return 1'b0; endfunction" \
    "function automatic bit pin_checked(int index); return 1'b0; endfunction" >"$work/replay_faults.svh.new"
fi
cmp -s "$work/replay_faults.svh.new" "$work/replay_faults.svh" 2>/dev/null ||
  mv "$work/replay_faults.svh.new" "$work/replay_faults.svh"
rm -f "$work/replay_faults.svh.new"
echo "TIME reading the STIL file and the fault list: $(seconds "$started" "$(now)") s"

# Build
#
# The build is kept while the netlist, the models, the bench and the
# compiled faults stay the same, because a Verilator build of the netlist
# takes minutes.
# shellcheck disable=SC2086
sources="$bench $netlist $work/models/*.v $macro_models"
[ "$icarus" -eq 1 ] || sources="$repo/tb/nhr_tb_pkg.sv $sources"
stamp=$(cat $sources "$work/replay_ports.svh" "$work/replay_faults.svh" | md5sum | cut -c 1-12)
started=$(now)
if [ "$icarus" -eq 1 ]; then
  binary=$work/atpg_replay_$stamp.vvp
  if [ ! -f "$binary" ]; then
    rm -f "$work"/atpg_replay_*.vvp
    # shellcheck disable=SC2086
    iverilog -g2012 -s atpg_replay_tb -I "$work" -o "$binary.part" $sources >"$work/build.log" 2>&1 || {
      grep -v 'sorry: ifnone' "$work/build.log" | tail -n 20
      fail "Icarus could not compile the netlist"
    }
    mv "$binary.part" "$binary"
  fi
else
  binary=$work/obj_$stamp/atpg_replay
  if [ ! -x "$binary" ]; then
    rm -rf "$work"/obj_*
    # The C++ of a flat netlist is compiled at -O1 with its functions split,
    # because the default -Os build takes too long on the evaluation function.
    # shellcheck disable=SC2086
    timeout 3600 verilator --binary --timing -j "$jobs" --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --output-split-cfuncs 1000 \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
      --top-module atpg_replay_tb --Mdir "$work/obj_$stamp" -o atpg_replay -I"$work" $sources \
      >"$work/build.log" 2>&1 || {
      grep -E '^%Error' "$work/build.log" | head -n 20
      rm -rf "$work/obj_$stamp"
      fail "Verilator could not build the netlist; see $work/build.log"
    }
  fi
fi
echo "TIME build ($simulator): $(seconds "$started" "$(now)") s"

index=$run/patterns.idx

# Good replay
if [ "$mode" = good ]; then
  read -r _ _ offset last <<EOF
$(awk '$1 == "all"' "$index")
EOF
  if [ "$pattern_limit" != all ]; then
    last=$(awk -v count="$pattern_limit" '$1 == count - 1 { print $4 }' "$index")
    [ -n "$last" ] || fail "the STIL file has fewer than $pattern_limit patterns"
  fi
  started=$(now)
  status=0
  if [ "$icarus" -eq 1 ]; then
    timeout 21600 vvp -n "$binary" +vectors="$run/patterns.vec" +offset="$offset" +last="$last" >"$run/replay.log" 2>&1 ||
      status=$?
  else
    timeout 21600 "$binary" +vectors="$run/patterns.vec" +offset="$offset" +last="$last" >"$run/replay.log" 2>&1 ||
      status=$?
  fi
  [ "$status" -ne 124 ] || fail "the replay passed its time-out of 6 hours"
  echo "TIME replay ($simulator, vectors 0 to $last): $(seconds "$started" "$(now)") s"
  grep -E '^(MISMATCH|REPLAY ERROR)' "$run/replay.log" | head -n 10 || true
  grep -q '^ATPG REPLAY PASS' "$run/replay.log" || {
    grep '^ATPG REPLAY FAIL' "$run/replay.log" || tail -n 5 "$run/replay.log"
    fail "see $run/replay.log"
  }
  grep '^ATPG REPLAY PASS' "$run/replay.log"
  exit 0
fi

# Pin forces
#
# The fault runs rely on a force of an input pin staying on that pin, which
# Icarus breaks by merging a port with its net.
started=$(now)
force_bench=$repo/tests/cases/atpg_replay/force_pin_tb.sv
if [ ! -x "$work/force_obj/force_pin" ] || [ "$force_bench" -nt "$work/force_obj/force_pin" ]; then
  rm -rf "$work/force_obj"
  timeout 600 verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --top-module force_pin_tb --Mdir "$work/force_obj" -o force_pin "$force_bench" \
    "$work/models/SIMPLE_RVT_TT_201020_R.v" "$work/models/SEQ_RVT_TT_220101_R.v" >"$work/force_build.log" 2>&1 ||
    fail "Verilator could not build the pin force test; see $work/force_build.log"
fi
timeout 60 "$work/force_obj/force_pin" >"$run/force_pin.log" 2>&1 || true
grep '^FORCE PIN ERROR' "$run/force_pin.log" || true
grep -q '^FORCE PIN PASS' "$run/force_pin.log" || fail "a forced pin reaches other loads of its net; see $run/force_pin.log"
echo "$(grep '^FORCE PIN PASS' "$run/force_pin.log") in $(seconds "$started" "$(now)") s"

# Fault runs
#
# A DT fault is replayed from the load of the pattern that the fault list
# names through that pattern's unload, comparing only its strobes, and
# stops at the first mismatch. An RE fault is replayed over every pattern,
# or the first -p of them, and must match throughout. The results hold a
# line a fault: index, class, pattern, pin kind, verdict, strobes with the
# pin apart from its net, seconds, place of the first mismatch and the
# fault list's line.
cat >"$run/fault_run.sh" <<EOF
#!/bin/sh
set -u
index=\$1
class=\$2
pattern=\$3
if [ "\$class" = DT ]; then
  place=\$(awk -v pattern="\$( [ "\$pattern" = chain ] && echo -1 || echo "\$pattern")" '\$1 == pattern' "$index")
  if [ -z "\$place" ]; then
    echo "FAULT \$index: pattern \$pattern is not in the STIL file or has no strobes" >"$run/fault_\$index.log"
    exit 0
  fi
  set -- \$place
  arguments="+offset=\$3 +last=\$4 +observe=\$1 +stop_first"
else
  set -- \$(awk '\$1 == "all"' "$index")
  last=\$4
  if [ "$pattern_limit" != all ]; then
    last=\$(awk -v count="$pattern_limit" '\$1 == count - 1 { print \$4 }' "$index")
    [ -n "\$last" ] || last=\$4
  fi
  arguments="+offset=\$3 +last=\$last +stop_first"
fi
started=\$(date +%s.%N)
timeout 7200 $( [ "$icarus" -eq 1 ] && echo "vvp -n" ) "$binary" +vectors="$run/patterns.vec" +fault=\$index \$arguments \
  >"$run/fault_\$index.log" 2>&1
echo "TIME \$(awk -v start="\$started" -v end="\$(date +%s.%N)" 'BEGIN { printf "%.1f", end - start }')" \
  >>"$run/fault_\$index.log"
EOF
chmod +x "$run/fault_run.sh"

started=$(now)
grep -v '^#' "$run/faults.txt" | awk '{ print $1, $2, $3 }' | xargs -P "$jobs" -L 1 "$run/fault_run.sh"
elapsed=$(seconds "$started" "$(now)")

: >"$run/results.txt"
grep -v '^#' "$run/faults.txt" | while read -r number class pattern kind rest; do
  log=$run/fault_$number.log
  line=$(grep -E '^FAULT [0-9]+:' "$log" || true)
  time=$(awk '/^TIME / { print $2 }' "$log")
  if [ -z "$line" ]; then
    verdict=error
  elif echo "$line" | grep -q 'not in the STIL'; then
    verdict=error
  elif echo "$line" | grep -q ': 0 mismatched'; then
    verdict=match
  else
    verdict=mismatch
  fi
  split=$(echo "$line" | sed -n 's/.*pin apart from its net in \([0-9]*\) strobes *$/\1/p')
  first=$(sed -n 's/^FIRST MISMATCH at \([^,]*\),.*/\1/p' "$log" | tr ' ' '_')
  echo "$number $class $pattern $kind $verdict ${split:--} ${time:--} ${first:--} $rest" >>"$run/results.txt"
done

awk '{
  listed = $9
  for (field = 10; field <= NF; field++) listed = listed " " $field
  printf "RESULT %s: %s, first mismatch at %s, %s s\n", listed, $5, $8, $7
}' "$run/results.txt"
awk -v elapsed="$elapsed" '
  { total[$2]++; seconds[$2] += $7 }
  $5 == "mismatch" { hit[$2]++ }
  $5 == "error" { errors++; if (errors <= 5) print "FAULT ERROR", $0 }
  $2 == "DT" && $5 == "match" { missed++; if (missed <= 10) print "DT FAULT NOT SEEN", $0 }
  $2 == "RE" && $5 == "mismatch" { seen++; if (seen <= 10) print "RE FAULT SEEN", $0 }
  $4 == "input_pin" && $6 != "-" { checked++; if ($6 > 0) apart++ }
  $2 == "DT" && $5 == "mismatch" { if ($8 ~ /^chain_/) unload++; else port++ }
  END {
    printf "FAULTS DT: %d forced, %d mismatched; RE: %d forced, %d mismatched; %d runs failed\n",
      total["DT"], hit["DT"], total["RE"], hit["RE"], errors
    printf "FAULTS the first mismatch of a DT fault was at scan_out for %d and at an output port for %d\n", unload, port
    printf "FAULTS %d of %d forced input pins were seen apart from their own nets\n", apart, checked
    printf "TIME fault runs: %.0f s in all, %.1f s a DT fault, %.1f s an RE fault\n", elapsed,
      total["DT"] ? seconds["DT"] / total["DT"] : 0, total["RE"] ? seconds["RE"] / total["RE"] : 0
  }' "$run/results.txt"

awk '
  $5 == "error" { bad = 1 }
  $2 == "DT" && $5 != "mismatch" { bad = 1 }
  $2 == "RE" && $5 != "match" { bad = 1 }
  END { exit bad }' "$run/results.txt" || fail "see $run/results.txt"
[ "$(grep -c ' DT ' "$run/results.txt")" -gt 0 ] || fail "no DT fault was forced"
echo "ATPG FAULTS PASS (every DT fault mismatched, no RE fault did; patterns of the RE runs: $pattern_limit)"
