# Spare flops' clock taps balanced on the extracted wires, sourced by the top's ECO
# The clock tree stage hangs the spare flops on the finished tree through taps whose delay
# buffers it counts on the placement estimate (flow/lib/spare_clock.tcl). A strip tap's trunk
# runs about 90 um from the spine to the edge strip on a BUFx4, and its extracted wire
# differs most from that estimate. In top-15 the strips' spare flops arrived from 437.4 to
# 538.3 ps at the slow corner (late side), against 469.7 to 496.0 ps for the top's other
# registers, and spare33_flop alone set flat skew to 108.5 ps against the limit of 100.
# In each ECO round the taps are measured on the extracted wires, and a tap that arrives
# early gets whole delay buffers ahead of the buffer that drives its flops. Only the chain's
# own nets change: the trunk buffers, whose inputs sit on the tree's nets, stay as they are.
# A late tap is left as it is. Taking a delay buffer out, with its net destroyed in the
# database, stopped the ECO's detailed route on signal 11 in pin access (release build of
# 93b5210, round 1), where a fresh router on the same edits did not. In top-15 the latest
# strip flop (spare30_flop, 538.3 ps) still came before the tiles' latest registers
# (545.9 ps), so the late taps did not set the flat skew.

# A BUFx4 in a tap's delay chain took 25.4 to 28.1 ps at the slow corner in top-15.
set spare_delay_step 26.0
# A tap is left alone within half a step of the target.
set spare_balance_tolerance 13.0

# Late arrival of the rising clock at one pin at the slow corner, in ps, and its clock
proc spare_late_arrival {pin clocks} {
  foreach clock $clocks {
    set times [pin_arrival $pin $clock slow]
    if {[llength $times]} {
      return [list [lindex $times 1] $clock]
    }
  }
  return {}
}

# Mean late arrival at the slow corner over each clock's registers other than spares
proc spare_balance_targets {} {
  sta::worst_slack_cmd max
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  set targets [dict create]
  dict for {clock pins} $registers {
    set sum 0.0
    set count 0
    foreach pin [dict keys $pins] {
      if {[string match spare*_flop/* [get_full_name $pin]]} continue
      set times [pin_arrival $pin $clock slow]
      if {![llength $times]} continue
      set sum [expr {$sum + [lindex $times 1]}]
      incr count
    }
    if {$count} {
      dict set targets $clock [expr {$sum / $count}]
    }
  }
  return $targets
}

# Each tap net with its spare flops, their clock and their mean late arrival
proc spare_taps {targets} {
  set taps {}
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp {^clk_spare_tap[0-9]+$} [$net getName]]} continue
    set members {}
    set sum 0.0
    set clock ""
    foreach iterm [$net getITerms] {
      set instance [$iterm getInst]
      if {![string match spare*_flop [$instance getName]] || [$iterm getMTerm] ne [[$instance getMaster] findMTerm CLK]} {
        continue
      }
      set arrival [spare_late_arrival [get_pins [$instance getName]/CLK] [dict keys $targets]]
      if {![llength $arrival]} {
        utl::error FLW 78 "no clock arrival at [$instance getName]/CLK"
      }
      lappend members [$instance getName]
      set sum [expr {$sum + [lindex $arrival 0]}]
      set clock [lindex $arrival 1]
    }
    if {![llength $members]} continue
    lappend taps [list $net $clock [expr {$sum / [llength $members]}] $members]
  }
  return $taps
}

# Insert a delay buffer ahead of the buffer that drives a tap, at its location; the
# legalization of the ECO's new cells moves it to a free site. insert_buffer refuses here,
# with the extracted parasitics read over the estimate (EST-0104), so the database is edited.
proc spare_add_delay {net name} {
  set block [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set input [$driver findITerm A]
  set input_net [$input getNet]
  set delay_net [odb::dbNet_create $block $name]
  $delay_net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4$::cell_suffix] ${name}_buffer]
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $input disconnect
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $delay_net
  $input connect $delay_net
}

# Balance the early taps by whole delay buffers. Returns the number of taps changed and the
# nets to route again besides those of the new buffers, which join the ECO's changed cells.
proc balance_spare_taps {round} {
  set targets [spare_balance_targets]
  set touched {}
  set changed 0
  foreach tap [spare_taps $targets] {
    lassign $tap net clock arrival members
    set target [dict get $targets $clock]
    set error [expr {$arrival - $target}]
    set steps [expr {int((abs($error) + $::spare_delay_step / 2) / $::spare_delay_step)}]
    set action "kept"
    if {abs($error) > $::spare_balance_tolerance && $steps > 0} {
      if {$error < 0} {
        for {set step 0} {$step < $steps} {incr step} {
          spare_add_delay $net [$net getName]_eco${round}_delay$step
        }
        set action "$steps delay buffers added"
        incr changed
      } else {
        set action "late, left as it is"
      }
    }
    utl::info FLW 77 [format "ECO round %d: %s (%s) at %.1f ps against the %s mean of %.1f ps, late at slow: %s" \
      $round [$net getName] [join $members ", "] $arrival $clock $target $action]
  }
  return [list $changed $touched]
}

# Each tap's spare flops against the mean of the other registers, late side at the slow corner
proc report_spare_taps {file} {
  set targets [spare_balance_targets]
  set out [open $file w]
  puts $out "Spare flops' clock arrival at the slow corner, late side, against the mean of the other registers (ps)"
  dict for {clock target} $targets {
    puts $out [format "%-8s mean of the other registers %.1f" $clock $target]
  }
  foreach tap [spare_taps $targets] {
    lassign $tap net clock arrival members
    # The tap's own buffers, from the one that drives the flops back to its trunk buffer
    set chain 0
    set driver [[$net getFirstOutput] getInst]
    while {[string match [$net getName]_* [$driver getName]] && ![string match *_trunk_buffer [$driver getName]]} {
      if {[string match *_delay*_buffer [$driver getName]]} {
        incr chain
      }
      set source [[[$driver findITerm A] getNet] getFirstOutput]
      if {$source eq "NULL"} break
      set driver [$source getInst]
    }
    puts $out [format "%-18s %-8s %6.1f  %+6.1f  %2d delay buffers  %s" [$net getName] $clock $arrival \
      [expr {$arrival - [dict get $targets $clock]}] $chain [join $members " "]]
  }
  close $out
}
