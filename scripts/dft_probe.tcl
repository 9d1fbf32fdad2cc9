# Price of the DFT change for the macros, estimated at SS
#
# Inputs (environment): PINS (files written by scripts/dft_macro_paths.tcl,
# one a mode), WORK (scratch folder), OUT (summary). Each macro pin gets a
# probe cell in a small netlist: a bypass mux (AO22) after every rd_out bit,
# driving the bit's routed load at the macro's own slew, and for every input
# the net's driver at its routed load with and without the observation taps.
# The slack with the change is the routed slack less the added delay.

source flow/common.tcl

set work $::env(WORK)
set out $::env(OUT)
file mkdir $work

define_corners SS
foreach lib [concat $liberty(SS) $macro_liberty] {
  read_liberty $lib
}

# Taps and mux cells
set mux_cells {AO22x2_ASAP7_75t_R AO22x2_ASAP7_75t_SL}
set xor_cell XOR2xp5_ASAP7_75t_R
set flop_cell SDFHx1_ASAP7_75t_R
set buffer_cell BUFx4f_ASAP7_75t_R

# A tap cell sits beside the macro pin, so its wire is short. One femtofarad
# is about 5 um of M2 or M3 in the platform's extraction rules.
set tap_wire_fF 1.0

proc lib_cell {name} {
  set cell [get_lib_cells */$name]
  if {$cell eq ""} {
    error "no library cell $name"
  }
  return [lindex $cell 0]
}

proc pin_cap {cell pin} {
  set value [get_property [lindex [get_lib_pins */$cell/$pin] 0] capacitance]
  if {$value eq ""} {
    error "no capacitance for $cell/$pin"
  }
  return $value
}

proc cell_area {cell} {
  get_property [lib_cell $cell] area
}

set mux_b1_fF [pin_cap AO22x2_ASAP7_75t_R B1]
set xor_in_fF [pin_cap $xor_cell A]

# Pin table
set rows {}
set sources {}
foreach file [split $::env(PINS)] {
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^# database (.*)$} $line -> source]} {
      lappend sources $source
      continue
    }
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 10} {
      error "$file: unreadable line: $line"
    }
    lappend rows $line
  }
  close $channel
}
if {![llength $rows]} {
  error "no macro pins in $::env(PINS)"
}

# Probe netlist: one instance a delay to price
set ports {clk}
set body {}
set loads {}
set transitions {}
set probes {}
set index 0
foreach row $rows {
  lassign $row mode macro master pin slack load slew driver driver_pin driver_slew
  if {[string match rd_out* $pin]} {
    foreach cell $mux_cells {
      lappend ports a$index y$index
      lappend body "  $cell probe$index (.A1(a$index), .A2(select_read), .B1(bypass_data), .B2(select_test), .Y(y$index));"
      lappend transitions a$index $slew
      lappend loads y$index $load
      lappend probes [list $index $row $cell]
      incr index
    }
    continue
  }
  set added [expr {$xor_in_fF + $tap_wire_fF + ([string match wd_in* $pin] ? $mux_b1_fF : 0.0)}]
  foreach extra [list 0.0 $added] {
    set connections {}
    foreach lib_pin [get_lib_pins */$driver/*] {
      set name [get_property $lib_pin name]
      set direction [get_property $lib_pin direction]
      if {$direction eq "input"} {
        if {[get_property $lib_pin is_clock]} {
          lappend connections ".$name\(clk\)"
        } else {
          lappend ports i${index}_$name
          lappend transitions i${index}_$name $driver_slew
          lappend connections ".$name\(i${index}_$name\)"
        }
      } elseif {$direction eq "output" && $name eq $driver_pin} {
        lappend ports y$index
        lappend connections ".$name\(y$index\)"
      } elseif {$direction ne "internal"} {
        error "$driver/$name: unexpected pin direction $direction"
      }
    }
    lappend body "  $driver probe$index ([join $connections {, }]);"
    lappend loads y$index [expr {$load + $extra}]
    lappend probes [list $index $row $driver $extra]
    incr index
  }
}
lappend ports select_read select_test bypass_data
set outputs [lsearch -all -inline -glob $ports y*]
set inputs [lsearch -all -inline -not -glob $ports y*]

set netlist $work/dft_probe.v
set channel [open $netlist w]
puts $channel "module dft_probe ([join $ports {, }]);"
puts $channel "  input [join $inputs {, }];"
puts $channel "  output [join $outputs {, }];"
puts $channel [join $body \n]
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design dft_probe

# Every delay is measured from one edge of a 10 ns clock
create_clock -name probe -period 10000 [get_ports clk]
set_input_delay 0 -clock probe [get_ports [lsearch -all -inline -not $inputs clk]]
set_output_delay 0 -clock probe [get_ports $outputs]
set_case_analysis 1 [get_ports select_read]
set_case_analysis 0 [get_ports select_test]
set_clock_transition 20 [get_clocks probe]
foreach {port value} $transitions {
  set_input_transition $value [get_ports $port]
}
foreach {port value} $loads {
  set_load $value [get_ports $port]
}

proc probe_delay {index} {
  set slack [get_property [get_ports y$index] slack_max]
  if {$slack eq "" || $slack > 1e20} {
    error "probe $index has no path"
  }
  expr {10000.0 - $slack}
}

# Results by macro and mode
array set worst {}
array set count {}
array set under {}
set modes {}
foreach probe $probes {
  set index [lindex $probe 0]
  lassign [lindex $probe 1] mode macro master pin slack load slew driver driver_pin driver_slew
  if {$mode ni $modes} {
    lappend modes $mode
  }
  set delay [probe_delay $index]
  if {[string match rd_out* $pin]} {
    set cell [lindex $probe 2]
    set key "$mode,$macro,read,$cell"
    set after [expr {$slack - $delay}]
    if {![info exists mux_delay($cell)]} {
      set mux_delay($cell) [list $delay $delay]
    }
    lassign $mux_delay($cell) low high
    set mux_delay($cell) [list [expr {min($low, $delay)}] [expr {max($high, $delay)}]]
  } else {
    set key "$mode,$macro,input"
    if {[lindex $probe 3] == 0.0} {
      set base($index) $delay
      continue
    }
    set after [expr {$slack - ($delay - $base([expr {$index - 1}]))}]
  }
  if {![info exists worst($key)] || $after < [lindex $worst($key) 1]} {
    set worst($key) [list $slack $after $pin $delay]
  }
  if {![info exists worst_before($key)] || $slack < $worst_before($key)} {
    set worst_before($key) $slack
  }
  incr count($key)
  if {$after < 0} {
    incr under($key)
  }
}

# Cells of the change, from the pin counts of one mode
set first [lindex $modes 0]
array set macro_inputs {}
set read_bits 0
set macro_names {}
foreach row $rows {
  lassign $row mode macro master pin
  if {$mode ne $first} {
    continue
  }
  if {$macro ni $macro_names} {
    lappend macro_names $macro
    set macro_master($macro) $master
    set macro_inputs($macro) 0
    set macro_reads($macro) 0
  }
  if {[string match rd_out* $pin]} {
    incr read_bits
    incr macro_reads($macro)
  } else {
    incr macro_inputs($macro)
  }
}
set xor_count 0
set input_bits 0
foreach macro $macro_names {
  incr xor_count [expr {$macro_inputs($macro) - 1}]
  incr input_bits $macro_inputs($macro)
}
set select_buffers [expr {($read_bits + 15) / 16}]
set observe_flops [llength $macro_names]
set area [expr {$read_bits * [cell_area AO22x2_ASAP7_75t_R] + $select_buffers * [cell_area $buffer_cell] \
                  + $xor_count * [cell_area $xor_cell] + $observe_flops * [cell_area $flop_cell]}]

set channel [open $out w]
puts $channel "DFT change for the macros, priced at SS by scripts/dft_probe.tcl (make dft-estimate)"
puts $channel "from the slacks, loads and slews that scripts/dft_macro_paths.tcl read on"
foreach source $sources {
  puts $channel "  $source"
}
puts $channel "The macros have a typical Liberty view only, so every slack here is an estimate."
puts $channel ""
puts $channel "Cells"
puts $channel [format "  %-44s %6d" "bypass muxes (AO22x2, one a rd_out bit)" $read_bits]
puts $channel [format "  %-44s %6d" "select buffers (BUFx4f, one per 16 muxes)" $select_buffers]
puts $channel [format "  %-44s %6d" "XOR2 cells of the observation trees" $xor_count]
puts $channel [format "  %-44s %6d" "observation scan flops (one a macro)" $observe_flops]
puts $channel [format "  %-44s %6d" "in all" [expr {$read_bits + $select_buffers + $xor_count + $observe_flops}]]
puts $channel [format "  %-44s %8.1f um2 (RVT)" "cell area" $area]
puts $channel "  macro inputs observed: $input_bits; rd_out bits bypassed: $read_bits"
puts $channel ""
puts $channel "Setup slack at SS, routed and with the change (ps)"
puts $channel [format "  %-5s %-34s %-22s %6s %9s %9s %8s  %s" mode macro side pins routed "changed" "under 0" "worst pin"]
foreach mode $modes {
  foreach macro $macro_names {
    foreach side [concat [lmap cell $mux_cells {list read $cell}] {input}] {
      set key "$mode,$macro,[join $side ,]"
      if {![info exists worst($key)]} {
        error "no result for $key"
      }
      lassign $worst($key) slack after pin delay
      set label [expr {[lindex $side 0] eq "read" ? "rd_out, [string map {x2_ASAP7_75t_ " "} [lindex $side 1]]" : "inputs, taps"}]
      puts $channel [format "  %-5s %-34s %-22s %6d %9.1f %9.1f %8d  %s" $mode $macro $label $count($key) \
                       $worst_before($key) $after [expr {[info exists under($key)] ? $under($key) : 0}] $pin]
    }
  }
}
puts $channel ""
foreach cell $mux_cells {
  puts $channel [format "  %s A1 to Y at the bits' loads: %.1f to %.1f ps" $cell {*}$mux_delay($cell)]
}
puts $channel "  A mux adds its A1-to-Y delay at the bit's routed load and the macro's slew. A tap adds"
puts $channel [format "  %.2f fF (XOR2 input) and %.1f fF of wire to an input net, and %.2f fF more (mux B1) to a wd_in net." \
                 $xor_in_fF $tap_wire_fF $mux_b1_fF]
puts $channel "  The worst routed slack and the worst slack with the change may come from different pins."
close $channel
puts "written $out"
