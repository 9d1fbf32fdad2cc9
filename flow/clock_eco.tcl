# Clock ECO on the detail-routed database of nhr, sourced by the clock_eco
# step of flow/route.tcl
#
# The tree is built on placement estimates, and the routed wires move the
# SRAM chains by up to 40 ps against the registers. Here each SRAM clock is
# set against the registers' arrivals on the extracted wires, outlying
# registers move to a leaf near them, and the changed nets are routed again
# before the hold repair.

set report $out_dir/clock_eco.rpt
file delete $report

load_corners {SS}
read_db $out_dir/nhr_detailed_route.odb
read_spef $out_dir/nhr_detailed_route.spef
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Arrivals without the constraints' derates, as the own clock-tree check
# measures them
unset_timing_derate
set block [ord::get_db_block]

proc microns {value} {
  ord::dbu_to_microns $value
}

proc clock_arrival {pin} {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "$pin has no clock arrival"
  }
  return [expr {$arrival}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc register_window {} {
  set times {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {"clk" in [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  set times [lsort -real $times]
  return [list [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end]]
}

lassign [register_window] earliest mean latest
note $report [format "registers on extracted wires at SS: %.1f to %.1f ps, mean %.1f ps" $earliest $latest $mean]

set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_pins [$inst findITerm clk]
  }
}
foreach iterm $sram_pins {
  note $report [format "%-36s %.1f ps before" [iterm_name $iterm] [clock_arrival [iterm_name $iterm]]]
}

set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Far sinks
set heads [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]] || [string match clk_branch_*_buffer $name] || $name eq "clk_tap_buffer"} {
    dict set heads $name 1
  }
}
# The tree already rehangs its far sinks, so here only those whose clock
# slew at SS is near the limit move, and the others keep their arrival.
# On the routed wires the slew at TT is about 0.95 times that at SS, and
# the limit is 60 ps at TT.
set slew_limit 55.0
set slow {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $slew_limit} {
    lappend slow [get_full_name $pin]
  }
}
note $report "register clock pins above $slew_limit ps of slew at SS: [llength $slow]"
source flow/far_sinks.tcl
set changed_nets [dict create]
if {[llength $slow]} {
  foreach net [rehang_far_sinks $heads 40.0 $slow] {
    dict set changed_nets [$net getName] $net
  }
}
note $report "clock nets changed for far sinks: [dict size $changed_nets]"

# SRAM chains
# An SRAM clock outside the registers' window moves to their mean. An early
# one gets pad buffers beside its last chain buffer, and a late one drops
# its last chain buffer and takes the clock from the stage before.
set pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
# A pad adds about 24 ps at SS on the routed wires (the first trial put five
# on a chain 69 ps early and moved it 122 ps).
set pad_delay 24.0
set window_margin 5.0

proc chain_driver {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match clk_chain_* [[$driver getInst] getName]]} {
    error "[iterm_name $iterm] is not fed by an SRAM chain"
  }
  return [$driver getInst]
}

foreach iterm $sram_pins {
  set name [iterm_name $iterm]
  set arrival [clock_arrival $name]
  if {$arrival < $earliest + $window_margin} {
    set pads [expr {max(1, int(round(($mean - $arrival) / $pad_delay)))}]
    set last [chain_driver $iterm]
    set box [$last getBBox]
    set input [$iterm getNet]
    dict set changed_nets [$input getName] $input
    $iterm disconnect
    set base clk_eco_pad_[regsub -all {\W+} [[$iterm getInst] getName] _]
    for {set pad 0} {$pad < $pads} {incr pad} {
      set buffer [odb::dbInst_create $block $pad_master ${base}_$pad]
      set output [odb::dbNet_create $block ${base}_net_$pad]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      dict set changed_nets [$output getName] $output
      set input $output
    }
    $iterm connect $input
    note $report [format "%-36s early at %.1f ps: %d pad buffers" $name $arrival $pads]
  } elseif {$arrival > $latest - $window_margin} {
    # The last chain buffer goes, and the pin takes the clock from the one
    # before it, which saves a stage but lengthens the last wire. More than
    # one stage is never dropped, since the wire would break the slew limit,
    # and a chain of one stage is left alone: its SRAM pin (25 fF) would
    # land on a register leaf, as it did in run 10, where two of them took
    # a BUFx8 leaf to 86 ps of slew at TT.
    set last [chain_driver $iterm]
    set input [$last findITerm A]
    set before [[$input getNet] getFirstOutput]
    if {$before eq "NULL" || ![string match clk_chain_* [[$before getInst] getName]]} {
      note $report [format "%-36s late at %.1f ps, left as it is (a chain of one stage)" $name $arrival]
      continue
    }
    set wire [expr {$arrival - [clock_arrival [iterm_name [$last findITerm Y]]]}]
    set estimate [expr {[clock_arrival [iterm_name $input]] + $wire}]
    if {abs($estimate - $mean) >= abs($arrival - $mean)} {
      note $report [format "%-36s late at %.1f ps, left as it is (%.1f ps without its last buffer)" $name $arrival $estimate]
      continue
    }
    set net [$input getNet]
    set output [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    dict set changed_nets [$net getName] $net
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    note $report [format "%-36s late at %.1f ps: last chain buffer dropped, about %.1f ps" $name $arrival $estimate]
  }
}

# Only the new cells move while they are legalized.
set fixed {}
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets of new cells and their neighbours within 0.5 um are routed again,
# as in the hold repair, so that no pin loses its access point.
set reach [ord::microns_to_dbu 0.5]
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
        [$other_box yMax] < [$box yMin] - [$box getDY] || [$other_box yMin] > [$box yMax] + [$box getDY]} {
      continue
    }
    foreach other_iterm [$other getITerms] {
      set net [$other_iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
}
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $out_dir/congestion_clock_eco.rpt
global_connect
note $report "clock ECO: [dict size $changed_nets] nets to route again"

detailed_route -output_drc $out_dir/route_drc_clock_eco.rpt -droute_end_iter 64 -verbose 1
note $report "router violations after the clock ECO: [count_markers $out_dir/route_drc_clock_eco.rpt]"
write_db $out_dir/nhr_clock_eco.odb
