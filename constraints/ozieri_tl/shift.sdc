# ---------------------------------------------------------------------------
# shift.sdc
# ozieri_tl scan shift mode, times in ps, loads in fF
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================

create_clock -name clk  -period 1000  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Each group gate opens for one core cycle in eight, in the reverse of chain
# order: u_port0 in core cycle 0, u_port1 in 1, u_port2 in 2, u_port3 in 3
# and the top in 4. Its output is a 125 MHz pulse train, one core period
# high, and the clock is created on the gate of that group.
create_generated_clock -name sclk_p0  -source [get_ports clk] -edges {1 2 17}  [get_pins u_tcc.u_gate_p0.u_icg/GCLK]
create_generated_clock -name sclk_p1  -source [get_ports clk] -edges {3 4 19}  [get_pins u_tcc.u_gate_p1.u_icg/GCLK]
create_generated_clock -name sclk_p2  -source [get_ports clk] -edges {5 6 21}  [get_pins u_tcc.u_gate_p2.u_icg/GCLK]
create_generated_clock -name sclk_p3  -source [get_ports clk] -edges {7 8 23}  [get_pins u_tcc.u_gate_p3.u_icg/GCLK]
create_generated_clock -name sclk_top -source [get_ports clk] -edges {9 10 25} [get_pins u_tcc.u_gate_top.u_icg/GCLK]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ===========================================================================
# Mode
# ===========================================================================

# Every functional clock gate is open, every scan flop takes its scan input
# and the APB clock mux passes the top group clock, so pclk stops there.
set_case_analysis 1 [get_ports test_mode]

# The controller register behind the scan_en_q net holds the scan enable of
# every group high through shift, as the partitions' own constraints hold
# their scan_en pin. The pin itself is timed into the controller below.
set_case_analysis 1 [get_pins -of_objects [get_nets scan_en_q] -filter "direction == output"]

# The clock network is traced past the mux select's constant, so the mux's
# pclk leg, which test_mode closes, is cut, or the APB registers would count
# pclk as theirs too.
set_disable_timing -from A1 -to Y [get_cells u_apb_clock_mux.u_ao22]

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
# Scan ports, against the groups at the chain ends
# ===========================================================================

source /opt/signoff/sdc.tcl
set top   [at_mean_arrival sclk_top]
set port0 [at_mean_arrival sclk_p0]
set core  [at_mean_arrival clk]

# Chains enter through the top segment and leave from u_port0. scan_phase
# leaves a controller register on the core clock.
set_input_delay  {*}$top   -max 2000 [get_ports scan_in*]
set_input_delay  {*}$top   -min 0    [get_ports scan_in*]
set_output_delay {*}$port0 -max 2000 [get_ports scan_out*]
set_output_delay {*}$port0 -min 0    [get_ports scan_out*]
set_output_delay {*}$core  -max 500  [get_ports scan_phase]
set_output_delay {*}$core  -min 0    [get_ports scan_phase]

# scan_en meets the controller's first register on the core clock behind a
# single gate, so the tester holds it for 100 ps after the edge to keep that
# register's hold check.
set_input_delay  {*}$core  -max 500  [get_ports scan_en]
set_input_delay  {*}$core  -min 100  [get_ports scan_en]

# ===========================================================================
# Functional interfaces, each on the group that it meets
# ===========================================================================

# ---- flit layer, under each partition -------------------------------------
foreach k {0 1 2 3} {
    set group [at_mean_arrival sclk_p$k]
    set_input_delay  {*}$group -max 400 [get_ports flit_p${k}_*]
    set_input_delay  {*}$group -min 0   [get_ports flit_p${k}_*]
    set_output_delay {*}$group -max 400 [get_ports fc_p${k}_*]
    set_output_delay {*}$group -min 0   [get_ports fc_p${k}_*]
}

# ---- ring stop and tag writes, on the top group ---------------------------
set_input_delay  {*}$top -max 550 [get_ports -filter "direction == input" fab_*]
set_input_delay  {*}$top -min 0   [get_ports -filter "direction == input" fab_*]
set_output_delay {*}$top -max 550 [get_ports -filter "direction == output" fab_*]
set_output_delay {*}$top -min 0   [get_ports -filter "direction == output" fab_*]
set_input_delay  {*}$top -max 450 [get_ports -filter "direction == input" tagw_*]
set_input_delay  {*}$top -min 0   [get_ports -filter "direction == input" tagw_*]
set_output_delay {*}$top -max 450 [get_ports tagw_ready]
set_output_delay {*}$top -min 0   [get_ports tagw_ready]

# ---- APB ------------------------------------------------------------------
set apb [at_mean_arrival pclk]
set_input_delay  {*}$apb -max 4000 [get_ports -filter "direction == input" apb_*]
set_input_delay  {*}$apb -min 0    [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb -max 4000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb -min 0    [get_ports -filter "direction == output" apb_*]

# ===========================================================================
# Asynchronous inputs and crossings
# ===========================================================================

# In test mode the resets bypass their synchronizers and reach the flops as
# data. The tester holds them high through the whole session and moves them
# only between patterns, so the pins get a bound of one shift period and no
# hold check.
set_max_delay 8000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The APB registers shift on the top group. The tester holds the APB pins
# through shift, so their paths to and from pclk get a bound of one APB
# period and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks {clk sclk_*}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {clk sclk_*}] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {clk sclk_*}]
set_false_path -hold -from [get_clocks {clk sclk_*}] -to [get_clocks pclk]
