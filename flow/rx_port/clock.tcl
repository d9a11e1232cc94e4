# ---------------------------------------------------------------------------
# clock.tcl
# rx_port clock tree
# ---------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and M6, so it is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5
set clock_vt $vt_tag([lindex $vt_list 0])

# ---- memory clock pins ----------------------------------------------------
set memory_pins [detach_memory_clocks]

# ---- tree -----------------------------------------------------------------
# The 900 clock gates form the tree builder's macro tree. Its own choice of
# clusters (4 gates across up to 94 um) took five levels to reach them.
# Clusters of up to 16 gates within 40 um need three. Register leaves of 16
# within 20 um, in place of 30 within 50 um, spread the long gated branches
# less and take 800 fewer buffers.
build_clock_tree \
    -macro_clustering_size         16 \
    -macro_clustering_max_diameter 40 \
    -sink_clustering_size          16 \
    -sink_clustering_max_diameter  20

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
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$clock_vt] clkbuf_port_clk]
$port_buffer setLocation $port_x $port_y
$port_buffer setPlacementStatus PLACED
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $trunk_net

# ---- memory clock pins, buffered ------------------------------------------
buffer_memory_clocks $memory_pins BUFx12f_ASAP7_75t_$clock_vt
