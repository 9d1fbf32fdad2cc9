# nhr's hand-off views read as the chip team would: LOAD=physical (openroad), models or netlist (sta, with MODE)

source flow/common.tcl

set views_dir build/nhr/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
set wrapper tests/cases/nhr_wrapper.v

set problems {}

proc problem {text} {
  global problems
  lappend problems $text
  puts "PROBLEM $text"
}

proc finish {} {
  global problems
  if {[llength $problems]} {
    puts "integration load: [llength $problems] problems"
    exit 1
  }
  puts "integration load: done"
}

# Bit-level pin names of the nhr cell in one Liberty library
proc liberty_pins {library} {
  set names {}
  foreach pin [get_lib_pins $library/nhr/*] {
    if {![$pin is_bus]} {
      dict set names [get_full_name $pin] [get_property $pin direction]
    }
  }
  return $names
}

# Pin order file: port to {side layer x y order}
proc pin_order {path} {
  set pins {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+(west|south|east)\s+(M\d)\s+(\S+)\s+(\S+)\s+(\d+)$} $line -> name side layer x y order]} {
      dict set pins $name [list $side $layer $x $y $order]
    }
  }
  close $file
  return $pins
}

switch $::env(LOAD) {
  physical {
    # Platform views and the block's abstract
    read_lef $tech_lef
    foreach lef $cell_lef {
      read_lef $lef
    }
    read_lef $views_dir/nhr.lef
    foreach lib $liberty(SS) {
      read_liberty $lib
    }
    read_liberty $views_dir/nhr_SS.lib
    read_verilog $wrapper
    link_design nhr_wrapper

    set master [[ord::get_db] findMaster nhr]
    if {$master eq "NULL" || ![$master isBlock]} {
      error "nhr.lef gives no block nhr"
    }
    set width [$master getWidth]
    set height [$master getHeight]
    puts [format "nhr: CLASS BLOCK, %.3f x %.3f um, %d pins" \
      [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] [llength [$master getMTerms]]]

    # Signal pins against the pin order file
    set order [pin_order $views_dir/nhr_pins.txt]
    set lef_pins {}
    set by_side {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      dict set lef_pins $name [$mterm getIoType]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set boxes {}
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
      if {[llength $boxes] != 1} {
        problem "LEF pin $name has [llength $boxes] shapes"
        continue
      }
      set box [lindex $boxes 0]
      if {[$box xMin] == 0} {
        set side west
      } elseif {[$box xMax] == $width} {
        set side east
      } elseif {[$box yMin] == 0} {
        set side south
      } else {
        problem "LEF pin $name is on no west, south or east edge"
        continue
      }
      set layer [[$box getTechLayer] getName]
      set x [format %.3f [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
      set y [format %.3f [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      dict incr by_side $side
      if {![dict exists $order $name]} {
        problem "LEF pin $name is not in the pin order file"
        continue
      }
      lassign [dict get $order $name] order_side order_layer order_x order_y
      if {[list $side $layer $x $y] ne [list $order_side $order_layer $order_x $order_y]} {
        problem "LEF pin $name is $side $layer ($x, $y), the pin order file says $order_side $order_layer ($order_x, $order_y)"
      }
    }
    dict for {name entry} $order {
      if {![dict exists $lef_pins $name]} {
        problem "pin order file names $name, which nhr.lef lacks"
      }
    }
    puts "signal pins by side: $by_side; pin order file: [dict size $order] ports"

    # Supply pins and obstructions
    foreach name {VDD VSS} {
      set mterm [$master findMTerm $name]
      if {$mterm eq "NULL"} {
        problem "LEF has no $name pin"
        continue
      }
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict incr layers [[$box getTechLayer] getName]
        }
      }
      puts "$name ([$mterm getSigType]): straps $layers"
      foreach layer {M8 M9} {
        if {![dict exists $layers $layer]} {
          problem "$name has no shape on $layer"
        }
      }
    }
    set blocked {}
    foreach box [$master getObstructions] {
      dict lappend blocked [[$box getTechLayer] getName] \
        [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $width / $height}]
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {![dict exists $blocked $layer]} {
        problem "no obstruction on $layer"
        continue
      }
      puts [format "obstruction on %s: %.1f%% of the outline" $layer [expr {100 * [tcl::mathop::+ {*}[dict get $blocked $layer]]}]]
    }

    # Liberty pins against the LEF
    set model_pins [liberty_pins nhr_SS]
    foreach name [dict keys $lef_pins] {
      if {![dict exists $model_pins $name]} {
        problem "LEF pin $name is not in nhr_SS.lib"
      }
    }
    foreach name [dict keys $model_pins] {
      if {![dict exists $lef_pins $name]} {
        problem "nhr_SS.lib pin $name is not in nhr.lef"
      }
    }
    puts "nhr_SS.lib: [dict size $model_pins] pins, nhr.lef: [dict size $lef_pins] pins"

    # The wrapper's instance reaches every signal pin
    set instance [[ord::get_db_block] findInst u_nhr]
    set open 0
    foreach iterm [$instance getITerms] {
      if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        incr open
      }
    }
    if {$open} {
      problem "$open pins of u_nhr are left open in the wrapper"
    }
    puts "u_nhr: [llength [$instance getITerms]] pins, $open open"
    finish
  }

  models {
    # The three timing models as corners of one session
    define_corners SS TT FF
    foreach corner {SS TT FF} {
      read_liberty -corner $corner $views_dir/nhr_$corner.lib
    }
    read_verilog $wrapper
    link_design nhr_wrapper

    set reference [liberty_pins nhr_SS]
    foreach corner {TT FF} {
      if {[liberty_pins nhr_$corner] ne $reference} {
        problem "nhr_$corner.lib has other pins than nhr_SS.lib"
      }
    }
    puts "models: [dict size $reference] pins in each"

    # Clock insertion as the models give it
    foreach corner {SS TT FF} {
      set file [open $views_dir/nhr_$corner.lib]
      set text [read $file]
      close $file
      if {![regexp {pin\("clk"\)(.*?)\n    pin\(} $text -> clock_pin] ||
          ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)} $clock_pin -> insertion]} {
        problem "nhr_$corner.lib gives clk no clock tree path"
        continue
      }
      puts [format "clk insertion in nhr_%s.lib: %.1f ps" $corner $insertion]
    }

    # Timing through the models with the ports tied to the clocks edge to edge
    create_clock -name clk -period 1000 [get_ports clk]
    create_clock -name reg_clk -period 4000 [get_ports reg_clk]
    set_propagated_clock [all_clocks]
    set_input_delay 0 -clock clk [get_ports {rst_n req_valid req_service* req_key* res_credit scan_en test_mode scan_in*}]
    set_input_delay 0 -clock reg_clk [get_ports {reg_rst_n reg_req reg_we reg_addr* reg_wdata*}]
    set_output_delay 0 -clock clk [get_ports {req_ready res_valid res_status* res_depth* res_stack* res_port* res_rewrite* scan_out*}]
    set_output_delay 0 -clock reg_clk [get_ports {reg_ack reg_err reg_rdata*}]
    foreach corner {SS TT FF} {
      puts [format "%s: worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
        [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
    }
    finish
  }

  netlist {
    # Netlist, parasitics and one mode's constraints, at SS
    set mode $::env(MODE)
    foreach lib [concat $liberty(SS) $macro_liberty] {
      read_liberty $lib
    }
    read_verilog $views_dir/nhr.v
    link_design nhr
    read_spef $views_dir/nhr.spef
    puts "== reading $mode.sdc"
    read_sdc $views_dir/$mode.sdc
    puts "== read $mode.sdc"
    puts [format "%s at SS: worst setup slack %.1f ps, worst hold slack %.1f ps" $mode \
      [worst_slack -max] [worst_slack -min]]
    finish
  }

  default {
    error "unknown LOAD $::env(LOAD)"
  }
}
