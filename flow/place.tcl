# Placement, scan stitching and timing repair of nhr

source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Views and floorplan
foreach lib [concat $liberty(SS) $macro_liberty] {
  read_liberty $lib
}
read_db build/nhr/floorplan/nhr_floorplan.odb

set block [ord::get_db_block]
set out_dir build/nhr/place
file mkdir $out_dir

# Port bits
#
# A bus bit of a port is "name[i]" for a bus and "name\[i\]" for a split
# port, depending on how the netlist was written.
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

proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [ord::get_db_block] "[$bterm getName]_port"]
    }
    $bterm connect $net
  }
  return $net
}

# Scan flops
#
# Every flop becomes its scan twin before placement, so that the placer sees
# the larger cells. SDFH has the same inverted output as DFFHQN. SE and SI
# stay open until the chains are stitched, so that timing-driven placement
# does not pull every flop towards scan_en.
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
      error "flop [$inst getName] ($master_name) has no scan twin"
    }
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "flop [$inst getName] ($master_name) has no scan twin"
    }
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    lappend flops $scan_flop
  }
}
puts "scan flops: [llength $flops]"

# The SDC names flop pins, so it is read once the flops are final.
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Global placement
global_placement -timing_driven -routability_driven -density 0.60

# Scan chains
#
# Flops are cut into four columns of equal count, each column into four
# chains by height, and every chain runs as a serpentine through its patch.
# Column c carries chains 4c to 4c + 3, so their pins on the south edge
# follow the same west-to-east order. A synchronizer's first stage is kept
# just ahead of its second stage, so no chain ends on it and its output
# feeds nothing but that stage.
set chain_count 16
set units {}
set second_stages {}
foreach flop $flops {
  set members [list $flop]
  if {[string match *sync*stage1_q* [$flop getName]]} {
    set second {}
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $flops [$iterm getInst]] >= 0} {
        lappend second [$iterm getInst]
      }
    }
    if {[llength $second] != 1} {
      error "synchronizer stage [$flop getName] does not drive exactly one flop"
    }
    lappend members {*}$second
    lappend second_stages {*}$second
  }
  lassign [$flop getLocation] x y
  lappend units [list $x $y $members]
}
set units [lmap unit $units {
  if {[llength [lindex $unit 2]] == 1 && [lsearch -exact $second_stages [lindex $unit 2 0]] >= 0} {
    continue
  }
  set unit
}]

proc unit_size {unit} {
  return [llength [lindex $unit 2]]
}

proc split_units {units counts} {
  set groups {}
  set group {}
  set filled 0
  set index 0
  foreach unit $units {
    lappend group $unit
    incr filled [unit_size $unit]
    if {$filled >= [lindex $counts $index] && $index < [llength $counts] - 1} {
      lappend groups $group
      set group {}
      set filled [expr {$filled - [lindex $counts $index]}]
      incr index
    }
  }
  lappend groups $group
  return $groups
}

set total [llength $flops]
set chain_sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chain_sizes [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
}
set column_sizes {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_sizes [tcl::mathop::+ {*}[lrange $chain_sizes [expr {4 * $column}] [expr {4 * $column + 3}]]]
}

set chains {}
set columns [split_units [lsort -integer -index 0 $units] $column_sizes]
foreach column $columns column_index {0 1 2 3} {
  set sizes [lrange $chain_sizes [expr {4 * $column_index}] [expr {4 * $column_index + 3}]]
  foreach patch [split_units [lsort -integer -index 1 $column] $sizes] {
    set bands [expr {max(1, round(sqrt([llength $patch]) / 2))}]
    set band_size [expr {double([llength $patch]) / $bands}]
    set patch [lsort -integer -index 1 $patch]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
      set first [expr {round($band * $band_size)}]
      set last [expr {round(($band + 1) * $band_size) - 1}]
      set row [lsort -integer -index 0 [lrange $patch $first $last]]
      if {$band % 2} {
        set row [lreverse $row]
      }
      foreach unit $row {
        lappend order {*}[lindex $unit 2]
      }
    }

    # scan_out is timed on clk and shows the last flop's output in
    # functional use too, so a chain that would end on a register-port flop
    # ends on its last plain core flop instead.
    set last [lindex $order end]
    if {[string match u_regs* [$last getName]]} {
      set index [llength $order]
      while {[incr index -1] >= 0} {
        set name [[lindex $order $index] getName]
        if {![string match u_regs* $name] && ![string match *sync*stage* $name]} {
          break
        }
      }
      if {$index < 0} {
        error "scan chain [llength $chains] holds no core flop to end on"
      }
      set core_flop [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $core_flop
    }
    lappend chains $order
  }
}

# Stitching
#
# The RTL ties scan_out low. Each port is moved onto the output of the last
# flop of its chain, and the tie cells and buffers left without loads are
# removed. buffer_ports then gives every port its own buffer.
proc remove_dead_drivers {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![regexp {^(TIEHI|TIELO|BUF)} [[$inst getMaster] getName]]} {
        continue
      }
      set used 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set net [$iterm getNet]
          if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
            set used 1
          }
        }
      }
      if {!$used} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            $iterm disconnect
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
              odb::dbNet_destroy $net
            }
          }
        }
        odb::dbInst_destroy $inst
        set removed 1
      }
    }
  }
}

set scan_enable [port_net [$block findBTerm scan_en]]
set chain_file [open $out_dir/scan_chains.txt w]
puts $chain_file "# chain position instance, position 0 next to scan_in, each SI fed from the QN before it"
set chain 0
foreach order $chains {
  set previous [port_net [port_bit scan_in $chain]]
  set position 0
  foreach flop $order {
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
    puts $chain_file "$chain $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
  set chain_end($chain) $previous
  [port_bit scan_out $chain] disconnect
  puts "chain $chain: $position flops"
  incr chain
}
close $chain_file

remove_dead_drivers
for {set chain 0} {$chain < $chain_count} {incr chain} {
  [port_bit scan_out $chain] connect $chain_end($chain)
}
global_connect

# Repair at the slow corner
#
# scan_en alone fans out to every flop, so a fanout limit gives it a buffer
# tree here rather than leaving it to timing repair. The setup margin keeps
# what legalization takes later.
estimate_parasitics -placement
buffer_ports
set_max_fanout 32 [current_design]

# The scan flops are kept out of mapping, but repair may size them up. A
# single SDFHx1 drives the BIST select into every SRAM input mux, and its
# buffer tree missed setup by 7.5 ps on the first routed database.
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]
repair_design
repair_timing -setup -setup_margin 20

# Legalization
#
# Repair buffers on nets that cross a macro are dropped on top of it, and
# the nearest free row can be half a tunnel bank away, so a cell may move up
# to 60 um.
detailed_placement -max_displacement {60 30}
check_placement -verbose
global_connect

# Supplies and macros
#
# The run stops on a supply pin left off its net, a grid that does not reach
# every cell, or a macro outside the core or over another one.
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $unconnected] > 0} {
  error "[llength $unconnected] unconnected supply pins, such as [lindex $unconnected 0]"
}
foreach net {VDD VSS} {
  if {[check_power_grid -net $net] != 1} {
    error "power grid of $net does not reach every cell"
  }
}
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      error "macro [$inst getName] overlaps $other"
    }
  }
  lappend macro_boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Routing layers and congestion estimate
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
write_db $out_dir/nhr_place.odb

# Reports
estimate_parasitics -placement
tee -quiet -file $out_dir/timing.rpt {report_worst_slack -max -digits 3}
tee -quiet -append -file $out_dir/timing.rpt {report_tns -digits 3}
tee -quiet -append -file $out_dir/timing.rpt {report_checks -path_delay max -group_path_count 5 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3}

set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getType]
}
set macro_count [dict get $counts BLOCK]
set tap_count [dict get $counts CORE_WELLTAP]
set cell_count [expr {[llength [$block getInsts]] - $macro_count - $tap_count}]
tee -file $out_dir/area.rpt {report_design_area}
set report [open $out_dir/area.rpt a]
puts $report "placed standard cells $cell_count, of which [llength $flops] scan flops"
puts $report "taps and end caps $tap_count, macros $macro_count"
close $report

tee -file $out_dir/congestion.rpt {global_route -allow_congestion -verbose \
  -congestion_report_file $out_dir/congestion_markers.rpt}

# The picture is drawn headless by the Qt renderer on its offscreen platform.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 800 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/*} false} -display_option {{Misc/Instances/Pins} false} \
  -display_option {{Misc/Instances/Names} false} $out_dir/nhr_place.png
