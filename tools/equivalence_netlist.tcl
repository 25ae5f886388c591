read_db $::env(DB_FILE)

# Tap cells have no function and no Liberty view.
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)

# FUNCTIONAL COPY
# The scan outputs are driven by the chains in the layout but tied low in the
# RTL, so the copy for the check leaves them out, as the reference does.
set block [ord::get_db_block]
set removed 0
foreach port [$block getBTerms] {
  if {[string match $::env(SCAN_OUTPUTS) [$port getName]]} {
    $port disconnect
    odb::dbBTerm_destroy $port
    incr removed
  }
}
if {$removed == 0} {
  utl::error FLW 1210 "No port matches $::env(SCAN_OUTPUTS)."
}
write_verilog -remove_cells {TAPCELL*} $::env(FUNCTIONAL_NETLIST)
