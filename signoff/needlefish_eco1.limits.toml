# Needlefish-PFE limits for functional ECO 1 on the 850 MHz part, from the specification
# The ECO keeps the block's limits, goals and frozen outline. Its own targets stand in its configuration.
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

# OUTLINE
# Frozen at RTL freeze: die 263.52 x 166.32 um (core 259.2 x 162.0 um at 50.4% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 43828.7
