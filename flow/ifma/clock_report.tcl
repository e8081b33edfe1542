# Top clock arrivals with the tiles' own insertion added

# Insertion range of the tile's registers from its timing view, in ps
proc tile_insertion {corner} {
  set text [exec cat $::views_dir/${::tile}_$corner.lib]
  set found {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type;" $text]
    if {$at < 0 || ![regexp {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} [string range $text $at end] \
           -> value]} {
      utl::error FLW 20 "$::tile view at $corner has no $type"
    }
    lappend found $value
  }
  return $found
}

# Early and late arrival of the rising clock at one pin, in ps
proc pin_arrival {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set key [list $clock $corner rise]
    set edges [::clock_arrival::edges $vertex rise $side]
    if {![dict exists $edges $key]} {
      return {}
    }
    lappend times [sta::time_sta_ui [dict get $edges $key]]
  }
  return $times
}

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

# Registers of each clock by corner, and the tiles' registers seen through their pins
# The flat estimate spans the early arrival at the tiles' first register to the late
# arrival at their last, so it is somewhat wider than a skew taken on one side.
proc report_top_clock {file} {
  sta::worst_slack_cmd max
  set registers [::clock_arrival::latencies [::clock_arrival::macros]]
  set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == $::tile"] -filter "name == clk"]
  set out [open $file w]
  foreach corner {slow fast} {
    puts $out "Clock arrival at the $corner corner, ps (early, late)"
    foreach clock {clk axi_clk} {
      set early {}
      set late {}
      foreach pin [dict keys [dict get $registers $clock]] {
        lassign [pin_arrival $pin $clock $corner] min max
        if {$min eq ""} continue
        lappend early $min
        lappend late $max
      }
      lassign [spread $early] early_first early_mean early_last
      lassign [spread $late] late_first late_mean late_last
      puts $out [format "%-8s %5d registers  early %6.1f to %6.1f  late %6.1f to %6.1f  mean %6.1f  skew %5.1f" \
        $clock [llength $late] $early_first $early_last $late_first $late_last \
        [expr {($early_mean + $late_mean) / 2}] [expr {max($early_last - $early_first, $late_last - $late_first)}]]
      if {$clock ne "clk"} continue

      lassign [tile_insertion $corner] insertion_min insertion_max
      set pin_early {}
      set pin_late {}
      foreach pin $tile_pins {
        lassign [pin_arrival $pin $clock $corner] min max
        lappend pin_early $min
        lappend pin_late $max
      }
      set first [expr {[tcl::mathfunc::min {*}$pin_early] + $insertion_min}]
      set last [expr {[tcl::mathfunc::max {*}$pin_late] + $insertion_max}]
      lassign [spread $pin_early] pin_early_first - pin_early_last
      lassign [spread $pin_late] pin_late_first - pin_late_last
      puts $out [format "tile pins       early %6.1f to %6.1f  late %6.1f to %6.1f  insertion %.1f to %.1f" \
        $pin_early_first $pin_early_last $pin_late_first $pin_late_last $insertion_min $insertion_max]
      set flat_first [expr {min($first, $early_first)}]
      set flat_last [expr {max($last, $late_last)}]
      puts $out [format "tile registers  %6.1f to %6.1f;  with the top's  %6.1f to %6.1f, flat estimate %5.1f" \
        $first $last $flat_first $flat_last [expr {$flat_last - $flat_first}]]
    }
    puts $out ""
  }
  close $out
  puts [exec cat $file]
}
