# ---------------------------------------------------------------------------
# setup.tcl
# rx_port settings by flow stage
# ---------------------------------------------------------------------------

# ---- design ---------------------------------------------------------------
set design_name      rx_port
set design_json      designs/rx_port.json
set macro_cells      {fakeregfile_128x64 fakeram7_64x256}
set thread_count     4

# ---- synthesis ------------------------------------------------------------
# The first flavour gives the flops.
set vt_list          {LVT RVT SLVT}
set synth_period_ps  1000
set hardened_blocks  {}
set block_lefs       {}
set block_views      {}
set block_memories   {}

# ---- floorplan ------------------------------------------------------------
set target_utilization 0.54
set aspect_ratio       1.2
# Clock tree, hold and repair buffers are expected to add this share to the
# synthesized cell area, so the outline is sized for the routed design.
# Run 25 (window depth 16) planned 12% and ended routed at 54.56%.
set cell_growth        0.12
set core_margin        1.08
set macro_halo         2.0
set tap_distance       25

# ---- clock tree -----------------------------------------------------------
set clock_flavour    SLVT

# ---- routing layers -------------------------------------------------------
set signal_layers    {M2 M6}
set clock_layers     {M4 M6}
set pin_layer_ns     M5
set pin_layer_ew     M4
set south_ports      {flit_* fc_*}
# Buffer at every switching port, placed at its pin
set port_buffer      BUFx2_ASAP7_75t_R

# ---- power grid -----------------------------------------------------------
set supply_pin_layer M6
#                    layer  width  spacing  pitch  offset
set pdn_straps {
                     M5     0.120  0.072    5.400  0.300
                     M6     0.288  0.096    5.400  0.513
}
set pdn_connects     {M2 M5  M5 M6}
# The data banks draw their current through M5 straps of their own at four
# times the core pitch (run 21: 0.72% at the lane 3 low bank, against 0.5%).
# The header macros keep the core pitch, since the north pins' M5 wires
# pass over them.
#                    cell                  layer  width  spacing  pitch  offset
set macro_straps {
                     fakeregfile_128x64    M5     0.120  0.072    1.350  0.300
}

# ---- scan -----------------------------------------------------------------
set scan_chains      16
set scan_flop_map    {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# ---- placement ------------------------------------------------------------
# Global placement spreads the cells to this density. Near the mean density
# of the free rows (about 0.45 after placement), the cells fill the outline
# and do not gather in the centre, as they did at 0.62 (run 24).
set place_density    0.50
set flow_sdc         constraints/rx_port/func.sdc
set flow_budget_sdc  constraints/rx_port/budget.sdc

# ---- routing --------------------------------------------------------------
# The detailed router runs on more threads than the other stages.
set route_threads    8
# The route stage finds the pin access points itself after the repair, so
# the 30 minutes of pin access ahead of global routing are saved.
set pin_access_before_route 0
# The detailed router's memory hardly depends on its threads (run 20), so
# it takes as many as pin access.
set detailed_route_threads 8
# Detailed routing passes. Run 21 stopped after two (34 and 43 minutes)
# with 11,474 violations.
set detailed_route_passes 4
# Timing repair after the tree and after global routing. After the tree,
# setup is repaired on the worst path only and hold in full; after global
# routing, setup on the share of failing endpoints below. Hold is not
# repaired after global routing: with global-route parasitics every hold
# buffer reroutes its nets, and run 18's hold repair there had not ended
# after two hours. What hold the tree stage's repair leaves is mended by
# ECO on the routed database.
set tree_repair      {setup hold}
set route_repair     {setup}
# Setup repair after global routing covers this share of the failing
# endpoints.
set setup_repair_tns 5
# Scan controls left free in repair, so that shift paths get hold repair
set repair_free_ports {test_mode scan_en}
set hold_margin      10
# Hold buffers may add at most this share of the instances.
set hold_buffer_percent 20
# Endpoints that hold repair leaves under its margin get delay cells
# (flow/hold.tcl) up to this slack (ps). Run 21's port registers lost 15 ps
# of hold slack at FF from the tree stage (-38.3 ps at pin_rst_n_q) to the
# routed database (-53.5 ps).
set tree_hold_target 25
# Memory inputs are held to a target of their own, since routing took up
# to 26 ps of hold from the data banks' wdata_in (run 22: -16.4 ps at FF).
set macro_hold_target 40
# Hold repair may also take the kit's delay cells, which every other step
# bars with the other xp cells (HB4xp67: 35 ps at FF in 1.4 sites).
set hold_cells       {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Slew margin (%) of the electrical repair after global routing
set route_slew_margin 20
#                    layer  share of tracks kept free
set route_adjustments {
                     M2     0.50
                     M3     0.30
                     M4     0.20
                     M5     0.20
                     M6     0.20
}

# ---- routing ECO ----------------------------------------------------------
# The ECO on the routed database works with extracted parasitics at both
# corners. Its steps are setup repair by cell changes, hold repair, and
# delay cells at the endpoints that hold repair leaves. Setup repair makes
# no pin swaps, since a swap changes nets whose extracted parasitics are
# then lost.
# Run 25's router took its first pass in 25 minutes, against about 40 in
# run 22, so the ECO and its own detailed routing fit after the route stage.
set eco_repair       {setup hold delay}
set eco_setup_moves  "vt_swap,sizeup"
# At 10 ps, run 26's hold repair took 1,332 buffers for 1,283 endpoints,
# and the router stopped three times on flop pins beside them (DRT-1231).
# 6 ps still covers the 4 to 6 ps by which hold inside a block reads worse
# in flat timing.
set eco_hold_margin  6
# ECO hold buffers may add at most this share of the instances.
set eco_hold_buffer_percent 5
# The kit's delay cells (HB1xp67 to HB4xp67) fall under the xp cells that
# every stage bars, so the slowest buffer left serves as the delay cell. It
# adds about 17 ps at FF and 31 ps at SS. An endpoint gets at most
# delay_cells_max of them, each only where the setup slack through its
# pin stays above delay_setup_margin (ps).
set delay_cell       BUFx2_ASAP7_75t_R
set delay_cells_max  6
set delay_setup_margin 50
# Detailed routing runs again after DRT-1231, at most this many times.
set eco_route_attempts 3

# ---- reports --------------------------------------------------------------
#                    loop               from                             to
set named_paths {
                     window_pick        u_order_window.u_entries.*       u_order_window.u_entries.*
                     pool_check         u_credit_pool.*                  u_credit_pool.*
                     bank_read          u_data_store.*.u_macro           {disp_data* u_dispatch.skid_data*}
}
