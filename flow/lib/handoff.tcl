# Hand-off views of one level from its final database, one part a session
# HANDOFF_STEP is layout (abstract, netlists, spare list, parasitics), liberty (HANDOFF_CORNER) or
# sdc (HANDOFF_MODE). The layout step comes first, because the others read its SPEF.

set block $::env(BLOCK)
source flow/$block/setup.tcl
source flow/lib/libraries.tcl
set handoff_dir build/handoff/$block
set spef_file $handoff_dir/${block}_slow.spef
set step $::env(HANDOFF_STEP)
suppress_message STA 1212

# Kit and tile Liberty of one corner
# The top's database holds the tile's abstract, but its timing comes from the tile's views.
proc read_corner_liberty {corner} {
  set process [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach lib $::liberty_files(slow) {
    lappend files [string map [list _SS_ _${process}_] $lib]
  }
  if {[info exists ::tile]} {
    lappend files $::views_dir/${::tile}_$corner.lib
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
}

# Read one constraints file, and stop on any command that matches nothing
proc read_mode_sdc {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set pattern {\[WARNING STA-[0-9]+\][^\n]*(not found|no valid objects|matched)[^\n]*}
  if {[regexp $pattern $messages unmatched]} {
    utl::error FLW 60 "$file names nothing: $unmatched"
  }
}

switch $step {
  layout {
    define_corners slow
    read_corner_liberty slow
    read_db build/$block/6_final.odb
    set db_block [ord::get_db_block]

    # Supply pins
    # The top's database has a single M9 pin shape for each supply, so every strap of the
    # supply on a pin's layer is added as a further pin. Nothing is saved back.
    foreach bterm [$db_block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} continue
      set pin_layers {}
      set pin_boxes {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
          lappend pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      set added 0
      foreach swire [[$bterm getNet] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ni $pin_layers} continue
          set shape [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          if {$shape in $pin_boxes} continue
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
          $bpin setPlacementStatus FIRM
          incr added
        }
      }
      puts "[$bterm getName]: [llength $pin_boxes] pin shapes in the database, $added straps added"
    }

    # Abstract
    # Every routed layer is obstructed whole, as in the tile's abstract for the top.
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$block.lef

    # Netlists
    # The plain netlist is for timing and leaves out fill and taps, which have no Liberty. The
    # netlist with supplies keeps every cell.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $handoff_dir/$block.v
    write_verilog -include_pwr_gnd $handoff_dir/${block}_pg.v

    # Spare list, lower-left corners in um
    set rows {}
    foreach inst [$db_block getInsts] {
      if {![regexp {^(spare\d\d)_} [$inst getName] -> group]} continue
      set box [$inst getBBox]
      lappend rows [format "%s,%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] $group \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
    }
    set spares [open $handoff_dir/${block}_spares.csv w]
    puts $spares "instance,cell,group,x_um,y_um,orientation"
    foreach row [lsort $rows] {
      puts $spares $row
    }
    close $spares

    # Parasitics
    # The kit has one set of extraction rules, so the three corners' files hold the same RC.
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $spef_file
    set extracted [open $spef_file]
    set text [read $extracted]
    close $extracted
    set first [string first \n $text]
    foreach corner {slow typical fast} {
      set spef [open $handoff_dir/${block}_$corner.spef w]
      puts $spef [string range $text 0 [expr {$first - 1}]]
      puts $spef "// Corner $corner: extracted once with the ASAP7 rules ([file tail $kit_dir/rcx_patterns.rules]),"
      puts $spef "// which give one RC model for every corner, so slow, typical and fast hold the same values."
      puts -nonewline $spef [string range $text [expr {$first + 1}] end]
      close $spef
    }
  }

  liberty {
    # One corner a session, because with several corners loaded every model takes the slow
    # corner's clock-to-output
    set corner $::env(HANDOFF_CORNER)
    define_corners $corner
    read_corner_liberty $corner
    read_db build/$block/6_final.odb

    # Constraints without a driver on the clock ports
    # The model would count that driving cell into every arc.
    rename set_driving_cell set_driving_cell_on_all
    proc set_driving_cell {args} {
      set free_inputs [all_inputs -no_clocks]
      set ports {}
      foreach port [lindex $args end] {
        if {$port in $free_inputs} {
          lappend ports $port
        }
      }
      set_driving_cell_on_all {*}[lrange $args 0 end-1] $ports
    }
    set ::clock_tree_built 1
    read_mode_sdc $sdc_file

    # Parasitics after the constraints
    # With the SPEF read first, a port load set later never reached the delay of the last
    # stage, and clock-to-output came out 28 to 34 ps slow against report_checks.
    read_spef $spef_file

    # The model takes the clock pin's latency out of every arc, so the clock is propagated.
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${block}_$corner -cell_name $block $handoff_dir/${block}_$corner.lib
    source flow/lib/view_limits.tcl
    limit_input_slew $handoff_dir/${block}_$corner.lib $view_input_slew
  }

  sdc {
    # Every corner is loaded, so the register that each port budget refers to is the one
    # nearest the mean clock arrival at all of them.
    set mode $::env(HANDOFF_MODE)
    define_corners slow typical fast
    foreach corner {slow typical fast} {
      read_corner_liberty $corner
    }
    read_db build/$block/6_final.odb
    foreach corner {slow typical fast} {
      read_spef -corner $corner $handoff_dir/${block}_$corner.spef
    }
    set ::clock_tree_built 1
    read_mode_sdc constraints/${block}_$mode.sdc
    write_sdc -no_timestamp $handoff_dir/${block}_$mode.sdc
  }

  default {
    utl::error FLW 61 "HANDOFF_STEP $step is none of layout, liberty and sdc"
  }
}
