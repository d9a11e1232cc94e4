# ---------------------------------------------------------------------------
# grt.tcl
# ozieri_tl group balance on the global routes
# ---------------------------------------------------------------------------

# The tree stage balances the five clock groups on placement estimates, in
# which every clock wire has the resistance of a one-width M5 wire. The
# partitions' group nets run up to 337 um on wires of twice the width and
# spacing, and on the global routes they come out faster. In top run 42's
# global routing (views of run 33), read on both estimates, the groups
# were (ps at SS, registers):
#
#   group     placement estimate   global routes
#   top       599.2                590.7
#   u_port0   547.4                518.3
#   u_port1   562.9                556.1
#   u_port2   560.7                579.4
#   u_port3   561.0                537.1
#
# so port 0 stood 72 ps ahead of the top's registers, against the 20 ps
# (partition_lead_ps) that the tree stage gives the partitions, and the
# top's slot registers missed hold from its dispatch pins by up to 38 ps
# at SS. Here each group that is early on the global routes gets balance
# buffers until it is within balance_tolerance_ps of the target. A group
# that is late keeps its buffers.
source build/rx_port/views/rx_port_insertion.tcl
source flow/ozieri_tl/groups.tcl
set block  [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt_tag($clock_flavour)]

# name, gate, pins, offset added to the pins' mean, lead
set groups [list [list top top [top_group_pins] 0.0 0.0]]
foreach port_index {0 1 2 3} {
    lappend groups [list u_port$port_index p$port_index [get_pins u_port$port_index/clk] \
                        $partition_insertion_ps $partition_lead_ps]
}

# The groups are read on the global routes, and each group's shortfall is
# made up with buffers whose delay is read on placement estimates, since
# the estimator stops (EST-0104, inconsistent parasitics state) once it has
# read global routes inside an incremental route. With any buffer added,
# the design is routed again.
estimate_parasitics -global_routing
set target 0.0
foreach group $groups {
    lassign $group name gate pins offset lead
    set target [expr {max($target, [mean_arrival $pins] + $offset + $lead)}]
}
set shortfalls {}
foreach group $groups {
    lassign $group name gate pins offset lead
    set before [expr {[mean_arrival $pins] + $offset}]
    lappend shortfalls [list $before [expr {$target - $lead - $before}]]
}

estimate_parasitics -placement
set added_total 0
foreach group $groups shortfall $shortfalls {
    lassign $group name gate pins offset lead
    lassign $shortfall before short
    # A partition's buffers go ahead of the net that reaches its clock pin
    # and its reset register's chain, which is short and on default wires,
    # so that no new buffer drives a group net's long wide wire. Placement
    # estimates give such a wire twice its routed resistance: a buffer at
    # port 0's gate added 24 ps there, against 16 ps on the global routes.
    # The top's group has no such net, and its buffers go at its gate.
    if {$name eq "top"} {
        set driver [$block findInst u_tcc.u_gate_$gate.u_icg]
        set root   [[$driver findITerm GCLK] getNet]
    } else {
        set root   [[[$block findInst $name] findITerm clk] getNet]
        set driver ""
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "clock: no driver on the clock net of $name" }
    }
    set location [$driver getLocation]
    set start    [mean_arrival $pins]
    set added    0
    while {$short - ([mean_arrival $pins] - $start) > $balance_tolerance_ps && $added < 8} {
        set index 0
        while {[$block findInst clock_balance_${name}_$index] ne "NULL"} { incr index }
        set delayed [odb::dbNet_create $block clock_balance_${name}_net_$index]
        $delayed setSigType CLOCK
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $delayed
        }
        set buffer [odb::dbInst_create $block $buffer_master clock_balance_${name}_$index]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $root
        [$buffer findITerm Y] connect $delayed
        incr added
        estimate_parasitics -placement
    }
    incr added_total $added
    puts [format "clock: group %s at %.1f ps on the global routes, %.1f ps short of the target, %d more balance buffers adding %.1f ps" \
        $name $before $short $added [expr {[mean_arrival $pins] - $start}]]
}
if {$added_total > 0} {
    detailed_placement
    if {$pin_access_before_route} { pin_access }
    global_route -congestion_report_file $out/grt_congestion.rpt -verbose
}
estimate_parasitics -global_routing
foreach group $groups {
    lassign $group name gate pins offset lead
    puts [format "clock: group %s at %.1f ps on the global routes after balance (target %.1f)" \
        $name [expr {[mean_arrival $pins] + $offset}] [expr {$target - $lead}]]
}
puts "clock: $added_total balance buffers added on the global routes"
check_net_names
