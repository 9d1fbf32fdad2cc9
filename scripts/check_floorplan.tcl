# Floorplan and scan targets of the placed nhr database

set odb_file build/nhr/place/nhr_place.odb
if {[info exists ::env(PLACE_ODB)]} {
  set odb_file $::env(PLACE_ODB)
}
set chain_file [file join [file dirname $odb_file] scan_chains.txt]
if {[info exists ::env(SCAN_CHAINS)]} {
  set chain_file $::env(SCAN_CHAINS)
}

# Targets
# The outline is sized for 50% at the first synthesis. Scan flops, taps and
# repair buffers add a few points at placement, and more than 58% would eat
# the room kept for hold buffers and the clock tree.
set utilization_band {48.0 58.0}
set chain_count 16
set chain_spread 0.05
set halo 2.0
set minimum_keepout 1.0
set corner_reach 10.0
set highest_signal_layer 7
set pin_sides {
  req_*      west
  res_*      east
  reg_*      south
  scan_*     south
  test_mode  south
  clk        corner
  rst_n      corner
}
set side_layers {west {M4 M6} east {M4 M6} south {M5 M7} corner {M4 M5 M6 M7}}

set results {}

proc report {item ok text} {
  global results
  lappend results $ok
  puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# A check that cannot run fails.
proc run_item {item body} {
  if {[catch {uplevel 1 $body} message]} {
    report $item 0 "could not run: $message"
  }
}

if {![file exists $odb_file]} {
  report database 0 "$odb_file is missing"
  puts "FAIL"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Utilization
run_item utilization {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Fill of a routed database is left out
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set percent [expr {100.0 * $used / $core_area}]
  lassign $utilization_band low high
  report utilization [expr {$percent >= $low && $percent <= $high}] \
    [format "%.1f%% of %.0f um2 (band %.0f to %.0f%%)" $percent $core_area $low $high]
}

# Macros: orientation, grid, pin edge and keep-out
proc pin_edge {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {abs([$pin xMin] - [$box xMin]) <= [ord::microns_to_dbu 0.1]} {
      incr west
    } elseif {abs([$pin xMax] - [$box xMax]) <= [ord::microns_to_dbu 0.1]} {
      incr east
    } else {
      return none
    }
  }
  if {$west > 0 && $east == 0} {
    return west
  }
  if {$east > 0 && $west == 0} {
    return east
  }
  return none
}

run_item macros {
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set edge [pin_edge $inst]
    set problems {}
    if {$orient ni {R0 MY}} {
      lappend problems "orientation $orient"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      lappend problems "off the placement grid"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
        || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      lappend problems "outside the core"
    }
    if {$edge eq "none"} {
      lappend problems "pins not on one vertical edge"
      set clear 0.0
    } else {
      # Room in front of the pin edge, up to the core edge or the next macro
      if {$edge eq "west"} {
        set clear [microns [expr {[$box xMin] - [$core xMin]}]]
      } else {
        set clear [microns [expr {[$core xMax] - [$box xMax]}]]
      }
      foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
          continue
        }
        if {$edge eq "west" && [$other_box xMax] <= [$box xMin]} {
          set clear [expr {min($clear, [microns [expr {[$box xMin] - [$other_box xMax]}]])}]
        }
        if {$edge eq "east" && [$other_box xMin] >= [$box xMax]} {
          set clear [expr {min($clear, [microns [expr {[$other_box xMin] - [$box xMax]}]])}]
        }
      }
      if {$clear < 2 * $halo + $minimum_keepout} {
        lappend problems [format "pin edge faces %.1f um of free core" $clear]
      }
    }
    report macro [expr {[llength $problems] == 0}] \
      [format "%s %s at (%.3f, %.3f), pins %s, %.1f um clear%s" $name $orient \
         [microns [$box xMin]] [microns [$box yMin]] $edge $clear \
         [expr {[llength $problems] ? ": [join $problems {, }]" : ""}]]
  }
}

run_item keep-outs {
  foreach inst $macros {
    set box [$inst getBBox]
    set edge [pin_edge $inst]
    set found 0.0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      set overlap [expr {min([$area yMax], [$box yMax]) - max([$area yMin], [$box yMin])}]
      if {$overlap < 0.9 * [$box getDY]} {
        continue
      }
      if {$edge eq "west"} {
        set gap [microns [expr {[$box xMin] - [$area xMax]}]]
      } else {
        set gap [microns [expr {[$area xMin] - [$box xMax]}]]
      }
      if {$gap >= 0 && $gap <= $halo + 0.01} {
        set found [expr {max($found, [microns [$area getDX]])}]
      }
    }
    report keep-out [expr {$edge ne "none" && $found >= $minimum_keepout}] \
      [format "%s: %.2f um on the %s side" [$inst getName] $found $edge]
  }
}

# Pins by prefix
proc side_of {bterm} {
  global die corner_reach
  set pin [$bterm getBBox]
  set x [microns [expr {([$pin xMin] + [$pin xMax]) / 2 - [$die xMin]}]]
  set y [microns [expr {([$pin yMin] + [$pin yMax]) / 2 - [$die yMin]}]]
  if {($x <= $corner_reach && [$pin yMin] == [$die yMin]) || ($y <= $corner_reach && [$pin xMin] == [$die xMin])} {
    return corner
  }
  if {[$pin xMin] == [$die xMin]} {
    return west
  }
  if {[$pin xMax] == [$die xMax]} {
    return east
  }
  if {[$pin yMin] == [$die yMin]} {
    return south
  }
  if {[$pin yMax] == [$die yMax]} {
    return north
  }
  return inside
}

run_item pins {
  set counts [dict create]
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $pin_sides {
      if {[string match $pattern $name]} {
        set wanted $side
        break
      }
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
      lappend misplaced "$name unplaced"
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set side [side_of $bterm]
    # A corner pin counts for the edge it sits on as well.
    if {$side eq "corner" && $wanted in {west south}} {
      set side $wanted
    }
    if {$wanted eq "" || $side ne $wanted} {
      lappend misplaced "$name on $side"
      continue
    }
    if {$layer ni [dict get $side_layers $side]} {
      lappend misplaced "$name on $layer"
      continue
    }
    # M4 is blocked over a macro, so a pin there must clear every macro.
    if {$layer eq "M4"} {
      set pin [$bterm getBBox]
      foreach inst $macros {
        set mbox [$inst getBBox]
        set reach [ord::microns_to_dbu $halo]
        if {[$pin yMax] > [$mbox yMin] - $reach && [$pin yMin] < [$mbox yMax] + $reach
            && [$pin xMax] > [$mbox xMin] - $reach && [$pin xMin] < [$mbox xMax] + $reach} {
          lappend misplaced "$name on M4 at [$inst getName]"
        }
      }
    }
    dict incr counts $wanted
  }
  foreach side {west east south corner} {
    if {![dict exists $counts $side]} {
      dict set counts $side 0
    }
  }
  report pins [expr {[llength $misplaced] == 0}] \
    [format "west %d, east %d, south %d, corner %d%s" [dict get $counts west] [dict get $counts east] \
       [dict get $counts south] [dict get $counts corner] \
       [expr {[llength $misplaced] ? "; wrong: [join [lrange $misplaced 0 9] {, }]" : ""}]]
}

# Scan chains, traced through the database from scan_in[k] to scan_out[k]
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

# Scan inputs and ports reached from a net, through buffers and inverters
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

run_item chains {
  set flops {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend plain [$inst getName]
    }
  }
  set chained [dict create]
  set lengths {}
  set problems {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[port_bit scan_in $chain] getNet]
    set length 0
    set last ""
    while {1} {
      if {$net eq "NULL"} {
        lappend problems "chain $chain breaks after $length flops"
        break
      }
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        lappend problems "chain $chain forks or stops after $length flops"
        break
      }
      set load [lindex $loads 0]
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] ne [[port_bit scan_out $chain] getName]} {
          lappend problems "chain $chain ends at [$load getName]"
        }
        break
      }
      set flop [$load getInst]
      if {[dict exists $chained $flop]} {
        lappend problems "chain $chain meets [$flop getName] twice"
        break
      }
      dict set chained $flop $chain
      set last [$flop getName]
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    if {[string match *sync*stage1_q* $last]} {
      lappend problems "chain $chain ends on synchronizer stage $last"
    }
    lappend lengths $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$shortest == 0 || $longest > (1.0 + $chain_spread) * $shortest} {
    lappend problems "lengths $shortest to $longest differ by more than [expr {round(100 * $chain_spread)}]%"
  }
  if {[dict size $chained] != [llength $flops]} {
    lappend problems "[expr {[llength $flops] - [dict size $chained]}] scan flops on no chain"
  }
  if {[llength $plain]} {
    lappend problems "[llength $plain] flops without scan, first [lindex $plain 0]"
  }

  # The listing written by the flow must match the database.
  if {![file exists $chain_file]} {
    lappend problems "$chain_file is missing"
  } else {
    set listed [dict create]
    set file [open $chain_file]
    while {[gets $file line] >= 0} {
      if {[string match #* $line] || [llength $line] != 3} {
        continue
      }
      dict incr listed [lindex $line 0]
    }
    close $file
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      set count [expr {[dict exists $listed $chain] ? [dict get $listed $chain] : 0}]
      if {$count != [lindex $lengths $chain]} {
        lappend problems "chain $chain listed with $count flops, traced [lindex $lengths $chain]"
      }
    }
  }
  report chains [expr {[llength $problems] == 0}] \
    [format "%d chains of %d to %d flops, %d flops%s" $chain_count $shortest $longest [llength $flops] \
       [expr {[llength $problems] ? "; [join [lrange $problems 0 5] {; }]" : ""}]]
}

# Routing layers, in the database and in every flow script
run_item layers {
  set tech [ord::get_db_tech]
  set lowest [$block getMinRoutingLayer]
  set highest [$block getMaxRoutingLayer]
  set problems {}
  if {$highest < 1 || $highest > $highest_signal_layer || $lowest < 1} {
    lappend problems "database routes M$lowest to M$highest"
  }
  set settings 0
  foreach script [glob -nocomplain flow/*.tcl] {
    set file [open $script]
    set text [read $file]
    close $file
    foreach line [regexp -all -inline -line {^\s*set_routing_layers.*$} $text] {
      foreach {match kind first last} [regexp -all -inline {\-(signal|clock)\s+M(\d+)-M(\d+)} $line] {
        incr settings
        if {$first < 1 || $last > $highest_signal_layer} {
          lappend problems "[file tail $script] sets $kind on M$first-M$last"
        }
      }
    }
  }
  if {$settings == 0} {
    lappend problems "no set_routing_layers in flow/"
  }
  report layers [expr {[llength $problems] == 0}] \
    [format "database M%d to M%d, %d flow settings%s" $lowest $highest $settings \
       [expr {[llength $problems] ? "; [join $problems {; }]" : ""}]]
}

set failed [llength [lsearch -all $results 0]]
if {$failed} {
  puts "FAIL ($failed of [llength $results] items)"
  exit 1
}
puts "PASS ([llength $results] items)"
