#!/bin/sh
# Scan shift through every chain of an nhr netlist in Icarus Verilog
set -eu

fail() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

# The netlist is written from the database unless -n names one, for example
# a faulty copy to try the check on. With -s the shift runs with the routed
# delays of that corner, from an SDF that is written from the database and
# its SPEF unless -f names one.
repo=$(cd "$(dirname "$0")/.." && pwd)
netlist=""
chain_file=$repo/build/nhr/place/scan_chains.txt
out=""
corner=""
spef=$repo/build/nhr/route/nhr_route.spef
given_sdf=""
limit=""
while getopts n:c:o:s:p:f:t: option; do
  case $option in
    n) netlist=$(realpath -m "$OPTARG") ;;
    c) chain_file=$(realpath -m "$OPTARG") ;;
    o) out=$(realpath -m "$OPTARG") ;;
    s) corner=$OPTARG ;;
    p) spef=$(realpath -m "$OPTARG") ;;
    f) given_sdf=$(realpath -m "$OPTARG") ;;
    t) limit=$OPTARG ;;
    *) fail "usage: $0 [-n netlist] [-c chain file] [-o output folder] [-s FF|SS [-p SPEF] [-f SDF] [-t seconds]] [database]" ;;
  esac
done
shift $((OPTIND - 1))
database=$(realpath -m "${1:-$repo/build/nhr/final/nhr_final.odb}")
bench=$repo/tests/cases/scan_shift_tb.sv
if [ -z "$out" ]; then
  out=$repo/build/scan_shift${corner:+_sdf_$corner}
fi

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in openroad iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$database" ] || fail "no database $database"
[ -f "$chain_file" ] || fail "no chain file $chain_file"
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "no netlist $netlist"
if [ -n "$corner" ]; then
  case $corner in
    FF) selection=min ;;
    SS) selection=max ;;
    *) fail "corner $corner is neither FF nor SS" ;;
  esac
  command -v awk >/dev/null || fail "awk not found"
  if [ -n "$given_sdf" ]; then
    [ -f "$given_sdf" ] || fail "no SDF $given_sdf"
  else
    [ -f "$spef" ] || fail "no SPEF $spef"
  fi
elif [ -n "$given_sdf" ]; then
  fail "an SDF needs a corner (-s)"
fi
case $limit in
  *[!0-9]*) fail "the time-out $limit is not a whole number of seconds" ;;
esac

rm -rf "$out/models"
rm -f "$out/nhr_scan.v" "$out/scan_chains.svh" "$out/physical.v" "$out/macros.txt" "$out/scan_shift.vvp" \
  "$out/chains.log" "$out/compile.log" "$out/run.log"
if [ -n "$corner" ]; then
  rm -f "$out/sdf.tcl" "$out/sdf.log" "$out/nhr_$corner.sdf" "$out/nhr_icarus.sdf" "$out/nhr_icarus.v" \
    "$out/sdf_annotation.v" "$out/sdf_filter.awk" "$out/sdf_arcs.txt" "$out/sdf_summary.txt" "$out/model_paths.txt" \
    "$out/scan_shift_tb_ps.sv" "$out/scan_shift_sdf.vvp"
fi
mkdir -p "$out/models"
written=""
if [ -z "$netlist" ]; then
  netlist=$out/nhr_scan.v
  written=$netlist
fi

# Chains in the database
#
# Each chain of the chain file is traced in the database from scan_in[k]
# through its flops to scan_out[k], counting the inversions on the way. An
# SDFH flop stores its SI and drives QN inverted, and repair may put
# buffers or inverters between two flops. The bench gets the length of every
# chain, the polarity at its output and, for every flop, the QN pin that
# holds its bit.
cat >"$out/chains.tcl" <<'EOF'
set out_dir $::env(SCAN_OUT)
read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
if {$::env(SCAN_WRITTEN) ne ""} {
  write_verilog $::env(SCAN_WRITTEN)
}

proc port_bit {name index} {
  set block [ord::get_db_block]
  foreach form [list "$name\[$index\]" [format {%s\[%d\]} $name $index]] {
    set bterm [$block findBTerm $form]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "no port $name\[$index\]"
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# Walk back from a scan input to the flop or port that feeds it.
proc scan_source {net} {
  global buffers inverters
  set inversions 0
  while {1} {
    if {$net eq "NULL"} {
      return [list open "" $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list undriven [$net getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop [plain [$inst getName]] $inversions]
    }
    if {[regexp {^(BUF|HB)} $master]} {
      incr buffers
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inverters
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return [list logic "[plain [$inst getName]] ($master)" $inversions]
    }
  }
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set flops [plain [$inst getName]] $inst
  }
}

set chains [dict create]
set file [open $::env(SCAN_CHAIN_FILE)]
while {[gets $file line] >= 0} {
  if {[string match #* $line] || [llength $line] != 3} {
    continue
  }
  lassign $line chain position name
  dict lappend chains $chain [list $position $name]
}
close $file

set problems {}
set buffers 0
set inverters 0
set lengths {}
set output_inverted {}
set cells {}
set index 0
for {set chain 0} {$chain < 16} {incr chain} {
  if {![dict exists $chains $chain]} {
    lappend problems "chain $chain is not in the chain file"
    continue
  }
  set members [lsort -integer -index 0 [dict get $chains $chain]]
  set previous [list port [[port_bit scan_in $chain] getName]]
  # parity of the bit that reaches the next SI, against the bit at scan_in
  set parity 0
  set position 0
  foreach member $members {
    lassign $member listed name
    if {$listed != $position} {
      lappend problems "chain $chain lists position $listed where $position belongs"
      break
    }
    if {![dict exists $flops $name]} {
      lappend problems "chain $chain position $position: no scan flop $name"
      break
    }
    set flop [dict get $flops $name]
    lassign [scan_source [[$flop findITerm SI] getNet]] kind source inversions
    if {[list $kind $source] ne $previous} {
      lappend problems "chain $chain position $position: $name takes SI from $kind $source"
    }
    set parity [expr {($parity + $inversions) % 2}]
    # QN shows the stored bit inverted
    set parity [expr {1 - $parity}]
    lappend cells [list $index "\\$name " $parity]
    set previous [list flop $name]
    incr index
    incr position
  }
  lassign [scan_source [[port_bit scan_out $chain] getNet]] kind source inversions
  if {[list $kind $source] ne $previous} {
    lappend problems "chain $chain: scan_out\[$chain\] is driven from $kind $source"
  }
  lappend lengths $position
  lappend output_inverted [expr {($parity + $inversions) % 2}]
}

if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "CHAIN $problem"
  }
  exit 1
}

set file [open $out_dir/scan_chains.svh w]
puts $file "// Written by scripts/scan_shift.sh from [file tail $::env(SCAN_DATABASE)] and [file tail $::env(SCAN_CHAIN_FILE)]"
puts $file "localparam int CHAINS = 16;"
puts $file "localparam int FLOPS = $index;"
puts $file "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
# Icarus takes no array parameters, so each table is a function.
set firsts {}
set offset 0
foreach length $lengths {
  lappend firsts $offset
  incr offset $length
}
foreach {name values} [list chain_length $lengths chain_first $firsts output_inverted $output_inverted] {
  puts $file ""
  puts $file "function automatic int $name\(int chain\);"
  puts $file "  case (chain)"
  set chain 0
  foreach value $values {
    puts $file "    $chain: return $value;"
    incr chain
  }
  puts $file "    default: return 0;"
  puts $file "  endcase"
  puts $file "endfunction"
}
puts $file ""
puts $file "// Bit of every flop, as it was shifted in"
puts $file "wire \[FLOPS-1:0\] stored;"
foreach cell $cells {
  lassign $cell position name inverted
  puts $file "assign stored\[$position\] = [expr {$inverted ? "~" : ""}]dut.$name.QN;"
}
close $file

# Cells that carry no logic get empty modules, macros are listed for their models.
set file [open $out_dir/physical.v w]
set macros [open $out_dir/macros.txt w]
set seen {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $seen [$master getName]] >= 0} {
    continue
  }
  lappend seen [$master getName]
  if {[$master isBlock]} {
    puts $macros [$master getName]
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    puts $file "module [$master getName];\nendmodule"
  }
}
close $file
close $macros
puts "CHAINS [llength $lengths] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
  $buffers buffers and $inverters inverters between them"
EOF

SCAN_OUT=$out SCAN_DATABASE=$database SCAN_WRITTEN=$written SCAN_CHAIN_FILE=$chain_file \
  openroad -exit -no_init -threads 1 -log "$out/chains.log" "$out/chains.tcl" >/dev/null 2>&1 || {
  grep -E '^CHAIN|ERROR' "$out/chains.log" | head -n 20
  fail "the chains do not match the chain file, or the database could not be read; see $out/chains.log"
}
[ -f "$netlist" ] || fail "no netlist was written"
grep '^CHAINS' "$out/chains.log" | cut -c 8-

# Routed delays
#
# The SDF is written in the scan shift mode at one corner, loaded as the
# routing flow's timing step loads it, so that every arc that shift uses has
# its delay.
if [ -n "$corner" ] && [ -z "$given_sdf" ]; then
  cat >"$out/sdf.tcl" <<'EOF'
source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl
set corner $::env(SCAN_CORNER)
foreach lib [concat $liberty($corner) $macro_liberty] {
  read_liberty $lib
}
read_db $::env(SCAN_DATABASE)
read_spef $::env(SCAN_SPEF)
set ::clock_tree_built 1
read_sdc constraints/shift.sdc

# The case analysis on test_mode moves from the clock gates' SE pins to the
# other loads past the port buffers, as in the routing flow, because OpenSTA
# passes no rising edge through a gate whose SE is held at 1.
set block [ord::get_db_block]
set pending [list [[$block findBTerm test_mode] getNet]]
set loads {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {![string match ICG* $master] || [[$iterm getMTerm] getName] ne "SE"} {
      lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 $loads

puts [format "TIMING shift at %s: setup %.1f ps, hold %.1f ps" $corner \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
write_sdf -no_timestamp -digits 3 $::env(SCAN_SDF)
EOF
  (cd "$repo" && SCAN_CORNER=$corner SCAN_DATABASE=$database SCAN_SPEF=$spef SCAN_SDF=$out/nhr_$corner.sdf \
    openroad -exit -no_init -threads 1 -log "$out/sdf.log" "$out/sdf.tcl" >/dev/null 2>&1) || {
    grep -E 'ERROR|Error' "$out/sdf.log" | head -n 20
    fail "OpenROAD could not write the SDF; see $out/sdf.log"
  }
  [ -s "$out/nhr_$corner.sdf" ] || fail "no SDF was written"
  grep '^TIMING' "$out/sdf.log" | cut -c 8-
fi

# Cell models
#
# The kit has models of the RVT cells only, so each one is copied for the
# LVT and SLVT names, which have the same function. The macro models lose
# their specify blocks, whose edge-sensitive paths Icarus rejects.
#
# Flop and latch outputs get 100 ps of delay. Without it a flop behind a
# deeper branch of the clock tree, whose buffers have no delay here, would
# see its clock a few delta cycles late and take the new bit of the flop
# before it.
kit=$FLOW_HOME/platforms/asap7/verilog
families="AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101"
if [ -z "$corner" ]; then
  for family in $families; do
    model=$kit/stdcell/asap7sc7p5t_$family.v
    [ -f "$model" ] || fail "no model $model"
    for flavour in R L SL; do
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.1) (\2, \3);/' \
        "$model" >"$out/models/${family}_$flavour.v"
    done
  done
  delayed=$(grep -c 'buf #(0.1) (QN\?,' "$out/models/SEQ_RVT_TT_220101_R.v") || true
  [ "$delayed" -eq 23 ] || fail "found $delayed of the 23 flop and latch outputs in the sequential models"
else
  # With routed delays the flops get no added output delay. Icarus reads SDF
  # values in the time unit of the annotated module and ignores the SDF's
  # TIMESCALE, so the copies take a unit of 1 ps, and a precision of 1 fs
  # in place of the kit's 10 ps, which would round every delay. The ifnone
  # edge paths, which Icarus rejects, belong to DFFASRHQNx1 alone, a cell
  # that the flow never places, and are deleted.
  for family in $families; do
    model=$kit/stdcell/asap7sc7p5t_$family.v
    [ -f "$model" ] || fail "no model $model"
    for flavour in R L SL; do
      sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's|^`timescale 1ns/10ps$|`timescale 1ps/1fs|' \
        -e '/^\s*ifnone\s*(\s*\(posedge\|negedge\)/d' \
        "$model" >"$out/models/${family}_$flavour.v"
    done
    scales=$(grep -c '^`timescale' "$model") || true
    patched=$(grep -c '^`timescale 1ps/1fs$' "$out/models/${family}_R.v") || true
    [ "$scales" -eq "$patched" ] || fail "$patched of the $scales timescales in $family were set to 1 ps"
  done
  removed=$(grep -c 'ifnone\s*(\s*\(posedge\|negedge\)' "$kit"/stdcell/asap7sc7p5t_*.v | awk -F: '{ n += $NF } END { print n }')
  [ "$removed" -eq 3 ] || fail "found $removed of the 3 ifnone edge paths of DFFASRHQNx1"
  ! grep -q 'DFFASRHQN' "$netlist" || fail "the netlist has DFFASRHQNx1, whose reset paths the models lose"
fi
while read -r macro; do
  [ -f "$kit/$macro.v" ] || fail "no model of $macro in $kit"
  sed '/^ *specify/,/^ *endspecify/d' "$kit/$macro.v" >"$out/models/$macro.v"
done <"$out/macros.txt"

if [ -z "$corner" ]; then
  iverilog -g2012 -s scan_shift_tb -I "$out" -o "$out/scan_shift.vvp" "$bench" "$netlist" "$out/physical.v" "$out"/models/*.v \
    >"$out/compile.log" 2>&1 || {
    grep -v '^.*sorry: ifnone' "$out/compile.log" | tail -n 20
    fail "Icarus could not compile the netlist"
  }

  timeout 1800 vvp -n "$out/scan_shift.vvp" >"$out/run.log" 2>&1 || true
  grep -E '^(PASS|FAIL) ' "$out/run.log" || true
  if ! grep -q '^SCAN SHIFT PASS' "$out/run.log"; then
    grep -E '^SCAN SHIFT FAIL' "$out/run.log" || tail -n 5 "$out/run.log"
    fail "see $out/run.log"
  fi
  grep '^SCAN SHIFT PASS' "$out/run.log"
  exit 0
fi

# Names for Icarus
#
# Icarus splits an SDF instance or pin name at every dot, escaped or not, so
# the dots in the flattened names become dollar signs in the SDF, in a copy
# of the netlist and in the bench's flop table.
#
# The copy also leaves out the fill and tap cells. A routed netlist holds
# about 540,000 of them, and Icarus finds every SDF instance and every
# INTERCONNECT pin by a linear search of the top scope, so with them the
# annotation of a routed database takes hours.
sdf=${given_sdf:-$out/nhr_$corner.sdf}
! grep -q '\$' "$netlist" || fail "the netlist has a dollar sign in a name"
physical=$(awk '/^module / { sub(/;$/, "", $2); printf "%s%s", separator, $2; separator = "|" }' "$out/physical.v")
{
  echo '`timescale 1ps/1fs'
  sed -e ':dot' -e 's/\(\\[^ ]*\)\./\1$/' -e 't dot' "$netlist" |
    if [ -n "$physical" ]; then grep -v -E "^ ($physical) [^ ]+ \(\);$"; else cat; fi
} >"$out/nhr_icarus.v"
if [ -n "$physical" ]; then
  ! grep -q -E "^ *($physical) " "$out/nhr_icarus.v" || fail "a fill or tap cell is left in the netlist copy"
  echo "NETLIST $(grep -c -E "^ ($physical) [^ ]+ \(\);$" "$netlist") fill and tap cells left out of the copy for Icarus"
fi
sed -i -e ':dot' -e 's/\(\\[^ ]*\)\./\1$/' -e 't dot' "$out/scan_chains.svh"

# Icarus 13 scales every INTERCONNECT delay by the time unit of the last
# scope that it compiled, which is one of the bench's, and not by the unit
# of the netlist. At the bench's 1 ns every wire came out 1,000 times too
# long and the chains filled with X, so the bench is compiled from a copy
# with a unit of 1 ps, and every scope has the same unit.
grep -q '^`timescale 1ns/1ps$' "$bench" || fail "the bench does not start with a time unit of 1 ns"
delays=$(grep -o '#[0-9]' "$bench" | wc -l)
[ "$delays" -eq 1 ] && grep -q '^  always #5 clk = ~clk;$' "$bench" ||
  fail "the bench has delays other than the clock's, which its 1 ps copy would not scale"
sed -e 's|^`timescale 1ns/1ps$|`timescale 1ps/1fs|' -e 's|^  always #5 clk = ~clk;$|  always #5000 clk = ~clk;|' \
  "$bench" >"$out/scan_shift_tb_ps.sv"
cat >"$out/sdf_annotation.v" <<EOF
\`timescale 1ps/1fs
module scan_shift_sdf;
  initial begin
    \$sdf_annotate("$out/nhr_icarus.sdf", scan_shift_tb.dut);
    \$display("SDF ANNOTATED");
    \$fflush;
  end
endmodule
EOF

# SDF for Icarus
#
# Icarus takes IOPATH and INTERCONNECT entries. It cannot parse the COND
# expressions that OpenSTA writes from the Liberty when attributes, and a
# parse error ends the whole annotation, so conditional IOPATH entries are
# dropped and each arc keeps its unconditional entry. The XOR and XNOR cells
# of the LVT and SLVT libraries have conditional arcs alone, so each of
# those arcs gets one entry spanning the earliest and latest of its
# conditions. Timing checks are dropped, because Icarus does not run them.
# The macro models lose their specify blocks, so their IOPATH entries are
# dropped too, and so are the wires to the outputs that the bench leaves
# open, where Icarus finds no net to delay. A CELL left without entries is
# not written, since Icarus rejects an empty ABSOLUTE.
cat >"$out/sdf_filter.awk" <<'EOF'
function unparsed() {
  printf "UNPARSED line %d: %s\n", NR, $0
  bad = 1
  exit 1
}

function arc(kind, from, to) {
  sub(/\[[0-9]+\]$/, "", to)
  count[kind " " type " " from "->" to]++
}

# Widen the merged rise and fall triples of one arc by one COND entry.
function widen(key, text,   n, value) {
  n = 0
  while (match(text, /\([-0-9.:]*\)/)) {
    n++
    split(substr(text, RSTART + 1, RLENGTH - 2), value, "::")
    text = substr(text, RSTART + RLENGTH)
    if (value[1] == "")
      continue
    if (!((key, n) in early) || value[1] + 0 < early[key, n] + 0)
      early[key, n] = value[1]
    if (!((key, n) in late) || value[2] + 0 > late[key, n] + 0)
      late[key, n] = value[2]
  }
  if (n > triples[key])
    triples[key] = n
}

BEGIN {
  split(macro_list, names, " ")
  for (i in names)
    macro[names[i]] = 1
  state = "header"
}

state == "header" && /^\(DELAYFILE$/ { print; next }
state == "header" && /^ \((SDFVERSION|DESIGN|VENDOR|PROGRAM|VERSION|DIVIDER|VOLTAGE|PROCESS|TEMPERATURE) .*\)$/ { print; next }
state == "header" && /^ \(TIMESCALE 1ps\)$/ { print; next }
state == "header" && /^ \(TIMESCALE / { printf "TIMESCALE line %d: %s, where 1ps is expected\n", NR, $0; bad = 1; exit 1 }

/^ \(CELL$/ && state != "cell" && state != "delay" && state != "check" {
  state = "cell"; type = ""; instance = ""; entries = 0
  delete conditional; delete plain; delete early; delete late; delete triples
  next
}
state == "cell" && /^  \(CELLTYPE "[^"]+"\)$/ { type = $2; gsub(/[()"]/, "", type); next }
state == "cell" && /^  \(INSTANCE( [^ ]+)?\)$/ { instance = $0; gsub(/\\\./, "$", instance); next }
state == "cell" && /^  \(DELAY$/ { state = "delay"; next }
state == "delay" && /^   \(ABSOLUTE$/ { next }
state == "delay" && /^    \(INTERCONNECT [^ ]+ [^ ]+ (\([-0-9.:]*\) ?)+\)$/ {
  if ($3 !~ /\// && $3 !~ /^scan_out\[/) {
    open_ports++
    next
  }
  line = $0
  gsub(/\\\./, "$", line)
  kept[++entries] = line; interconnects++
  if ($2 !~ /\// || $3 !~ /\//)
    ports++
  next
}
state == "delay" && /^    \(IOPATH [^ ()]+ [^ ()]+ (\([-0-9.:]*\) ?)+\)$/ {
  if (type in macro) {
    arc("dropped-macro", $2, $3)
  } else {
    kept[++entries] = $0
    plain[$2 " " $3] = 1
    arc("annotated", $2, $3)
  }
  next
}
state == "delay" && /^    \(COND .+$/ {
  if ((getline) <= 0 || $0 !~ /^     \(IOPATH [^ ()]+ [^ ()]+ (\([-0-9.:]*\) ?)+\)\)$/)
    unparsed()
  arc("dropped-cond", $2, $3)
  conditional[$2 " " $3] = 1
  widen($2 " " $3, substr($0, index($0, $3) + length($3)))
  next
}
state == "delay" && /^   \)$/ { next }
state == "delay" && /^  \)$/ { state = "cell"; next }
state == "cell" && /^  \(TIMINGCHECK$/ { state = "check"; next }
state == "check" && /^    \((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|WIDTH|PERIOD) .*\)$/ {
  check = $1; sub(/^\(/, "", check); checks[check]++; next
}
state == "check" && /^  \)$/ { state = "cell"; next }
state == "cell" && /^ \)$/ {
  for (key in conditional) {
    if (key in plain)
      continue
    line = "    (IOPATH " key
    for (n = 1; n <= triples[key]; n++)
      line = line (((key, n) in early) ? " (" early[key, n] "::" late[key, n] ")" : " ()")
    kept[++entries] = line ")"
    split(key, ends, " ")
    arc("merged", ends[1], ends[2])
  }
  if (entries) {
    printf " (CELL\n  (CELLTYPE \"%s\")\n%s\n  (DELAY\n   (ABSOLUTE\n", type, instance
    for (i = 1; i <= entries; i++)
      print kept[i]
    printf "   )\n  )\n )\n"
    cells++
  }
  state = "body"; next
}
state == "body" && /^\)$/ { print; state = "end"; next }
{ unparsed() }

END {
  if (bad)
    exit 1
  if (state != "end") {
    print "UNPARSED the file ends inside a CELL or before its closing line"
    exit 1
  }
  for (key in count)
    print key, count[key] > arcs_file
  printf "%d %d %d %d", cells, interconnects, ports, open_ports > summary_file
  separator = " "
  for (check in checks) {
    printf "%s%d %s", separator, checks[check], check > summary_file
    separator = ", "
  }
  printf "\n" > summary_file
}
EOF
awk -v macro_list="$(tr '\n' ' ' <"$out/macros.txt")" -v arcs_file="$out/sdf_arcs.txt" \
  -v summary_file="$out/sdf_summary.txt" -f "$out/sdf_filter.awk" "$sdf" >"$out/nhr_icarus.sdf" || {
  grep -E '^(UNPARSED|TIMESCALE)' "$out/nhr_icarus.sdf" | head -n 5
  fail "the SDF could not be read; see $sdf"
}
[ -s "$out/sdf_summary.txt" ] || fail "the SDF filter wrote no summary"
sort -o "$out/sdf_arcs.txt" "$out/sdf_arcs.txt"
read -r cells interconnects ports open_ports checks <"$out/sdf_summary.txt"
total() {
  awk -v kind="$1" '$1 == kind { n += $4 } END { print n + 0 }' "$out/sdf_arcs.txt"
}
kinds() {
  awk -v kind="$1" '$1 == kind { split($2, name, "_ASAP7"); arcs[name[1] " " $3] = 1 } END { for (a in arcs) print a }' \
    "$out/sdf_arcs.txt" | sort | awk '{ printf "%s%s %s", (NR>1 ? ", " : ""), $1, $2 }'
}
echo "SDF $(basename "$sdf"), $selection of each triple: annotated $(total annotated) IOPATH entries in $cells cells" \
  "and $interconnects INTERCONNECT entries, $ports of them at ports"
echo "SDF dropped $(total dropped-cond) COND IOPATH entries, $(total dropped-macro) macro IOPATH entries" \
  "($(kinds dropped-macro)), $open_ports INTERCONNECT entries to outputs that the bench leaves open" \
  "and the timing checks ($checks)"
echo "SDF made $(total merged) IOPATH entries, each spanning the COND entries of an arc that has no other" \
  "($(kinds merged))"

# Model paths without a delay
#
# Every specify path of a placed cell type is listed with the IOPATH that
# sets it. An IOPATH without an edge sets the paths of both edges, and the
# ifnone and state-dependent paths of one arc all take its one delay.
awk '
  /^module / { module = $2; sub(/\(.*/, "", module) }
  /^[ \t]*specify/ { inside = 1; next }
  /^[ \t]*endspecify/ { inside = 0 }
  inside && /[=*]>/ {
    split($0, sides, /[=*]>/)
    left = sides[1]
    gsub(/[()]/, " ", left)
    words = split(left, word, " ")
    right = sides[2]
    gsub(/^[ (]+/, "", right)
    sub(/[^A-Za-z0-9_].*/, "", right)
    print module, word[words] "->" right
  }
' "$out"/models/*.v | sort -u >"$out/model_paths.txt"
unset_paths=$(awk '
  FILENAME == ARGV[1] { if ($1 == "annotated" || $1 == "merged") set[$2 " " $3] = 1; if ($1 != "dropped-macro") placed[$2] = 1; next }
  ($1 in placed) && !(($1 " " $2) in set) { print $1 " " $2 }
' "$out/sdf_arcs.txt" "$out/model_paths.txt")
placed=$(awk '$1 != "dropped-macro" { print $2 }' "$out/sdf_arcs.txt" | sort -u | wc -l)
if [ -n "$unset_paths" ]; then
  echo "SDF these specify paths of the $placed placed cell types keep zero delay:" $unset_paths
else
  echo "SDF every specify path of the $placed placed cell types has a delay"
fi

iverilog -g2012 -gspecify -ginterconnect -T$selection -s scan_shift_tb -s scan_shift_sdf -I "$out" \
  -o "$out/scan_shift_sdf.vvp" "$out/scan_shift_tb_ps.sv" "$out/sdf_annotation.v" "$out/nhr_icarus.v" "$out/physical.v" "$out"/models/*.v \
  >"$out/compile.log" 2>&1 || {
  grep -v 'Timing checks are not supported' "$out/compile.log" | tail -n 20
  fail "Icarus could not compile the netlist"
}
if grep -v 'Timing checks are not supported' "$out/compile.log" | grep -q .; then
  grep -v 'Timing checks are not supported' "$out/compile.log" | head -n 20
  fail "Icarus compiled with messages other than the timing checks it skips; see $out/compile.log"
fi
echo "ICARUS skips the $(grep -c 'Timing checks are not supported' "$out/compile.log") timing checks of the models"

# vvp acts on SIGTERM only between events, and the whole annotation is one
# call, so the time-out sends SIGKILL a minute after SIGTERM.
status=0
limit=${limit:-10800}
timeout -k 60 "$limit" vvp -n "$out/scan_shift_sdf.vvp" -sdf-warn >"$out/run.log" 2>&1 || status=$?
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
  grep -q '^SDF ANNOTATED' "$out/run.log" || fail "the simulation passed its time-out of $limit s during the annotation"
  fail "the simulation passed its time-out of $limit s after the annotation"
fi
grep -q '^SDF ANNOTATED' "$out/run.log" || {
  tail -n 5 "$out/run.log"
  fail "vvp stopped before the annotation was done"
}
warnings=$(grep -c '^SDF WARNING' "$out/run.log") || true
errors=$(grep -c -E '^(SDF ERROR|Error: Could not find net)' "$out/run.log") || true
echo "SDF annotation gave $errors errors and $warnings warnings"
if [ "$errors" -ne 0 ] || [ "$warnings" -ne 0 ]; then
  grep -E '^(SDF (ERROR|WARNING)|Error: Could not find net)' "$out/run.log" | head -n 10
  fail "the SDF was not annotated cleanly; see $out/run.log"
fi
grep -E '^(PASS|FAIL) ' "$out/run.log" || true
if ! grep -q '^SCAN SHIFT PASS' "$out/run.log"; then
  grep -E '^SCAN SHIFT FAIL' "$out/run.log" || tail -n 5 "$out/run.log"
  fail "see $out/run.log"
fi
echo "$(grep '^SCAN SHIFT PASS' "$out/run.log") with routed delays at $corner"
