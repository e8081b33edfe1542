# Spare groups of each level and their distance to the logic they would repair

set report_path $::env(REPORT)
set limit_um 20.0
set roles {nand2 nor2 inv0 inv1 buf aoi22 oai22 xor2 flop tiehi tielo}
set ties {tiehi tielo}
set lines {}
set failures {}
set worst_um -1.0

# Fill, decap and taps are no logic to repair.
proc is_logic {master} {
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    return 0
  }
  return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# Largest distance from the centres of some instances to the nearest group box, in dbu
proc farthest {insts boxes} {
  set worst -1
  set worst_inst {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest {}
    foreach {group x0 y0 x1 y1} $boxes {
      set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
        set nearest_group $group
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_inst [list [$inst getName] $nearest_group]
    }
  }
  return [list $worst {*}$worst_inst]
}

if {[catch {
  foreach {level measure input} $::env(INPUTS) {
    if {![file exists $input]} {
      lappend failures "cannot run: missing $input"
      continue
    }
    if {$measure ni {cells registers}} {
      error "cannot run: $level is measured from $measure, neither cells nor registers"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $input
    set block [[$db getChip] getBlock]
    set dbu [$block getDbUnitsPerMicron]
    lappend lines "$level: $input, measured from its [dict get {cells {standard cells} registers registers} $measure]"

    # Spares by group and role, the rest as logic
    set members [dict create]
    set logic {}
    set registers {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[regexp {^spare(\d\d)_(.+)$} [$inst getName] -> number role]} {
        dict lappend members spare$number [list $role $inst]
      } elseif {[is_logic $master] && [$inst isPlaced]} {
        lappend logic $inst
        if {[$master findMTerm CLK] ne "NULL"} {
          lappend registers $inst
        }
      }
    }
    if {![dict size $members]} {
      lappend failures "$level has no spare group"
      lappend lines "  no instance named spare<GG>_<role>" ""
      odb::dbDatabase_destroy $db
      continue
    }

    # Group places and faults
    set boxes {}
    set faults {}
    foreach group [lsort [dict keys $members]] {
      set found [dict create]
      set x0 {}
      foreach pair [dict get $members $group] {
        lassign $pair role inst
        if {$role ni $roles} {
          lappend faults "$group: unknown role [$inst getName]"
        } elseif {[dict exists $found $role]} {
          lappend faults "$group: two instances of role $role"
        }
        dict set found $role $inst
        set box [$inst getBBox]
        if {$x0 eq {}} {
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        } else {
          set x0 [expr {min($x0, [$box xMin])}]
          set y0 [expr {min($y0, [$box yMin])}]
          set x1 [expr {max($x1, [$box xMax])}]
          set y1 [expr {max($y1, [$box yMax])}]
        }
      }
      lappend boxes $group $x0 $y0 $x1 $y1
      set missing {}
      foreach role $roles {
        if {![dict exists $found $role]} {
          lappend missing $role
        }
      }
      if {[llength $missing]} {
        lappend faults "$group: no [join $missing {, }]"
      }
      lappend lines [format "  %-8s (%8.3f, %8.3f) to (%8.3f, %8.3f) um  %2d cells" $group \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [llength [dict get $members $group]]]

      # Gates and ties fixed and dont_touch, gate inputs on the group's own ties
      set tie_insts {}
      foreach role $ties {
        if {[dict exists $found $role]} {
          lappend tie_insts [dict get $found $role]
        }
      }
      dict for {role inst} $found {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
          lappend faults "$name is [$inst getPlacementStatus], not FIXED"
        }
        if {$role eq "flop"} {
          set clock [$inst findITerm CLK]
          if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            lappend faults "$name has no clock"
          }
          continue
        }
        if {![$inst isDoNotTouch]} {
          lappend faults "$name is not dont_touch"
        }
        if {$role in $ties} continue
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          set pin [[$iterm getMTerm] getName]
          set net [$iterm getNet]
          if {$net eq "NULL"} {
            lappend faults "$name/$pin is unconnected"
            continue
          }
          set tied 0
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [$driver getInst] in $tie_insts} {
              set tied 1
            }
          }
          if {!$tied} {
            lappend faults "$name/$pin is on [$net getName], not on a tie of $group"
          }
        }
      }
    }
    lappend lines "  [dict size $members] groups, [llength [concat {*}[dict values $members]]] spare cells"
    foreach fault $faults {
      lappend lines "  fault: $fault"
    }
    if {[llength $faults]} {
      lappend failures "$level [llength $faults] faults"
    }

    # Distances
    # At the top the registers are judged, and the distance from every cell is only reported.
    set judged [expr {$measure eq "cells" ? $logic : $registers}]
    if {![llength $judged]} {
      error "cannot run: $level has no placed [dict get {cells {standard cells} registers registers} $measure]"
    }
    lassign [farthest $judged $boxes] worst name group
    set worst [expr {double($worst) / $dbu}]
    set worst_um [expr {max($worst_um, $worst)}]
    lappend lines [format "  farthest of %d %s: %.3f um, %s from %s" [llength $judged] $measure $worst $name $group]
    if {$measure eq "registers"} {
      lassign [farthest $logic $boxes] cell_worst name group
      lappend lines [format "  farthest of %d cells (not judged): %.3f um, %s from %s" \
        [llength $logic] [expr {double($cell_worst) / $dbu}] $name $group]
    }
    if {$worst > $limit_um} {
      lappend failures [format "%s %s %.3f um from a spare group" $level $measure $worst]
    }
    lappend lines ""
    odb::dbDatabase_destroy $db
  }
} message]} {
  lappend failures $message
}

# Report
set stream [open $report_path w]
puts $stream "Spare groups at each level and the largest Manhattan distance to the nearest one"
puts $stream "A group is every instance named spare<GG>_*, placed at the box around them. Distances run from a"
puts $stream "cell's centre to that box. Fill, decap, taps, the hardened tiles and the spares are left out."
puts $stream ""
foreach line $lines {
  puts $stream $line
}
if {$worst_um < 0} {
  puts $stream "FIGURE spare_distance_um none"
} else {
  puts $stream [format "FIGURE spare_distance_um %.3f" $worst_um]
}
if {$worst_um < 0 && ![llength $failures]} {
  lappend failures "no level measured"
}
if {[llength $failures]} {
  puts $stream "FAIL limit $limit_um um: [join $failures {; }]"
} else {
  puts $stream "PASS limit $limit_um um at every level, every group whole, tied and fixed"
}
close $stream
puts [exec cat $report_path]
exit [expr {[llength $failures] > 0}]
