# CLOCK WIRE ESTIMATE
# The tree is routed on M5 and above, so its wires are estimated with M5's
# values rather than the platform's clock figure, which is over twice as
# resistive and inflates insertion delay.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# Left on clk, the memories would get a tree of their own and be clocked well
# ahead of the registers beside them. Their clock pins come off clk here, and
# cts_repair.tcl hangs them on the register tree once it is built.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
if { $clock_port == "NULL" || [$clock_port getNet] == "NULL" } {
  utl::error FLW 1000 "Port clk is missing or drives nothing."
}
set clock_net [$clock_port getNet]

set ::memory_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
if { [llength $::memory_clock_pins] == 0 } {
  utl::error FLW 1001 "No memory clock pin on clk."
}
utl::info FLW 1002 "[llength $::memory_clock_pins] memory clock pins taken off clk for the tree."

# MEMORY CLOCK GATES
# Where the configuration gates the two-port memories' clocks, their gates
# come off clk too, for cts_repair.tcl to feed early (flow/memory_gates.tcl).
if { [info exists ::env(MEMORY_CLOCK_GATES)] && $::env(MEMORY_CLOCK_GATES) } {
  source $::env(FLOW_DIR)/memory_gates.tcl
  memory_gates_off_clk $clock_net
}
