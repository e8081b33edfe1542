# Spare flops on a finished clock tree
# The builder balances far-flung spare flops poorly: at the top they pulled the tree of the
# free-running registers across the die (skew at the slow corner from 33 to 182 ps), and in
# the tile eleven of them hung on one leaf buffer across the core with 76 ps of clock-pin
# slew. So the flops come off the clock before the tree is built and are hung on it after.

source flow/lib/clock_gates.tcl

# Spare flops of the level with their clock port, taken off the clock
proc detach_spare_flops {} {
  set flops {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {![string match spare*_flop [$instance getName]]} continue
    set pin [$instance findITerm CLK]
    lappend flops [list $instance [[lindex [[$pin getNet] getBTerms] 0] getName]]
    $pin disconnect
  }
  return $flops
}

# A buffer never takes the name of a net: the netlist then holds a cell and a wire of one
# name, which Yosys refuses and which makes the SPEF's name map ambiguous.
proc spare_add_buffer {name master input_net output_net x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Hanging the flops
# The spare flops that lie within 30 um of each other and nearest to one ungated net of their
# clock, among those that arrive at least 40 ps before the mean, share a tap: a buffer beside
# that net's driver and one at the flops' centre. Delay buffers then go in at the centre,
# one a round while the tap's flops are more than 10 ps early on average, so that a later
# fix finds them clocked like their neighbours. Wired straight to the nets, the flops' long
# wires loaded the clock gates' tree and moved the mean by 65 ps, and a tap of one buffer
# beside the net drove a wire across the tile with 67.5 ps of slew.
proc spare_net_clock {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Arrivals are brought up to date first, since the path iterators read them as they stand.
proc spare_pin_mean {name clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $name] vertices] 0]
  set times {}
  foreach side {min max} {
    set edges [::clock_arrival::edges $vertex rise $side]
    if {![dict exists $edges [list $clock slow rise]]} {
      return ""
    }
    lappend times [sta::time_sta_ui [dict get $edges [list $clock slow rise]]]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

proc hang_spare_flops {flops} {
  set block [ord::get_db_block]
  foreach clock [lsort -unique [lmap flop $flops {lindex $flop 1}]] {
    set target($clock) [mean_clock_arrival $clock slow]
    set sources($clock) {}
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match clk_tiles* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[clock_gate_of $net] ne ""} continue
    set clock [spare_net_clock $net]
    if {![info exists target($clock)]} continue
    set arrival [spare_pin_mean [[$driver getInst] getName]/Y $clock]
    if {$arrival eq "" || $arrival > $target($clock) - 40.0} continue
    lappend sources($clock) [list $net {*}[[$driver getInst] getLocation]]
  }

  set taken [dict create]
  foreach flop $flops {
    lassign $flop instance clock
    lassign [$instance getLocation] x y
    set best {}
    foreach source $sources($clock) {
      lassign $source net source_x source_y
      set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $source]
      }
    }
    if {![llength $best]} {
      utl::error FLW 75 "no ungated $clock net arrives before the mean for [$instance getName]"
    }
    dict lappend taken [lindex $best 1] [list $instance $clock $x $y]
  }

  # One tap for the flops of a source within 30 um of each other
  set taps [dict create]
  dict for {source members} $taken {
    lassign $source net source_x source_y
    set cluster {}
    foreach member [concat [lsort -integer -index 2 $members] [list {}]] {
      lassign $member instance clock x y
      if {[llength $cluster]} {
        lassign [lindex $cluster 0] - - first_x first_y
        if {$instance ne "" && abs($x - $first_x) + abs($y - $first_y) <= 30 * [$block getDbUnitsPerMicron]} {
          lappend cluster $member
          continue
        }
        set name clk_spare_tap[dict size $taps]
        set trunk_net [odb::dbNet_create $block ${name}_trunk]
        $trunk_net setSigType CLOCK
        spare_add_buffer ${name}_trunk_buffer BUFx4$::cell_suffix $net $trunk_net $source_x $source_y
        set tap_net [odb::dbNet_create $block $name]
        $tap_net setSigType CLOCK
        set centre_x [expr {[tcl::mathop::+ {*}[lmap flop $cluster {lindex $flop 2}]] / [llength $cluster]}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap flop $cluster {lindex $flop 3}]] / [llength $cluster]}]
        set buffer [spare_add_buffer ${name}_buffer BUFx4$::cell_suffix $trunk_net $tap_net $centre_x $centre_y]
        foreach flop $cluster {
          [[lindex $flop 0] findITerm CLK] connect $tap_net
        }
        dict set taps $name [list $buffer [lindex $cluster 0 1] [lmap flop $cluster {lindex $flop 0}]]
      }
      set cluster [list $member]
    }
  }
  estimate_parasitics -placement

  for {set round 0} {$round < 16} {incr round} {
    set added 0
    dict for {net tap} $taps {
      lassign $tap buffer clock members
      set sum 0.0
      foreach instance $members {
        set sum [expr {$sum + [spare_pin_mean [$instance getName]/CLK $clock]}]
      }
      if {$sum / [llength $members] >= $target($clock) - 10.0} continue
      set output [$buffer findITerm Y]
      set tap_net [$output getNet]
      set name [$tap_net getName]_delay$round
      set delay_net [odb::dbNet_create $block $name]
      $delay_net setSigType CLOCK
      $output disconnect
      $output connect $delay_net
      lassign [$buffer getLocation] x y
      dict set taps $net [list [spare_add_buffer ${name}_buffer BUFx4$::cell_suffix $delay_net $tap_net $x $y] $clock $members]
      incr added
    }
    if {!$added} break
    estimate_parasitics -placement
  }
  dict for {net tap} $taps {
    lassign $tap buffer clock members
    set arrivals [lmap instance $members {format %.1f [spare_pin_mean [$instance getName]/CLK $clock]}]
    utl::info FLW 76 [format "%s: %s at %s ps against a %s mean of %.1f ps (slow)" \
      [[[$buffer findITerm Y] getNet] getName] [join [lmap instance $members {$instance getName}] ", "] \
      [join $arrivals ", "] $clock $target($clock)]
  }
}
