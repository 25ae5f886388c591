# SCAN CHAINS BY LOCATION
# The scan flops are cut into vertical strips of equal count, one chain a
# strip, from west to east. Each chain climbs the west half of its strip and
# comes down the east half, so that it starts and ends at the south edge,
# where its scan_in and scan_out pins are. SDFH has only QN, so each chain
# inverts at every flop; shift patterns allow for it.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set count [llength $flops]
if { $count < $chains } {
  utl::error FLW 960 "Only $count scan flops for $chains chains."
}
set flops [lsort -integer -index 1 $flops]

# PORT ENDS
# The RTL ties every scan_out low. Each tie cell goes, and the port is moved
# onto the QN net of the last flop of its chain.
proc port_net { name } {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if { $port == "NULL" } {
    utl::error FLW 961 "Port $name is missing."
  }
  set net [$port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc free_output { name } {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isOutputSignal] } {
      utl::error FLW 962 "Port $name also feeds [$inst getName]; it is not a tied scan output."
    }
    if { ![string match TIELO* [[$inst getMaster] getName]] } {
      utl::error FLW 963 "Port $name is driven by [$inst getName], not by a tie cell."
    }
    odb::dbInst_destroy $inst
  }
  $port disconnect
  odb::dbNet_destroy $net
  return $port
}

# STITCH
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain flops first last"
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set climb [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set descent [lsort -integer -decreasing -index 2 [lrange $strip $half end]]

  set previous [port_net "scan_in\[$chain\]"]
  foreach entry [concat $climb $descent] {
    set flop [lindex $entry 0]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  [free_output "scan_out\[$chain\]"] connect $previous

  puts $report [format "%d %d %s %s" $chain [llength $strip] \
    [[lindex $climb 0 0] getName] [[lindex $descent end 0] getName]]
}
close $report

utl::info FLW 964 "Scan: $count flops in $chains chains."
