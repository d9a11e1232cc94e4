# ---------------------------------------------------------------------------
# targets_slvt_cells.tcl
# Bad partition: every third logic cell swapped to SLVT
# ---------------------------------------------------------------------------

set expected_failure slvt

if {$case_stage eq "partition" && $block ne ""} {
    set db [ord::get_db]
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^(\w+)_ASAP7_75t_(R|L)$} $name -> base]} continue
        if {[incr count] % 3} continue
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL"} { $inst swapMaster $twin }
    }
}
