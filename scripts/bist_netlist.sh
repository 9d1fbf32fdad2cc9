#!/bin/sh
# Memory BIST on an nhr netlist in Verilator, with zero-delay cells and no SDF
set -eu

fail() {
  echo "MEMORY BIST FAIL: $1"
  exit 1
}

# The netlist is written from the database unless -n names one, for example
# a faulty copy to try the check on. -r picks one of the runs, -j sets the
# compile jobs.
repo=$(cd "$(dirname "$0")/.." && pwd)
netlist=""
out=$repo/build/bist_netlist
runs="clean fault"
jobs=1
while getopts n:o:r:j: option; do
  case $option in
    n) netlist=$(realpath -m "$OPTARG") ;;
    o) out=$(realpath -m "$OPTARG") ;;
    r) runs=$OPTARG ;;
    j) jobs=$OPTARG ;;
    *) fail "usage: $0 [-n netlist] [-o output folder] [-r clean|fault] [-j jobs] [database]" ;;
  esac
done
shift $((OPTIND - 1))
database=$(realpath -m "${1:-$repo/build/nhr/final/nhr_final.odb}")
bench=$repo/tests/cases/bist_netlist_tb.sv

# The fault run sticks bit 40 of transport bank 1 (macro 5) at 1 at address 33
fault_plusargs="+fault_macro=5 +fault_address=33 +fault_bit=40 +fault_value=1"

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in openroad verilator timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$database" ] || fail "no database $database"
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "no netlist $netlist"
[ -n "$runs" ] || fail "no run given"
for run in $runs; do
  case $run in
    clean | fault) ;;
    *) fail "no run named $run" ;;
  esac
done

rm -rf "$out/models" "$out/obj"
rm -f "$out/nhr_final.v" "$out/physical.v" "$out/masters.txt" "$out/write.log" "$out/build.log" "$out"/*_run.log
mkdir -p "$out/models"
written=""
if [ -z "$netlist" ]; then
  netlist=$out/nhr_final.v
  written=$netlist
fi

# Netlist and cell list
cat >"$out/write.tcl" <<'EOF'
read_db $::env(BIST_DATABASE)
set block [ord::get_db_block]
if {$::env(BIST_WRITTEN) ne ""} {
  write_verilog $::env(BIST_WRITTEN)
}

# Cells without signal pins get empty modules, the other masters are listed
set physical [open $::env(BIST_OUT)/physical.v w]
set masters [open $::env(BIST_OUT)/masters.txt w]
set seen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[lsearch -exact $seen $name] >= 0} {
    continue
  }
  lappend seen $name
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    puts $physical "module $name;\nendmodule"
  } else {
    puts $masters "$name [expr {[$master isBlock] ? "macro" : "cell"}]"
  }
}
close $physical
close $masters
EOF
BIST_DATABASE=$database BIST_WRITTEN=$written BIST_OUT=$out \
  openroad -exit -no_init -threads 1 -log "$out/write.log" "$out/write.tcl" >/dev/null 2>&1 ||
  fail "the database could not be read; see $out/write.log"
[ -f "$netlist" ] || fail "no netlist was written"

# Macro models
# Every macro must have a model in tb/models, which writes the whole word.
macro_models=""
for macro in $(awk '$2 == "macro" { print $1 }' "$out/masters.txt"); do
  model=$repo/tb/models/$macro.sv
  [ -f "$model" ] || fail "no model of $macro in tb/models"
  macro_models="$macro_models $model"
done
[ -n "$macro_models" ] || fail "the netlist has no macros"

# Cell models
#
# The kit has models of the RVT cells only, so each one is copied for the
# LVT and SLVT names, which have the same function. Flop and latch outputs
# get 100 ps of delay, as in the scan shift run. Without it a flop behind a
# deeper branch of the clock tree, whose buffers have no delay here, would
# take the new bit of the flop before it, which Verilator shows on two
# flops of the kit.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
for family in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
  model=$kit/asap7sc7p5t_$family.v
  [ -f "$model" ] || fail "no model $model"
  for flavour in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.1) (\2, \3);/' \
      "$model" >"$out/models/${family}_$flavour.v"
  done
done
delayed=$(grep -c 'buf #(0.1) (QN\?,' "$out/models/SEQ_RVT_TT_220101_R.v") || true
[ "$delayed" -eq 23 ] || fail "found $delayed of the 23 flop and latch outputs in the sequential models"

# The clock gates must behave as their Liberty cells say: a latch open
# while CLK is low takes ENA or SE, and GCLK is CLK and the latch.
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
for gate in $(awk '$1 ~ /^ICG/ { print $1 }' "$out/masters.txt"); do
  flavour=${gate##*_}
  vt=$(case $flavour in R) echo RVT ;; L) echo LVT ;; SL) echo SLVT ;; esac)
  lib=$(ls "$liberty"/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib 2>/dev/null | head -n 1)
  [ -n "$lib" ] || fail "no Liberty file of the $vt sequential cells"
  cell=$(awk -v name="cell ($gate)" 'index($0, name) { found = 1 } found { print } found && /^  }/ { exit }' "$lib" | tr -d ' \\\n')
  echo "$cell" | grep -q 'clock_gating_integrated_cell:latch_posedge_precontrol' &&
    echo "$cell" | grep -q 'statetable("CLKENASE","IQ"){table:"LLL:-:L,LLH:-:H,LHL:-:H,LHH:-:H,H--:-:N";}' &&
    echo "$cell" | grep -q 'state_function:"CLK&IQ"' ||
    fail "the Liberty cell $gate is not a latch-based gate of CLK with ENA or SE"
  body=$(sed -n "/^module $gate /,/^endmodule/p" "$out/models/SEQ_RVT_TT_220101_$flavour.v")
  echo "$body" | grep -q 'not (int_fwire_clk, delayed_CLK);' &&
    echo "$body" | grep -q 'or (int_fwire_test, delayed_ENA, delayed_SE);' &&
    echo "$body" | grep -q 'altos_latch (int_fwire_IQ, notifier, int_fwire_clk, int_fwire_test);' &&
    echo "$body" | grep -q 'and (GCLK, delayed_CLK, int_fwire_IQ);' ||
    fail "the model of $gate does not match its Liberty function"
done

# Build
# The runs' own C++ is large and flat, so it is compiled at -O1 with the
# functions split; -O2 takes too long on the evaluation function.
timeout 3600 verilator --binary --timing -j "$jobs" --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --output-split-cfuncs 1000 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
  --top-module bist_netlist_tb --Mdir "$out/obj" -o bist_netlist \
  "$repo/tb/nhr_tb_pkg.sv" $macro_models "$bench" "$netlist" "$out/physical.v" "$out"/models/*.v \
  >"$out/build.log" 2>&1 || {
  grep -E '^%Error' "$out/build.log" | head -n 20
  fail "Verilator could not build the netlist; see $out/build.log"
}

# Runs
# The clean and fault runs are independent and go side by side.
for run in $runs; do
  plusargs=""
  [ "$run" = fault ] && plusargs=$fault_plusargs
  timeout 1800 "$out/obj/bist_netlist" $plusargs >"$out/${run}_run.log" 2>&1 &
done
wait

status=0
for run in $runs; do
  log=$out/${run}_run.log
  grep -E '^(ERROR|BIST_STATUS|BIST_FAIL) ' "$log" | head -n 20 || true
  if grep -q '^MEMORY BIST PASS' "$log"; then
    grep '^MEMORY BIST PASS' "$log"
  else
    grep '^MEMORY BIST FAIL' "$log" || tail -n 5 "$log"
    echo "MEMORY BIST FAIL: the $run run; see $log"
    status=1
  fi
done
exit $status
