# SLVT share of each level's own standard cells

set report_path $::env(REPORT)
set limit_pct 28.0
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lines {}
set failures {}

# Counts one block, leaving out fill, decap, taps and hardened blocks
proc count_cells {block} {
  set cells 0
  set slvt 0
  set skipped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} {
      incr skipped
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt $skipped]
}

# Final database when present, else the latest stage
proc latest_database {level} {
  set final build/$level/6_final.odb
  if {[file exists $final]} {
    return $final
  }
  set stages [lsort -dictionary [glob -nocomplain build/$level/\[0-9\]*.odb]]
  if {![llength $stages]} {
    error "cannot run: no database in build/$level"
  }
  return [lindex $stages end]
}

set worst_pct -1.0
if {[catch {
  foreach {level input} $::env(INPUTS) {
    if {$input eq "latest"} {
      set input [latest_database $level]
    }
    if {![file exists $input]} {
      error "cannot run: missing $input"
    }

    # A netlist links against every flavour's LEF in the main session.
    if {[string match *.v $input]} {
      read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
      foreach flavour {R L SL} {
        read_lef $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
      }
      read_verilog $input
      link_design $level
      set block [ord::get_db_block]
    } else {
      set db [odb::dbDatabase_create]
      odb::read_db $db $input
      set block [[$db getChip] getBlock]
    }

    lassign [count_cells $block] cells slvt skipped
    if {$cells == 0} {
      error "cannot run: $input has no standard cells"
    }
    set share [expr {100.0 * $slvt / $cells}]
    set worst_pct [expr {max($worst_pct, $share)}]
    set stage [file rootname [file tail $input]]
    lappend lines [format "%-10s %-34s %7d %6d %7.2f%% %8d" $level $input $cells $slvt $share $skipped]
    if {[string match *.v $input]} {
      lappend lines "  note: $level is measured on a netlist"
    } elseif {$stage ne "6_final"} {
      lappend lines "  note: $level is measured at $stage, not the final database"
    }
    if {$share > $limit_pct} {
      lappend failures "$level at [format %.2f $share]%"
    }
  }
} message]} {
  lappend failures $message
}

# Report
set stream [open $report_path w]
puts $stream "SLVT share of standard cells (masters ending in _SL) at each level"
puts $stream "Fill and decap (LEF class CORE SPACER), taps (CORE WELLTAP) and the hardened tiles are left out."
puts $stream ""
puts $stream [format "%-10s %-34s %7s %6s %8s %8s" level database cells slvt share skipped]
foreach line $lines {
  puts $stream $line
}
puts $stream ""
if {$worst_pct < 0} {
  puts $stream "FIGURE slvt_share_pct none"
} else {
  puts $stream [format "FIGURE slvt_share_pct %.2f" $worst_pct]
}
if {[llength $failures]} {
  puts $stream "FAIL limit $limit_pct%: [join $failures {; }]"
} else {
  puts $stream "PASS limit $limit_pct% at every level"
}
close $stream
puts [exec cat $report_path]
exit [expr {[llength $failures] > 0}]
