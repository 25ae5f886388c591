# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate, so it must arrive through a
# buffer tree. The walk goes from the port through buffers and inverters
# only (by their Liberty function, since repair also uses clock inverters);
# every SE pin must be reached that way, and no net of the tree may drive
# more than SCAN_ENABLE_MAX_FANOUT loads.
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
if { $port == "NULL" || [$port getNet] == "NULL" } {
  utl::error FLW 1020 "Port scan_en is missing or drives nothing."
}
set limit $::env(SCAN_ENABLE_MAX_FANOUT)

set pending [list [list [$port getNet] 0]]
set seen [dict create]
set reached 0
set depth 0
set widest 0
set crowded {}
while { [llength $pending] > 0 } {
  set pending [lassign $pending entry]
  lassign $entry net level
  set depth [expr {max($depth, $level)}]
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set cell [sta::db_to_sta_inst $inst]
    if { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [list [$output getNet] [expr {$level + 1}]]
        }
      }
    } elseif { [[$iterm getMTerm] getName] == "SE" } {
      incr reached
      dict set seen [$inst getName] 1
    }
  }
  set widest [expr {max($widest, $loads)}]
  if { $loads > $limit } {
    lappend crowded "[$net getName] ($loads)"
  }
}

set enables 0
set strays {}
# Spare flops (named with SPARE_PREFIX, where the configuration has spares)
# have their enable tied and stay out of the count.
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : ""}]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SE]
  if { $enable == "NULL" || ($spare_prefix != "" && [string first $spare_prefix [$inst getName]] == 0) } {
    continue
  }
  incr enables
  if { ![dict exists $seen [$inst getName]] && [llength $strays] < 5 } {
    set driver "nothing"
    if { [$enable getNet] != "NULL" } {
      foreach iterm [[$enable getNet] getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
        }
      }
    }
    lappend strays "[$inst getName] from $driver"
  }
}

set report [open $::env(REPORTS_DIR)/scan_enable_tree.txt w]
puts $report "se_pins $enables"
puts $report "reached $reached"
puts $report "levels $depth"
puts $report "widest_net_loads $widest"
close $report

if { $reached != $enables } {
  utl::error FLW 1021 "scan_en reaches $reached of $enables SE pins through its buffer tree; others: [join $strays {, }]"
}
if { [llength $crowded] > 0 } {
  utl::error FLW 1022 "scan_en tree nets over $limit loads: [lrange $crowded 0 4]"
}
utl::info FLW 1023 "scan_en tree: $reached SE pins, $depth levels, at most $widest loads a net."
