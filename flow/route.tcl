# ---------------------------------------------------------------------------
# route.tcl
# Global routing with repair, then detailed routing
# ---------------------------------------------------------------------------

source flow/stage.tcl
source flow/hold.tcl

# The grt stage stops after global routing and its repair. The route stage
# continues from that database with the detailed router.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "route"}]
# Both stages run the detailed router's code (pin access ahead of global
# routing, then detailed routing), so both take its thread count.
set_thread_count $route_threads

# ---- views ----------------------------------------------------------------
read_views {slow fast}
read_db $out/[expr {$stage eq "grt" ? "cts" : "grt"}].odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set ::clock_tree_built 1
read_sdc $flow_sdc
read_budget_sdc
set_propagated_clock [all_clocks]

proc congestion_left {log} {
    if {![file exists $log]} { error "grt: no log of the incremental route at $log" }
    set channel [open $log]
    set text [read $channel]
    close $channel
    return [regexp {GRT-0115} $text]
}

if {$stage eq "grt"} {
    # ---- global route -----------------------------------------------------
    # M2 is crowded by the cells' pins and the rails, so it keeps more of its
    # tracks in reserve than the layers above.
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    if {$pin_access_before_route} { pin_access }
    global_route -congestion_report_file $out/grt_congestion.rpt -verbose
    # A level's own step on the global routes, ahead of the repair
    if {[file exists flow/$level/grt.tcl]} { source flow/$level/grt.tcl }

    # ---- repair -----------------------------------------------------------
    # Hold is repaired at the fast corner with the level's scan controls free
    # (repair_free_ports), so that shift paths are covered too.
    estimate_parasitics -global_routing
    unset_case_analysis [get_ports $repair_free_ports]
    # A level may free more mode ports for the electrical repair alone
    # (electrical_free_ports), whose nets repair leaves alone while they
    # are held.
    if {[info exists electrical_free_ports]} { unset_case_analysis [get_ports $electrical_free_ports] }
    # Routed slews came out above the estimate (run 21: 362 ps at SE pins of
    # the clock gate copies that the tree stage adds), so the margin is wide.
    # The top holds its clock gates and the APB clock mux from its tree on,
    # so that setup repair makes no copies of them. repair_design stops at
    # a held cell on a net that it buffers (RSZ-3006 at a slot gate's ENA
    # pin, top run 34), so the hold is lifted for this repair alone: it may
    # buffer their input nets and size them, but copies none of them.
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
    }
    repair_design -slew_margin $route_slew_margin -cap_margin 10
    foreach inst $held { $inst setDoNotTouch 1 }
    puts "repair: hold lifted on [llength $held] held cells for the electrical repair"
    read_sdc $flow_sdc
    read_budget_sdc
    estimate_parasitics -global_routing
    if {"setup" in $route_repair} {
        repair_timing -setup -setup_margin 0 -repair_tns $setup_repair_tns -sequence "unbuffer,sizeup,swap,buffer"
    }
    if {"hold" in $route_repair} {
        unset_case_analysis [get_ports $repair_free_ports]
        # Hold repair that reaches its buffer share stops with an error, and
        # the buffers placed so far are kept.
        if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
            puts "repair: hold repair stopped: $message"
        }
        read_sdc $flow_sdc
        read_budget_sdc
    }
    global_route -start_incremental
    source flow/fence.tcl
    puts "fence: [join_load_fences] cells joined the fence of their loads"
    detailed_placement
    # With overflow left after the repair, the stage still fails, but only
    # after it has written a database to read. The incremental route writes
    # no congestion report, so its warning (GRT-0115) is read from its log.
    tee -file $out/grt_incremental.log {global_route -end_incremental -allow_congestion}
    check_placement -verbose
    global_connect
    if {[congestion_left $out/grt_incremental.log]} {
        write_db $out/grt_congested.odb
        error "grt: overflow left after repair (GRT-0115), see $out/grt_congested.odb"
    }

    write_db $out/grt.odb

    # ---- reports ----------------------------------------------------------
    set report $out/grt_timing.rpt
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 1 > $report
    report_worst_slack -min -digits 1 >> $report
    report_tns -max -digits 1 >> $report
    report_tns -min -digits 1 >> $report
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
    report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report
    report_design_area
    report_hold_share
    exit
}

# ---- detailed route -------------------------------------------------------
# Pin access runs alone on the stage's threads. The detailed router's first
# pass on the partition peaks near 48 GB, about the machine's memory, so
# it runs on a thread count of its own, set for each level, and takes the
# access points just found. The router counts its passes from 0, and
# -droute_end_iter names the last one.
pin_access
set_thread_count $detailed_route_threads
detailed_route \
    -no_pin_access \
    -output_drc $out/route_drc.rpt \
    -droute_end_iter [expr {$detailed_route_passes - 1}] \
    -or_seed 1 \
    -verbose 1
write_db $out/route.odb
