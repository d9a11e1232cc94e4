# ---------------------------------------------------------------------------
# eco.tcl
# ozieri_tl port buffers, scan segments and repair
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- scan segments --------------------------------------------------------
# Top chain i runs from scan_in[i] through a segment of top flops to the
# partition pin that scan_in[i] drove, at the east end of the row. Segments are cut from horizontal bands of the north
# strip with equal flop counts, and each runs west to east, from its pin on
# the west edge toward u_port3. The enable is the root of the controller's
# scan_en_q net, which also reaches every partition.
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
set flops [lsort -integer -decreasing -index 1 [lsort -index 2 $flops]]
set total [llength $flops]

for {set chain 0} {$chain < $top_chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $top_chains}] [expr {($chain + 1) * $total / $top_chains - 1}]]

    # Global placement may have buffered the port's net toward u_port3.
    # Those buffers are removed, so the segment's end drives the partition
    # pin itself from the east end of its band.
    set source  [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffers {}
    set net     $source
    while {[llength [$net getITerms]] == 1} {
        set buffer [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} break
        lappend buffers [$buffer getName]
        set net [[$buffer findITerm Y] getNet]
    }
    if {[llength $buffers]} { remove_buffers [get_cells $buffers] }
    set loads [$source getITerms]
    foreach load $loads { $load disconnect }
    foreach flop [lsort -integer -index 0 $band] {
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
# The scan enable is held by case analysis in the functional mode, and
# repair leaves a constant net alone, so its 10,600 loads would stay on one
# driver. The hold is lifted for the electrical repair, and a fanout limit
# makes repair build trees for the enable, the resets and the wide selects.
set enable_driver [get_pins -of_objects [get_nets [$enable getName]] -filter "direction == output"]
unset_case_analysis $enable_driver
set_max_fanout 32 [current_design]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 $enable_driver

# ---- setup ----------------------------------------------------------------
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
