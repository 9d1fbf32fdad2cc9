# Hold ECO on the routed database, one step a session (ECO_STEP)

source eco/common.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set step $::env(ECO_STEP)
set report $::env(ECO_REPORT)

proc count_markers {file} {
  if {![file exists $file]} {
    error "no router report $file"
  }
  set channel [open $file]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $markers
}

proc filler_masters {} {
  global vt_flavours vt_suffix
  set fillers {}
  foreach vt $vt_flavours {
    lappend fillers FILLER_ASAP7_75t_$vt_suffix($vt) FILLERxp5_ASAP7_75t_$vt_suffix($vt)
  }
  return $fillers
}

# Signal nets of the given cells and of the cells within reach of them in
# the same and the adjacent rows
proc nets_near {insts reach} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set reach [ord::microns_to_dbu $reach]
  set nets [dict create]
  foreach inst $insts {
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
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  return [dict values $nets]
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

switch $step {
  extract {
    read_db $::env(ECO_IN)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(ECO_OUT)
  }

  repair {
    set mode $::env(ECO_MODE)
    set margin $::env(ECO_HOLD_MARGIN)
    set setup_margin $::env(ECO_SETUP_MARGIN)
    eco_load_corners {SS FF}
    read_db $::env(ECO_IN)
    eco_read_spef {SS FF} $::env(ECO_SPEF)
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use
    eco_read_mode $mode
    set block [ord::get_db_block]

    # Fill comes out where buffers may land, and goes back after routing.
    set fillers 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] in [filler_masters]} {
        incr fillers
      }
    }
    if {$fillers} {
      remove_fillers
    }
    eco_note $report [format "%s, %s at %.0f ps: hold %.2f ps at FF, setup %.2f ps at SS, %d fill cells taken out" \
                        [file tail $::env(ECO_IN)] $mode $margin [eco_worst min FF] [eco_worst max SS] $fillers]

    set places [dict create]
    foreach inst [$block getInsts] {
      dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
    }

    # Hold buffers only
    # Setup keeps its own margin, so that no buffer costs a path more than
    # the goal allows. No cell of the release is resized or moved.
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -start_incremental
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin -max_buffer_percent 10 \
      -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_vt_swap -skip_crit_vt_swap

    # Cells of the release are locked while the legalizer places the new
    # buffers, then given back their status. A new buffer keeps a site free
    # on either side.
    set new_insts {}
    foreach inst [$block getInsts] {
      if {![dict exists $places [$inst getName]]} {
        lappend new_insts [$inst getName]
      }
    }
    if {[llength $new_insts]} {
      set_placement_padding -instances $new_insts -left 1 -right 1
    }
    dict for {name place} $places {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && ![$inst isFixed]} {
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement
    dict for {name place} $places {
      set inst [$block findInst $name]
      if {$inst ne "NULL"} {
        $inst setPlacementStatus [lindex $place 2]
      }
    }

    set added {}
    set changed {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $places $name]} {
        lappend added $inst
      } elseif {[lrange [dict get $places $name] 0 1] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        lappend changed $name
      }
    }
    if {[llength $changed]} {
      error "[llength $changed] cells of the release moved or resized: [lrange $changed 0 9]"
    }
    set left_edges [dict create]
    set right_edges [dict create]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      dict set left_edges [$box yMin],[$box xMin] 1
      dict set right_edges [$box yMin],[$box xMax] 1
    }
    set abutting 0
    foreach inst $added {
      set box [$inst getBBox]
      if {[dict exists $right_edges [$box yMin],[$box xMin]] || [dict exists $left_edges [$box yMin],[$box xMax]]} {
        incr abutting
      }
    }
    foreach inst $added {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          error "hold buffer [$inst getName] is on clock net [$net getName]"
        }
      }
    }

    # Only the new buffers' nets lose their wires. The buffers keep a site
    # from every cell, so the pins around them keep their access.
    set nets {}
    foreach inst $added {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
          lappend nets $net
        }
      }
    }
    destroy_wires $nets
    global_route -end_incremental -congestion_report_file [file rootname $::env(ECO_OUT)]_congestion.rpt
    check_placement -verbose
    global_connect
    eco_note $report [format "%s repair: %d buffers added (%d abutting a cell), %d nets to route, hold %.2f ps at FF, setup %.2f ps at SS before routing" \
                        $mode [llength $added] $abutting [llength $nets] [eco_worst min FF] [eco_worst max SS]]
    write_db $::env(ECO_OUT)
  }

  route {
    read_db $::env(ECO_IN)

    # Pins that the router found without an access point in an earlier try
    # get the nets around them routed again too.
    if {[info exists ::env(ECO_BLOCKED_PINS)] && [file exists $::env(ECO_BLOCKED_PINS)]} {
      set block [ord::get_db_block]
      set channel [open $::env(ECO_BLOCKED_PINS)]
      set insts {}
      foreach pin [split [string trim [read $channel]] \n] {
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL"} {
          error "no cell for blocked pin $pin"
        }
        lappend insts $inst
      }
      close $channel
      set_routing_layers -signal M2-M7 -clock M4-M7
      set_global_routing_layer_adjustment M2-M7 0.25
      global_route -start_incremental
      set nets [nets_near $insts 1.0]
      destroy_wires $nets
      global_route -end_incremental
      eco_note $report "[llength $insts] cells with a blocked pin: [llength $nets] nets around them routed again"
    }

    set drc [file rootname $::env(ECO_OUT)]_drc.rpt
    detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
    set violations [check_antennas -report_file [file rootname $::env(ECO_OUT)]_antenna.rpt]
    set markers [count_markers $drc]
    eco_note $report "routed: $markers router violations, $violations antenna violations"

    # Plain fill, as the release has
    filler_placement [filler_masters]
    check_placement -verbose
    global_connect
    write_db $::env(ECO_OUT)
    if {$markers || $violations} {
      error "$markers router violations and $violations antenna violations after the ECO route"
    }
  }

  finish {
    read_db $::env(ECO_IN)
    write_def $::env(ECO_OUT)
  }

  timing {
    # One mode and one corner a session, as sign-off times them
    set mode $::env(ECO_MODE)
    set corner $::env(ECO_CORNER)
    eco_load_corners [list $corner]
    read_db $::env(ECO_IN)
    eco_read_spef [list $corner] $::env(ECO_SPEF)
    eco_read_mode $mode
    set line [format "%s %s %s setup %.2f hold %.2f" [file tail $::env(ECO_IN)] $mode $corner \
                [eco_worst max $corner] [eco_worst min $corner]]
    set channel [open $::env(ECO_OUT) w]
    puts $channel $line
    close $channel
    puts $line
  }

  default {
    error "unknown ECO_STEP $step"
  }
}
