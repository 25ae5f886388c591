# LIBRARIES
# Standard cells come first, since the first library sets the units (ps, fF);
# the macro views follow.
read_liberty {*}$env(SYNTH_LIBS)
read_lef {*}$env(SYNTH_LEFS)
set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_thread_count $env(TOOL_THREADS)

# DESIGN
read_rtl -top $env(SYNTH_TOP) {*}$env(SYNTH_FILES)

# REGISTERS
# Every register of the RTL keeps its own flop, in its own polarity, so that
# equivalence and the four-state checks pair registers by name, and the scan
# chains see the register count of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
# The constraints source the sign-off helper, whose folder must be opened to
# the reader explicitly.
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# Clock gates are instantiated in the clock_gate wrapper; one whose enable is
# constant would otherwise be removed.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# BUILD
file mkdir $env(SYNTH_REPORTS)
synthesize -stages $env(SYNTH_STAGES)

# RESULTS
report_results > $env(SYNTH_REPORTS)/synth_results.txt
report_cell_usage > $env(SYNTH_REPORTS)/synth_cells.txt
report_estimate > $env(SYNTH_REPORTS)/synth_estimate.txt
write_netlist $env(SYNTH_OUT)
