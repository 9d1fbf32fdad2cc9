# Views and timing setup of the hold ECO

source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl

proc eco_load_corners {corners} {
  global liberty macro_liberty
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat $liberty($corner) $macro_liberty] {
      read_liberty -corner $corner $lib
    }
  }
}

proc eco_read_spef {corners spef} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc eco_note {file text} {
  puts $text
  set channel [open $file a]
  puts $channel $text
  close $channel
}

# As the routing stage's procedure of that name: OpenSTA passes no rising
# edge through an ICG whose SE is held at 1, so in scan shift the case
# analysis on test_mode is moved to its other loads, past the port buffers.
proc eco_free_gate_enables {} {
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

proc eco_read_mode {mode} {
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  if {$mode eq "shift"} {
    eco_free_gate_enables
  }
}

# Worst slack of a corner, in ps
proc eco_worst {side corner} {
  expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e12}
}

# The class of a hold endpoint: a scan chain link (SI pin), an SRAM input,
# a synchronizer's flop, an output port, or another register's data or
# control input
proc eco_end_class {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return "SRAM input"
  }
  set pin_name [sta::get_property $pin lib_pin_name]
  set inst_name [$inst getName]
  if {[regexp {_sync\.} $inst_name]} {
    return "synchronizer ($pin_name)"
  }
  if {$pin_name eq "SI"} {
    return "chain link"
  }
  if {$pin_name eq "SE"} {
    return "scan enable"
  }
  return "register ($pin_name)"
}
