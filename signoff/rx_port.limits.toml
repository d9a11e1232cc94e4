# rx_port: one x8 receive port, hardened and placed four times in ozieri_tl
kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000: a ceiling, not a target

[limits]
ir_drop_pct = 0.5              # this level's share of 3% at 1.25x workload power (2.4% at 1x, top 1.9%)

[power]
corner = "SS"                  # targets are at SS, 0.63 V, 100 C

[routing]
top_layer = "M6"               # partition signals on M1 to M6
top_supply_layer = "M6"        # M7 and above belong to the top

# Shift clock on port clk, 125 MHz; listed first so that clk's entry does not bind it
[[timing.clock]]
name = "sclk*"
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]
