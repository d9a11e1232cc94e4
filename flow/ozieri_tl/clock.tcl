# ---------------------------------------------------------------------------
# clock.tcl
# ozieri_tl clock tree and group balance
# ---------------------------------------------------------------------------

set_wire_rc -clock -layer M5

# ---- memory clock pins ----------------------------------------------------
set memory_pins [detach_memory_clocks]

# ---- tree -----------------------------------------------------------------
# The tree builder reads the partition view's own clock tree delay and
# would wait for it at every top register, which put the top's registers
# about 1 ns after the port. The tree is built without it, and the groups
# are balanced below with the partition's mean insertion delay instead.
set clock_buffer BUFx4_ASAP7_75t_$vt_tag([lindex $vt_list 0])
build_clock_tree $vt_tag([lindex $vt_list 0]) -no_insertion_delay

attach_memory_clocks $memory_pins

# ---- group balance --------------------------------------------------------
# A partition's registers see the clock at its pin's arrival plus the
# partition's own mean insertion delay, which its slow view records. The
# top's registers and each partition pin get buffers at the root of their
# group net until every group reaches the latest of them, so that the
# registers of all five groups see the clock together.
source build/rx_port/views/rx_port_insertion.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    return [expr {$total / [llength $pins]}]
}

set top_pins {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {![regexp {^(u_tcc\.|u_port\d/)} [get_full_name $pin]]} { lappend top_pins $pin }
}
set groups [list top $top_pins 0.0]
foreach port {0 1 2 3} {
    lappend groups u_port$port [get_pins u_port$port/clk] $partition_insertion_ps
}

set target 0.0
foreach {name pins offset} $groups {
    set target [expr {max($target, [mean_arrival $pins] + $offset)}]
}

foreach {name pins offset} $groups {
    set gate [expr {$name eq "top" ? "top" : "p[string index $name end]"}]
    set root [get_nets -of_objects [get_pins u_tcc.u_gate_$gate.u_icg/GCLK]]
    set added 0
    while {[mean_arrival $pins] + $offset < $target - $balance_tolerance_ps} {
        insert_buffer -buffer_cell $clock_buffer -net $root \
            -buffer_name clock_balance_${name}_$added -net_name clock_balance_${name}_$added
        incr added
        estimate_parasitics -placement
    }
    puts [format "clock: group %s arrives at %.1f ps with %d balance buffers" $name [expr {[mean_arrival $pins] + $offset}] $added]
}
