# SCAN SWAP
# Every DFFHQN flop becomes the SDFH flop of the same drive and Vt. The two
# masters have different pins, so each flop is rebuilt under its own name
# with the same D, CLK and QN nets. SE goes to scan_en; SI loops back to the
# flop's own QN until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" || [$scan_enable_port getNet] == "NULL" } {
  utl::error FLW 910 "Port scan_en is missing or drives nothing."
}
set scan_enable [$scan_enable_port getNet]

set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

set swapped 0
foreach flop $flops {
  set name [$flop getName]
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    utl::error FLW 911 "No SDFHx${drive} cell for $name."
  }

  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  if { [dict get $nets D] == "NULL" || [dict get $nets CLK] == "NULL" } {
    utl::error FLW 912 "Flop $name has no D or CLK net."
  }

  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $scan_master $name]

  # A flop that nothing reads has no QN net; it still needs one for the chain.
  if { [dict get $nets QN] == "NULL" } {
    dict set nets QN [odb::dbNet_create $block "${name}_scan_qn"]
  }
  foreach pin {D CLK QN} {
    [$scan_flop findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

utl::info FLW 913 "Scan swap: $swapped flops now SDFH."
