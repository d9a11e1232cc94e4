# ---------------------------------------------------------------------------
# picture.tcl
# Layout pictures for the run records
# ---------------------------------------------------------------------------

read_db $::env(DATABASE)

# Cells are smaller than a pixel at this scale, so a placed database is
# shown by its placement density map, without wires. A routed one shows its
# signal wires over the cells, without the supply mesh.
set hidden {Nets/Power Nets/Ground Tracks/Pref Tracks/Non\ Pref}
set routed     [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
set congestion [expr {[info exists ::env(CONGESTION)] && $::env(CONGESTION)}]
if {$routed} {
    set options {}
} elseif {$congestion} {
    # The database keeps no global routing, so the level's global route is
    # run again, without repair, and its congestion map is written out as
    # numbers. Saving the picture from a GUI session fails offscreen.
    set level $::env(LEVEL)
    source flow/kit.tcl
    source flow/$level/setup.tcl
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    gui::dump_heatmap Routing $::env(HEATMAP)
    return
} else {
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} { lappend hidden Layers/$layer }
    set options [list -display_option {{Heat Maps/Placement Density} true}]
    gui::set_heatmap Placement rebuild
}
foreach control $hidden { lappend options -display_option [list $control false] }

save_image -resolution $::env(MICRONS_PER_PIXEL) {*}$options $::env(PICTURE)
