# CORNER LIBRARIES
# One corner a session, all three Vt flavours, as sign-off loads them. The
# memories have typical views only, which every corner shares.
set corner $::env(ANALYSIS_CORNER)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                  OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                  SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $library_dir/asap7sc7p5t_$name
  }
}
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeregfile_128x64.lib

# LAYOUT AND PARASITICS
# With ANALYSIS_SPEF empty, the wires of a placed or tree-built database are
# estimated from the placement.
foreach name {ANALYSIS_DB ANALYSIS_SPEF} {
  if { ($name eq "ANALYSIS_DB" || $::env($name) ne "") && ![file exists $::env($name)] } {
    puts "FAIL  layout: $name $::env($name) not found"
    exit 1
  }
}
read_db $::env(ANALYSIS_DB)
if { $::env(ANALYSIS_SPEF) ne "" } {
  read_spef $::env(ANALYSIS_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# CONSTRAINTS
# The mode comes from SIGNOFF_MODE. The constraints carry the derates.
set ::clock_tree_built 1
read_sdc $::env(NEEDLEFISH_SDC)
set_propagated_clock [all_clocks]

set memories [get_cells -hierarchical * -filter "is_memory"]
if { [llength $memories] == 0 } {
  puts "FAIL  layout: no memory found"
  exit 1
}
