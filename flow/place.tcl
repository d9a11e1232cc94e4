# ---------------------------------------------------------------------------
# place.tcl
# Placement, scan chains, repair and placed timing
# ---------------------------------------------------------------------------

set level $::env(LEVEL)
source flow/kit.tcl
source flow/$level/setup.tcl
source flow/scan.tcl
set_thread_count $thread_count
set out build/$level

# The gpl stage stops after legalization without repair, for CI's checks.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]

# ---- views ----------------------------------------------------------------
source $platform_dir/liberty_suppressions.tcl
read_db $out/pdn.odb
read_views slow
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# ---- constraints ----------------------------------------------------------
# OpenSTA only warns when an object query matches nothing, so the messages
# of reading the SDC are counted and any such constraint stops the flow.
utl::redirectStringBegin
read_sdc $flow_sdc
read_budget_sdc
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
set unmatched [regexp -all {not found|no valid objects} $sdc_messages]
if {$unmatched > 0} { error "constraints: $unmatched queries in $flow_sdc match nothing" }

# ---- global placement -----------------------------------------------------
# The mapper's buffers are taken out first: timing-driven placement buffers
# again from the placed wires, and keeping them slows its repair passes.
remove_buffers
if {![info exists place_options]} { set place_options {} }
if {$stage eq "place"} {
    global_placement -timing_driven -density $place_density {*}$place_options
} else {
    global_placement -density $place_density
}

# ---- scan chains ----------------------------------------------------------
scan_stitch $scan_chains scan_en

# ---- repair ---------------------------------------------------------------
if {$stage eq "place"} {
    estimate_parasitics -placement
    source flow/$level/eco.tcl
}

# ---- detailed placement ---------------------------------------------------
# Port buffers start at their pins. The partition's scan_in pins stand over
# the header store's east memory, 34 um from its west edge, beyond the
# default reach of 500 sites (DPL-0036). The reach is given in um.
source flow/fence.tcl
puts "fence: [join_load_fences] cells joined the fence of their loads"
detailed_placement -max_displacement {1000 400}
optimize_mirroring
check_placement -verbose

# ---- supplies -------------------------------------------------------------
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            incr unconnected
        }
    }
}
if {$unconnected > 0} { error "supply: $unconnected supply pins unconnected" }
foreach net {VDD VSS} { check_power_grid -net $net -error_file $out/place_$net.rpt }

# ---- timing checks --------------------------------------------------------
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [utl::redirectStringEnd]
if {$setup_messages ne ""} {
    puts -nonewline $setup_messages
    error "timing: check_setup is not clean"
}

write_db $out/$stage.odb
if {$stage ne "place"} { exit }

# ---- reports --------------------------------------------------------------
set report $out/place_timing.rpt
report_design_area
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $report

# Named loops, by their registers
foreach {label from to} $named_paths {
    set channel [open $report a]
    puts $channel "\n==== $label ====\n"
    close $channel
    report_checks -path_delay max -from [get_cells $from] -to [get_cells $to] -fields {fanout} -digits 1 >> $report
}
