# Hold endpoints of a routed database at FF, one mode a session
#
# Inputs (environment): ODB, SPEF (extracted from ODB), MODE, COUNT (worst
# endpoints to list), OUT (report). The report lists each endpoint's worst
# path: slack, start and end, their clocks and the end's class, then how many
# endpoints lie under each of a few slacks.

source eco/common.tcl

set mode $::env(MODE)
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 20}]
set out $::env(OUT)
file delete $out

eco_load_corners {FF}
read_db $::env(ODB)
eco_read_spef {FF} $::env(SPEF)
eco_read_mode $mode

set ends [sta::find_timing_paths -path_delay min \
            -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint \
            -sort_by_slack]
set ends [lrange [lsort -command {apply {{a b} {expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack] ? 1 : 0}}}} $ends] 0 [expr {$count - 1}]]
if {![llength $ends]} {
  error "no hold path found in $mode"
}
eco_note $out "$mode at FF: [llength $ends] worst hold endpoints (database [file tail $::env(ODB)])"
eco_note $out [format "%-8s  %-14s  %-14s  %-26s  %s -> %s" "slack ps" "launch clock" "capture clock" "end class" "start" "end"]
foreach path $ends {
  set end_pin [$path pin]
  set start_pin [sta::get_property $path startpoint]
  set launch [sta::get_property $path startpoint_clock]
  set capture [sta::get_property $path endpoint_clock]
  set launch_name [expr {$launch in {NULL {}} ? "-" : [sta::get_name $launch]}]
  set capture_name [expr {$capture in {NULL {}} ? "-" : [sta::get_name $capture]}]
  eco_note $out [format "%8.2f  %-14s  %-14s  %-26s  %s -> %s" [expr {[$path slack] * 1e12}] \
                   $launch_name $capture_name [eco_end_class $end_pin] \
                   [sta::get_full_name $start_pin] [sta::get_full_name $end_pin]]
}

# Endpoints under each slack, from every endpoint's worst path
set all_ends [sta::find_timing_paths -path_delay min \
                -group_path_count 1000000 -endpoint_path_count 1 -slack_max 30]
foreach limit {5 8 10 12 14 16 20 30} {
  set under 0
  set classes [dict create]
  foreach path $all_ends {
    if {[$path slack] * 1e12 < $limit} {
      incr under
      regsub { \(.*\)$} [eco_end_class [$path pin]] {} class
      dict incr classes $class
    }
  }
  set parts {}
  dict for {class n} $classes {
    lappend parts "$class $n"
  }
  eco_note $out "endpoints under $limit ps: $under ([join $parts {, }])"
}
