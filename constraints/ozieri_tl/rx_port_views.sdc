# ---------------------------------------------------------------------------
# rx_port_views.sdc
# rx_port clock for its abstract timing views
# ---------------------------------------------------------------------------

# The views carry no driving cell, load, derate or uncertainty. Each of them
# is applied once, by the top's own constraints, to the arcs of the view.
create_clock -name clk -period 1000 [get_ports clk]
