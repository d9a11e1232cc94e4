# ---------------------------------------------------------------------------
# check_floorplan.tcl
# Placed design against floorplan and scan targets
# ---------------------------------------------------------------------------

set level $::env(LEVEL)
source flow/kit.tcl
source flow/$level/setup.tcl
read_db $::env(DATABASE)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set failures 0

proc fail {topic message} {
    global failures
    puts "FAIL $topic: $message"
    incr failures
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# A bad case changes the database or the settings here, before any check.
if {[info exists ::env(BAD_CASE)]} { source $::env(BAD_CASE) }

# ===========================================================================
# Utilization
# ===========================================================================
# The outline holds the synthesized cells with cell_growth added for the
# clock tree, hold buffers and later repair, the taps and the macros at the
# target. The placed cells are projected by the same growth. They differ from
# the synthesized area by the mapper's buffers that placement removes (about
# 4% of it) and by repair before the tree (up to 5%), each worth about 2
# points of utilization, so the projection must lie within 2.5 points of the
# target. The placed utilization itself must not pass the target.

set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set projected   [expr {100 * ($cell_area * (1 + $cell_growth) + $tap_area + $macro_area) / $core_area}]
set target      [expr {100 * $target_utilization}]
puts [format "utilization: %.2f%% placed, %.2f%% projected after the tree, target %.1f%%" $utilization $projected $target]
if {abs($projected - $target) > 2.5} {
    fail utilization [format "projected %.2f%% lies more than 2.5 points from %.1f%%" $projected $target]
}
if {$utilization > $target} {
    fail utilization [format "placed %.2f%% is above %.1f%% before the tree" $utilization $target]
}

set aspect [expr {double([$core dy]) / [$core dx]}]
if {abs($aspect - $aspect_ratio) > 0.01} {
    fail outline [format "core is %.3f times as tall as wide, not %.2f" $aspect $aspect_ratio]
}

# ===========================================================================
# Macros
# ===========================================================================
# Every kit memory has its signal pins on one edge. A macro in the west half
# must show them to the east and one in the east half to the west, toward the
# logic in the centre.

set grid       [$tech getManufacturingGrid]
set row        [lindex [$block getRows] 0]
set row_origin [lindex [$row getOrigin] 1]
set row_height [[$row getSite] getHeight]
set centre_x   [expr {([$core xMin] + [$core xMax]) / 2}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y

    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macro "$name is [$inst getPlacementStatus], not fixed"
    }
    if {$x % $grid || $y % $grid} { fail macro "$name is off the manufacturing grid" }
    if {($y - $row_origin) % $row_height} { fail macro "$name is off the placement rows" }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail macro "$name leaves the core"
    }

    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr pins
    }
    set pin_x [expr {$pin_x / $pins}]
    set macro_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set faces_east [expr {$pin_x > $macro_x}]
    set in_west    [expr {$macro_x < $centre_x}]
    if {$faces_east != $in_west} {
        fail orientation "$name ([$inst getOrient]) shows its pins away from the centre"
    }

    # Memories stand against the east or west core edge.
    set from_edge [expr {$in_west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    if {[um $from_edge] > 0.5} {
        fail macro [format "%s stands %.1f um from its side of the core" $name [um $from_edge]]
    }
}
foreach inst $macros {
    foreach other $macros {
        if {[string compare [$inst getName] [$other getName]] >= 0} continue
        set box [$inst getBBox]
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            fail macro "[$inst getName] overlaps [$other getName]"
        }
    }
}
foreach macro_name [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] {
    set count [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] $macro_name]]
    puts "macros: $count of $macro_name"
}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    if {[um [expr {[$core yMax] - [[$inst getBBox] yMax]}]] > 2.16} { fail macro "header macro [$inst getName] is not at the north edge" }
}

# ===========================================================================
# Keep-outs
# ===========================================================================

set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            if {[incr intruders] <= 5} { fail keepout "[$inst getName] lies within $macro_halo um of [$macro getName]" }
        }
    }
}
puts "keep-outs: $intruders cells inside macro halos"

# ===========================================================================
# Pins
# ===========================================================================

set routing_top [[$tech findLayer [lindex $signal_layers end]] getRoutingLevel]
set wrong_side 0
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} continue
    set side north
    foreach pattern $south_ports { if {[string match $pattern $name]} { set side south } }
    foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [$shape getTechLayer]
            if {[$layer getRoutingLevel] > $routing_top} { fail layers "pin $name is on [$layer getName]" }
            set edge [expr {[$shape yMax] >= [$die yMax] ? "north" : [$shape yMin] <= [$die yMin] ? "south" : "other"}]
            if {$edge ne $side && [incr wrong_side] <= 5} { fail pins "$name is on the $edge edge, not the $side edge" }
        }
    }
}
puts "pins: $wrong_side on the wrong edge"

# ===========================================================================
# Routing layers
# ===========================================================================

foreach {setting layer} [list signal [lindex $signal_layers end] clock [lindex $clock_layers end] supply $supply_pin_layer] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $routing_top || $layer ne "M6"} {
        fail layers "the flow's $setting layers reach $layer, the partition ends at M6"
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $routing_top} {
                fail layers "supply [$net getName] has a shape on [$layer getName]"
                break
            }
        }
    }
}

# ===========================================================================
# Scan chains
# ===========================================================================
# A chain runs from scan_in[i] through SI and QN of each flop to
# scan_out[i], through any buffers that repair has put on the way.

proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}

proc net_reaches_port {net port} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [net_reaches_port [$output getNet] $port]} { return 1 }
        }
    }
    return 0
}

proc net_driven_from {net port} {
    global driven
    set key [$net getName]
    if {[info exists driven($key)]} { return $driven($key) }
    set driven($key) 0
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} { set driven($key) 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set driven($key) [net_driven_from [[$inst findITerm A] getNet] $port]
        }
    }
    return $driven($key)
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan_flops }
    if {[string match DFFHQ* $master]} { incr plain_flops }
}
if {$plain_flops} { fail chains "$plain_flops flops have no scan twin" }

set visited 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail chains "scan_in\[$chain\] is not connected"; continue }
    set net [$port getNet]
    set length 0
    while {1} {
        set next [scan_loads $net]
        if {[llength $next] != 1} break
        set flop [lindex $next 0]
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL" || $length > $scan_flops} break
    }
    if {$net eq "NULL" || ![net_reaches_port $net "scan_out\[$chain\]"]} {
        fail chains "chain $chain breaks after $length flops"
    }
    lappend lengths $length
    incr visited $length
}
puts "chains: [llength $lengths] chains, lengths [lsort -integer -unique $lengths], $visited of $scan_flops scan flops"
if {[llength $lengths] != $scan_chains} { fail chains "[llength $lengths] chains, not $scan_chains" }
if {$visited != $scan_flops} { fail chains "[expr {$scan_flops - $visited}] scan flops are on no chain" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail chains "chain lengths differ by more than one flop"
}

set enables 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![net_driven_from $net scan_en]} { incr enables }
}
if {$enables} { fail chains "$enables scan enables do not come from scan_en" }

# ===========================================================================
# Verdict
# ===========================================================================

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all targets held"
