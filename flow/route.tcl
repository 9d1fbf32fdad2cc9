# Routing of nhr, one step a session (ROUTE_STEP), each from the last one's database

source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set step $::env(ROUTE_STEP)
set out_dir [expr {[info exists ::env(ROUTE_OUT)] ? $::env(ROUTE_OUT) : "build/nhr/route"}]
file mkdir $out_dir

proc load_corners {corners} {
  global liberty macro_liberty
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $liberty($corner) $macro_liberty] {
      read_liberty -corner $corner $lib
    }
  }
}

proc slack_line {} {
  return [format "setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" \
            [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
            [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
}

proc note {file text} {
  puts $text
  set channel [open $file a]
  puts $channel $text
  close $channel
}

proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $markers
}

proc extract {database spef} {
  global platform_dir
  read_db $database
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# scan shift the flops behind the clock gates would go untimed. The case
# analysis on test_mode is moved to its other loads, past the port buffers,
# and the gates' SE pins are left free.
proc free_gate_enables {} {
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
}

# Hold repair on extracted wires, in one mode. The cells that the repair
# adds, resizes or the legalizer moves lose the wires of their nets, which
# the incremental global route then routes again.
proc repair_routed_hold {mode database spef report} {
  global platform_dir dont_use out_dir
  load_corners {SS FF}
  read_db $database
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  if {$mode eq "shift"} {
    free_gate_enables
  }
  note $report "extracted, $mode: [slack_line]"

  set block [ord::get_db_block]
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental

  # The routed wires also broke the slew limit on one wide net.
  repair_design

  # Setup is repaired once more in the functional mode, because the
  # extracted wires can take 40 ps from the global route's estimate, most
  # of it on the BIST select that fans out to every macro input.
  if {$mode eq "func"} {
    repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap
  }
  repair_timing -hold -hold_margin 5 -max_buffer_percent 5
  detailed_placement

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $places $name] || [dict get $places $name] ne $place} {
      lappend changed $inst
    }
  }

  # A pin next to a new or moved cell can lose the access point that its
  # old wire used, and the detailed router then stops (DRT-1231). The
  # neighbours within 0.5 um in the same rows are routed again as well.
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set reach [ord::microns_to_dbu 0.5]
  set nets [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set neighbours [list $inst]
    dict for {row cells} $rows {
      if {$row < [$box yMin] - [$box getDY] || $row > [$box yMax]} {
        continue
      }
      foreach cell $cells {
        lassign $cell left right other
        if {$right >= [$box xMin] - $reach && $left <= [$box xMax] + $reach} {
          lappend neighbours $other
        }
      }
    }
    foreach other $neighbours {
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $out_dir/congestion_hold_$mode.rpt
  check_placement -verbose
  global_connect
  note $report "$mode hold repair: [llength $changed] cells changed, [dict size $nets] nets to route again, [slack_line] before routing"
  return [llength $changed]
}

switch $step {
  global {
    # Setup is repaired at SS and hold at FF, on the global route's wires.
    load_corners {SS FF}
    read_db build/nhr/cts/nhr_cts.odb
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use
    set report $out_dir/global_route.rpt
    file delete $report

    # Signals on M2 to M7 and clocks on M4 to M7, because M1 holds the cells'
    # pins and rails and M8 and M9 carry the power grid.
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25

    # The router takes its clock nets from the SDC, so that is read first.
    # It is read again on the routed estimate, because its port budgets
    # count from the clock arrivals at the registers.
    set ::clock_tree_built 1
    estimate_parasitics -placement
    read_sdc constraints/func.sdc

    # Without -allow_congestion the router stops on any overflow that it
    # cannot clear, so a saved global route has none.
    if {[catch {global_route -congestion_iterations 100 -congestion_report_file $out_dir/congestion.rpt -verbose} message]} {
      write_db $out_dir/nhr_global_route_failed.odb
      error $message
    }
    estimate_parasitics -global_routing
    read_sdc constraints/func.sdc
    note $report "global route: [slack_line]"

    # Repair
    # test_mode is held by case analysis in every mode, and repair_design
    # leaves a constant net alone, so its fanout to the clock gates broke
    # the slew limit. It is repaired with the case analysis lifted, and the
    # SDC read again for timing repair.
    unset_case_analysis [get_ports test_mode]
    repair_design
    read_sdc constraints/func.sdc

    # The hold margin covers the step from this estimate to the extracted
    # wires.
    repair_timing -setup -setup_margin 10 -repair_tns 100
    repair_timing -hold -hold_margin 10 -max_buffer_percent 40
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt
    check_placement -verbose
    global_connect

    estimate_parasitics -global_routing
    note $report "after repair: [slack_line]"
    tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 3 -digits 1}
    tee -quiet -append -file $report {report_checks -path_delay min -group_path_count 3 -digits 1}
    write_db $out_dir/nhr_global_route.odb

    # Detailed routing starts only with setup nearly met, since the router
    # takes most of the run and can recover no slack.
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    if {$setup < -30.0} {
      file rename -force $out_dir/nhr_global_route.odb $out_dir/nhr_global_route_slow.odb
      error [format "setup %.1f ps at global route, worse than -30 ps" $setup]
    }
  }

  detail {
    read_db $out_dir/nhr_global_route.odb
    set report $out_dir/detailed_route.rpt
    file delete $report

    # Antennas
    # The ASAP7 technology LEF has no antenna rules and the platform has no
    # diode cell, so the check finds nothing to repair. It runs on the guides
    # and on the wires, so that a rule added later stops the flow.
    set violations [check_antennas -report_file $out_dir/antenna_global_route.rpt]
    note $report "antenna violations at global route: $violations"
    if {$violations} {
      error "$violations antenna violations, and the platform has no diode cell"
    }

    detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

    set violations [check_antennas -report_file $out_dir/antenna.rpt]
    note $report "antenna violations after detailed route: $violations"
    note $report "router violations: [count_markers $out_dir/route_drc.rpt]"
    write_db $out_dir/nhr_detailed_route.odb
    if {$violations} {
      error "$violations antenna violations after detailed route"
    }
  }

  detail_extract {
    extract $out_dir/nhr_detailed_route.odb $out_dir/nhr_detailed_route.spef
  }

  clock_eco {
    source flow/clock_eco.tcl
  }

  clock_eco_extract {
    extract $out_dir/nhr_clock_eco.odb $out_dir/nhr_clock_eco.spef
  }

  hold_func {
    # Hold on the extracted wires
    # The global route's estimate left a few paths short of hold once the
    # wires were extracted, and scan shift was not repaired at all, because
    # its links from core flops into the register file cross clocks in the
    # functional mode. Each mode is repaired in a session of its own, and
    # the changed nets are routed once after both.
    set report $out_dir/hold_repair.rpt
    file delete $report
    repair_routed_hold func $out_dir/nhr_clock_eco.odb $out_dir/nhr_clock_eco.spef $report
    write_db $out_dir/nhr_hold_func.odb
  }

  hold_shift {
    set report $out_dir/hold_repair.rpt
    repair_routed_hold shift $out_dir/nhr_hold_func.odb $out_dir/nhr_clock_eco.spef $report
    detailed_route -output_drc $out_dir/route_drc_hold.rpt -droute_end_iter 64 -verbose 1
    set violations [check_antennas -report_file $out_dir/antenna_hold.rpt]
    note $report "antenna violations after routing again: $violations"
    note $report "router violations after routing again: [count_markers $out_dir/route_drc_hold.rpt]"
    write_db $out_dir/nhr_hold.odb
  }

  hold_extract {
    extract $out_dir/nhr_hold.odb $out_dir/nhr_hold.spef
  }

  hold_touch {
    # Hold in scan shift once more, on the wires as routed
    # The shift repair adds hundreds of buffers and judges the nets that it
    # reroutes on the global route's estimate. Routed, they came out faster:
    # in run 11 shift hold at FF fell from +5.0 ps before routing to +0.4 ps
    # after, and a margin of 10 ps in that repair only moved it to +2.1 ps
    # for 280 more cells and 3 ps of setup. This round reads the extracted
    # wires, so it mends only the endpoints left under the margin, and
    # routes those few nets again.
    set report $out_dir/hold_repair.rpt
    set changed [repair_routed_hold shift $out_dir/nhr_hold.odb $out_dir/nhr_hold.spef $report]
    if {$changed} {
      detailed_route -output_drc $out_dir/route_drc_touch.rpt -droute_end_iter 64 -verbose 1
      set violations [check_antennas -report_file $out_dir/antenna_touch.rpt]
      note $report "antenna violations after routing the touch-up: $violations"
      note $report "router violations after routing the touch-up: [count_markers $out_dir/route_drc_touch.rpt]"
    }
    write_db $out_dir/nhr_hold_touch.odb
  }

  fill {
    # Plain fill only, since decap cells placed among routed wires can break
    # their spacing.
    read_db $out_dir/nhr_hold_touch.odb
    set fillers {}
    foreach vt $vt_flavours {
      lappend fillers FILLER_ASAP7_75t_$vt_suffix($vt) FILLERxp5_ASAP7_75t_$vt_suffix($vt)
    }
    filler_placement $fillers
    check_placement -verbose
    global_connect
    write_db $out_dir/nhr_route.odb
  }

  extract {
    # The platform has one set of extraction rules, so one SPEF serves every
    # corner.
    extract $out_dir/nhr_route.odb $out_dir/nhr_route.spef
  }

  timing {
    # One corner and one mode a session, as sign-off times them
    set corner $::env(ROUTE_CORNER)
    set mode $::env(ROUTE_MODE)
    foreach lib [concat $liberty($corner) $macro_liberty] {
      read_liberty $lib
    }
    read_db $out_dir/nhr_route.odb
    read_spef $out_dir/nhr_route.spef
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    if {$mode eq "shift"} {
      free_gate_enables
    }

    set report $out_dir/timing_${mode}_$corner.rpt
    file delete $report
    note $report "routed, $mode at $corner: [slack_line]"
    tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    tee -quiet -append -file $report {report_checks -path_delay max -group_path_count 5 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1}
    tee -quiet -append -file $report {report_checks -path_delay min -group_path_count 5 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1}
  }

  default {
    error "unknown ROUTE_STEP $step"
  }
}
