# ---------------------------------------------------------------------------
# floorplan.tcl
# Netlist, scan flops, outline, macros, pins and taps
# ---------------------------------------------------------------------------

set level $::env(LEVEL)
source flow/kit.tcl
source flow/$level/setup.tcl
source flow/scan.tcl
set_thread_count $thread_count

# ---- views ----------------------------------------------------------------
source $platform_dir/liberty_suppressions.tcl
foreach lef [kit_lef $vt_list $macro_cells] { read_lef $lef }
foreach lef $block_lefs { read_lef $lef }
read_views slow

# ---- netlist --------------------------------------------------------------
read_verilog build/$level/synth.v
link_design $design_name

# ---- scan flops -----------------------------------------------------------
scan_swap $scan_flop_map

# ---- outline --------------------------------------------------------------
# The core holds the cells with their expected growth, the taps and the
# macros at the target utilization, 1.2 times as tall as wide.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite asap7sc7p5t] ne "NULL"} { set site [$lib findSite asap7sc7p5t] }
}
set site_w  [expr {double([$site getWidth]) / $dbu}]
set row_h   [expr {double([$site getHeight]) / $dbu}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}

# One tap a row every tap_distance, plus an end cap at each end
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_$vt_tag([lindex $vt_list 0])]
set tap_w   [expr {double([$tap_master getWidth]) / $dbu}]

set core_x [expr {ceil($core_margin / $site_w) * $site_w}]
set core_y [expr {ceil($core_margin / $row_h) * $row_h}]

# A level whose outline follows its hardened blocks sets core_w and core_h
# in its own outline script.
if {[file exists flow/$level/outline.tcl]} {
    source flow/$level/outline.tcl
} else {
    set width   100.0
    for {set pass 0} {$pass < 3} {incr pass} {
        set height    [expr {$aspect_ratio * $width}]
        set tap_area  [expr {($height / $row_h) * ($width / $tap_distance + 2) * $tap_w * $row_h}]
        set core_area [expr {($cell_area * (1 + $cell_growth) + $tap_area + $macro_area) / $target_utilization}]
        set width     [expr {sqrt($core_area / $aspect_ratio)}]
    }
    set core_w [expr {ceil($width / $site_w) * $site_w}]
    set core_h [expr {round($aspect_ratio * $core_w / $row_h) * $row_h}]
    puts [format "outline: cells %.1f um2, macros %.1f um2, taps %.1f um2" $cell_area $macro_area $tap_area]
}
set die_w  [expr {$core_w + 2 * $core_x}]
set die_h  [expr {$core_h + 2 * $core_y}]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_w $core_h $die_w $die_h]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_w}] [expr {$core_y + $core_h}]]
source $platform_dir/openRoad/make_tracks.tcl

# ---- macros and pins ------------------------------------------------------
source flow/$level/floorplan.tcl

# ---- macro legality -------------------------------------------------------
# check_placement passes over fixed macros, so each is held here to the core,
# the manufacturing grid, the placement rows, and clear of the others.
set grid     [[[ord::get_db] getTech] getManufacturingGrid]
set core     [$block getCoreArea]
set row_step [$site getHeight]
set illegal  0
set macros   {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid || ($y - [$core yMin]) % $row_step} {
        puts "macro: [$inst getName] is off the grid or the rows"
        incr illegal
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "macro: [$inst getName] leaves the core"
        incr illegal
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            puts "macro: [$inst getName] overlaps [$other getName]"
            incr illegal
        }
    }
}
if {$illegal} { error "floorplan: $illegal macro placement errors" }

# ---- taps -----------------------------------------------------------------
# Rows are cut around each macro by its halo, which is the keep-out, and the
# short rows left beside macros get an end cap tap at each end.
tapcell -distance $tap_distance \
    -tapcell_master [$tap_master getName] \
    -endcap_master  [$tap_master getName] \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db build/$level/floorplan.odb
