# Times in ps, loads in fF (ASAP7 libraries).
# The mode comes from SIGNOFF_MODE (func or shift). Without it the flow mode applies: functional timing with scan_en
# left free, so that placement and repair also see the scan shift paths.

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(NEEDLEFISH_MODE)]} {
    set mode $::env(NEEDLEFISH_MODE)
} else {
    set mode flow
}

# CLOCK
# The functional period (ps) is the grade's: 1176 for the 850 MHz part, 1000 for the 1 GHz grade.
if {$mode eq "shift"} {
    set period 10000
} elseif {[info exists ::env(CLOCK_PERIOD_PS)]} {
    set period $::env(CLOCK_PERIOD_PS)
} else {
    error "CLOCK_PERIOD_PS is not set"
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Functional mode holds the scan enable low and shift mode holds it high, as the test controller does.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# DERATES
# 5% on-chip variation on every cell and net. The memory macros have typical views only, so they take 10%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 5000 $data_inputs
    set_input_delay {*}$outside -min 0 $data_inputs
    set_output_delay {*}$outside -max 5000 [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]
} else {
    # Event ports, configuration, reset and test pins: the CXL front end is across the die
    set west_inputs [delete_from_list $data_inputs [get_ports req_ready]]
    set_input_delay {*}$outside -max 590 $west_inputs
    set_input_delay {*}$outside -min 0 $west_inputs
    set_output_delay {*}$outside -max 590 [get_ports {ev0_ready ev1_ready scan_out[*]}]
    set_output_delay {*}$outside -min 0 [get_ports {ev0_ready ev1_ready scan_out[*]}]

    # Request port: the media scheduler is adjacent
    set_input_delay {*}$outside -max 470 [get_ports req_ready]
    set_input_delay {*}$outside -min 0 [get_ports req_ready]
    set_output_delay {*}$outside -max 470 [get_ports {req_valid req_data[*]}]
    set_output_delay {*}$outside -min 0 [get_ports {req_valid req_data[*]}]
}

# Flow mode only: scan_en is held in the functional mode and has 5 ns in shift, so the functional 590 ps would make its
# buffer tree a false critical path at the clock gates. The flow times it from the clock edge instead, and the fanout
# limit makes repair build the tree that timing no longer asks for (64 loads a net, as the flow's tree check holds).
if {$mode eq "flow"} {
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
    set_max_fanout 64 [current_design]
}
