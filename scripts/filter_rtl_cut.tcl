yosys -import

# BLACK BOXES
# The macros and the clock gate cell come from their libraries as boxes without logic.
foreach lib $::env(FILTER_CUT_LIBS) {
  read_liberty -lib $lib
}

# RTL
# Without --no-implicit-memories the frontend turns unpacked register arrays into memories.
read_slang --no-implicit-memories --top page_filter {*}$::env(FILTER_CUT_RTL)
hierarchy -check -top page_filter
yosys proc
flatten

# CUT
# The output ports are dropped first. Each aliases a register, and expose would otherwise name the
# register's Q input after the port.
delete -output page_filter/o:*
dffunmap
expose -evert-dff t:\$dff
expose -evert t:ICGx1_ASAP7_75t_L t:fakeregfile_128x64
opt_clean
select -assert-none t:*dff* t:*DFF* t:*latch* t:*LATCH* t:\$sr t:\$_SR_* t:\$mem*
select -assert-none t:* t:\$* %d
yosys rename page_filter page_filter_cut
write_verilog -noattr $::env(FILTER_CUT_OUTPUT)

# GOLDEN
# The checker reads word cells, not expressions, and one flat module.
read_verilog $::env(FILTER_CUT_WRAPPER)
hierarchy -check -top filter_hit_rtl
flatten
opt_clean
select -assert-none t:* t:\$* %d
write_verilog -noattr -noexpr $::env(FILTER_GOLDEN_OUTPUT)
