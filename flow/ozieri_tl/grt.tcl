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
# buffers at its gate, as in the tree stage, until it is within
# balance_tolerance_ps of the target. The new buffers stand at their gate,
# drive nets of a few microns, and are routed incrementally after
# legalization. A group that is late keeps its buffers.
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

estimate_parasitics -global_routing
set target 0.0
foreach group $groups {
    lassign $group name gate pins offset lead
    set target [expr {max($target, [mean_arrival $pins] + $offset + $lead)}]
}

global_route -start_incremental
set added_total 0
foreach group $groups {
    lassign $group name gate pins offset lead
    set before [expr {[mean_arrival $pins] + $offset}]
    set root   [[[$block findInst u_tcc.u_gate_$gate.u_icg] findITerm GCLK] getNet]
    set location [[$block findInst u_tcc.u_gate_$gate.u_icg] getLocation]
    set added  0
    while {[mean_arrival $pins] + $offset < $target - $lead - $balance_tolerance_ps && $added < 8} {
        set index 0
        while {[$block findInst clock_balance_${name}_$index] ne "NULL"} { incr index }
        set delayed [odb::dbNet_create $block clock_balance_${name}_$index]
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
        estimate_parasitics -global_routing
    }
    incr added_total $added
    puts [format "clock: group %s at %.1f ps on the global routes, %.1f ps with %d more balance buffers (target %.1f)" \
        $name $before [expr {[mean_arrival $pins] + $offset}] $added [expr {$target - $lead}]]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "clock: $added_total balance buffers added on the global routes"
