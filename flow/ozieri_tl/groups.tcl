# ---------------------------------------------------------------------------
# groups.tcl
# ozieri_tl clock groups, shared by the tree stage and global routing
# ---------------------------------------------------------------------------

# Mean clock arrival at SS over pins (ps)
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    return [expr {$total / [llength $pins]}]
}

# Clock pins of the top group: the core clock's edge-triggered registers
# outside the test clock controller and the partitions
proc top_group_pins {} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        if {![regexp {^(u_tcc\.|u_port\d/)} [get_full_name $pin]]} { lappend pins $pin }
    }
    return $pins
}
