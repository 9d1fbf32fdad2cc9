# Insertion delay and skew of clk in an nhr database with a clock tree

# Database from ODB, and a SPEF for a corner from SPEF_SS, SPEF_TT or SPEF_FF
set odb_file build/nhr/final/nhr_final.odb
if {[info exists ::env(ODB)]} {
  set odb_file $::env(ODB)
}

# Targets, which include the macros' clock pins
set insertion_limit 350.0
set skew_limit 80.0
set corners {SS TT FF}

# One corner
#
# Each corner runs in a session of its own (CLOCK_CORNER set) and prints one
# ARRIVALS line for the registers alone and one with the macros added.
if {[info exists ::env(CLOCK_CORNER)]} {
  source flow/common.tcl
  source $platform_dir/liberty_suppressions.tcl
  set corner $::env(CLOCK_CORNER)
  foreach lib [concat $liberty($corner) $macro_liberty] {
    read_liberty $lib
  }
  read_db $odb_file
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc

  # Arrivals are taken without the SDC's on-chip variation derates, which
  # are a timing margin and not part of the tree.
  unset_timing_derate

  # Parasitics as the flow estimates them, clock wires on M5, unless the
  # corner has a SPEF.
  if {[info exists ::env(SPEF_$corner)]} {
    read_spef $::env(SPEF_$corner)
    puts "PARASITICS $corner [file tail $::env(SPEF_$corner)]"
  } else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "PARASITICS $corner estimated from placement"
  }

  # Late rising arrival at every clock pin of a register or macro on clk.
  # The clock gates are part of the tree, and their flops are sinks.
  set arrivals {registers {} macros {}}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "registers"}]
    # Every SRAM belongs to the core, so one reached by another clock is a
    # fault of the tree.
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_full_name $clock}]} {
      if {$kind eq "macros"} {
        puts "UNCLOCKED [get_full_name $pin] is not on clk"
      }
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
      puts "UNCLOCKED [get_full_name $pin]"
      continue
    }
    dict lappend arrivals $kind [list $time [get_full_name $pin]]

    # An SRAM writes and reads in cycles where a pipeline stage's gate is
    # closed, so no gate may stand between it and the clock pin.
    if {$kind eq "macros"} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {[string match ICG* [[$driver getMaster] getName]]} {
          puts "GATED [get_full_name $pin] behind [$driver getName]"
          break
        }
        set net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
      }
    }
  }
  foreach {label groups} {registers {registers} all {registers macros}} {
    set times {}
    foreach group $groups {
      lappend times {*}[dict get $arrivals $group]
    }
    if {[llength $times] == 0} {
      puts "UNCLOCKED no sinks"
      exit 1
    }
    set times [lsort -real -index 0 $times]
    lassign [lindex $times 0] low low_pin
    lassign [lindex $times end] high high_pin
    puts [format "ARRIVALS %s %s %d %.1f %.1f %s %s" $corner $label [llength $times] $low $high $low_pin $high_pin]
  }
  exit 0
}

# All corners
set results {}
set lines {}

proc report {item ok text} {
  global results
  lappend results $ok
  puts [format "%-4s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $text]
}

if {![file exists $odb_file]} {
  report database 0 "$odb_file is missing"
  puts "FAIL"
  exit 1
}

foreach corner $corners {
  set ::env(CLOCK_CORNER) $corner
  if {[catch {exec openroad -exit -no_init -threads 1 [info script] 2>@1} output]} {
    set errors [lsearch -all -inline -regexp [split $output \n] {ERROR|[Ee]rror}]
    lappend errors [lindex [split [string trim $output] \n] end]
    report $corner 0 "the session failed: [lindex $errors 0]"
    continue
  }
  set found 0
  set parasitics($corner) unknown
  foreach line [split $output \n] {
    if {[string match "PARASITICS *" $line]} {
      set parasitics($corner) [lrange $line 2 end]
    }
    if {[string match "GATED *" $line]} {
      report $corner 0 "SRAM clock behind a clock gate: [lrange $line 1 end]"
    }
    if {[string match "UNCLOCKED *" $line]} {
      report $corner 0 "clock pin without an arrival: [lrange $line 1 end]"
    }
    if {[string match "ARRIVALS *" $line]} {
      lappend lines [lrange $line 1 end]
      incr found
    }
  }
  if {$found != 2} {
    report $corner 0 "no arrivals measured"
  }
}
unset ::env(CLOCK_CORNER)

puts ""
puts "Late rising arrivals of clk, without derates (ps)"
puts [format "%-7s %-22s %6s %8s %8s %8s  %s" corner sinks pins min max skew parasitics]
foreach line $lines {
  lassign $line corner label count low high
  puts [format "%-7s %-22s %6d %8.1f %8.1f %8.1f  %s" $corner \
          [expr {$label eq "all" ? "registers and macros" : "registers"}] $count $low $high [expr {$high - $low}] \
          $parasitics($corner)]
}
puts ""

foreach line $lines {
  lassign $line corner label count low high low_pin high_pin
  if {$label ne "all"} {
    continue
  }
  report insertion [expr {$high <= $insertion_limit}] \
    [format "%s %.1f ps at %s (limit %.0f)" $corner $high $high_pin $insertion_limit]
  report skew [expr {$high - $low <= $skew_limit}] \
    [format "%s %.1f ps, from %s to %s (limit %.0f)" $corner [expr {$high - $low}] $low_pin $high_pin $skew_limit]
}

set failed [llength [lsearch -all $results 0]]
if {$failed || [llength $results] == 0} {
  puts "FAIL ($failed of [llength $results] items)"
  exit 1
}
puts "PASS ([llength $results] items)"
