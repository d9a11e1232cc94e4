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

# SPEF names a net's inner nodes net:N, and the reader takes net:N for pin
# N of an instance that has the net's name. In top run 45, 108 balance
# nets named after their buffers (clock_region_K, clock_balance_GROUP_K)
# lost their parasitics that way in the ECO's extracted timing (STA-1652).
# The scripts that add clock buffers call this when they are done.
proc check_net_names {} {
    set block [ord::get_db_block]
    set shared {}
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} { lappend shared [$net getName] }
    }
    if {[llength $shared] > 0} {
        error "clock: [llength $shared] nets share their name with an instance: [lrange $shared 0 9]"
    }
    puts "clock: no net shares its name with an instance"
}
