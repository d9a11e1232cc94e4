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

# ---- memory clock buffers -------------------------------------------------
# Returns {inst x} for each memory clock buffer that covers no strap pair,
# with x the new left edge, clear of the macros' halos and of fixed cells.
proc memory_buffer_moves {halo} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set pairs [strap_pairs]
    set keepouts {}
    set fixed {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[[$inst getMaster] isBlock]} {
            set margin [expr {round($halo * $dbu)}]
            lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                   [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        } elseif {[$inst getPlacementStatus] eq "FIXED"} {
            lappend fixed $area
        }
    }
    set moves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_memory_* [$inst getName]]} continue
        set box    [$inst getBBox]
        set width  [$box getDX]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set row    [lindex [[ord::get_db_block] getRows] 0]
        set origin [lindex [$row getOrigin] 0]
        set site   [[$row getSite] getWidth]
        set best {}
        foreach pair $pairs {
            lassign $pair x y_low y_high
            if {[$box yMin] < $y_low || [$box yMax] > $y_high} continue
            if {abs($x - $centre) <= $width / 2 - $dbu / 4} { set best {}; break }
            foreach shift [list 0 [expr {-4 * $site}] [expr {4 * $site}] [expr {-8 * $site}] [expr {8 * $site}]] {
                set left [expr {$origin + round(double($x + $shift - $width / 2 - $origin) / $site) * $site}]
                set area [list $left [$box yMin] [expr {$left + $width}] [$box yMax]]
                if {abs($left + $width / 2 - $x) > $width / 2 - $dbu / 4} continue
                set clear 1
                foreach other [concat $keepouts $fixed] {
                    if {[boxes_overlap $area $other]} { set clear 0; break }
                }
                if {!$clear} continue
                set distance [expr {abs($left - [$box xMin])}]
                if {$best eq "" || $distance < [lindex $best 1]} { set best [list $left $distance] }
                break
            }
        }
        if {$best ne ""} { lappend moves [list $inst [lindex $best 0]] }
    }
    return $moves
}
