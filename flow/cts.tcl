# Clock tree, SRAM clock chains and post-tree repair of nhr

source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Views
# Setup is repaired at SS and hold at FF.
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $liberty($corner) $macro_liberty] {
    read_liberty -corner $corner $lib
  }
}
set in_dir [expr {[info exists ::env(CTS_IN)] ? $::env(CTS_IN) : "build/nhr/place"}]
set out_dir [expr {[info exists ::env(CTS_OUT)] ? $::env(CTS_OUT) : "build/nhr/cts"}]
file mkdir $out_dir
read_db $in_dir/nhr_place.odb
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

set block [ord::get_db_block]
set clock_net [$block findNet clk]

# The tree builder estimates clock wires on M5, where most of them end up.
# The platform's default for clocks (51 ohm/um) is nearly three times M5's.
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

proc microns {value} {
  ord::dbu_to_microns $value
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
    [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Clock cells
# Buffers and gates are SLVT. The RTL's ICGx1 cannot drive the root buffer
# of its subtree in time, so every gate is sized up.
set root_buffer BUFx16f_ASAP7_75t_SL
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set chain_buffer BUFx12f_ASAP7_75t_SL
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# SRAM clock pins
# With the SRAMs on the net, the tree builder puts them and the clock gates
# on a macro tree of their own and clocks the registers 80 ps later. Their
# pins come off the net here and get buffer chains once the tree is built.
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
    $iterm disconnect
  }
}

# Hub
#
# The clock gates sit together north of the register file. A hub buffer in
# their middle drives every gate, the tap of the ungated registers and the
# test clock mux directly, so that each gate starts its own tree at the
# same time and the trees are balanced by padding below.
set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set hub_x [expr {[tcl::mathop::+ {*}[lmap gate $gates {lindex [centre $gate] 0}]] / [llength $gates]}]
set hub_y [expr {[tcl::mathop::+ {*}[lmap gate $gates {lindex [centre $gate] 1}]] / [llength $gates]}]
set hub_loads [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

# Trunk
#
# The clock pin is at the southwest corner. The trunk runs east along the
# south rows, below the service logic, then north to the hub, with a small
# buffer at the pin and one every 80 um or less. The last one is the hub.
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set trunk_y 4.0
set east_run [expr {abs($hub_x - $port_x)}]
set trunk_length [expr {$east_run + abs($hub_y - $trunk_y)}]
set stages [expr {int(ceil($trunk_length / 80.0))}]
set pin_master [[ord::get_db] findMaster BUFx10_ASAP7_75t_SL]
set trunk_master [[ord::get_db] findMaster $root_buffer]
foreach iterm $hub_loads {
  $iterm disconnect
}
set input $clock_net
for {set stage 0} {$stage <= $stages} {incr stage} {
  set along [expr {$stage == 0 ? 1.0 : $stage * $trunk_length / $stages}]
  if {$along <= $east_run} {
    set x [expr {$port_x + $along * ($hub_x > $port_x ? 1 : -1)}]
    set y $trunk_y
  } else {
    set x $hub_x
    set y [expr {$trunk_y + ($along - $east_run) * ($hub_y > $trunk_y ? 1 : -1)}]
  }
  set name [expr {$stage == $stages ? "clk_hub" : "clk_trunk_$stage"}]
  set buffer [odb::dbInst_create $block [expr {$stage == 0 ? $pin_master : $trunk_master}] ${name}_buffer]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  place_at $buffer $x $y
  set input $output
}
set hub_net $input

# Tap
# The ungated registers get a tap on the hub, in their middle.
set ungated [lmap iterm $hub_loads {expr {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
set tap [odb::dbInst_create $block $trunk_master clk_tap_buffer]
set tap_net [odb::dbNet_create $block clk_tap_net]
$tap_net setSigType CLOCK
[$tap findITerm A] connect $hub_net
[$tap findITerm Y] connect $tap_net
set tap_xs {}
set tap_ys {}
foreach iterm $hub_loads {
  if {$iterm in $ungated} {
    $iterm connect $tap_net
    lassign [centre [$iterm getInst]] x y
    lappend tap_xs $x
    lappend tap_ys $y
  } else {
    $iterm connect $hub_net
  }
}
place_at $tap [expr {[tcl::mathop::+ {*}$tap_xs] / [llength $tap_xs]}] [expr {[tcl::mathop::+ {*}$tap_ys] / [llength $tap_ys]}]

# Branches round the banks
#
# The tree builder centres a gated tree on the box around its sinks. Where
# that centre falls on an SRAM, as for the tunnel gates, whose service-label
# stages sit west of the tunnel banks, the root is pushed off the bank and
# every branch detours round it. The sinks on each side of the bank but the
# busiest then get a branch buffer of their own, so that every tree is
# centred clear of the bank.
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set branch_master [[ord::get_db] findMaster [lindex $tree_buffers 1]]
set branches {}
set branch_gated_nets {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set xs [lmap iterm $sinks {lindex [centre [$iterm getInst]] 0}]
  set ys [lmap iterm $sinks {lindex [centre [$iterm getInst]] 1}]
  set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set bank ""
  foreach sram $srams {
    set box [$sram getBBox]
    if {$middle_x > [microns [$box xMin]] && $middle_x < [microns [$box xMax]] &&
        $middle_y > [microns [$box yMin]] && $middle_y < [microns [$box yMax]]} {
      set bank $sram
    }
  }
  if {$bank eq ""} {
    continue
  }
  # Sinks are grouped by the side of the bank they lie on. The largest
  # group stays on the gate and each other group gets a branch.
  set box [$bank getBBox]
  set groups [dict create]
  foreach iterm $sinks x $xs y $ys {
    if {$x >= [microns [$box xMax]]} {
      dict lappend groups east $iterm
    } elseif {$x <= [microns [$box xMin]]} {
      dict lappend groups west $iterm
    } elseif {$y <= [microns [$box yMin]]} {
      dict lappend groups south $iterm
    } else {
      dict lappend groups north $iterm
    }
  }
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 [dict map {side members} $groups {llength $members}]] 0]
  dict for {side members} $groups {
    if {$side eq $largest} {
      continue
    }
    set name clk_branch_${side}_[regsub -all {\W+} [$gate getName] _]
    set branch [odb::dbInst_create $block $branch_master ${name}_buffer]
    set branch_net [odb::dbNet_create $block ${name}_net]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect $gated_net
    [$branch findITerm Y] connect $branch_net
    set branch_xs {}
    set branch_ys {}
    foreach iterm $members {
      lassign [centre [$iterm getInst]] x y
      lappend branch_xs $x
      lappend branch_ys $y
      $iterm disconnect
      $iterm connect $branch_net
    }
    place_at $branch [expr {[tcl::mathop::+ {*}$branch_xs] / [llength $branch_xs]}] \
      [expr {[tcl::mathop::+ {*}$branch_ys] / [llength $branch_ys]}]
    lappend branches $branch
    lappend branch_gated_nets $gated_net
    puts "[$gate getName]: [llength $members] of [llength $sinks] sinks on a branch $side of [$bank getName]"
  }
}

detailed_placement

# Trees
# One tree for each gate, branch and the tap, and one for the register
# file behind the test clock mux. The hub and trunk nets are left out, so
# they keep exactly these buffers.
set tree_nets [list clk_tap_net reg_clk_muxed]
foreach gate $gates {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
foreach branch $branches {
  lappend tree_nets [[[$branch findITerm Y] getNet] getName]
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -root_buf $root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -apply_ndr none

# The branch buffers were sinks of their gate's tree while it was built.
# They now take the gate's output directly, ahead of its tree.
foreach branch $branches gated_net $branch_gated_nets {
  set input [$branch findITerm A]
  $input disconnect
  $input connect $gated_net
}

# Keep-outs
# Clock cells stay out of the strips beside the SRAM pin edges, where the
# hold buffers go and the SRAM read current peaks. The strips are the
# floorplan's soft blockages, and a cell found in one moves to its far side.
proc clock_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          lappend cells $inst
        }
      }
    }
  }
  return $cells
}

proc clear_strips {} {
  set moved 0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    set strip [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
    lassign $strip left bottom right top
    foreach inst [clock_cells] {
      lassign [centre $inst] x y
      if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
        set side [expr {$x - $left < $right - $x ? $left - 1.0 : $right + 1.0}]
        place_at $inst $side $y
        incr moved
      }
    }
  }
  return $moved
}

puts "clock cells moved out of the pin-side strips: [clear_strips]"
detailed_placement

# Balance
#
# A head is a gate, a branch or the tap, and the trees below them differ in
# depth and spread. A head whose latest register is more than a pad
# buffer's delay ahead of the latest register of all gets pad buffers in
# front of it, rounded down, so that the insertion delay is not raised.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
set heads [concat $gates $branches $tap]
set head_of [dict create]
foreach head $heads {
  dict set head_of [$head getName] 1
}

source flow/far_sinks.tcl
set far_sink_limit 40.0
puts "clock nets changed for far sinks: [llength [rehang_far_sinks $head_of $far_sink_limit]]"

# Latest register arrival under each head, at SS
proc head_latest {heads head_of} {
  set latest [dict create]
  foreach pin [all_registers -clock_pins] {
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[dict exists $head_of [$inst getName]]} {
        set time [get_property $pin arrival_max_rise]
        if {![dict exists $latest [$inst getName]] || $time > [dict get $latest [$inst getName]]} {
          dict set latest [$inst getName] $time
        }
        break
      }
      set input [lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" ? $iterm : [continue]}
      }] 0]
      if {$input eq ""} {
        break
      }
      set net [$input getNet]
    }
  }
  return $latest
}

# Pads go in one at a time, in rounds, to every head that is still more
# than one and a half pads ahead of the latest, since the legalizer moves
# the crowded cells round the gates and a pad's delay varies from 10 to
# 25 ps.
proc add_pad {name round} {
  global pad_master
  set block [ord::get_db_block]
  set head [$block findInst $name]
  set input [lindex [lmap iterm [$head getITerms] {
    expr {[$iterm isInputSignal] && [[$iterm getNet] getSigType] eq "CLOCK" ? $iterm : [continue]}
  }] 0]
  set base clk_pad_[regsub -all {\W+} $name _]_$round
  set pad [odb::dbInst_create $block $pad_master ${base}_buffer]
  set output [odb::dbNet_create $block ${base}_net]
  $output setSigType CLOCK
  [$pad findITerm A] connect [$input getNet]
  [$pad findITerm Y] connect $output
  lassign [centre $head] x y
  place_at $pad [expr {$x - 2.0}] $y
  $input disconnect
  $input connect $output
}

set pad_delay 20.0
for {set round 0} {$round < 8} {incr round} {
  set latest [head_latest $heads $head_of]
  # A branch moves with its gate, so a gate is judged by the later of its
  # own registers and its branch's, and a branch only against its gate.
  set whole $latest
  set lead [dict create]
  foreach branch $branches gated_net $branch_gated_nets {
    set gate [[$gated_net getFirstOutput] getInst]
    dict set whole [$gate getName] [expr {max([dict get $latest [$gate getName]], [dict get $latest [$branch getName]])}]
    dict set lead [$branch getName] [expr {[dict get $latest [$gate getName]] - [dict get $latest [$branch getName]]}]
  }
  set overall [tcl::mathfunc::max {*}[dict values $whole]]
  set early [tcl::mathfunc::min {*}[dict values $latest]]
  puts [format "round %d: heads' latest registers %.1f to %.1f ps" $round $early $overall]
  set padded 0
  dict for {name time} $whole {
    if {![dict exists $lead $name] && $overall - $time > 1.5 * $pad_delay} {
      add_pad $name $round
      incr padded
    }
  }
  dict for {name time} $lead {
    if {$time > 1.5 * $pad_delay} {
      add_pad $name $round
      incr padded
    }
  }
  if {$padded == 0} {
    break
  }
  clear_strips
  detailed_placement
  estimate_parasitics -placement
}

# SRAM chains
#
# Each SRAM clock pin is fed by a chain of buffers from the clock net whose
# driver lets it arrive nearest the registers' mean arrival at SS. A stage
# spans at most 35 um and takes about stage_delay ps on the first build,
# which the rounds below then measure.
set_propagated_clock [all_clocks]
set stage_span 35.0
set stage_delay 22.0

proc pin_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "$pin has no clock arrival"
  }
  return $arrival
}

proc register_arrivals {} {
  set times {}
  foreach pin [all_registers -clock_pins] {
    if {"clk" in [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  return [lsort -real $times]
}

# Each candidate source is {net x y arrival} at the output of a clock cell.
# Only buffers ahead of every clock gate qualify, since the SRAMs and the
# test clock mux must never be gated, and only those on clk, not those of
# the register file's tree.
proc ungated_buffers {} {
  set cells {}
  set pending [list [[ord::get_db_block] findNet clk]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && $inst ni $cells &&
          [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend cells $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $cells
}

proc chain_sources {} {
  set sources {}
  foreach inst [ungated_buffers] {
    foreach iterm [$inst getITerms] {
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal] && [lmap clock [get_property [get_pins $pin] clocks] {get_full_name $clock}] eq "clk"} {
        lassign [centre $inst] x y
        lappend sources [list [$iterm getNet] $x $y [pin_arrival $pin]]
      }
    }
  }
  return $sources
}

proc build_chain {name source_net stages pin_x pin_y source_x source_y} {
  global chain_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $chain_buffer]
  set input $source_net
  set run_x [expr {$pin_x - $source_x}]
  set run_y [expr {$pin_y - $source_y}]
  set length [expr {abs($run_x) + abs($run_y)}]
  set cells {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$length * ($stage + 0.5) / $stages}]
    if {$along <= abs($run_y)} {
      set x $source_x
      set y [expr {$source_y + $along * ($run_y < 0 ? -1 : 1)}]
    } else {
      set x [expr {$source_x + ($along - abs($run_y)) * ($run_x < 0 ? -1 : 1)}]
      set y $pin_y
    }
    set buffer [odb::dbInst_create $block $master ${name}_buffer_$stage]
    set output [odb::dbNet_create $block ${name}_net_$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    place_at $buffer $x $y
    lappend cells $buffer
    set input $output
  }
  return [list $input $cells]
}

proc remove_chain {iterm cells} {
  $iterm disconnect
  foreach cell $cells {
    odb::dbNet_destroy [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
  }
}

# The source whose arrival plus whole stages comes nearest the target,
# among those near enough for the stage span. Every source lands within
# half a stage of the target, so each stage counts as 2 ps of error, and a
# short chain wins over a long one that is only a few ps closer.
proc add_chain {iterm sources target stage_delay} {
  global stage_span
  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_x [microns $pin_x]
  set pin_y [microns $pin_y]
  set best {}
  foreach source $sources {
    lassign $source net x y arrival
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    set stages [expr {max(1, int(round(($target - $arrival) / $stage_delay)))}]
    if {$stages < ceil($distance / $stage_span)} {
      continue
    }
    set error [expr {abs($arrival + $stages * $stage_delay - $target) + 2.0 * $stages}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $source $stages]
    }
  }
  if {$best eq ""} {
    error "no clock net can reach [[$iterm getInst] getName] in time"
  }
  lassign $best error source stages
  return [build_chain_from $iterm $source $stages]
}

# The fewest stages that keep every stage within the span
proc fewest_stages {iterm source} {
  global stage_span
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign $source net x y arrival
  set distance [expr {abs([microns $pin_x] - $x) + abs([microns $pin_y] - $y)}]
  return [expr {max(1, int(ceil($distance / $stage_span)))}]
}

proc build_chain_from {iterm source stages} {
  lassign [$iterm getAvgXY] found pin_x pin_y
  lassign $source net x y arrival
  set name clk_chain_[regsub -all {\W+} [[$iterm getInst] getName] _]
  lassign [build_chain $name $net $stages [microns $pin_x] [microns $pin_y] $x $y] last cells
  $iterm connect $last
  return [list $iterm $stages $source $cells]
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The chains aim at the registers' mean arrival, so that the SRAMs sit in
# the middle of the registers' spread.
estimate_parasitics -placement
set arrivals [register_arrivals]
set target [mean_of $arrivals]
puts [format "registers: %d, arrivals %.1f to %.1f ps at SS, mean and SRAM target %.1f ps" \
        [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $target]
set sources [chain_sources]
set chains [lmap iterm $sram_pins {add_chain $iterm $sources $target $stage_delay}]

# Every build is measured. A chain that misses the target by more than
# half a stage is built again from the same source with the stage count
# that its measured delay per stage asks for. Keeping the source keeps the
# delay per stage nearly the same, so the rounds converge. The loop
# ends on a measurement, so that the report below shows the tree as it
# stands. The clock ECO on the routed wires takes the rest.
set chain_rounds 4
for {set round 0} {1} {incr round} {
  clear_strips
  detailed_placement
  estimate_parasitics -placement
  set rebuilt {}
  set misses 0
  foreach chain $chains {
    lassign $chain iterm stages source cells
    set arrival [lindex $source 3]
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set measured [pin_arrival $pin]
    set per_stage [expr {($measured - $arrival) / $stages}]
    set wanted [expr {$stages + int(round(($target - $measured) / $per_stage))}]
    puts [format "round %d: %-36s %2d stages from %5.1f ps, %4.1f ps per stage, arrives at %5.1f ps" \
            $round [[$iterm getInst] getName] $stages $arrival $per_stage $measured]
    if {$wanted != $stages} {
      incr misses
      if {$round < $chain_rounds} {
        # A chain that would need fewer stages than its span allows starts
        # again from a later source, chosen with its measured stage delay.
        remove_chain $iterm $cells
        if {$wanted >= [fewest_stages $iterm $source]} {
          set chain [build_chain_from $iterm $source $wanted]
        } else {
          set chain [add_chain $iterm $sources $target $per_stage]
        }
      }
    }
    lappend rebuilt $chain
  }
  set chains $rebuilt
  if {$misses == 0 || $round == $chain_rounds} {
    puts "round $round: $misses of [llength $chains] chains more than half a stage off the target"
    break
  }
}

# Test clock mux
#
# In scan shift the register file runs on clk through the test clock mux,
# and its flops share chains with the core's. Its tree starts behind the
# mux, so the mux's clk input gets a chain like an SRAM, aimed so that with
# test_mode high the register file's flops arrive in the middle of the
# core's window.
set mux_pins [lmap iterm $hub_loads {
  expr {$iterm in $ungated || [string match ICG* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}
}]
if {[llength $mux_pins] != 1} {
  error "the hub should feed one test clock mux pin, not [llength $mux_pins]"
}
set mux_pin [lindex $mux_pins 0]
set mux_name "[[$mux_pin getInst] getName]/[[$mux_pin getMTerm] getName]"
set register_file [lmap pin [all_registers -clock_pins] {
  expr {"reg_clk" in [lmap clock [get_property $pin clocks] {get_full_name $clock}] ? $pin : [continue]}
}]

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
set behind [expr {[mean_arrival $register_file] - [pin_arrival $mux_name]}]
puts [format "register file: %d flops, %.1f ps behind the mux" [llength $register_file] $behind]
$mux_pin disconnect
set chain [add_chain $mux_pin $sources [expr {$target - $behind}] $stage_delay]
for {set round 0} {1} {incr round} {
  clear_strips
  detailed_placement
  estimate_parasitics -placement
  lassign $chain iterm stages source cells
  set arrival [lindex $source 3]
  set mean [mean_arrival $register_file]
  set per_stage [expr {([pin_arrival $mux_name] - $arrival) / $stages}]
  set wanted [expr {max([fewest_stages $iterm $source], $stages + int(round(($target - $mean) / $per_stage)))}]
  puts [format "test clock mux: %2d stages from %.1f ps, register file at %.1f ps on average" $stages $arrival $mean]
  if {$wanted == $stages || $round == $chain_rounds} {
    break
  }
  remove_chain $iterm $cells
  set chain [build_chain_from $mux_pin $source $wanted]
}
set_case_analysis 0 [get_ports test_mode]

clear_strips
detailed_placement
estimate_parasitics -placement

# Repair
# Port budgets follow the tree, so the constraints are read again with
# propagated clocks.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_dont_use $dont_use
repair_timing -setup -setup_margin 20 -skip_pin_swap

# Hold misses by kind of endpoint, before repair, for the run record
set kinds [dict create]
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $path endpoint]]
  set kind [lindex [split $pin /] end]
  if {[string match *u_ram/* $pin]} {
    set kind SRAM
  }
  dict incr kinds $kind
}
puts "hold misses before repair by pin: $kinds"

# The delay cells are among the platform's weak cells that synthesis
# avoids, but they are the cheapest hold fix.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40

# The clock cells are locked while the repair buffers are legalized, so
# that the balanced tree stays as measured.
set locked [clock_cells]
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
estimate_parasitics -placement

write_db $out_dir/nhr_cts.odb

# Reports
tee -quiet -file $out_dir/timing.rpt {report_worst_slack -max -digits 3}
tee -quiet -append -file $out_dir/timing.rpt {report_tns -max -digits 3}
tee -quiet -append -file $out_dir/timing.rpt {report_worst_slack -min -digits 3}
tee -quiet -append -file $out_dir/timing.rpt {report_tns -min -digits 3}
tee -quiet -append -file $out_dir/timing.rpt {report_checks -path_delay max -group_path_count 5 \
  -fields {slew cap fanout} -digits 3}
tee -quiet -append -file $out_dir/timing.rpt {report_checks -path_delay min -group_path_count 5 \
  -fields {slew cap fanout} -digits 3}
set arrivals [register_arrivals]
set report [open $out_dir/clock.rpt w]
puts $report [format "register arrivals at SS from placement estimates: %.1f to %.1f ps over %d registers" \
                [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
foreach iterm $sram_pins {
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts $report [format "%-40s %.1f ps" $pin [pin_arrival $pin]]
}
close $report
