# ---------------------------------------------------------------------------
# power.tcl
# Supply strap pairs for memory clock buffers
# ---------------------------------------------------------------------------

# ---- strap pairs ----------------------------------------------------------
# A pair is a VDD and a VSS strap on M5 side by side, given as its centre x
# and the y span that both straps cover.
proc strap_pairs {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    foreach name {VDD VSS} {
        set straps($name) {}
        foreach wire [[$block findNet $name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < 20 * $dbu} continue
                lappend straps($name) [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
            }
        }
    }
    set pairs {}
    foreach power $straps(VDD) {
        lassign $power x_power y_low y_high
        foreach ground $straps(VSS) {
            lassign $ground x_ground ground_low ground_high
            if {abs($x_power - $x_ground) > $dbu / 2} continue
            lappend pairs [list [expr {($x_power + $x_ground) / 2}] \
                               [expr {max($y_low, $ground_low)}] [expr {min($y_high, $ground_high)}]]
        }
    }
    return $pairs
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# A cell covers a pair when the pair lies inside its width, a quarter of a
# micron clear of either edge, over its whole height.
proc covers_pair {box pairs} {
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach pair $pairs {
        lassign $pair x y_low y_high
        if {[$box yMin] < $y_low || [$box yMax] > $y_high} continue
        if {abs($x - $centre) <= [$box getDX] / 2 - $dbu / 4} { return 1 }
    }
    return 0
}

# ---- placement ------------------------------------------------------------
# Macro halos and fixed cells, as boxes {x0 y0 x1 y1}
proc placement_obstacles {halo} {
    set block [ord::get_db_block]
    set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
    set obstacles {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        } elseif {[$inst getPlacementStatus] eq "FIXED"} {
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $obstacles
}

# Left edge, in the cell's own row, of the spot nearest its own where it
# covers a strap pair clear of every obstacle, or "" if there is none
proc strap_spot {inst pairs obstacles} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set box    [$inst getBBox]
    set width  [$box getDX]
    set row    [lindex [$block getRows] 0]
    set origin [lindex [$row getOrigin] 0]
    set site   [[$row getSite] getWidth]
    set best {}
    foreach pair $pairs {
        lassign $pair x y_low y_high
        if {[$box yMin] < $y_low || [$box yMax] > $y_high} continue
        foreach shift [list 0 [expr {-4 * $site}] [expr {4 * $site}] [expr {-8 * $site}] [expr {8 * $site}]] {
            set left [expr {$origin + round(double($x + $shift - $width / 2 - $origin) / $site) * $site}]
            set area [list $left [$box yMin] [expr {$left + $width}] [$box yMax]]
            if {abs($left + $width / 2 - $x) > $width / 2 - $dbu / 4} continue
            set clear 1
            foreach other $obstacles {
                if {[boxes_overlap $area $other]} { set clear 0; break }
            }
            if {!$clear} continue
            set distance [expr {abs($left - [$box xMin])}]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $left $distance] }
            break
        }
    }
    return [lindex $best 0]
}

# ---- memory clock buffers -------------------------------------------------
# Returns {inst x} for each memory clock buffer that covers no strap pair,
# with x the new left edge.
proc memory_buffer_moves {halo} {
    set pairs     [strap_pairs]
    set obstacles [placement_obstacles $halo]
    set moves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_memory_* [$inst getName]]} continue
        if {[covers_pair [$inst getBBox] $pairs]} continue
        set left [strap_spot $inst $pairs $obstacles]
        if {$left ne ""} { lappend moves [list $inst $left] }
    }
    return $moves
}
