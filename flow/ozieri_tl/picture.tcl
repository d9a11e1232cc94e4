# ---------------------------------------------------------------------------
# picture.tcl
# Placed layout picture for the run records
# ---------------------------------------------------------------------------

read_db $::env(DATABASE)

# Cells are smaller than a pixel at this scale, so the placement density map
# shows them. Wires and the supply mesh are hidden.
set hidden {Nets/Power Nets/Ground Tracks/Pref Tracks/Non\ Pref}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} { lappend hidden Layers/$layer }
set options [list -display_option {{Heat Maps/Placement Density} true}]
foreach control $hidden { lappend options -display_option [list $control false] }

gui::set_heatmap Placement rebuild
save_image -resolution $::env(MICRONS_PER_PIXEL) {*}$options $::env(PICTURE)
