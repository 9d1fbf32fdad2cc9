# Setup slack at the SRAM pins of a routed database, one mode a session
#
# Inputs (environment): ODB, SPEF, MODE, OUT. Writes one line for each macro
# pin with its slack at SS, the load on its net and the slew that the probe
# of scripts/dft_probe.tcl needs to price a bypass mux or an observation tap.

source eco/common.tcl

set mode $::env(MODE)
set out $::env(OUT)

eco_load_corners {SS}
read_db $::env(ODB)
eco_read_spef {SS} $::env(SPEF)
eco_read_mode $mode

proc net_load {net} {
  sta::redirect_string_begin
  report_net [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "no total capacitance for [get_full_name $net]"
  }
  expr {$high eq "" ? $low : $high}
}

# The driver of a macro input, and the worst slew at its inputs
proc net_driver {net} {
  foreach pin [get_pins -of_objects $net] {
    if {[sta::get_property $pin direction] eq "output"} {
      set inst [get_cells [get_full_name [$pin instance]]]
      set slew 0.0
      foreach input [get_pins -of_objects $inst -filter "direction == input"] {
        set value [get_property $input slew_max]
        if {$value ne "" && $value > $slew} {
          set slew $value
        }
      }
      return [list [get_property $inst ref_name] [get_property $pin lib_pin_name] $slew]
    }
  }
  error "no driver on [get_full_name $net]"
}

set channel [open $out w]
puts $channel "# database $::env(ODB) with [file tail $::env(SPEF)], $mode mode"
puts $channel "# mode macro master pin slack_ps load_fF slew_ps driver driver_pin driver_input_slew_ps"
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set pin_name [get_property $pin lib_pin_name]
    if {![regexp {^(rd_out|addr_in|wd_in|ce_in|we_in)} $pin_name]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      error "$name/$pin_name is unconnected"
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack > 1e20} {
      error "$name/$pin_name has no setup path in $mode"
    }
    if {[string match rd_out* $pin_name]} {
      set slew [get_property $pin slew_max]
      set driver [list - - 0.0]
    } else {
      set slew [get_property $pin slew_max]
      set driver [net_driver $net]
    }
    puts $channel [format "%s %s %s %s %.2f %.3f %.2f %s %s %.2f" $mode $name $master $pin_name \
                     $slack [net_load $net] $slew {*}$driver]
    incr count
  }
}
close $channel
if {$count == 0} {
  error "no macro pin found"
}
puts "$count macro pins written to $out"
