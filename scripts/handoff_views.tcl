# ---------------------------------------------------------------------------
# handoff_views.tcl
# One hand-off view of a level's final database
# ---------------------------------------------------------------------------

set level $::env(LEVEL)
source flow/kit.tcl
source flow/$level/setup.tcl
set_thread_count $thread_count

set view     $::env(VIEW)
set database $::env(DATABASE)
set out      $::env(OUT)

# ---- abstract -------------------------------------------------------------
# The partition's abstract is written as the top's flow reads it (every
# layer that it uses blocked over the outline). The top's own is written the
# same way for the I/O die, with its M9 supply pins under the bumps.
if {$view eq "abstract"} {
    read_db $database
    write_abstract_lef -bloat_occupied_layers $out
    exit
}

# ---- netlists -------------------------------------------------------------
if {$view eq "netlist"} {
    read_db $database
    set block [ord::get_db_block]
    set physical {}
    set counts [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        dict incr counts [$master getName]
    }
    dict for {name count} $counts {
        set signals 0
        foreach term [[[ord::get_db] findMaster $name] getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} {
            lappend physical $name
            puts "netlist: $count instances of $name left out of the simulation netlist"
        }
    }
    write_verilog ${out}_built.v.partial
    write_verilog -include_pwr_gnd ${out}_pg.v.partial
    write_verilog -remove_cells $physical ${out}_sim.v.partial
    exit
}

# ---- parasitics -----------------------------------------------------------
# The flow's final stage extracts the same way. setRC.tcl gives the cut
# layers the resistances that sign-off also uses (V1 17.2 ohm), which the
# log shows, and it needs a library's units.
if {$view eq "parasitics"} {
    read_liberty [lindex [kit_liberty slow $vt_list] end]
    read_db $database
    source $platform_dir/setRC.tcl
    foreach layer {V1 V4 V6 V8} {
        puts "parasitics: $layer resistance [[[ord::get_db_tech] findLayer $layer] getResistance]"
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    foreach corner $::env(CORNERS) { write_spef ${out}_$corner.spef.partial }
    exit
}

# ---- timing model of one corner -------------------------------------------
# A session loads one corner only. With two loaded, the fast model would take
# the slow clock-to-output.
if {$view ne "liberty"} { error "handoff_views: unknown view $view" }

set tag    $::env(CORNER)
set corner [dict get {SS slow TT typical FF fast} $tag]
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [kit_liberty $corner $vt_list] [kit_macro_liberty $macro_cells]] {
    read_liberty $lib
}
# The top reads the partition's hand-off model of the same corner.
foreach block $hardened_blocks {
    read_liberty build/handoff/$block/${block}_$tag.lib
}
read_db $database
source $platform_dir/setRC.tcl

# The views carry no driving cell, load, derate or uncertainty, which the
# reading level applies once to the model's arcs.
if {$level eq "rx_port"} {
    read_sdc constraints/ozieri_tl/rx_port_views.sdc
} else {
    read_sdc constraints/ozieri_tl/handoff_views.sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# ---- clock arrival --------------------------------------------------------
# The mean arrival at the level's own registers, with the earliest and the
# latest, heads the model. The top also gives the arrival at each partition's
# clock pin, to which the partition's own mean is added.
report_worst_slack -max
set arrivals {}
set pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {$reference ni [concat $macro_cells $hardened_blocks]} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
foreach block $hardened_blocks {
    foreach cell [get_cells -filter "ref_name == $block"] {
        set pin [get_pins [get_full_name $cell]/clk]
        lappend pins [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
}
if {![llength $arrivals]} { error "handoff_views: no register of $level sees a propagated clock" }
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

set channel [open $::env(CLOCK) w]
puts $channel [format "clock arrival at %s registers, %s: mean %.1f ps, earliest %.1f ps, latest %.1f ps, %d registers" \
    $level $tag $mean [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
foreach {name arrival} $pins {
    puts $channel [format "clock arrival at %s, %s: %.1f ps" $name $tag $arrival]
}
close $channel

write_timing_model -library_name ${level}_$tag -cell_name $level $out
