# Outlying registers of the clock trees, shared by the tree and the clock ECO

# The head (clock gate, branch buffer or tap) above a clock net, or "" for
# a net above every head
proc tree_head {net heads} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $heads [$inst getName]]} {
      return [$inst getName]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
}

proc is_register {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

proc distance_um {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# The tree builder hangs a few outlying registers straight on an upper
# level of their tree, up to 90 um from its buffer, and one such wire broke
# the clock slew limit at TT once routed. A register farther than limit um
# from its driver moves to the nearest leaf net of the same head whose
# buffer is within half that distance. Where there is none, the far
# registers of a net share a new buffer halfway along the wire, which also
# delays them by about the leaf stage that they skipped. Where only lists
# clock pins by name, other registers stay. Returns the clock nets that
# changed.
proc rehang_far_sinks {heads limit {only {}}} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
        lappend leaves [list $net $driver [tree_head $net $heads]]
        break
      }
    }
  }

  set far {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register [$iterm getInst]] && [distance_um $iterm $driver] > $limit} {
        if {[llength $only] && "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $only} {
          continue
        }
        lappend far [list $iterm $net [tree_head $net $heads]]
      }
    }
  }

  set changed [dict create]
  set stranded [dict create]
  foreach sink $far {
    lassign $sink iterm net head
    set best ""
    set best_distance [expr {$limit / 2.0}]
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_driver leaf_head
      if {$leaf_net eq $net || $leaf_head ne $head} {
        continue
      }
      set distance [distance_um $iterm $leaf_driver]
      if {$distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$best eq ""} {
      dict lappend stranded [$net getName] $iterm
      continue
    }
    $iterm disconnect
    $iterm connect $best
    dict set changed [$net getName] $net
    dict set changed [$best getName] $best
    puts [format "far sink %s moved from %s to %s, %.1f um from its buffer" $name [$net getName] [$best getName] $best_distance]
  }

  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  dict for {net_name sinks} $stranded {
    set net [$block findNet $net_name]
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {($driver_x + $sum_x / [llength $sinks]) / 2}]
    set y [expr {($driver_y + $sum_y / [llength $sinks]) / 2}]
    set base clk_far_[regsub -all {\W+} $net_name _]
    set buffer [odb::dbInst_create $block $master ${base}_buffer]
    set output [odb::dbNet_create $block ${base}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    dict set changed $net_name $net
    dict set changed [$output getName] $output
    puts [format "far sinks of %s: %d registers on a buffer at (%.1f, %.1f)" $net_name [llength $sinks] \
            [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  return [dict values $changed]
}
