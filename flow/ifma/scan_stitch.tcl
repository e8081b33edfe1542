# Top scan chains by clock domain and location
# Each domain's flops are split west to east into strips of equal count, one a chain,
# and each chain runs through its strip in bands of rows, turning at every band.
set block [ord::get_db_block]
set db [ord::get_db]

# Clock port behind a clock pin, through gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set clock_input [$inst findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [$inst findITerm A]
    }
    if {$clock_input eq "NULL"} break
    set net [$clock_input getNet]
  }
  return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $scan_ports $port]} {
    utl::error FLW 20 "[$inst getName] is clocked from '$port', which has no chains"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst $x $y]
}

set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set gate_master [$db findMaster AND2x2$cell_suffix]
set scan_enable_net [$block findNet $scan_enable]
set core [$block getCoreArea]
set report [open $build_dir/reports/scan_chains.txt w]
dict for {clock chains} $scan_ports {
  set domain [lsort -integer -index 1 [dict get $flops $clock]]
  set total [llength $domain]
  set first 0
  set index 0
  foreach chain $chains {
    set length [expr {$total / [llength $chains] + ($index < $total % [llength $chains])}]
    set strip [lrange $domain $first [expr {$first + $length - 1}]]
    incr first $length
    incr index

    # Serpentine order
    set keyed {}
    foreach flop $strip {
      lassign $flop inst x y
      set band [expr {$y / $band_height}]
      lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

    set in_term [$block findBTerm scan_in\[$chain\]]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$in_term getName]]
      $in_term connect $net
    }
    puts $report "chain $chain on $clock: scan_in\[$chain\] to scan_out\[$chain\], $length flops"
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $net
      }
      lassign [$inst getLocation] x y
      puts $report [format "  %-60s %8.3f %8.3f" [$inst getName] [dbu_to_um $x] [dbu_to_um $y]]
    }

    # Output gate, so that scan_out stays low in functional mode
    # It replaces the buffer and tie that held the port low in the netlist.
    set out_term [$block findBTerm scan_out\[$chain\]]
    set out_net [$out_term getNet]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL"} {
      set tie_nets [lmap input [signal_iterms [$driver getInst] INPUT] {$input getNet}]
      odb::dbInst_destroy [$driver getInst]
      foreach tie_net $tie_nets {
        if {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
          odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
          odb::dbNet_destroy $tie_net
        }
      }
    }
    set gate [odb::dbInst_create $block $gate_master scan_out_gate$chain]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable_net
    [$gate findITerm Y] connect $out_net
    set pin_box [[lindex [$out_term getBPins] 0] getBBox]
    $gate setLocation [$pin_box xMin] [expr {[$core yMax] - [$gate_master getHeight]}]
    $gate setPlacementStatus PLACED
  }
}
close $report
global_connect
