# ONE CORNER
# Each view is written in a session with only its own corner's libraries,
# because with several corners loaded the model takes the slow corner's
# clock-to-output at every corner.
set corner $::env(HANDOFF_CORNER)
switch $corner {
  slow { set libraries $::env(WC_NLDM_LIB_FILES) }
  fast { set libraries $::env(BC_NLDM_LIB_FILES) }
  typical { set libraries $::env(TC_NLDM_LIB_FILES) }
  default { utl::error FLW 1110 "Unknown corner $corner." }
}
foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# PARASITICS
# ASAP7 has one set of extraction rules, so every corner extracts the same
# values. The slow and fast files are still written apart, one a corner.
if { [info exists ::env(HANDOFF_SPEF_OUT)] } {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(HANDOFF_SPEF_OUT)
  read_spef $::env(HANDOFF_SPEF_OUT)
} else {
  read_spef $::env(HANDOFF_SPEF_IN)
}

# CONSTRAINTS
# The flow's constraints without set_driving_cell, since the model would
# otherwise count the slow buffer's delay into every arc. No mode is set,
# so scan_en is left free and the scan ports keep their arcs.
unset -nocomplain ::env(SIGNOFF_MODE) ::env(NEEDLEFISH_MODE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# VIEW
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name [[ord::get_db_block] getName] \
  $::env(HANDOFF_LIBERTY)
utl::info FLW 1111 [format "View %s: setup %.1f ps, hold %.1f ps with these constraints." $::env(HANDOFF_LIBRARY) $setup $hold]
