# ---------------------------------------------------------------------------
# capture.sdc
# ozieri_tl launch-off-capture mode, times in ps, loads in fF
# ---------------------------------------------------------------------------

# ===========================================================================
# Clocks
# ===========================================================================

# The launch and capture pulses are two consecutive core clock edges at
# every group gate, so the groups keep the core clock.
create_clock -name clk  -period 1000  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# ===========================================================================
# Mode
# ===========================================================================

# Every functional clock gate is open, the scan flops take functional data
# and the APB clock mux passes the top group clock, so pclk stops there.
set_case_analysis 1 [get_ports test_mode]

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

# The tester moves scan_en between the pulses, and the controller's first
# register samples it on the core clock behind a single gate, so the tester
# holds it for 100 ps after the edge to keep that register's hold check.
set_input_delay  {*}$core -max 500 [get_ports scan_en]
set_input_delay  {*}$core -min 100 [get_ports scan_en]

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

# In test mode the resets bypass their synchronizers and reach the flops as
# data. The tester holds them high through the whole session and moves them
# only between patterns, at least one shift period ahead of a pulse, so the
# pins get a bound of one shift period and no hold check.
set_max_delay 8000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# The APB registers capture on the top group. The tester holds the APB pins
# through the launch and capture pulses, so their paths to and from pclk get
# a bound of one APB period and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# ===========================================================================
# Scan enable
# ===========================================================================

# scan_en reaches every group from the controller register scan_en_q.
# After each edge of scan_en_q every group gate stays closed for 8 core
# cycles before the next pulse, which the controller's settle assertions
# check, so paths from that register into the groups, partitions and tag
# banks included, have 8 cycles. The flops on the ungated clock (the
# controller, its outputs scan_en_q and scan_phase, and the core reset
# synchronizer) see scan_en_q every cycle and keep the single-cycle check.
set ungated {u_tcc.* u_core_reset.* scan_en_q* scan_phase*}
set group_endpoints [concat [get_cells -filter "ref_name == rx_port"] [get_cells -filter "ref_name == fakeram_256x64"]]
foreach cell [all_registers] {
    set on_group 1
    foreach pattern $ungated {
        if {[string match $pattern [get_full_name $cell]]} { set on_group 0 }
    }
    if {$on_group} { lappend group_endpoints $cell }
}
set_multicycle_path 8 -setup -from [get_cells scan_en_q*] -to $group_endpoints
set_multicycle_path 7 -hold  -from [get_cells scan_en_q*] -to $group_endpoints
