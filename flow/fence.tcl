# ---------------------------------------------------------------------------
# fence.tcl
# New cells inside a fence join its group
# ---------------------------------------------------------------------------

# Repair and the tree add cells that belong to no group, and legalization
# keeps them out of every fence. Hold buffers start at their load pins, so
# those of the slot registers in the top's port stages were set down in a
# row along each stage's north edge (635 over port 0's stage, 56 to 72% of
# the row's area, top run 41), where global routing then overflowed. A cell
# outside every group that stands inside a fence's box (within margin um),
# and whose loads all belong to that fence's group, joins the group, so
# that it is legalized inside, beside its loads. Clock cells keep the
# places that the tree gave them. Returns the number of cells that joined.
proc join_load_fences {{margin 0.0}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set reach [expr {round($margin * $dbu)}]
    set boxes [dict create]
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        dict set boxes $group [$region getBoundaries]
    }

    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set group ""
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getBTerms] ne ""} { set group NULL }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
                set load_group [[$load getInst] getGroup]
                if {[[$load getMTerm] getName] eq "CLK" || $load_group eq "NULL" \
                        || ($group ne "" && $load_group ne $group)} {
                    set group NULL
                    break
                }
                set group $load_group
            }
            if {$group eq "NULL"} break
        }
        if {$group eq "" || $group eq "NULL" || ![dict exists $boxes $group]} continue

        lassign [$inst getLocation] x y
        set inside 0
        foreach box [dict get $boxes $group] {
            if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach \
                    && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
                set inside 1
            }
        }
        if {!$inside} continue
        $group addInst $inst
        incr joined
    }
    return $joined
}
