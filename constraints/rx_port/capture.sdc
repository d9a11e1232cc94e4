# ---------------------------------------------------------------------------
# capture.sdc
# rx_port launch-off-capture mode, times in ps, loads in fF
# ---------------------------------------------------------------------------

# ===========================================================================
# Clock
# ===========================================================================

create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ===========================================================================
# Mode
# ===========================================================================

# Capture: every clock gate is open, scan_en has settled low.
set_case_analysis 1 [get_ports test_mode]

# ===========================================================================
# Variation
# ===========================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The memories have only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]

# ===========================================================================
# Drivers and loads
# ===========================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ===========================================================================
# Interfaces, against the mean clock arrival
# ===========================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ---- flit layer -----------------------------------------------------------
set_input_delay  {*}$outside -max 510 [get_ports {flit_valid flit_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {flit_valid flit_data[*]}]
set_output_delay {*}$outside -max 510 [get_ports fc_*]
set_output_delay {*}$outside -min 0   [get_ports fc_*]

# ---- dispatch to the fabric arbiter ---------------------------------------
set_output_delay {*}$outside -max 750 [get_ports {disp_valid disp_sop disp_eop disp_class[*] disp_hdr[*] disp_data[*] disp_dw_len[*] disp_need_*}]
set_output_delay {*}$outside -min 0   [get_ports {disp_valid disp_sop disp_eop disp_class[*] disp_hdr[*] disp_data[*] disp_dw_len[*] disp_need_*}]
set_input_delay  {*}$outside -max 480 [get_ports disp_ready]
set_input_delay  {*}$outside -min 0   [get_ports disp_ready]
set_input_delay  {*}$outside -max 480 [get_ports {disp_crd_p disp_crd_np disp_crd_cpl}]
set_input_delay  {*}$outside -min 0   [get_ports {disp_crd_p disp_crd_np disp_crd_cpl}]

# ---- configuration and status ---------------------------------------------
set_input_delay  {*}$outside -max 480 [get_ports {cfg_enable cfg_hdr_cap[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {cfg_enable cfg_hdr_cap[*]}]
set_output_delay {*}$outside -max 600 [get_ports sts_*]
set_output_delay {*}$outside -min 0   [get_ports sts_*]

# ---- reset and scan -------------------------------------------------------
set_input_delay  {*}$outside -max 480 [get_ports {rst_n scan_en}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n scan_en}]
set_input_delay  {*}$outside -max 700 [get_ports scan_in[*]]
set_input_delay  {*}$outside -min 0   [get_ports scan_in[*]]
set_output_delay {*}$outside -max 600 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0   [get_ports scan_out[*]]

# scan_en comes from the test clock controller's register, which holds every
# group gate closed for eight core cycles after scan_en falls, before the
# launch pulse. A testbench assertion in the controller checks that interval.
set_multicycle_path 8 -setup -from [get_ports scan_en]
set_multicycle_path 7 -hold  -from [get_ports scan_en]
