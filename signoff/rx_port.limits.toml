# rx_port: one x8 receive port, hardened and placed four times in ozieri_tl
kind = "block"
kit = "asap7"
cells = 130000                 # planned size corrected at RTL freeze: 126,222 cells in synthesis of the frozen RTL,
                               # set by the stored-TLP records and header staging in flops (26,000 was the first estimate)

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

# Outline at RTL freeze: 54% utilization in a rectangle 1.2 times as tall as wide.
# Frozen RTL, routed: 30,100 um2 of cells, taps and macros -> core 215.5 x 258.6 um,
# die 217.7 x 260.8 um with the 1.1 um margin on each side.
[[goal]]
figure = "die_area_um2"
max = 56800
