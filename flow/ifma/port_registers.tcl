# Port registers and their clock arrival

source flow/lib/clock_gates.tcl

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" &&
    ![string match ICG* [$master getName]]}]
}

# Registers that a port reaches through logic alone, scan ports aside
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  set seen [dict create]
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [string match scan_* [$port getName]] || [$net getSigType] eq "CLOCK"} continue
    set queue [list $net]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      if {[$port getIoType] eq "INPUT"} {
        set insts [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
      } else {
        set driver [$net getFirstOutput]
        set insts [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
      }
      foreach inst $insts {
        if {[[$inst getMaster] isBlock]} continue
        if {[is_register $inst]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach iterm [$inst getITerms] {
          set next [$iterm getNet]
          if {$next eq "NULL" || [$next getSigType] in {POWER GROUND CLOCK}} continue
          if {[$port getIoType] eq "INPUT" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
            lappend queue $next
          }
        }
      }
    }
    set seen [dict create]
  }
  return $found
}

# Registers more than limit ps from the clock's mean arrival move to the leaf net within
# reach, under the same clock gate, whose registers sit nearest the mean. The scope is the
# port registers or every register of the clock.
proc align_port_registers {clock limit reach} {
  return [align_registers $clock $limit $reach ports]
}

proc align_registers {clock limit reach scope} {
  set mean [mean_clock_arrival $clock slow]
  if {$scope eq "ports"} {
    set ports [port_registers]
    set kind "port register"
    utl::info FLW 28 "[dict size $ports] port registers, $clock mean arrival [format %.1f $mean] ps (slow)"
  } else {
    set kind "register"
    utl::info FLW 62 "$clock registers, mean arrival [format %.1f $mean] ps (slow)"
  }
  set arrival [dict create]
  set leaves [dict create]
  dict for {pin corners} [lindex [::clock_arrival::measure $clock] 1] {
    set iterm [sta::sta_to_db_pin $pin]
    set time [sta::time_sta_ui [dict get $corners slow]]
    dict set arrival $iterm $time
    dict lappend leaves [[$iterm getNet] getName] $time
  }
  set block [ord::get_db_block]
  set touched {}
  dict for {iterm time} $arrival {
    set inst [$iterm getInst]
    if {abs($time - $mean) <= $limit || ($scope eq "ports" && ![dict exists $ports [$inst getName]])} continue
    set net [$iterm getNet]
    set gate [clock_gate_of $net]
    lassign [$inst getLocation] x y
    set best ""
    set best_offset [expr {abs($time - $mean)}]
    dict for {name times} $leaves {
      set candidate [$block findNet $name]
      if {$candidate eq $net || [llength $times] >= 24 || [string match clk_spare* $name]} continue
      set driver [$candidate getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [[$driver getInst] getLocation] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $reach * [$block getDbUnitsPerMicron]} continue
      if {[clock_gate_of $candidate] ne $gate} continue
      set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      if {abs($leaf_mean - $mean) < $best_offset - 10.0} {
        set best $candidate
        set best_offset [expr {abs($leaf_mean - $mean)}]
      }
    }
    if {$best eq ""} {
      utl::warn FLW 26 [format "%s: %s %s at %.1f ps against a mean of %.1f, no better leaf within %d um" \
        $clock $kind [$inst getName] $time $mean $reach]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    lappend touched $net $best
    utl::info FLW 27 [format "%s: %s %s at %.1f ps against a mean of %.1f moves to %s" \
      $clock $kind [$inst getName] $time $mean [$best getName]]
  }
  return $touched
}
