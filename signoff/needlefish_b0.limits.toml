# Needlefish-PFE limits for the B0 revision of the 850 MHz block, from the specification
# The block's limits and goals, with both functional ECOs' function, rebuilt in the frozen outline for area and power.
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000 cells after scan

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"                # M8 and M9 carry the chip grid

# CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1765              # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# PORTS
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.47]          # the media scheduler is adjacent
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.59]          # the CXL front end is across the die
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_event_rate_port0"
min = 0.9

[[goal]]
figure = "bench_event_rate_port1"
min = 0.9

[[goal]]
figure = "bench_lookup_cycles_max"
max = 6

# WALKER WAIT
# Functional ECO 1's bound, printed by the bench's sustained traffic to one bank
[[goal]]
figure = "bench_walker_wait_max"
max = 8

# OUTLINE
# Frozen at RTL freeze: die 263.52 x 166.32 um (core 259.2 x 162.0 um at 50.4% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 43828.7

# HOLD MARGIN
# FF hold of at least 10 ps in both modes, as the released ECO layouts and the derivative keep
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# AREA AND POWER RECOVERY
# Against the released 850 MHz layout of functional ECO 1 (run 017): 10,015.2 um2 of cells, 111.6 mW in the workload,
# of which about 19.3 mW in standard cells. Cell area 3.1% lower with spare cells included, total power 5% lower with
# every memory carried at no less than its estimate, and standard-cell power 5% lower.
[[goal]]
figure = "cell_area_um2"
max = 9700.0

[[goal]]
figure = "power_mw"
max = 106.0

[[goal]]
figure = "standard_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 18.3
