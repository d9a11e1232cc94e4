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
# The core clock enters at the north centre over the test clock controller.
# APB, tag write, scan, test and reset pins sit on the west edge beside the
# north strip, next to the APB registers and the tag banks.
set centre_x [expr {$die_right / 2}]
place_pin -pin_name clk -layer $pin_layer_ns -location [list $centre_x $die_top] \
    -pin_size {0.024 0.084} -force_to_die_boundary

# The fabric pins take the middle half of the north edge at an even pitch,
# bit by bit in the order of the dispatch buses (header, then the small
# fields and credit returns, then data), with the same bit of the two
# channels side by side. Left to the pin placer, they closed up within
# 170 um of the centre (x 358 to 526 um, top run 23), and the channel
# registers and multiplexers of 1,536 bits with them. Spread out, each
# bit's multiplexer stands under its pin pair and the four ports' copies
# of that bit fan out to it.
set fabric_from [expr {$die_right / 4}]
set fabric_to   [expr {3 * $die_right / 4}]
set fabric_keys {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match fab_* $name]} continue
    if {![regexp {^fab_c(\d)_([a-z_]+?)(\[(\d+)\])?$} $name -> channel field -> bit]} {
        set channel 0
        set field   $name
        set bit     0
    }
    if {$bit eq ""} { set bit 0 }
    set rank [expr {$field eq "route" ? 0 : $field eq "hdr" ? 1 : $field eq "data" ? 3 : 2}]
    lappend fabric_keys [list $rank $field $bit $channel $name]
}
set fabric_keys [lsort -integer -index 3 $fabric_keys]
set fabric_keys [lsort -integer -index 2 $fabric_keys]
set fabric_keys [lsort -index 1 $fabric_keys]
set fabric_keys [lsort -integer -index 0 $fabric_keys]
set fabric_pitch [expr {($fabric_to - $fabric_from) / [llength $fabric_keys]}]
set x [expr {$fabric_from + $fabric_pitch / 2}]
foreach key $fabric_keys {
    if {abs($x - $centre_x) < 1.0} { set x [expr {$centre_x + 1.0}] }
    place_pin -pin_name [lindex $key 4] -layer $pin_layer_ns -location [list $x $die_top] \
        -pin_size {0.024 0.084} -force_to_die_boundary
    set x [expr {$x + $fabric_pitch}]
}
puts [format "pins: %d fabric pins at %.3f um from x %.1f to %.1f um" [llength $fabric_keys] $fabric_pitch $fabric_from $fabric_to]

set west_names {}
foreach port [$block getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} { lappend west_names [$port getName] }
}
set_io_pin_constraint -pin_names $west_names -region "left:$north_y-$die_top"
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

# ---- north strip regions ---------------------------------------------------
# Cell area of a list of instances, in um2
proc cell_area {insts} {
    global dbu
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return $area
}

# A region over the box (um) whose members must stay inside it. Other cells
# may enter it too.
proc fence {name insts x0 y0 x1 y1} {
    global block dbu
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
    puts [format "north: %s, %d cells, %.1f um2 in %.1f x %.1f um at (%.1f, %.1f)" $name [llength $insts] \
        [cell_area $insts] [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
}

# Instance names without the escapes that the netlist reader keeps
proc plain_name {inst} { return [string map {\\ {}} [$inst getName]] }

# ---- port stages ----------------------------------------------------------
# Each port's two beat slots, 1,550 registers, stand on the north edge of its
# own partition, over the dispatch pins that feed them, so the four 780-bit
# dispatch buses end within a few microns. Only the slots' selected beats
# cross the strip to the channels. The slot bits that the arbiter decides on
# (first and last beat, class, tag bank and tag) stay free, so the placer
# keeps them by the arbiter.
set arbiter_bits {^(sop_q|eop_q|class_q.*|hdr_q\[(48|49|5[6-9]|6[0-3])\])$}
set stage_members [dict create 0 {} 1 {} 2 {} 3 {}]
foreach cell [$block getInsts] {
    set name [plain_name $cell]
    if {[regexp {^u_fab_arb\.gen_port\[(\d)\]\.gen_slot\[\d\]\.(.*)$} $name -> port_index local]} {
        if {[regexp {^(.*)\$_DFF} $local -> register] && [regexp $arbiter_bits $register]} continue
        dict lappend stage_members $port_index $cell
    } elseif {[regexp {^u_fab_arb\.read_slot_n_q\[(\d)\]} $name -> port_index]} {
        dict lappend stage_members $port_index $cell
    }
}

# Each port's slot multiplexer drives the kept beat nets (port_hdr,
# port_data, port_dw_len), through a buffer of synthesis. Its cells join the
# stage of the port whose slot registers they read.
proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}
foreach net [$block getNets] {
    if {![regexp {^u_fab_arb\.port_(hdr|data|dw_len)\[} [string map {\\ {}} [$net getName]]]} continue
    set cells {}
    set driver [net_driver_inst $net]
    while {$driver ne "" && [llength $cells] < 4} {
        lappend cells $driver
        set port_index ""
        set next ""
        foreach iterm [$driver getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set source [net_driver_inst [$iterm getNet]]
            if {$source eq ""} continue
            if {[regexp {^u_fab_arb\.gen_port\[(\d)\]\.gen_slot} [plain_name $source] -> port_index]} break
            if {[$source findITerm CLK] eq "NULL" && $source ni $cells} { set next $source }
        }
        if {$port_index ne ""} {
            foreach cell $cells {
                if {[$cell getGroup] eq "NULL"} { dict lappend stage_members $port_index $cell }
            }
            break
        }
        set driver $next
    }
}

set stage_h 0.0
set stages {}
foreach inst $partitions port_index {0 1 2 3} {
    set members [lsort -unique [dict get $stage_members $port_index]]
    set pin_min  $die_right
    set pin_max  0.0
    lassign [$inst getLocation] origin_x origin_y
    foreach iterm [$inst getITerms] {
        if {![string match disp_* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set pin_min [expr {min($pin_min, double([$box xMin]) / $dbu)}]
        set pin_max [expr {max($pin_max, double([$box xMax]) / $dbu)}]
    }
    set width [expr {$pin_max - $pin_min + 2 * $stage_margin}]
    set stage_h [expr {max($stage_h, ceil([cell_area $members] / $stage_density / $width / $row_h) * $row_h)}]
    lappend stages [list port_stage_$port_index $members [expr {$pin_min - $stage_margin}] [expr {$pin_max + $stage_margin}]]
}
foreach stage $stages {
    lassign $stage name members x0 x1
    fence $name $members $x0 $north_y $x1 [expr {$north_y + $stage_h}]
}

# ---- channel band ---------------------------------------------------------
# The channel registers and the fabric output registers take a band along
# the north edge under the fabric pins, each bit near its own pin, so that
# the channel multiplexers spread along the band rather than meeting at
# one point.
set band_members {}
foreach cell [$block getInsts] {
    set name [plain_name $cell]
    if {![regexp {^(chan_|fab_c\d_|u_cpl_route\.gen_channel\[\d\]\.out_)} $name]} continue
    if {[$cell findITerm CLK] ne "NULL"} { lappend band_members $cell }
}
# The channel multiplexers join the band too. Each takes three or four
# port beats from the stages along the partitions' edge and one register
# under the band, so the placer set most of them down by the stages, and
# the beats of ports 1 and 2 ran sideways along the edge to them (RUDY up
# to 200% there, top run 26). Under the band, each port's beat runs up to
# its bit's multiplexer instead. The cone of each channel register's D pin
# is taken back to the kept beat nets and the registers.
set frontier {}
foreach cell $band_members {
    set name [plain_name $cell]
    if {[regexp {^chan_(data|hdr|dw_len)\[} $name]} { lappend frontier [[$cell findITerm D] getNet] }
}
set band_logic {}
while {[llength $frontier] > 0} {
    set net      [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {[regexp {^u_fab_arb\.port_} [string map {\\ {}} [$net getName]]]} continue
    set driver [net_driver_inst $net]
    if {$driver eq "" || [$driver findITerm CLK] ne "NULL" || [[$driver getMaster] isBlock]} continue
    if {[$driver getGroup] ne "NULL" || $driver in $band_logic} continue
    lappend band_logic $driver
    foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend frontier [$input getNet] }
    }
}
set band_members [concat $band_members $band_logic]
set band_w [expr {$fabric_to - $fabric_from}]
set band_h [expr {ceil([cell_area $band_members] / $band_density / $band_w / $row_h) * $row_h}]
set band_y [expr {$core_top - $band_h}]
fence channel_band $band_members $fabric_from $band_y $fabric_to $core_top

# ---- arbiter --------------------------------------------------------------
# The arbiter's control registers and the logic cone that feeds them take a
# zone at the centre of the strip, between the port stages and the channel
# band. Their inputs come from all four partitions' dispatch pins, which span
# the whole row. Left free, the placer drew them 100 um west of the centre
# toward the tag banks, and port 3's dispatch valid crossed 470 um to its
# arbiter logic (top run 15). In a zone sized for their cells alone (42 x
# 10.8 um at half density, top run 16) the router left most of top run 18's
# violations there, so the zone is sized for its pins. The channel
# multiplexers' copy of the grant (select_n_q) stands in the zone too: left
# free, the placer set it among its 780 loads in the band, at the far end of
# the arbitration path (top runs 27 and 28), and its buffer tree toward the
# band has slack to spare.
set arbiter_regs {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_fab_arb.* $name] || [regexp {^u_fab_arb\.(gen_port|gen_channel|posted_|cpl_next|read_slot_n_q)} $name]} continue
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
set arbiter_pins 0
foreach inst $arbiter_cells {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { incr arbiter_pins }
    }
}
set arbiter_area [expr {max([cell_area $arbiter_cells] / $arbiter_density, $arbiter_pins / $arbiter_pin_density)}]
set arbiter_w [expr {ceil($arbiter_area / $arbiter_zone_h)}]
set arbiter_x [expr {$centre_x - $arbiter_w / 2}]
set arbiter_y [expr {$north_y + floor(($band_y - $north_y - $arbiter_zone_h) / 2 / $row_h) * $row_h}]
puts "arbiter: [llength $arbiter_regs] registers, $arbiter_pins pins"
fence arbiter $arbiter_cells $arbiter_x $arbiter_y [expr {$arbiter_x + $arbiter_w}] [expr {$arbiter_y + $arbiter_zone_h}]

# ---- APB registers ----------------------------------------------------------
# Every register on the APB clock, and the clock mux, stand in the zone west
# of the tag banks, beside the apb_ pins. Left free, the placer set 311 of
# the 324 registers 360 um east of the mux, by the status snapshot of the
# core domain, and the tree builder then gave that cluster a copy of the
# mux with no tree of its own (top run 28). The status crossings have a
# core period, enough for the wire back to the snapshot.
set apb_mux   [$block findInst u_apb_clock_mux.u_ao22]
set apb_cells [list $apb_mux]
foreach iterm [[[$apb_mux findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $apb_mux && [$inst getGroup] eq "NULL"} { lappend apb_cells $inst }
}
fence apb_zone $apb_cells $core_x $north_y [expr {$core_x + $bank_west_zone - $macro_halo}] $core_top

# ---- read slot selects ----------------------------------------------------
# Timing-driven placement's rebuffering stopped on port 3's read slot select
# (RSZ-2008, "wire step options empty", top run 39). The select registers'
# nets are kept untouched through global placement and are repaired with the
# rest after it (flow/ozieri_tl/eco.tcl).
foreach inst [$block getInsts] {
    if {![regexp {^u_fab_arb\.read_slot_n_q\[\d\]} [plain_name $inst]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
}
