# Hand-off views of nhr, one kind a session: VIEW=abstract, scan, sdc (with VIEW_MODE) or liberty (with VIEW_CORNER)

source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl

set out_dir build/nhr/views
if {[info exists ::env(VIEWS_DIR)]} {
  set out_dir $::env(VIEWS_DIR)
}
file mkdir $out_dir

set final_odb build/nhr/final/nhr_final.odb
if {[info exists ::env(FINAL_ODB)]} {
  set final_odb $::env(FINAL_ODB)
}
set routed_spef build/nhr/route/nhr_route.spef
if {[info exists ::env(ROUTED_SPEF)]} {
  set routed_spef $::env(ROUTED_SPEF)
}

proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# Rectangles of a supply net's straps on one layer, in um
proc strap_rects {block net_name layer_name} {
  set rects {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend rects [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
  }
  return $rects
}

# Rectangles by layer in one section of a LEF macro, in um
proc lef_rects {section} {
  set found [dict create]
  set layer ""
  foreach line [split $section \n] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      continue
    }
    if {[regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      dict lappend found $layer [list [format %.3f $x0] [format %.3f $y0] [format %.3f $x1] [format %.3f $y1]]
    }
  }
  return $found
}

proc lef_section {lef first_line last_line} {
  set first [string first $first_line $lef]
  set last [string first $last_line $lef [expr {max($first, 0)}]]
  if {$first < 0 || $last < 0} {
    return ""
  }
  return [string range $lef $first [expr {$last + [string length $last_line] - 1}]]
}

proc inside {box rect} {
  lassign $box x0 y0 x1 y1
  lassign $rect rx0 ry0 rx1 ry1
  expr {$rx0 <= $x0 && $ry0 <= $y0 && $rx1 >= $x1 && $ry1 >= $y1}
}

switch $::env(VIEW) {
  abstract {
    read_db $final_odb
    set block [ord::get_db_block]
    set lef_path $out_dir/nhr.lef
    write_abstract_lef -bloat_occupied_layers $lef_path
    set lef [read_text $lef_path]

    # Supply pins
    # write_abstract_lef gives VDD and VSS their M9 straps only. The M8
    # straps are added to the same ports from the special wires, so that the
    # chip grid can join the block on either layer.
    foreach net_name {VDD VSS} {
      set pin [lef_section $lef "  PIN $net_name\n" "  END $net_name\n"]
      if {$pin eq ""} {
        error "write_abstract_lef wrote no $net_name pin"
      }
      if {[dict exists [lef_rects $pin] M8]} {
        continue
      }
      set port_end [string last "    END\n" $lef [string first "  END $net_name\n" $lef]]
      set shapes "      LAYER M8 ;\n"
      foreach rect [strap_rects $block $net_name M8] {
        append shapes "        RECT  [join $rect] ;\n"
      }
      set lef [string range $lef 0 [expr {$port_end - 1}]]$shapes[string range $lef $port_end end]
    }
    write_text $lef_path $lef

    # The supply ports must be exactly the database's M8 and M9 straps.
    foreach net_name {VDD VSS} {
      set ports [lef_rects [lef_section $lef "  PIN $net_name\n" "  END $net_name\n"]]
      foreach layer_name {M8 M9} {
        set straps [lsort [strap_rects $block $net_name $layer_name]]
        set port_rects [expr {[dict exists $ports $layer_name] ? [lsort [dict get $ports $layer_name]] : {}}]
        if {![llength $straps] || $port_rects ne $straps} {
          error "LEF pin $net_name has [llength $port_rects] rectangles on $layer_name, the database [llength $straps] straps"
        }
        puts "$net_name: [llength $straps] straps on $layer_name"
      }
    }

    # Obstructions
    # Every routing layer up to M7 must be blocked over the whole core, the
    # macros included, so that the chip router keeps out of the block.
    set obstructions [lef_rects [lef_section $lef "  OBS\n" "  END\n"]]
    set core [$block getCoreArea]
    set areas [list core [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend areas [$inst getName] [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
      }
    }
    foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
      set rects [expr {[dict exists $obstructions $layer_name] ? [dict get $obstructions $layer_name] : {}}]
      foreach {area box} $areas {
        set covered 0
        foreach rect $rects {
          set covered [expr {$covered || [inside $box $rect]}]
        }
        if {!$covered} {
          error "LEF obstructions on $layer_name leave part of $area ($box) open"
        }
      }
    }
    puts "obstructions on M1 to M7 cover the core and [expr {[llength $areas] / 2 - 1}] macros"

    # Scan-inserted netlist, without fill and taps
    write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/nhr.v

    # Pin order
    # Each signal port has one pin on one edge. Positions are the pin's
    # centre, and the order counts along each edge from its west or south
    # end. The supplies are the M8 and M9 straps of the LEF.
    set die [$block getDieArea]
    set sides {west {} south {} east {}}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$bterm getName]
      set boxes {}
      foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
      }
      if {[llength $boxes] != 1} {
        error "port $name has [llength $boxes] pin shapes"
      }
      set box [lindex $boxes 0]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[$box xMin] == [$die xMin]} {
        dict lappend sides west [list $y $name [[$box getTechLayer] getName] $x $y]
      } elseif {[$box xMax] == [$die xMax]} {
        dict lappend sides east [list $y $name [[$box getTechLayer] getName] $x $y]
      } elseif {[$box yMin] == [$die yMin]} {
        dict lappend sides south [list $x $name [[$box getTechLayer] getName] $x $y]
      } else {
        error "port $name is not on the west, south or east edge"
      }
    }
    set pin_file [open $out_dir/nhr_pins.txt w]
    puts $pin_file "# nhr pin order from the final database (flow/views.tcl): port side layer x_um y_um order"
    dict for {side pins} $sides {
      set order 0
      foreach pin [lsort -real -index 0 [lsort -dictionary -index 1 $pins]] {
        lassign $pin along name layer x y
        puts $pin_file [format "%-16s %-5s %-3s %8s %8s %3d" $name $side $layer $x $y $order]
        incr order
      }
      puts "$side: $order pins"
    }
    close $pin_file
  }

  scan {
    read_db $final_odb
    set block [ord::get_db_block]
    set reference_file build/nhr/place/scan_chains.txt
    if {[info exists ::env(SCAN_CHAINS)]} {
      set reference_file $::env(SCAN_CHAINS)
    }

    # Scan inputs and the scan_out ports reached from a net
    # A link may pass through the buffers that port buffering and hold
    # repair put in, and through inverters, which are counted.
    proc scan_loads {net} {
      set found {}
      set nets [list $net 0]
      set seen {}
      while {[llength $nets]} {
        set nets [lassign $nets net inversions]
        if {[dict exists $seen [$net getName]]} {
          continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inversions]
          }
        }
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $inversions]
          } elseif {[regexp {^(BUF|HB\d)} $master]} {
            set output [[$inst findITerm Y] getNet]
            lappend nets $output $inversions
          } elseif {[regexp {^INV} $master]} {
            set output [[$inst findITerm Y] getNet]
            lappend nets $output [expr {$inversions + 1}]
          }
        }
      }
      return $found
    }

    proc port_bit {block name index} {
      foreach form [list "$name\[$index\]" [format {%s\[%d\]} $name $index]] {
        set bterm [$block findBTerm $form]
        if {$bterm ne "NULL"} {
          return $bterm
        }
      }
      error "no port $name\[$index\]"
    }

    # Trace each chain from scan_in to scan_out
    set chains {}
    set flop_count 0
    for {set chain 0} {$chain < 16} {incr chain} {
      set scan_in [port_bit $block scan_in $chain]
      set scan_out [[port_bit $block scan_out $chain] getName]
      set loads [scan_loads [$scan_in getNet]]
      set flops {}
      set inverted_links {}
      while 1 {
        if {[llength $loads] != 1} {
          set names [lmap load $loads {expr {[lindex $load 0] eq "flop" ? [[lindex $load 1] getName] : [lindex $load 1]}}]
          error "chain $chain after [llength $flops] flops: the scan path reaches [llength $loads] scan inputs or ports ($names)"
        }
        lassign [lindex $loads 0] kind target inversions
        if {$inversions % 2} {
          lappend inverted_links [llength $flops]
        }
        if {$kind eq "port"} {
          if {$target ne $scan_out} {
            error "chain $chain ends on $target, not on $scan_out"
          }
          break
        }
        if {[llength $flops] > 1000} {
          error "chain $chain runs past 1000 flops"
        }
        lappend flops [string map {\\ {}} [$target getName]]
        set loads [scan_loads [[$target findITerm QN] getNet]]
      }
      lappend chains [list [string map {\\ {}} [$scan_in getName]] [string map {\\ {}} $scan_out] $flops $inverted_links]
      incr flop_count [llength $flops]
    }

    # Every scan flop must be on a chain
    set scan_flops 0
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
      }
    }
    if {$scan_flops != $flop_count} {
      error "the chains hold $flop_count flops of $scan_flops"
    }

    # Compare with the chains that placement stitched
    set stitched {}
    foreach line [split [read_text $reference_file] \n] {
      if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position flop]} {
        dict lappend stitched $chain $flop
      }
    }
    set chain 0
    foreach traced $chains {
      set reference [expr {[dict exists $stitched $chain] ? [dict get $stitched $chain] : {}}]
      set flops [lindex $traced 2]
      if {$flops ne $reference} {
        set position 0
        while {[lindex $flops $position] eq [lindex $reference $position]} {
          incr position
        }
        error "chain $chain differs from $reference_file at position $position: traced '[lindex $flops $position]', stitched '[lindex $reference $position]'"
      }
      incr chain
    }
    if {[dict size $stitched] != [llength $chains]} {
      error "$reference_file lists [dict size $stitched] chains, the database [llength $chains]"
    }

    # Chain list
    # SDFH has only QN, so every flop inverts the data that it passes on.
    # Links through an inverter are listed too.
    set chain_file [open $out_dir/nhr_scan_chains.txt w]
    puts $chain_file "# nhr scan chains traced from the final database (flow/views.tcl)"
    puts $chain_file "# chain N scan_in scan_out length inverted_links (positions whose SI link inverts, or none),"
    puts $chain_file "# then one line a flop: chain position instance"
    puts $chain_file "# position 0 is next to scan_in; SI of each flop is fed from QN of the one before"
    set chain 0
    foreach traced $chains {
      lassign $traced scan_in scan_out flops inverted_links
      set inverted [expr {[llength $inverted_links] ? [join $inverted_links ,] : "none"}]
      puts $chain_file "chain $chain $scan_in $scan_out [llength $flops] $inverted"
      set position 0
      foreach flop $flops {
        puts $chain_file "$chain $position $flop"
        incr position
      }
      puts "chain $chain: $scan_in to $scan_out, [llength $flops] flops, inverted links $inverted"
      incr chain
    }
    close $chain_file
    puts "$flop_count scan flops on [llength $chains] chains, as in $reference_file"
  }

  sdc {
    # Self-contained constraints of one mode
    # The mode's SDC is read at SS, TT and FF on the routed database, so that
    # at_mean_arrival picks the register nearest the mean arrival at every
    # corner. Its text is then copied with the sourced project files inlined,
    # the sign-off helper dropped, the reference pin and every computed
    # value written out, and the clocks propagated.
    set mode $::env(VIEW_MODE)
    set sdc_dir constraints
    if {[info exists ::env(VIEW_SDC_DIR)]} {
      set sdc_dir $::env(VIEW_SDC_DIR)
    }
    define_corners SS TT FF
    foreach corner {SS TT FF} {
      foreach lib [concat $liberty($corner) $macro_liberty] {
        read_liberty -corner $corner $lib
      }
    }
    read_db $final_odb
    foreach corner {SS TT FF} {
      read_spef -corner $corner $routed_spef
    }
    set ::clock_tree_built 1
    read_sdc $sdc_dir/$mode.sdc

    set helper [file normalize /opt/signoff/sdc.tcl]
    proc view_text {path} {
      global helper
      set lines {}
      set text [read_text $path]
      regsub -all {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock [^\n]*)\n\}} \
        $text {\1} text
      foreach line [split $text \n] {
        if {[string match "#*" [string trim $line]]} {
          lappend lines $line
          continue
        }
        if {[regexp {^source (.*)$} $line -> argument]} {
          set caller [info script]
          info script $path
          set sourced [file normalize [subst $argument]]
          info script $caller
          if {$sourced eq $helper} {
            continue
          }
          if {[file dirname $sourced] ne [file dirname [file normalize $path]]} {
            error "$path sources $sourced, which is neither a constraint file nor the sign-off helper"
          }
          lappend lines "# From [file tail $sourced]" {*}[view_text $sourced] "# End of [file tail $sourced]"
          continue
        }
        if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
          lassign [set ::$variable] option name reference_option pin
          if {$reference_option ne "-reference_pin"} {
            error "$path: no reference pin for $clock"
          }
          set ::reference($variable) "-clock $clock -reference_pin \$${variable}_pin"
          lappend lines "set ${variable}_pin \[get_pins {[get_full_name $pin]}\]"
          continue
        }
        if {[regexp {^set (\w+) (\[.*(string|get_property|expr).*)$} $line -> variable]} {
          lappend lines "set $variable [list [set ::$variable]]"
          continue
        }
        if {[regexp {::|at_mean_arrival|mean_clock_arrival|info exists} $line]} {
          error "$path: no rule to make this line self-contained: $line"
        }
        foreach variable [array names ::reference] {
          set line [string map [list "{*}\$$variable" $::reference($variable)] $line]
        }
        if {[string match {*\{\*\}*} $line]} {
          error "$path: unresolved expansion: $line"
        }
        lappend lines $line
      }
      return $lines
    }
    set text "[join [view_text $sdc_dir/$mode.sdc] \n]\n"
    regsub -all {\n{3,}} $text "\n\n" text
    set header "# nhr $mode mode for hand-off, written by flow/views.tcl from constraints/$mode.sdc\n"
    append header "# The port delays' reference pins are the register clock pins nearest the mean\n"
    append header "# clock arrival at SS, TT and FF on the routed block.\n"
    write_text $out_dir/$mode.sdc $header$text
    puts "$mode.sdc: [llength [split $text \n]] lines"
  }

  liberty {
    # One corner a session, because with several loaded the fast model takes
    # the slow corner's clock-to-output.
    set corner $::env(VIEW_CORNER)
    foreach lib [concat $liberty($corner) $macro_liberty] {
      read_liberty $lib
    }
    read_db $final_odb
    read_spef $routed_spef
    set ::clock_tree_built 1
    read_sdc $out_dir/views.sdc
    write_timing_model -library_name nhr_$corner -cell_name nhr $out_dir/nhr_$corner.lib
  }

  default {
    error "unknown VIEW $::env(VIEW)"
  }
}
