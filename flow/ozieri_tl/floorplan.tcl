# ---------------------------------------------------------------------------
# floorplan.tcl
# ozieri_tl partitions, tag banks, pins and scan flops
# ---------------------------------------------------------------------------

set die_top   [expr {double([[$block getDieArea] yMax]) / $dbu}]
set die_right [expr {double([[$block getDieArea] xMax]) / $dbu}]
set core_top  [expr {$core_y + $core_h}]

# ---- scan flops -----------------------------------------------------------
# Each DFFHQN of the top is rebuilt as its SDFH twin under the same name.
# The flops of the test clock controller run on the ungated core clock,
# which never shifts in step with a group, and stay plain. So do the
# partitions' reset registers, which run on the partitions' group clocks:
# in the top segment of a chain they would shift ahead of their neighbours.
set ungated [[$block findBTerm $ungated_clock] getNet]
set plain_clocks [list $ungated]
foreach inst [instances_of $partition] { lappend plain_clocks [[$inst findITerm clk] getNet] }
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> plain vt]} continue
    if {![dict exists $top_scan_map $plain]} continue
    if {[[$inst findITerm CLK] getNet] in $plain_clocks} continue
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $top_scan_map $plain]_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    incr swapped
}
puts "scan: $swapped top flops swapped for scan flops"

# ---- partitions -----------------------------------------------------------
set partitions [instances_of $partition]
foreach inst $partitions x $partition_x {
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($partition_y * $dbu)}]
    $inst setPlacementStatus LOCKED
}

# ---- tag banks ------------------------------------------------------------
# The banks stand in a row at the top of the north strip, west end, behind a
# zone for the APB registers at the west pins. Every pin faces east (MY),
# toward the arbiter and the fabric outputs, and each bank's pins face a
# channel for their hold buffers. Rows are also multiples of the M4 pitch,
# so that the banks' M4 pins sit on tracks.
set bank_y [expr {$core_y + floor(($core_top - $macro_halo - $bank_h - $core_y) / $row_h) * $row_h}]
while {round($bank_y * $dbu) % [[$tech findLayer M4] getPitch]} { set bank_y [expr {$bank_y - $row_h}] }
set x [expr {$core_x + $bank_west_zone}]
foreach inst [instances_of $bank] {
    set x [expr {$core_x + ceil(($x - $core_x) / $site_w) * $site_w}]
    $inst setOrient MY
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($bank_y * $dbu)}]
    $inst setPlacementStatus LOCKED
    set x [expr {$x + $bank_w + $bank_channel}]
}

# ---- south pins -----------------------------------------------------------
# Each flit_ and fc_ pin of port k lies on the south edge straight under the
# pin of u_port<k> that its net reaches, on the same M5 track.
foreach inst $partitions {
    lassign [$inst getLocation] origin_x origin_y
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set mterm [$iterm getMTerm]
        if {[[$mterm getBBox] yMin] > 0} continue
        foreach port [[$iterm getNet] getBTerms] {
            set pin_x [expr {double($origin_x + ([[$mterm getBBox] xMin] + [[$mterm getBBox] xMax]) / 2) / $dbu}]
            place_pin -pin_name [$port getName] -layer $pin_layer_ns -location [list $pin_x 0] \
                -pin_size {0.024 0.084} -force_to_die_boundary
        }
    }
}

# ---- north and west pins --------------------------------------------------
# The fabric pins take the middle half of the north edge, over the arbiter,
# and the core clock enters at the north centre over the test clock
# controller. APB, tag write, scan, test and reset pins sit on the west edge
# beside the north strip, next to the APB registers and the tag banks.
set centre_x [expr {$die_right / 2}]
place_pin -pin_name clk -layer $pin_layer_ns -location [list $centre_x $die_top] \
    -pin_size {0.024 0.084} -force_to_die_boundary

set north_names {}
set west_names  {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getFirstPinPlacementStatus] ne "NONE" || $name eq "clk"} continue
    if {[string match fab_* $name]} { lappend north_names $name } else { lappend west_names $name }
}
set fabric_from [expr {$die_right / 4}]
set fabric_to   [expr {3 * $die_right / 4}]
set_io_pin_constraint -pin_names $north_names -region "top:$fabric_from-$fabric_to"
set_io_pin_constraint -pin_names $west_names  -region "left:$north_y-$die_top"
place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns -corner_avoidance 2

# ---- test clock controller ------------------------------------------------
# The controller and the core reset synchronizer, every cell on the ungated
# core clock, sit at the centre of the row's north edge under the core clock
# pin, so the five group clocks start from one point midway between the
# outer partitions' clock pins.
lassign $tcc_zone zone_w zone_h
set zone_x [expr {$centre_x - $zone_w / 2}]
set region [odb::dbRegion_create $block tcc]
odb::dbBox_create $region \
    [expr {round($zone_x * $dbu)}] [expr {round($north_y * $dbu)}] \
    [expr {round(($zone_x + $zone_w) * $dbu)}] [expr {round(($north_y + $zone_h) * $dbu)}]
set group [odb::dbGroup_create $region tcc]
foreach inst [$block getInsts] {
    set member [string match u_tcc.* [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $ungated} { set member 1 }
    }
    if {$member} { $group addInst $inst }
}

# ---- arbiter --------------------------------------------------------------
# The arbiter's control registers and the logic cone that feeds them take a
# zone at the centre of the row's north edge, above the controller. Their
# inputs come from all four partitions' dispatch pins, which span the whole
# row. Left free, the placer drew them 100 um west of the centre toward the
# tag banks, and port 3's dispatch valid crossed 470 um to its arbiter logic
# (top run 15). Slot, channel and sequence registers stay free.
set arbiter_regs {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_fab_arb.* $name] || [regexp {^u_fab_arb\.(gen_port|gen_channel|posted_|cpl_next)} $name]} continue
    if {[$inst findITerm D] ne "NULL"} { lappend arbiter_regs $inst }
}
set arbiter_cells $arbiter_regs
set visited  [dict create]
set frontier {}
foreach inst $arbiter_regs {
    dict set visited $inst 1
    lappend frontier [[$inst findITerm D] getNet]
}
while {[llength $frontier] > 0} {
    set net      [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $visited $inst]} continue
        dict set visited $inst 1
        if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst getGroup] ne "NULL"} continue
        lappend arbiter_cells $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend frontier [$input getNet] }
        }
    }
}
set arbiter_area 0.0
foreach inst $arbiter_cells {
    set master [$inst getMaster]
    set arbiter_area [expr {$arbiter_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set arbiter_y [expr {$north_y + $zone_h}]
set arbiter_w [expr {ceil($arbiter_area / $arbiter_density / $arbiter_zone_h)}]
set arbiter_x [expr {$centre_x - $arbiter_w / 2}]
set region [odb::dbRegion_create $block arbiter]
odb::dbBox_create $region \
    [expr {round($arbiter_x * $dbu)}] [expr {round($arbiter_y * $dbu)}] \
    [expr {round(($arbiter_x + $arbiter_w) * $dbu)}] [expr {round(($arbiter_y + $arbiter_zone_h) * $dbu)}]
set group [odb::dbGroup_create $region arbiter]
foreach inst $arbiter_cells { $group addInst $inst }
puts [format "arbiter: %d registers and %d cells, %.1f um2, in %.1f x %.1f um at x %.1f" \
    [llength $arbiter_regs] [expr {[llength $arbiter_cells] - [llength $arbiter_regs]}] $arbiter_area \
    $arbiter_w $arbiter_zone_h $arbiter_x]
