# Scan chains by location
# Each chain takes a strip of the level from west to east, equal in flop count,
# and runs south along the strip's west half and back north along its east half,
# so that it starts and ends near the pin edge.
set block [ord::get_db_block]
set db [ord::get_db]
set in_ports [lsort -dictionary [lmap port [get_ports $scan_in_port*] {get_full_name $port}]]
set out_ports [lsort -dictionary [lmap port [get_ports $scan_out_port*] {get_full_name $port}]]
set chain_count [llength $in_ports]

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

# Order of a group in bands of rows, alternating in x
proc serpentine {flops band_height southward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {$y / $band_height}]
    if {$southward} {
      set band [expr {-$band}]
    }
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Output of a removed driver and every cell that then drives nothing
proc remove_driver {iterm} {
  set inst [$iterm getInst]
  $iterm disconnect
  foreach output [signal_iterms $inst OUTPUT] {
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} return
  }
  set inputs [lmap input [signal_iterms $inst INPUT] {$input getNet}]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {[llength [$net getITerms]] == 1 && $driver ne "NULL"} {
      remove_driver $driver
    }
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set gate_master [$db findMaster AND2x2$cell_suffix]
set scan_enable_net [$block findNet $scan_enable]
set report [open $build_dir/reports/scan_chains.txt w]
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set strip [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
  set half [expr {$length / 2}]
  set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band_height 1] \
                    [serpentine [lrange $strip $half end] $band_height 0]]

  set in_term [$block findBTerm [lindex $in_ports $chain]]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$in_term getName]]
    $in_term connect $net
  }
  puts $report "chain $chain: [$in_term getName] to [lindex $out_ports $chain], $length flops"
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
  set out_term [$block findBTerm [lindex $out_ports $chain]]
  set out_net [$out_term getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL"} {
    remove_driver $driver
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable_net
  [$gate findITerm Y] connect $out_net
  set pin_box [[lindex [$out_term getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $gate setLocation [$pin_box xMin] [expr {[$core yMax] - [$gate_master getHeight]}]
  $gate setPlacementStatus PLACED
}
close $report
global_connect
utl::info FLW 4 "Stitched $total flops into $chain_count chains."
