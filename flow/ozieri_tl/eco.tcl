# ---------------------------------------------------------------------------
# eco.tcl
# ozieri_tl port buffers, scan segments and repair
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- read slot selects ----------------------------------------------------
# Untouched through global placement only (flow/ozieri_tl/floorplan.tcl)
set untouched 0
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        incr untouched
    }
}
puts "eco: $untouched read slot select nets released for repair"

# ---- scan segments --------------------------------------------------------
# Top chain i runs from scan_in[i] through a segment of top flops to the
# partition pin that scan_in[i] drove, at the east end of the row. The
# enable is the root of the controller's scan_en_q net, which also reaches
# every partition.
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

# Global placement may have buffered the scan_in nets toward the partition.
# The partition pin at the end of each net is found, and the buffers are
# removed, so that each segment's end drives the partition pin itself.
set entries {}
for {set chain 0} {$chain < $top_chains} {incr chain} {
    set net     [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffers {}
    set entry   [lindex [$net getITerms] 0]
    while {[string match BUF* [[[$entry getInst] getMaster] getName]]} {
        lappend buffers [$entry getInst]
        set net   [[[$entry getInst] findITerm Y] getNet]
        set entry [lindex [$net getITerms] 0]
    }
    $entry disconnect
    foreach buffer $buffers {
        set output [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        if {[llength [$output getITerms]] == 0} { odb::dbNet_destroy $output }
    }
    lappend entries $entry
}
set entry_x 0
set entry_y 0
foreach entry $entries {
    set entry_x [expr {$entry_x + ([[$entry getBBox] xMin] + [[$entry getBBox] xMax]) / 2 / $top_chains}]
    set entry_y [expr {$entry_y + ([[$entry getBBox] yMin] + [[$entry getBBox] yMax]) / 2 / $top_chains}]
}

# The flops nearest the partition's scan pins form the tails, scan_tail of
# them to a chain. The rest are cut into horizontal bands of equal flop
# count, and a segment runs west to east along its band, from its pin on
# the west edge, then closes in on the partition through its tail.
set apb_clock [[[$block findInst u_apb_clock_mux.u_ao22] findITerm Y] getNet]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $entry_x) + abs($y - $entry_y)}]
    lappend flops [list $x $y [$inst getName] $inst $distance [expr {[[$inst findITerm CLK] getNet] eq $apb_clock}]]
}
set flops [lsort -integer -index 4 [lsort -index 2 $flops]]
set total [llength $flops]
set tails [lrange $flops 0 [expr {$top_chains * $scan_tail - 1}]]
set rest  [lsort -integer -decreasing -index 1 [lrange $flops [expr {$top_chains * $scan_tail}] end]]

for {set chain 0} {$chain < $top_chains} {incr chain} {
    set band [lrange $rest [expr {$chain * [llength $rest] / $top_chains}] [expr {($chain + 1) * [llength $rest] / $top_chains - 1}]]
    set tail {}
    for {set k $chain} {$k < [llength $tails]} {incr k $top_chains} { lappend tail [lindex $tails $k] }

    # A segment starts on a core clock flop. At the west end of a band the
    # first flops are APB registers, and scan_in, whose 500 ps budget counts
    # from the core clock's mean arrival, reached them as a crossing into
    # pclk, bounded at one period with the reference pin's latency counted
    # in (top run 28: scan_in[8] to u_apb_csr.scratch_q[28]/SI, -139 ps).
    set order [concat [lsort -integer -index 0 $band] [lsort -integer -decreasing -index 4 $tail]]
    set first [lsearch -exact -index 5 $order 0]
    set order [concat [lrange $order $first $first] [lreplace $order $first $first]]

    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
        set inst [lindex $flop 3]
        [$inst findITerm SE] connect $enable
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $source
        }
    }
    [lindex $entries $chain] connect $source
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
# buffer_ports skips inputs under case analysis, which left test_mode to
# drive its loads from the pin (5.99 ns of slew at SS, top run 18), so the
# mode ports are freed for it and held again after the electrical repair.
set mode_ports [get_ports {test_mode scan_en}]
unset_case_analysis $mode_ports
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
set_case_analysis 0 $mode_ports

# ---- setup ----------------------------------------------------------------
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
