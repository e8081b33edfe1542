# Scan chains stitched again by clock sub-tree, once the tree is built
# At placement the chains follow location alone, so nearly every hop joins two registers
# on different clock-gate sub-trees. Such a hop shares only the tree's trunk, the 5% OCV
# derates act on the rest of both clock paths, and hold repair put a buffer on about one
# hop in two. Here each domain's flops are ordered by the clock gate whose sub-tree clocks
# them (the free-running registers form one group), in bands of rows within each group, and
# the order is cut into the domain's chains, so that a chain leaves a sub-tree only a few
# times. The chains keep their ports, their lengths and their output gates.
set block [ord::get_db_block]
if {![info exists scan_in_port]} {
  set scan_in_port scan_in
  set scan_out_port scan_out
}

# {domain group} of a register: the clock port behind it, and the first clock gate on the way
# The spare flops behind one clock tap of the top form a group of their own.
proc scan_clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  set group free
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {$group eq "free" && [string match clk_spare_tap* [$net getName]]} {
      set group [$net getName]
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [list [[lindex $ports 0] getName] $group]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set driver_inst [$driver getInst]
    set clock_input [$driver_inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      if {$group eq "free"} {
        set group [$driver_inst getName]
      }
    } else {
      set clock_input [$driver_inst findITerm A]
    }
    if {$clock_input eq "NULL"} break
    set net [$clock_input getNet]
  }
  utl::error FLW 40 "no clock port found behind [$inst getName]"
}

# A buffer's input and output terminals
proc scan_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Net behind a port through the buffers that alone load it
proc scan_head_net {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![scan_is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [[[lindex $loads 0] getInst] findITerm Y]
    set net [$net getNet]
  }
}

# The output gate of a chain: the AND gate that drives its port, through buffers
proc scan_out_gate {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 41 "$port_name has no driver"
    }
    set inst [$driver getInst]
    if {![scan_is_buffer $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Order of flops {inst x y} in bands of rows, alternating in x
proc scan_bands {flops band_height} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Domains and their chains: the level's own list, or every chain on the one clock
if {[info exists scan_ports]} {
  set scan_domains $scan_ports
} else {
  set scan_domains [dict create $clock_port [lsort -integer [lmap port [get_ports $scan_in_port*] {
    regsub {.*\[(\d+)\]$} [get_full_name $port] {\1}}]]]
}

set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  lassign [scan_clock_group $inst] domain group
  lassign [$inst getLocation] x y
  dict lappend flops [list $domain $group] [list $inst $x $y]
}

set report [open $build_dir/reports/scan_chains.txt w]
set hops_between 0
dict for {domain chains} $scan_domains {
  set groups [dict create]
  dict for {key members} $flops {
    if {[lindex $key 0] eq $domain} {
      dict set groups [lindex $key 1] $members
    }
  }
  if {![dict size $groups]} {
    utl::error FLW 42 "no scan flops are clocked from $domain"
  }

  # Spare flops apart from the registers
  set spares {}
  set registers {}
  dict for {group members} $groups {
    set kept {}
    foreach flop $members {
      if {[string match spare*_flop [[lindex $flop 0] getName]]} {
        lappend spares [concat $flop [list $group]]
      } else {
        lappend kept $flop
        lappend registers $flop
      }
    }
    dict set groups $group $kept
  }

  # Groups west to east by their mean x, and each in bands of rows
  set keyed {}
  dict for {group members} $groups {
    if {![llength $members]} continue
    set sum 0
    foreach flop $members {
      set sum [expr {$sum + [lindex $flop 1]}]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $group]
  }

  # Each spare flop follows its nearest register
  # The spare flops of a tap form a group of their own. Ordered west to east among the
  # register groups, the top's spares were chained spine to south strip to north strip,
  # with hops of 93 and 185 um over the tiles, and one such net stopped the incremental
  # global route of repair_design (GRT-0183).
  set spares_after [dict create]
  foreach spare $spares {
    lassign $spare inst x y group
    set nearest ""
    foreach flop $registers {
      set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest [lindex $flop 0]
        set nearest_distance $distance
      }
    }
    dict lappend spares_after $nearest [list $inst $group]
  }

  set order {}
  set group_of [dict create]
  foreach item [lsort -integer -index 0 $keyed] {
    set group [lindex $item 1]
    foreach inst [scan_bands [dict get $groups $group] $band_height] {
      lappend order $inst
      dict set group_of $inst $group
      if {[dict exists $spares_after $inst]} {
        foreach spare [dict get $spares_after $inst] {
          lappend order [lindex $spare 0]
          dict set group_of [lindex $spare 0] [lindex $spare 1]
        }
      }
    }
  }
  if {[dict exists $spares_after ""]} {
    foreach spare [dict get $spares_after ""] {
      lappend order [lindex $spare 0]
      dict set group_of [lindex $spare 0] [lindex $spare 1]
    }
  }

  # Chain ends, found before any pin is moved
  set ends {}
  foreach chain $chains {
    lappend ends [list $chain [scan_head_net $scan_in_port\[$chain\]] [scan_out_gate $scan_out_port\[$chain\]]]
  }
  foreach inst $order {
    [$inst findITerm SI] disconnect
  }
  foreach end $ends {
    [[lindex $end 2] findITerm A] disconnect
  }

  # Chains in the order of their ports along the edge
  set total [llength $order]
  set first 0
  set index 0
  foreach end $ends {
    lassign $end chain net gate
    set length [expr {$total / [llength $chains] + ($index < $total % [llength $chains])}]
    incr index
    puts $report "chain $chain on $domain: $scan_in_port\[$chain\] to $scan_out_port\[$chain\], $length flops"
    # A chain never ends on a spare flop, which can stand anywhere in the level: the scan
    # output's budget counts on a last register in the top band of its group. In lane-14 a
    # spare flop 48 um from the pin edge ended a chain and missed it by 41.9 ps.
    set members [lrange $order $first [expr {$first + $length - 1}]]
    set tail {}
    while {[llength $members] > 1 && [string match spare*_flop [[lindex $members end] getName]]} {
      set tail [concat [list [lindex $members end]] $tail]
      set members [lrange $members 0 end-1]
    }
    set members [concat [lrange $members 0 end-1] $tail [lrange $members end end]]
    set previous ""
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $net
      }
      if {$previous ne "" && [dict get $group_of $previous] ne [dict get $group_of $inst]} {
        incr hops_between
      }
      set previous $inst
      lassign [$inst getLocation] x y
      puts $report [format "  %-60s %8.3f %8.3f" [$inst getName] [dbu_to_um $x] [dbu_to_um $y]]
    }
    incr first $length
    [$gate findITerm A] connect $net
  }
}
close $report

# Buffers left driving nothing
# They go through the resizer, which keeps a hierarchical netlist consistent: destroying
# them in the database left the top's module ports dangling and crashed repair_design.
# The spare buffers drive nothing too, and remove_buffers ignores their dont_touch. The
# parasitics are estimated again first, for the chains as they now stand (EST-0104).
estimate_parasitics -placement
set removed 0
for {set pass 0} {$pass < 10} {incr pass} {
  set names {}
  foreach inst [$block getInsts] {
    if {![scan_is_buffer $inst] || [$inst isDoNotTouch]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    lappend names [$inst getName]
  }
  if {![llength $names]} break
  remove_buffers {*}$names
  incr removed [llength $names]
}
utl::info FLW 43 "Stitched the chains again by clock sub-tree: $hops_between hops between sub-trees, $removed buffers left unloaded removed."
