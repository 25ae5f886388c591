# SETTINGS
# The limit comes from the flow configuration (FLOW_CONFIG); the netlist is
# NETLIST_FILE, linked against the kit's views from PLATFORM_DIR.
source [file join [file dirname [info script]] flow_settings.tcl]
set settings [flow_settings $::env(FLOW_CONFIG)]
if { ![dict exists $settings SLVT_MAX_SHARE] } {
  puts "FAIL  settings/SLVT_MAX_SHARE: missing from the flow configuration"
  exit 1
}
set limit [dict get $settings SLVT_MAX_SHARE]

# NETLIST
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_128x64.lef] {
  read_lef $lef
}
if { [catch {read_verilog $::env(NETLIST_FILE); link_design needlefish} message] } {
  puts "FAIL  netlist: $message"
  exit 1
}

# VT MIX
# Standard cells only: memories, taps and fill are left out.
set counts [dict create L 0 SL 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  if { [regexp {_ASAP7_75t_(L|SL)$} [$master getName] -> flavour] } {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts other]}]
if { $cells == 0 } {
  puts "FAIL  vt/cells: the netlist has no standard cell"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set failures [expr {$share > $limit || [dict get $counts other] > 0}]
puts [format "%s  vt/slvt: %d of %d cells SLVT (%.1f%%, at most %s%%), %d LVT, %d of another flavour" \
  [expr {$failures ? "FAIL" : "pass"}] [dict get $counts SL] $cells $share $limit [dict get $counts L] [dict get $counts other]]

puts "check_vt: $failures failed"
exit $failures
