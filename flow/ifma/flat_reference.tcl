# Scan inputs timed against the flat mean clock arrival
# Port budgets count from the mean clock arrival at the registers. Sign-off's top session
# reads the tiles as macros, so its mean is over the top's own registers; flat timing over the
# hierarchy reads the tiles' registers too (23,944 of 28,455), and they come later. In top-14
# the flat reference pin was 30.9 ps later than the top's at the slow corner (514.2 against
# 483.3 ps), and five scan inputs into the tiles' chains, which the top's view passed by up
# to 34.8 ps, missed flat by up to 8.9 ps. The clock stage balances the two on the placement
# estimate, and routing took the top's registers about 15 ps earlier and the tiles' pins a few
# ps later: on top-14's tree stage the estimate put the two references 7.2 ps apart. So, once
# the routed database is extracted, the flow measures how far the mean over every register
# lies after the top's reference pin and adds that to the scan inputs' -max delay, so that
# the timing ECO sees them as flat timing does. It is set once: -add_delay keeps the larger
# of two values, and OpenSTA cannot unset a delay with a reference pin. Sign-off's
# constraints are unchanged.

# Registers in the tile's netlist (flops; clock gates are no sinks)
proc tile_register_count {} {
  set name build/$::tile/6_final.v
  set netlist [open $name]
  set count 0
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(DFF|SDF)\S*_ASAP7_75t_\S+\s} $line]} {
      incr count
    }
  }
  close $netlist
  if {!$count} {
    utl::error FLW 90 "no registers found in $name"
  }
  return $count
}

# Mean clock arrival at the tile's registers from its clock pin, from the tile's view (ps)
proc view_register_arrival {corner} {
  set name $::views_dir/${::tile}_${corner}_latency.txt
  set file [open $name]
  set text [read $file]
  close $file
  if {![regexp {mean register clock arrival (-?[0-9.]+) ps} $text -> arrival]} {
    utl::error FLW 91 "no mean register clock arrival in $name"
  }
  return $arrival
}

# Midway arrival of clk at a pin at the slow corner (ps)
proc slow_arrival {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrival clk slow]} {
    utl::error FLW 92 "no slow arrival of clk at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [dict get $arrival clk slow]]
}

# The flat mean's offset after the top's reference pin, and the scan inputs' budget with it
# The scan inputs on clk have 450 ps in the top's SDC, counted from $core_clock.
proc time_scan_inputs_flat {} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict exists $means slow]} {
    utl::error FLW 93 "clk has no mean arrival at the slow corner"
  }
  set top_count [dict size $pins]
  set sum [expr {[sta::time_sta_ui [dict get $means slow]] * $top_count}]
  set tile_count [tile_register_count]
  set inside [view_register_arrival slow]
  set tiles 0
  foreach pin $::tile_clock_pins {
    set sum [expr {$sum + $tile_count * ([slow_arrival $pin] + $inside)}]
    incr tiles
  }
  set flat_mean [expr {$sum / ($top_count + $tiles * $tile_count)}]
  set reference [lindex $::core_clock end]
  set offset [expr {max(0.0, $flat_mean - [slow_arrival $reference])}]
  set ports {}
  for {set chain 0} {$chain < 47} {incr chain} {
    lappend ports [get_ports "scan_in\[$chain\]"]
  }
  # -add_delay on the same clock edge and reference pin keeps the larger -max value.
  set_input_delay -add_delay {*}$::core_clock -max [expr {450 + $offset}] $ports
  utl::info FLW 94 [format "flat mean %.1f ps over %d registers, top reference %.1f ps (slow):\
    scan inputs timed %.1f ps later" $flat_mean [expr {$top_count + $tiles * $tile_count}] \
    [slow_arrival $reference] $offset]
  return $offset
}

# Buffers that drive the tiles' scan input pins
proc tile_scan_input_drivers {} {
  set drivers {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getName] ne $::tile} continue
    foreach iterm [$instance getITerms] {
      if {![string match scan_in* [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend drivers [$driver getInst]
      }
    }
  }
  return $drivers
}

# Nets and buffers from each scan input port to its tile pin, as STA objects
proc scan_input_paths {} {
  set nets {}
  set buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set path_nets [list [$bterm getNet]]
    set path_buffers {}
    set reaches 0
    for {set i 0} {$i < [llength $path_nets] && $i < 8} {incr i} {
      foreach iterm [[lindex $path_nets $i] getITerms] {
        if {![$iterm isInputSignal]} continue
        set instance [$iterm getInst]
        set master [[$instance getMaster] getName]
        if {$master eq $::tile} {
          set reaches 1
        } elseif {[string match BUF* $master]} {
          lappend path_buffers $instance
          lappend path_nets [[$instance findITerm Y] getNet]
        }
      }
    }
    if {$reaches} {
      lappend nets {*}$path_nets
      lappend buffers {*}$path_buffers
    }
  }
  # The nets are taken through the buffers' pins, since a port's net name holds brackets.
  set cells [lmap buffer [lsort -unique $buffers] {get_cells [$buffer getName]}]
  set pins [get_pins -of_objects $cells -filter "lib_pin_name == A || lib_pin_name == Y"]
  return [list [get_nets -of_objects $pins] $cells]
}
