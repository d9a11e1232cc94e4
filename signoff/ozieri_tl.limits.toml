# ozieri_tl: top level with four rx_port partitions
kind = "block"
kit = "asap7"
cells = 30000                  # twice the top's own planned 15,000: a ceiling, not a target

[limits]
ir_drop_pct = 1.9              # this level's share of 3% at 1.25x workload power (2.4% at 1x, partition 0.5%)

[power]
corner = "SS"                  # targets are at SS, 0.63 V, 100 C

[routing]
top_layer = "M7"               # top signals up to M7; M8 and M9 carry power only

# Clocks: shift groups first, so that clk's entry does not bind them
[[timing.clock]]
name = "sclk*"
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "shift", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface, against the mean clock arrival
[[timing.port]]
name = ["flit_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.400]        # flit layer abuts

[[timing.port]]
name = ["fc_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.400]       # credit returns to the abutting flit layer

[[timing.port]]
name = ["fab_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.550]        # the ring stop is farther
output_ns = [0.0, 0.550]
load_ff = 15.0

[[timing.port]]
name = ["tagw_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads at every port in every mode
[[timing.port]]
name = ["*"]
modes = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_port_rate_pct"     # two ports at full rate: each sustains one flit every four cycles
min = 99

[[goal]]
figure = "bench_drain_pct"         # four ports offered: the fabric drains two ports at full rate
min = 100

[[goal]]
figure = "bench_idle_latency_cycles"   # last flit beat at the top input to header at the fabric output
max = 16

# Outline at RTL freeze: four partitions of 217.7 x 260.8 um (54% utilization) in a row
# with channels of at most 12 um, plus the port buffer row, the north strip and the margins
# of the frozen floorplan (102.3 um of height, 2.6 um of width).
[[goal]]
figure = "die_area_um2"
max = 330300
