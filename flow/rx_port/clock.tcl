# ---------------------------------------------------------------------------
# clock.tcl
# rx_port clock tree
# ---------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and M6, so it is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# The tree, the clock gates and the clock buffers below are SLVT, which
# takes about 15% off the insertion delay of the same tree in LVT. They are
# under 3% of the cells.
set clock_vt $vt_tag($clock_flavour)

# ---- memory clock pins ----------------------------------------------------
set memory_pins [detach_memory_clocks]

# ---- clock gates ----------------------------------------------------------
# The gated nets (up to 608 registers behind one ICGx1) took two or three
# buffer levels below their gate, and the tree builder padded the other
# branches to them, which put the whole tree at 354 to 469 ps. Each gate
# is copied for every 16 of its registers within 30 um and drives them
# directly as an ICGx5, whose clock input loads no more than an ICGx1's.
# Groups cut by count alone spread up to 67 um on a placed partition, and on
# run 32's routed database the window entry groups of 14 registers reached
# 102 ps of clock slew at SS, against sign-off's 60 ps at TT.
set split_gates [split_clock_gates 16 30 ICGx5_ASAP7_75t_$clock_vt]

# ---- gate enables ---------------------------------------------------------
# Clusters of up to 16 copies within 40 um, a BUFx6f each. A BUFx6f drives
# 16 ENA pins (6.8 fF) and 40 um of wire in about 30 ps at SS, and a
# cluster buffer more than 40 um from the enable's driver stands halfway.
buffer_gate_enables $split_gates 16 40 40 BUFx6f_ASAP7_75t_$clock_vt BUFx12f_ASAP7_75t_$clock_vt

# ---- tree -----------------------------------------------------------------
# The gates form the tree builder's macro tree. Clusters of up to 8 gates
# within 20 um keep its leaf buffers' load to that of a register leaf.
# Register leaves take up to 16 registers within 20 um.
set root_net [[[ord::get_db_block] findBTerm clk] getNet]
build_clock_tree $clock_vt \
    -clk_nets                      [$root_net getName] \
    -macro_clustering_size         8 \
    -macro_clustering_max_diameter 20 \
    -sink_clustering_size          16 \
    -sink_clustering_max_diameter  20

# ---- early gates ----------------------------------------------------------
set_propagated_clock [all_clocks]
estimate_parasitics -placement
delay_early_gates BUFx2_ASAP7_75t_$clock_vt 20

# ---- port buffer ----------------------------------------------------------
# The tree's root buffer stands at the core centre, 125 um from the port,
# and the port's driver took 110 ps to charge that wire. A buffer at the
# port drives it instead.
set block     [ord::get_db_block]
set port      [$block findBTerm clk]
set port_net  [$port getNet]
set port_box  [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set port_x    [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y    [expr {[[$block getCoreArea] yMax] - 2 * [$block getDbUnitsPerMicron]}]
set trunk_net [odb::dbNet_create $block clk_port_root]
$trunk_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $trunk_net
}
set clock_port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_$clock_vt] clkbuf_port_clk]
$clock_port_buffer setLocation $port_x $port_y
$clock_port_buffer setPlacementStatus PLACED
[$clock_port_buffer findITerm A] connect $port_net
[$clock_port_buffer findITerm Y] connect $trunk_net

# ---- memory clock pins, buffered ------------------------------------------
buffer_memory_clocks $memory_pins BUFx16f_ASAP7_75t_$clock_vt $macro_halo
