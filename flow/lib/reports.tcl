# Stage reports

proc area_um2 {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Cell area by kind against the core, as the floorplan was sized
proc report_floorplan {file} {
  set block [ord::get_db_block]
  set flop_area 0.0
  set tap_area 0.0
  set other_area 0.0
  set flops 0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [area_um2 $master]
    if {[$master getType] in {CORE_WELLTAP ENDCAP} || [string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master findMTerm SI] ne "NULL"} {
      set flop_area [expr {$flop_area + $area}]
      incr flops
      incr cells
    } else {
      set other_area [expr {$other_area + $area}]
      incr cells
    }
  }
  set measured [placed_utilization]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set out [open $file w]
  puts $out [format "die            %.3f x %.3f um" [dbu_to_um [$die dx]] [dbu_to_um [$die dy]]]
  puts $out [format "core           %.3f x %.3f um, %.1f um2" [dbu_to_um [$core dx]] [dbu_to_um [$core dy]] \
    [dict get $measured core_area]]
  puts $out [format "blocked        %.1f um2" [dict get $measured blocked_area]]
  puts $out [format "cells          %d, of which %d scan flops" $cells $flops]
  puts $out [format "scan flops     %.1f um2" $flop_area]
  puts $out [format "other cells    %.1f um2" $other_area]
  puts $out [format "taps           %.1f um2" $tap_area]
  puts $out [format "utilization    %.2f%%" [dict get $measured utilization]]
  close $out
  puts [exec cat $file]
}

proc report_utilization {file} {
  set measured [placed_utilization]
  set out [open $file w]
  puts $out [format "cell area      %.1f um2 (taps and scan flops included, fill and decap excluded)" \
    [dict get $measured cell_area]]
  puts $out [format "core area      %.1f um2, less %.1f um2 blocked" [dict get $measured core_area] \
    [dict get $measured blocked_area]]
  puts $out [format "utilization    %.2f%%" [dict get $measured utilization]]
  close $out
  puts [exec cat $file]
}

# Worst paths at the slow corner with their logic depth, one per endpoint
proc worst_paths {args} {
  set rows {}
  foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 10 \
                  -endpoint_path_count 1 -sort_by_slack {*}$args] {
    set cells 0
    set buffers 0
    foreach point [lrange [get_property $path points] 1 end] {
      set pin [get_property $point pin]
      if {[sta::Pin_is_top_level_port $pin] || [get_property $pin direction] ne "output"} continue
      incr cells
      if {[regexp {^(BUF|INV|HB)} [get_property [sta::Pin_instance $pin] ref_name]]} {
        incr buffers
      }
    }
    lappend rows [format "%-8.1f %-6d %-6d %-48s %s" [get_property $path slack] $cells $buffers \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return $rows
}

# Setup at the slow corner: WNS, TNS and the worst paths, overall and between registers
proc report_placed_timing {file} {
  set scene [sta::find_scene slow]
  set wns [expr {min(0.0, [sta::worst_slack_scene $scene max])}]
  set tns [sta::total_negative_slack_scene_cmd $scene max]
  set heading [format "%-8s %-6s %-6s %-48s %s" slack levels bufs startpoint endpoint]
  set out [open $file w]
  puts $out "Setup at the slow corner (SS, 0.63 V, 100 C), times in ps"
  puts $out [format "WNS %.1f" [sta::time_sta_ui $wns]]
  puts $out [format "TNS %.1f" [sta::time_sta_ui $tns]]
  puts $out ""
  puts $out "Worst paths"
  puts $out $heading
  puts $out [join [worst_paths] \n]
  puts $out ""
  puts $out "Worst paths between registers"
  puts $out $heading
  puts $out [join [worst_paths -from [all_registers] -to [all_registers -data_pins]] \n]
  close $out
  puts [exec cat $file]
}

# Output of report commands into a file, and to the log
proc report_to_file {file script} {
  utl::teeStringBegin
  uplevel 1 $script
  set text [utl::teeStringEnd]
  set out [open $file w]
  puts -nonewline $out $text
  close $out
}

# Setup and hold at each corner, and the worst paths of each
proc report_corner_timing {file} {
  report_to_file $file {
    puts "Slack by corner, times in ps"
    puts [format "%-6s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
    foreach corner {slow fast} {
      set scene [sta::find_scene $corner]
      set row [list $corner]
      foreach side {max min} {
        lappend row [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
        lappend row [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      }
      puts [format "%-6s %10.1f %10.1f %10.1f %10.1f" {*}$row]
    }
    puts ""
    puts "Worst setup paths at the slow corner"
    puts [format "%-8s %-6s %-6s %-48s %s" slack levels bufs startpoint endpoint]
    puts [join [worst_paths] \n]
    foreach corner {slow fast} {
      puts ""
      puts "Worst hold endpoints at the $corner corner"
      foreach path [find_timing_paths -scenes $corner -path_delay min -group_path_count 10 \
                      -endpoint_path_count 1 -sort_by_slack] {
        puts [format "%-8.1f %-48s %s" [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}

# Clock latency, skew and slew at each corner
proc report_clock_tree {file} {
  set sinks [concat [all_registers -clock_pins] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"]]
  report_to_file $file {
    foreach corner {slow fast} {
      puts "Clock tree at the $corner corner, times in ps"
      puts [format "mean register arrival %.1f" [mean_clock_arrival [lindex [all_clocks] 0] $corner]]
      report_clock_latency -scenes $corner
      report_clock_skew -setup -scenes $corner
      set worst 0.0
      set worst_pin ""
      foreach pin $sinks {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
      puts [format "worst clock pin slew %.1f at %s" $worst $worst_pin]
      puts ""
    }
  }
}
