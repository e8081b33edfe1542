# Flat timing of the top with its eight tiles, one corner and one mode a session

set mode $::env(MODE)
set output [open $::env(OUTPUT) w]

# Liberty of every flavour at this corner
# The kit puts timing groups on some output pins, which OpenSTA reports once for each.
suppress_msg 1212
set flavours {LVT RVT SLVT}
source flow/lib/libraries.tcl
foreach lib $liberty_files($::env(CORNER)) {
  read_liberty $lib
}

read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ifma

# Parasitics
# Each tile copy takes the tile's own SPEF under its instance path.
set tiles [lsort -dictionary [lmap inst [get_cells -filter "ref_name == ifma_lane" u_lane*] {get_full_name $inst}]]
if {[llength $tiles] != 8} {
  error "expected 8 tiles, found [llength $tiles]"
}
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
  }
  set ::clock_tree_built 1
}

read_sdc $::env(SDC)
if {$::env(TOP_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
}

# Slack
foreach side {max min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts $output "SLACK $side [format %.1f $worst] [format %.1f $total]"
}
set report_file [file rootname $::env(OUTPUT)].paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $report_file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_file

# Clock arrival at every edge-triggered register, clock gates left out, in each mode
# Neither mode holds scan_en, so the clock passes the clock gates in both.
foreach clock {clk axi_clk} {
  set count 0
  set latest(max) -1e30
  set latest(min) -1e30
  set earliest(max) 1e30
  set earliest(min) 1e30
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set vertex [lindex [$pin vertices] 0]
    foreach side {max min} {
      set arrival ""
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (ideal|prop)\)} [$path tag] -> path_clock]} continue
        if {$path_clock ne $clock} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} {
          set arrival $time
        }
      }
      $paths finish
      if {$arrival eq ""} {
        error "no $side arrival of $clock at [get_full_name $pin]"
      }
      if {$arrival > $latest($side)} {
        set latest($side) $arrival
        set late_pin($side) [get_full_name $pin]
      }
      if {$arrival < $earliest($side)} {
        set earliest($side) $arrival
        set early_pin($side) [get_full_name $pin]
      }
    }
    incr count
  }
  if {!$count} {
    error "no registers on $clock"
  }
  foreach side {max min} {
    puts $output [format "ARRIVAL %s %s %d %.1f %.1f %s %s" $clock $side $count $earliest($side) \
      $latest($side) $early_pin($side) $late_pin($side)]
  }
}
puts $output "END"
close $output
