# Spare groups placed by hand on a copy of a database
# CORNERS lists the lower-left corner of each group in um.

set db [odb::dbDatabase_create]
odb::read_db $db $::env(INPUT)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set clock [$block findNet clk]

# Spares already there go first
# odb will not disconnect a pin from a dont_touch net, so the nets are released ahead of the cells.
set spare_nets {}
foreach net [$block getNets] {
  if {[string match spare* [$net getName]]} {
    $net setDoNotTouch 0
    lappend spare_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[string match spare* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net $spare_nets {
  odb::dbNet_destroy $net
}

proc find_master {name} {
  foreach lib [$::db getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  error "no master $name"
}

set cells {nand2 NAND2x1 nor2 NOR2x1 inv0 INVx1 inv1 INVx1 buf BUFx2 aoi22 AOI22x1 oai22 OAI22x1
  xor2 XOR2x1 flop SDFHx1 tiehi TIEHIx1 tielo TIELOx1}

set number 0
foreach {x y} $::env(CORNERS) {
  set group [format spare%02d $number]
  incr number
  set high [odb::dbNet_create $block ${group}_high]
  set low [odb::dbNet_create $block ${group}_low]
  set left [expr {round($x * $dbu)}]
  set bottom [expr {round($y * $dbu)}]

  # One row, side by side, inputs alternately high and low
  # dont_touch comes last, because odb refuses to connect a dont_touch instance.
  foreach {role cell} $cells {
    set inst [odb::dbInst_create $block [find_master ${cell}_ASAP7_75t_R] ${group}_$role]
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    set left [expr {$left + [[$inst getMaster] getWidth]}]
    set level 0
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$role eq "tiehi" && $pin eq "H"} {
        $iterm connect $high
      } elseif {$role eq "tielo" && $pin eq "L"} {
        $iterm connect $low
      } elseif {$role eq "flop" && $pin eq "CLK"} {
        $iterm connect $clock
      } elseif {[$iterm isInputSignal]} {
        $iterm connect [expr {$level ? $high : $low}]
        set level [expr {!$level}]
      }
    }
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
}

file mkdir [file dirname $::env(OUTPUT)]
odb::write_db $db $::env(OUTPUT)
puts "$number groups written to $::env(OUTPUT)"
