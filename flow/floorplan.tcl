# Floorplan, macros, pins, taps and power grid of nhr

source flow/common.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Views and netlist
read_lef $tech_lef
foreach lef [concat $cell_lef $macro_lef] {
  read_lef $lef
}
foreach lib [concat $liberty(SS) $macro_liberty] {
  read_liberty $lib
}
read_verilog build/nhr/synth/nhr_synth.v
link_design nhr
read_sdc constraints/func.sdc

set block [ord::get_db_block]

# Outline
#
# The first synthesis of the full RTL (LABEL_SLOTS = 12) gives 3,022.5 um2 of
# standard cells, and the ten macros cover 16,573 um2, so 19,595.5 um2 in all.
# At 50% utilization the core needs 39,191 um2. The tallest macro columns
# fix the aspect ratio: four transport banks stacked on the M4 track grid
# take 172.8 um at the east edge, and the adjacency pair (42 um) must fit
# under them, so we take the top of the allowed range, 1.2 (height over
# width). That is 180.7 x 216.9 um, which we round to whole sites and rows:
# 3,348 sites of 0.054 um and 803 rows of 0.27 um, 180.792 x 216.81 um. The
# die adds eight rows (2.16 um) on every side, where the pins turn into the
# core.
set core_margin 2.16
set core_width 180.792
set core_height 216.81
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros by master
set banks [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  switch -glob -- "$master [$inst getName]" {
    "fakeram7_2048x39 *" { dict lappend banks service [$inst getName] }
    "fakeram7_256x256 *" { dict lappend banks tunnel [$inst getName] }
    "fakeram_256x64 *u_transport_bank*" { dict lappend banks transport [$inst getName] }
    "fakeram_256x64 *u_adjacency_bank*" { dict lappend banks adjacency [$inst getName] }
    default { error "macro [$inst getName] ($master) has no place in the floorplan" }
  }
}
foreach {table count} {service 2 tunnel 2 transport 4 adjacency 2} {
  if {![dict exists $banks $table] || [llength [dict get $banks $table]] != $count} {
    error "expected $count $table banks"
  }
  dict set banks $table [lsort -dictionary [dict get $banks $table]]
}

# Macro placement
#
# Positions come from the plan's zone table, drawn on a 198 x 218 um core.
# x scales with the core width, except where a macro is flush with the west
# or east edge. The north columns are stacked down from the north edge and
# the adjacency pair sits on the south edge, so their y needs no scaling.
# R0 puts the pins on the west edge, MY on the east edge.
set plan_width 198.0
set x_scale [expr {$core_width / $plan_width}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# A macro's lower edge must sit on a row boundary and its M4 pins on M4
# tracks. Both grids meet every 2.16 um, so we step rows from the wanted
# height until they do.
proc row_on_track {name y step_rows} {
  global core_margin row_height
  set block [ord::get_db_block]
  set master [[$block findInst $name] getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      break
    }
  }
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  set row [expr {round($y / $row_height)}]
  while {1} {
    set lower [ord::microns_to_dbu [expr {$core_margin + $row * $row_height}]]
    if {($lower + $pin_centre - $origin) % $step == 0} {
      return [expr {$row * $row_height}]
    }
    incr row $step_rows
  }
}

set macro_plan {}
lassign [dict get $banks service] service0 service1
lappend macro_plan $service0 west north MY
lappend macro_plan $service1 40.0 north R0
foreach bank [dict get $banks tunnel] {
  lappend macro_plan $bank 66.0 north MY
}
foreach bank [dict get $banks transport] {
  lappend macro_plan $bank east north R0
}
lassign [dict get $banks adjacency] adjacency0 adjacency1
lappend macro_plan $adjacency0 130.0 south MY
lappend macro_plan $adjacency1 158.72 south R0

set column_top [dict create]
foreach {name plan_x side orient} $macro_plan {
  lassign [macro_size $name] width height
  switch -- $plan_x {
    west { set x 0.0 }
    east { set x [snap [expr {$core_width - $width}] $site_width] }
    default { set x [snap [expr {$plan_x * $x_scale}] $site_width] }
  }
  if {$side eq "north"} {
    if {![dict exists $column_top $plan_x]} {
      dict set column_top $plan_x $core_height
    }
    set y [row_on_track $name [expr {floor(([dict get $column_top $plan_x] - $height) / $row_height) * $row_height}] -1]
    dict set column_top $plan_x $y
  } else {
    set y [row_on_track $name 0.0 1]
  }
  place_macro -macro_name $name -orientation $orient -exact \
    -location [list [expr {$core_margin + $x}] [expr {$core_margin + $y}]]
  [$block findInst $name] setPlacementStatus FIRM
}

# Halos and pin-side keep-outs
#
# Every macro input gets about five hold buffers next to its pin, since the
# macros want 50 ps of hold at every corner. A soft blockage beside the pin
# edge keeps global placement out of that strip, and the legalizer can still
# put the buffers there later.
set halo 2.0
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_buffer_area [expr {[ord::dbu_to_microns [$hold_buffer getWidth]] * [ord::dbu_to_microns [$hold_buffer getHeight]]}]
set keepout_fill 0.5
foreach {name plan_x side orient} $macro_plan {
  set inst [$block findInst $name]
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set box [$inst getBBox]
  set llx [ord::dbu_to_microns [$box xMin]]
  set lly [ord::dbu_to_microns [$box yMin]]
  set urx [ord::dbu_to_microns [$box xMax]]
  set ury [ord::dbu_to_microns [$box yMax]]
  set keepout [expr {5 * $inputs * $hold_buffer_area / (($ury - $lly) * $keepout_fill)}]
  set keepout [expr {max(1.08, ceil($keepout / $site_width) * $site_width)}]
  if {$orient eq "R0"} {
    set region [list [expr {$llx - $halo - $keepout}] $lly [expr {$llx - $halo}] $ury]
  } else {
    set region [list [expr {$urx + $halo}] $lly [expr {$urx + $halo + $keepout}] $ury]
  }
  create_blockage -region $region -soft
  puts [format "macro %-28s %-16s %s at (%.3f, %.3f) keep-out %.2f um" $name \
          [[$inst getMaster] getName] $orient $llx $lly $keepout]
}

# Pins
#
# Each pin goes on a track of its layer. A proc spreads a list of ports
# evenly between two points of one edge.
proc track_position {layer_name axis value} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$axis eq "x"} {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set step [lindex [$grid getGridPatternX 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set step [lindex [$grid getGridPatternY 0] 2]
  }
  set dbu [ord::microns_to_dbu $value]
  return [ord::dbu_to_microns [expr {$origin + round(double($dbu - $origin) / $step) * $step}]]
}

proc spread_pins {ports edge start end layer_for} {
  global die_width die_height
  set count [llength $ports]
  set step [expr {$count > 1 ? ($end - $start) / double($count - 1) : 0}]
  set index 0
  foreach port $ports {
    set along [expr {$start + $index * $step}]
    set layer [{*}$layer_for $along]
    set size [pin_size $layer $edge]
    switch -- $edge {
      west  { set location [list [expr {[lindex $size 0] / 2}] [track_position $layer y $along]] }
      east  { set location [list [expr {$die_width - [lindex $size 0] / 2}] [track_position $layer y $along]] }
      south { set location [list [track_position $layer x $along] [expr {[lindex $size 1] / 2}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

proc pin_size {layer edge} {
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  if {$edge eq "south"} {
    return [list $width 0.4]
  }
  return [list 0.4 $width]
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc fixed_layer {layer along} {
  return $layer
}

# Requests cross service bank 0 on M6, because M4 is blocked there.
set service0_box [[$block findInst $service0] getBBox]
set service0_low [expr {[ord::dbu_to_microns [$service0_box yMin]] - $halo}]
proc west_layer {along} {
  global service0_low
  return [expr {$along < $service0_low ? "M4" : "M6"}]
}
set request_ports [concat req_valid req_ready [bus req_service 12] [bus req_key 128]]
spread_pins $request_ports west 3.0 [expr {3.0 + 0.64 * ([llength $request_ports] - 1)}] west_layer

set result_ports [concat res_credit res_valid [bus res_status 2] [bus res_depth 4] \
                    [bus res_port 8] [bus res_rewrite 16]]
set stack_width [llength [get_ports res_stack*]]
set result_ports [concat $result_ports [bus res_stack $stack_width]]
spread_pins $result_ports east 3.0 [expr {$die_height - 3.0}] {fixed_layer M6}

# The clock and core reset enter at the southwest corner, the register port
# and test pins follow east along the south edge up to the adjacency pair.
spread_pins clk south 3.0 3.0 {fixed_layer M7}
spread_pins rst_n south 4.0 4.0 {fixed_layer M5}
spread_pins reg_clk south 6.0 6.0 {fixed_layer M7}
set south_ports [concat reg_rst_n reg_req reg_we [bus reg_addr 8] [bus reg_wdata 32] \
                   reg_ack reg_err [bus reg_rdata 32] test_mode scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
  lappend south_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set adjacency_box [[$block findInst $adjacency0] getBBox]
set south_end [expr {[ord::dbu_to_microns [$adjacency_box xMin]] - $halo - 4.0}]
spread_pins $south_ports south 7.0 $south_end {fixed_layer M5}

# Taps
# Rows narrower than 4 um, such as the sliver between service bank 1 and the
# tunnel banks, are dropped, since little more than their end caps would fit.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo \
  -row_min_width 4

# Power grid
#
# Bumps sit on a 50 um pitch from the block origin, centred at 25 + 50i um,
# VDD where i + j is even. M9 (vertical) and M8 (horizontal) run as VDD and
# VSS pairs at an eighth of that pitch, and one pair is centred on every
# bump row and column, so each bump lands on straps of its own net.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set bump_pitch 50.0
# The top straps are as wide as M8 and M9 allow (2 um) and as close as
# the wide-metal spacing allows (1 um). Run 9 had pairs at a quarter of the
# bump pitch and dropped most of its 8 mV in these two layers; pairs at an
# eighth halve their resistance.
set top_width 2.0
set top_spacing 1.125
set top_pitch [expr {$bump_pitch / 8}]
set first_vdd [expr {25.0 - ($top_width + $top_spacing) / 2 - $core_margin}]
set top_offset [expr {fmod($first_vdd, $top_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Local straps
# The first routed database dropped 16 to 19 mV over the east logic even
# under the bumps, so the drop was in the local straps, not the top mesh.
# Their pitch is half the first one's, which global routing can spare: it
# used 11% of the tracks on M2 to M7.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0

# Top straps under the bumps
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing -pitch $top_pitch \
  -offset $top_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing -pitch $top_pitch \
  -offset $top_offset -starts_with POWER

# Vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array breaks the via spacing rule, and the M8 to M9 array
# the wide-metal rule, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The M5 straps cross every macro and drop onto its M4 supply pins.
define_pdn_grid -name macros -macro -cells $macros -halo [list $halo $halo $halo $halo] \
  -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

file mkdir build/nhr/floorplan
write_db build/nhr/floorplan/nhr_floorplan.odb
