# Scan flops in place of plain ones
# ASAP7 scan flops have only QN, like the DFFHQN that synthesis maps to, so the
# swap keeps each register's polarity and name. SI stays open until the chains
# are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [$block findNet $scan_enable]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} continue
  set scan_master [$db findMaster SDFH$drive$suffix]
  if {$scan_master eq "NULL"} {
    utl::error FLW 2 "No scan flop for $master_name."
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}
utl::info FLW 3 "Swapped $swapped flops for scan flops."
