# Needlefish-PFE limits for functional ECO 2 on the compact derivative at 850 MHz, from the specification
# The compact derivative's limits and goals, for a metal-only change whose reset state keeps ECO 1's bound.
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
# Width 1.6 times height, as the block's; 16.7% less die area than its frozen 43,828.7 um2
[[goal]]
figure = "die_area_um2"
max = 36500.0
