# ---------------------------------------------------------------------------
# handoff_views.sdc
# ozieri_tl clocks for its timing models, times in ps
# ---------------------------------------------------------------------------

# The models carry no driving cell, load, derate or uncertainty. The I/O
# die applies each of them once, to the arcs of the model.
create_clock -name clk  -period 1000  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# ---- functional mode ------------------------------------------------------
# As in the functional constraints: scan off, every group gate open, and the
# APB clock mux's top group leg cut.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_pins -of_objects [get_nets scan_en_q] -filter "direction == output"]
set_disable_timing -from B1 -to Y [get_cells u_apb_clock_mux.u_ao22]
