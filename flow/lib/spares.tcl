# Spare cell groups for metal-only fixes
# A group is one run of RVT cells in one row, with its own tie cells holding every spare
# input. The level's own script gives each group a target point, and the group takes the
# nearest row run that is free of fixed cells and hard blockages.
set spare_roles {
  tiehi TIEHIx1 nand2 NAND2x1 nor2 NOR2x1 inv0 INVx1 buf BUFx2 flop SDFHx1
  inv1 INVx1 aoi22 AOI22x1 oai22 OAI22x1 xor2 XOR2x1 tielo TIELOx1
}
# Inputs are split between the two ties, so that each holds loads.
set spare_high_inputs {nor2 inv1 oai22}
set spare_suffix _ASAP7_75t_R
set spare_power VDD
set spare_ground VSS

# Fixed cells and hard placement blockages, in dbu
proc spare_obstacles {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Lower-left corner and row of the free run of the given width nearest to x y (dbu)
proc spare_site {x y width obstacles} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  set best {}
  foreach item [lsort -integer -index 0 $rows] {
    lassign $item cost_y row
    if {[llength $best] && $cost_y >= [lindex $best 0]} break
    set box [$row getBBox]
    set row_y [$box yMin]
    set site_width [[$row getSite] getWidth]
    set taken {}
    foreach obstacle $obstacles {
      lassign $obstacle x1 y1 x2 y2
      if {$y2 <= $row_y || $y1 >= [$box yMax]} continue
      lappend taken [list $x1 $x2]
    }
    set taken [lsort -integer -index 0 $taken]
    set free_low [$box xMin]
    foreach gap [concat $taken [list [list [$box xMax] [$box xMax]]]] {
      lassign $gap gap_low gap_high
      set low [expr {$free_low + ($site_width - ($free_low - [$box xMin]) % $site_width) % $site_width}]
      set high [expr {$gap_low - $width}]
      if {$high >= $low} {
        set want [expr {$x - $width / 2}]
        set want [expr {min(max($want, $low), $high)}]
        set want [expr {[$box xMin] + ($want - [$box xMin]) / $site_width * $site_width}]
        if {$want < $low} {
          set want $low
        }
        set cost [expr {$cost_y + abs($want + $width / 2 - $x)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $want $row_y [$row getOrient]]
        }
      }
      set free_low [expr {max($free_low, $gap_high)}]
    }
  }
  if {![llength $best]} {
    utl::error FLW 70 "no free row run for a spare group near [dbu_to_um $x] [dbu_to_um $y]"
  }
  return [lrange $best 1 end]
}

# Clock port behind a register, through gates and buffers
proc spare_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [lindex [$net getBTerms] 0]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return NULL
}

# Registers of the level {inst x y}, in dbu
proc spare_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [$master findMTerm QN] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend registers [list $inst $x $y]
  }
  return $registers
}

# One group at the free run nearest to x y (um)
# The flop takes the ungated clock of the nearest register, its data pin is tied low and its
# scan pins are left to the chain stitching.
proc spare_group {index x y obstacles registers} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set prefix [format spare%02d $index]

  set width 0
  foreach {role cell} $::spare_roles {
    set master [$db findMaster $cell$::spare_suffix]
    if {$master eq "NULL"} {
      utl::error FLW 71 "no master $cell$::spare_suffix for the spare $role"
    }
    incr width [$master getWidth]
  }
  lassign [spare_site $x $y $width $obstacles] site_x site_y orient

  set nearest {}
  foreach register $registers {
    lassign $register inst register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $inst]
    }
  }
  set clock_port [spare_clock_port [lindex $nearest 1]]
  if {$clock_port eq "NULL"} {
    utl::error FLW 72 "no clock port behind [[lindex $nearest 1] getName]"
  }

  set insts [dict create]
  foreach {role cell} $::spare_roles {
    set inst [odb::dbInst_create $block [$db findMaster $cell$::spare_suffix] ${prefix}_$role]
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus FIRM
    incr site_x [[$inst getMaster] getWidth]
    dict set insts $role $inst
  }

  # Supplies by hand, because global_connect skips dont_touch cells (ODB-0383)
  dict for {role inst} $insts {
    foreach iterm [$inst getITerms] {
      switch [$iterm getSigType] {
        POWER { $iterm connect [$block findNet $::spare_power] }
        GROUND { $iterm connect [$block findNet $::spare_ground] }
      }
    }
  }

  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  [[dict get $insts tielo] findITerm L] connect $low
  [[dict get $insts tiehi] findITerm H] connect $high
  dict for {role inst} $insts {
    if {$role eq "flop"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm connect [expr {$role in $::spare_high_inputs ? $high : $low}]
    }
    $inst setDoNotTouch 1
  }

  set flop [dict get $insts flop]
  [$flop findITerm D] connect $low
  [$flop findITerm CLK] connect [$clock_port getNet]
  [$flop findITerm SE] connect [$block findNet $::scan_enable]
  $low setDoNotTouch 1
  $high setDoNotTouch 1

  return [list $prefix [$clock_port getName]]
}

# Groups at the targets {x y} (um), with a record of where each went
proc spare_groups {targets report} {
  set obstacles [spare_obstacles]
  set registers [spare_registers]
  set record [open $report w]
  puts $record [format "%-8s %-8s %10s %10s %10s %10s %10s %10s" group clock target_x target_y x y dx dy]
  set index 0
  foreach target $targets {
    lassign $target x y
    lassign [spare_group $index $x $y $obstacles $registers] prefix clock
    set first [[ord::get_db_block] findInst ${prefix}_tiehi]
    set last [[ord::get_db_block] findInst ${prefix}_tielo]
    set box [list [[$first getBBox] xMin] [[$first getBBox] yMin] [[$last getBBox] xMax] [[$last getBBox] yMax]]
    lappend obstacles $box
    lassign [lmap value $box {dbu_to_um $value}] x1 y1 x2 y2
    puts $record [format "%-8s %-8s %10.3f %10.3f %10.3f %10.3f %10.3f %10.3f" $prefix $clock $x $y $x1 $y1 \
      [expr {($x1 + $x2) / 2 - $x}] [expr {($y1 + $y2) / 2 - $y}]]
    incr index
  }
  close $record
  utl::info FLW 73 "Placed $index spare groups."
}
