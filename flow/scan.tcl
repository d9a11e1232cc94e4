# ---------------------------------------------------------------------------
# scan.tcl
# Scan flop swap and chain stitching
# ---------------------------------------------------------------------------

# The kit's Liberty has no test_cell groups, so OpenROAD's scan_replace finds
# nothing to do. Each DFFHQN is rebuilt as its SDFH twin under the same name,
# on the same D, CLK and QN nets, so register names survive for equivalence.
proc scan_swap {flop_map} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        set master [$inst getMaster]
        if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} [$master getName] -> plain vt]} continue
        if {![dict exists $flop_map $plain]} continue
        set scan_master [$db findMaster [dict get $flop_map $plain]_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
        }
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"
    return $swapped
}

# Chains are cut from vertical strips of equal flop count, west to east. Each
# chain runs south along the west half of its strip and back north along the
# east half, so that both of its ends lie near the north edge pins.
proc scan_stitch {chain_count enable_port} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $x $y [$inst getName] $inst]
    }
    set flops [lsort -integer -index 0 [lsort -index 2 $flops]]
    set total [llength $flops]
    if {$total < $chain_count} { error "scan: $total scan flops for $chain_count chains" }

    set enable [[$block findBTerm $enable_port] getNet]
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last  [expr {($chain + 1) * $total / $chain_count - 1}]
        set strip [lrange $flops $first $last]
        set half  [expr {[llength $strip] / 2}]
        set down  [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
        set up    [lsort -integer -index 1 [lrange $strip $half end]]

        set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "scan_in_$chain"]
            [$block findBTerm "scan_in\[$chain\]"] connect $source
        }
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

        # The RTL ties scan_out low, so the port leaves its tie net. A tie
        # net that keeps other loads loses the port's name too, or the
        # written netlist drives the port from both the chain and the tie.
        # The net's name holds escaped brackets, so it is renamed whatever
        # its name.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tie [$port getNet]
        $port disconnect
        $port connect $source
        if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
            set driver [[lindex [$tie getITerms] 0] getInst]
            odb::dbNet_destroy $tie
            if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
        } elseif {$tie ne "NULL"} {
            $tie rename "scan_out_tie_$chain"
        }
        lappend lengths [llength $strip]
    }
    puts "scan: $chain_count chains over $total flops, lengths [lsort -integer -unique $lengths]"
}
