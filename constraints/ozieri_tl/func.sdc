# ---------------------------------------------------------------------------
# func.sdc
# ozieri_tl functional mode, times in ps, loads in fF
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================

create_clock -name clk  -period 1000  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ===========================================================================
# Mode
# ===========================================================================

# Every group gate is open, scan is off and the APB clock mux passes pclk,
# so the top group leg of the mux carries no clock.
set_case_analysis 0 [get_ports test_mode]

# scan_en is low too, as the partitions' own constraints hold theirs. The
# pin reaches only the controller's first register, which test_mode holds
# low already. The flow's repairs free it and then set it back to this
# value (repair_free_ports in flow/ozieri_tl/setup.tcl); with no value here
# the ECO stage stopped at its first step (STA-0451, top run 45).
set_case_analysis 0 [get_ports scan_en]

# The controller register behind the scan_en_q net samples scan_en gated by
# test_mode, which is held low here, and resets low, so it holds the scan
# enable of every group low, as the partitions' own constraints hold their
# scan_en pin. The views' scan_en arcs serve shift and capture only.
set_case_analysis 0 [get_pins -of_objects [get_nets scan_en_q] -filter "direction == output"]

# The clock network is traced past the mux select's constant, so the mux's
# top group leg, which test_mode closes, is cut, or the APB registers would
# count the core clock as theirs too.
set_disable_timing -from B1 -to Y [get_cells u_apb_clock_mux.u_ao22]

# ===========================================================================
# Variation
# ===========================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The tag banks have only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ===========================================================================
# Drivers and loads
# ===========================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4  [all_outputs]
set_load 15 [get_ports -filter "direction == output" fab_*]

# ===========================================================================
# Core clock interfaces, against the mean clock arrival
# ===========================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ---- flit layer, south edge -----------------------------------------------
set_input_delay  {*}$core -max 400 [get_ports flit_p*]
set_input_delay  {*}$core -min 0   [get_ports flit_p*]
set_output_delay {*}$core -max 400 [get_ports fc_p*]
set_output_delay {*}$core -min 0   [get_ports fc_p*]

# ---- ring stop, north edge ------------------------------------------------
set_input_delay  {*}$core -max 550 [get_ports -filter "direction == input" fab_*]
set_input_delay  {*}$core -min 0   [get_ports -filter "direction == input" fab_*]
set_output_delay {*}$core -max 550 [get_ports -filter "direction == output" fab_*]
set_output_delay {*}$core -min 0   [get_ports -filter "direction == output" fab_*]

# ---- tag writes, west edge ------------------------------------------------
set_input_delay  {*}$core -max 450 [get_ports -filter "direction == input" tagw_*]
set_input_delay  {*}$core -min 0   [get_ports -filter "direction == input" tagw_*]
set_output_delay {*}$core -max 450 [get_ports tagw_ready]
set_output_delay {*}$core -min 0   [get_ports tagw_ready]

# ---- scan ports -----------------------------------------------------------
# Outside shift the scan inputs reach only scan data pins and the chain
# ends, and scan_phase stays low, so each takes half a core period.
set_input_delay  {*}$core -max 500 [get_ports scan_in*]
set_input_delay  {*}$core -min 0   [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports {scan_out* scan_phase}]
set_output_delay {*}$core -min 0   [get_ports {scan_out* scan_phase}]

# ===========================================================================
# APB clock interface, west edge
# ===========================================================================

set apb [at_mean_arrival pclk]
set_input_delay  {*}$apb -max 4000 [get_ports -filter "direction == input" apb_*]
set_input_delay  {*}$apb -min 0    [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb -max 4000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb -min 0    [get_ports -filter "direction == output" apb_*]

# ===========================================================================
# Asynchronous inputs and crossings
# ===========================================================================

# Both resets assert asynchronously and release through a two-flop
# synchronizer in their own domain, so the pins get a bound of one core
# period to the synchronizers' reset pins and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Configuration and status cross between pclk and the core clock by a
# toggle handshake through two-flop synchronizers, and the data stands
# still from before the toggle until the acknowledge returns. A bound of one
# core period lets the data settle before the synchronized toggle is seen,
# two core cycles at the earliest.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
