# ---------------------------------------------------------------------------
# rx_port_views.tcl
# Abstract and timing views of the partition
# ---------------------------------------------------------------------------

source flow/kit.tcl
source flow/rx_port/setup.tcl
set_thread_count $thread_count

set view   $::env(VIEW)
set source $::env(VIEW_DB)
# The views of the placed partition, for the top's placement, go to a
# folder of their own (VIEW_OUT).
set out    [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : "build/rx_port/views"}]
file mkdir $out

# ---- abstract -------------------------------------------------------------
# Every layer that the partition uses, M1 to M6, is blocked over the whole
# outline, so the top routes across it on M7 only. Pins stay on the edges
# where the partition placed them, and its M6 supply straps are its pins.
if {$view eq "abstract"} {
    read_db $source
    write_abstract_lef -bloat_occupied_layers $out/rx_port.lef
    exit
}

# ---- timing view of one corner --------------------------------------------
# A session loads one corner only. With two loaded, the fast view would take
# the slow clock-to-output and hide hold misses at the top.
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [kit_liberty $view $vt_list] [kit_macro_liberty $macro_cells]] {
    read_liberty $lib
}
read_db $source
source $platform_dir/setRC.tcl
read_sdc constraints/ozieri_tl/rx_port_views.sdc

# A routed partition is extracted. Before routing its wires are estimated,
# and before the tree its clock is ideal.
set stage [file rootname [file tail $source]]
if {$stage ni {place grt}} { set_propagated_clock [all_clocks] }
# The final stage writes the routed partition's SPEF beside its database.
# Extraction in this session would not serve: extract_parasitics leaves the
# timer without the wires until a SPEF is read, and views written so (from
# run 22's final database) read a mean insertion of 165.9 ps, against 321.9
# ps from its tree and 360.8 ps at sign-off.
if {$stage eq "final"} {
    read_spef [file rootname $source].spef
} else {
    estimate_parasitics -placement
}

# The slow view's session also records the mean clock arrival at the
# partition's registers, which the top's tree adds to each partition pin.
if {$view eq "slow"} {
    report_worst_slack -max
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set channel [open $out/rx_port_insertion.tcl w]
    puts $channel [format "set partition_insertion_ps %.1f" [expr {$total / $count}]]
    close $channel
}

write_timing_model -library_name rx_port_$corner_tag($view) -cell_name rx_port $out/rx_port_$view.lib
