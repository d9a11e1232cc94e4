# ---------------------------------------------------------------------------
# eco.tcl
# ozieri_tl port buffers, scan segments and repair
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- scan segments --------------------------------------------------------
# Top chain i runs from scan_in[i] through a segment of top flops to the
# loads that scan_in[i] drove, which lead to a partition's chain. Segments
# are cut from vertical strips of equal flop count, west to east, and each
# runs south along the west half of its strip and north along the east
# half. The enable is the root of the controller's scan_en_q net, which also
# reaches every partition.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hardened_blocks} { lappend partitions $inst }
}
set enable [[[lindex $partitions 0] findITerm scan_en] getNet]
set driver [[$enable getFirstOutput] getInst]
while {[string match BUF* [[$driver getMaster] getName]]} {
    set enable [[$driver findITerm A] getNet]
    set driver [[$enable getFirstOutput] getInst]
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [$inst getName] $inst]
}
set flops [lsort -integer -index 0 [lsort -index 2 $flops]]
set total [llength $flops]

for {set chain 0} {$chain < $top_chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $top_chains}] [expr {($chain + 1) * $total / $top_chains - 1}]]
    set half  [expr {[llength $strip] / 2}]
    set down  [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set up    [lsort -integer -index 1 [lrange $strip $half end]]

    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set loads  [$source getITerms]
    foreach load $loads { $load disconnect }
    foreach flop [concat $down $up] {
        set inst [lindex $flop 3]
        [$inst findITerm SE] connect $enable
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $source
        }
    }
    foreach load $loads { $load connect $source }
}
puts "scan: $top_chains top segments over $total flops, enable [$enable getName]"

# The new scan nets are estimated before any buffering. buffer_ports on nets
# that the estimator has not seen stops the next estimate (EST-0104).
estimate_parasitics -placement

# ---- port buffers ---------------------------------------------------------
# The mapper's buffers were removed ahead of global placement, port buffers
# with them, so every switching port gets its buffer here, the scan inputs
# ahead of their segments. Each buffer starts at its pin and is legalized
# into the nearest free row.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The flit_ and fc_ buffers are fenced into the row strip under the
# partitions, which no other cell may enter.
set core      [$block getCoreArea]
set strip_top [$core yMax]
foreach inst $partitions {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin] - round($macro_halo * $dbu))}]
}
set region [odb::dbRegion_create $block port_strip]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $strip_top
set group [odb::dbGroup_create $region port_strip]
set fenced 0
foreach port [$block getBTerms] {
    if {![string match flit_* [$port getName]] && ![string match fc_* [$port getName]]} continue
    foreach iterm [[$port getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $port_buffer} {
            $group addInst [$iterm getInst]
            incr fenced
        }
    }
}
puts "ports: $fenced flit and credit port buffers fenced under the partitions"

# ---- electrical -----------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# ---- setup ----------------------------------------------------------------
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
