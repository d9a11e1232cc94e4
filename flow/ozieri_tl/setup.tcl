# ---------------------------------------------------------------------------
# setup.tcl
# ozieri_tl settings by flow stage
# ---------------------------------------------------------------------------

# ---- design ---------------------------------------------------------------
set design_name        ozieri_tl
set design_json        designs/ozieri_tl.json
set macro_cells        {fakeram_256x64}
set thread_count       4

# ---- hardened partition ---------------------------------------------------
# The top reads the partition's abstract and its timing view of each
# corner, which make writes from the partition's database.
set hardened_blocks    {rx_port}
set block_lefs         {build/rx_port/views/rx_port.lef}
set block_views        {build/rx_port/views/rx_port_%s.lib}
# Placement times the top with ideal clocks. The routed partition's views
# carry its insertion delay in every arc, 261.2 ps in run 34, which the
# top's ideal registers do not have yet, so placement read each partition
# output that much late: top run 43 placed at -92.2 ps from
# u_port3/disp_valid. Placement reads the views of the placed partition
# instead, whose clocks are ideal as well (BLOCK_VIEWS, set by make).
if {[info exists ::env(BLOCK_VIEWS)]} { set block_views [list $::env(BLOCK_VIEWS)] }
# Synthesis elaborates the partition's RTL before it stands as a black box,
# so it needs the views of the memories inside it.
set block_memories     {fakeregfile_128x64 fakeram7_64x256}

# ---- synthesis ------------------------------------------------------------
set vt_list            {LVT RVT SLVT}
set synth_period_ps    1000

# ---- floorplan ------------------------------------------------------------
set core_margin        1.08
set macro_halo         1.08
set tap_distance       25
set partition_channel  12.0
# Partition origins lie on multiples of 0.432 um, the common multiple of the
# site width and the M5 pitch, so the partitions' M5 pins sit on top tracks.
set partition_step     0.432
# The strip under the partitions holds the flit and credit port buffers and
# the flit inputs' hold cells. At 12 rows, the hold buffers of 2,048 flit
# inputs found no site there (DPL-0036, top run 19).
set port_strip_rows    24
# The north strip carries every partition's north-edge nets to the arbiter
# in the middle. Its height is sized so that the nets of two partitions
# cross it on this share of the horizontal tracks of these layers.
set north_layers       {M4 M6}
set north_track_share  0.5
set bank_west_zone     20.0
set bank_channel       10.0
set tcc_zone           {20.0 5.4}
# Port stages over each partition's dispatch pins, reaching this far (um)
# past the pins on either side, and the channel band under the fabric pins
set stage_margin       5.0
set stage_density      0.5
set band_density       0.3
# The arbiter zone is sized for its cells at arbiter_density and for its
# signal pins at arbiter_pin_density (pins per um2), whichever is larger.
# The zone of top run 16 held 14 pins per um2, and the router left most of
# top run 18's violations there. Four is under half of the partition's own
# average (10.5 per um2 of its cell area).
set arbiter_zone_h     21.6
set arbiter_density    0.5
set arbiter_pin_density 4.0

# ---- routing layers -------------------------------------------------------
set signal_layers      {M2 M7}
set clock_layers       {M4 M7}
set pin_layer_ns       M5
set pin_layer_ew       M4

# ---- power grid -----------------------------------------------------------
# M5 and M6 straps serve the top's own rows and stop at the partitions, M7
# drops onto the partitions' M6 pins, and M8 and M9 carry power only. The
# M9 straps lie under the bump columns.
set supply_pin_layer   M9
#                      layer  width  spacing  pitch   offset
set pdn_straps {
                       M5     0.120  0.072    5.400   0.300
                       M6     0.288  0.096    5.400   0.513
                       M7     0.544  0.224    10.800  2.000
                       M8     1.600  3.400    10.000  2.000
}
set pdn_connects       {M2 M5  M5 M6  M7 M8}
set bump_pitch         50.0
set bump_pad           16.0
set bump_strap_width   1.600
# Vias above M6 stand at the deck's cut pitch: pdngen's own arrays break
# the V6 and V8 spacing rules.
set cut_pitch_m6_m7    {0.34 0.08}
set cut_pitch_m8_m9    0.114

# ---- scan -----------------------------------------------------------------
# The shared steps swap and stitch nothing here. The top swaps its own flops
# at the floorplan, leaving the flops on the ungated core clock plain, and
# stitches its segments ahead of the partitions' chains after placement.
set scan_flop_map      {}
set scan_chains        0
set top_chains         16
set top_scan_map       {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set ungated_clock      clk
set scan_tail          16

# ---- placement ------------------------------------------------------------
set place_density      0.60
# With the stock density step, the placer stopped with GPL-0307 (divergence)
# while the arbiter fence was still 70% overflowed and the wire grew 8% in
# ten iterations (top run 40), and top run 39 came close to the same stop.
# The step is smaller, as the message advises.
set place_options      {-max_phi_coef 1.03}
set flow_sdc           constraints/ozieri_tl/func.sdc
set port_buffer        BUFx2_ASAP7_75t_R
set named_paths        {}

# ---- clock tree -----------------------------------------------------------
set clock_flavour      SLVT
# Groups are balanced at their registers to within this figure.
set balance_tolerance_ps 10.0
# The controller's registers see the clock this much ahead of the groups.
set trunk_lead_ps      50.0
# The partitions' registers see the clock this much ahead of the top's at
# SS, within the 20 ps that the hierarchy's skew budget leaves the top.
# Their groups carry more wire, which scales less from SS to FF than the
# top's buffers, so groups that meet at SS part at FF and the flit inputs
# miss hold there (-38.3 ps in top run 29). The lead also serves the
# arbitration paths, which start in the partitions.
set partition_lead_ps  20.0
# Repeaters on the partition group nets stand at most this far apart (um).
# At 70 um a stage took 40 ps at SS, nearly all of it the buffer's own.
# At 130 um (top run 18) each stage of u_port0's 340 um net took 55 to 68
# ps at FF, most of it wire, whose delay is the same at both corners,
# while the top's registers are balanced to it with buffers, whose delay
# falls by half from SS to FF. Groups balanced at SS then parted at FF: the
# partitions' registers came about 120 ps after the top's, and every flit
# input of a partition missed hold by up to 121 ps. Shorter stages leave
# less of the partition groups' delay to the wire. The chains now run on
# wires of twice the width and spacing (flow/ozieri_tl/clock.tcl), with half
# the resistance, so the stages stand farther apart again and the outer
# partitions' chains take three repeaters instead of six.
set repeater_spacing   120.0
# The top group's registers are cut into regions of at most this many
# registers and this width (um), each with its own tree.
set top_region_size    600
set top_region_width   120.0

# ---- routing --------------------------------------------------------------
# Global routing, pin access and the detailed router run on more threads
# than the other stages. The top's router peaked at 15.9 GB on eight
# threads and took 1 h 40 min for its four passes (top run 46), with seven
# of the machine's 15 cores idle; the ECO's reroute of 3,143 nets took 28
# minutes for its first pass. Both run alone, so they take twelve.
set route_threads      12
set pin_access_before_route 1
set detailed_route_threads 12
# Detailed routing passes. Top run 18 stopped after two (26 and 32
# minutes), with 27,406 violations after the first and 4,897 after the
# second.
set detailed_route_passes 4
# Timing repair after the tree and after global routing. Hold repair after
# the tree took 25,427 buffers and still left 9,185 endpoints (top run 10),
# and when stopped at 10% of the instances (6,477 buffers, top run 14) the
# north strip still could not legalize them. Hold is not repaired after
# global routing either, where each buffer reroutes its nets and the repair
# of top run 13 had not ended after two hours. With 65 um group repeaters
# and the partition's delay cells at its inputs (top run 19's tree), the
# flit inputs miss hold by 45 to 57 ps at FF, against 110 ps, and hold is
# repaired after the tree again.
set tree_repair        {setup hold}
set route_repair       {setup}
# Setup repair after global routing covers this share of the failing
# endpoints.
set setup_repair_tns   20
# Scan controls left free in repair, so that shift paths get hold repair.
# test_mode stays held: freed, it opens the APB clock mux to the core clock,
# and repair then mends paths that no mode has.
set repair_free_ports  {scan_en}
# The electrical repair after global routing also frees test_mode, whose
# net gained loads after placement's repair (SE pins at 920 ps of slew
# after top run 26's tree; 504 pins over the limit in top run 18).
set electrical_free_ports {test_mode}
set hold_margin        10
# Hold repair leaves the partitions' flit inputs alone. Their misses at FF
# (55 to 100 ps) come from the spread of group arrivals between corners,
# and their hold cells, legalized up to 160 um from the pins, took setup
# to -1,107 ps (top run 20, first tree stage). They stay listed misses.
set hold_repair_skip   {u_port*/flit_*}
# Hold buffers may add at most this share of the instances. With 25,427
# of them the north strip could not be legalized, and top run 19's tree
# stage reached 10% (RSZ-0060).
set hold_buffer_percent 15
# Hold repair may also take the kit's delay cells, which every other step
# bars with the other xp cells. HB4xp67 gives 35 ps at FF in 1.4 sites,
# where BUFx2 gives 13 ps in 1 site, and the flit inputs miss hold by up
# to 100 ps in a strip 6.5 um tall.
set hold_cells         {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Hold buffers start at their load pins, many of them at the partitions'
# pins, so legalization after the tree may move them this far (um across
# and up). At 1,000 by 400 um, legalization had not ended after 50 minutes.
set tree_max_displacement {200 40}
# The top's hold repair after the tree (tree_repair) uses buffers alone and
# places no delay cells (flow/hold.tcl).
set tree_hold_target   0
# Slew margin (%) of the electrical repair after global routing
set route_slew_margin  10
#                      layer  share of tracks kept free
set route_adjustments {
                       M2     0.50
                       M3     0.30
                       M4     0.20
                       M5     0.20
                       M6     0.20
                       M7     0.20
}

# ---- routing ECO ----------------------------------------------------------
# Steps of the ECO on the routed database, as for the partition: setup by
# cell changes alone, hold repair, then delay cells at the endpoints that
# repair leaves. Its hold buffers share the limit of the tree stage's hold
# repair, beyond which the north strip could not be legalized. Hold after
# global routing misses by 21 ps at most, at about 850 slot registers fed
# from the partitions' dispatch pins (top run 42), which the router's own
# passes leave as they are.
set eco_repair         {setup hold delay}
set eco_setup_moves    "vt_swap,sizeup"
set eco_hold_margin    10
set eco_hold_buffer_percent 10
# The kit's delay cells (HB1xp67 to HB4xp67) fall under the xp cells that
# every stage bars, so the slowest buffer left serves as the delay cell.
set delay_cell         BUFx2_ASAP7_75t_R
set delay_cells_max    6
set delay_setup_margin 50
set eco_route_attempts 3
