# MEMORY CLOCK FEEDS
# Reads a final layout with its parasitics at one corner (scripts/analysis_load.tcl: ANALYSIS_DB, ANALYSIS_SPEF,
# ANALYSIS_CORNER, SIGNOFF_MODE) and holds every memory clock pin to the plan of the gated configuration
# (flow/memory_gates.tcl, with its settings MEMORY_*): each bank pin on its feed buffer and each two-port memory pin on
# a gate of its own hung on a tree net that clocks no flip-flop with its test enable on scan_en, MEMORY_CLOCK_PINS in
# all, and every gated pin within MEMORY_PIN_TOLERANCE of the bank pins' mean arrival. With BAD_GATE set, that gate is
# first moved onto the clock net of a flip-flop, as a gate left on the register tree would be, and the check must then
# fail. Prints PASS or FAIL lines and exits 1 on any failure.
source $::env(FLOW_DIR)/memory_gates.tcl
source [file dirname [info script]]/analysis_load.tcl
set block [ord::get_db_block]

if { [info exists ::env(BAD_GATE)] && $::env(BAD_GATE) != "" } {
  set gate [$block findInst $::env(BAD_GATE)]
  if { $gate == "NULL" } {
    puts "FAIL  no gate $::env(BAD_GATE) to move"
    exit 1
  }
  set tree [memory_tree_nets]
  set leaf ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set clock [$inst findITerm CLK]
    if { [$master isSequential] && ![string match ICG* [$master getName]] && $clock != "NULL"
         && [$clock getNet] != "NULL" && [dict exists $tree [$clock getNet]] } {
      set leaf [$clock getNet]
      break
    }
  }
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $leaf
  puts "moved [$gate getName] onto the clock net [$leaf getName] of a flip-flop"
}

set failures [concat [memory_feeds_check] [memory_feeds_timing stdout]]
foreach failure $failures {
  puts "FAIL  $failure"
}
if { [llength $failures] > 0 } {
  puts "check_memory_feeds: [llength $failures] failed"
  exit 1
}
puts "PASS  $::memory_pins_fed memory clock pins fed as planned, at corner $corner"
exit 0
