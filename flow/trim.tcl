# ---------------------------------------------------------------------------
# trim.tcl
# Last setup misses on the routed database, by threshold-voltage swaps
# ---------------------------------------------------------------------------

# The ECO's setup repair works before its detailed routing, on estimated
# wires for the nets that it changes, and its result is read only after
# extraction (run 33: -0.7 ps at one endpoint). A cell's flavours share
# its footprint and pin shapes, so a swap to a faster flavour leaves every
# wire and every parasitic as extracted: the timing read here is the
# routed timing, and the database needs no routing. Each endpoint whose
# setup slack at SS is under trim_setup_margin (ps) has the cells of its
# worst path swapped, the slowest first, until it reaches the margin. A
# swap is kept only while the hold slack through the cell stays above
# trim_hold_margin (ps) at both corners, or above its value before the
# swap if that was lower, and the design's worst hold may not fall.

source flow/stage.tcl
source flow/$level/trim.tcl
set_thread_count $thread_count

read_views {slow fast}
read_db $out/eco.odb
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $flow_sdc
read_budget_sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $out/eco.spef }

set report $out/trim_timing.rpt
file delete $report
proc report_line {line} {
    set channel [open $::report a]
    puts $channel $line
    close $channel
    puts "trim: $line"
}

# ---- flavours -------------------------------------------------------------
# Faster flavour of a master: RVT to LVT, LVT to SLVT, only among the
# flavours that the level uses.
set faster {}
foreach {slow fast} {R L L SL} {
    if {$slow in [lmap vt $vt_list { set vt_tag($vt) }] && $fast in [lmap vt $vt_list { set vt_tag($vt) }]} {
        dict set faster $slow $fast
    }
}
proc faster_master {name} {
    if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $name all base vt]} { return "" }
    if {![dict exists $::faster $vt]} { return "" }
    set other ${base}_ASAP7_75t_[dict get $::faster $vt]
    if {[[ord::get_db] findMaster $other] eq "NULL"} { return "" }
    return $other
}

# Pin shapes of a master, to prove that a swap leaves the wires valid
proc pin_shapes {master} {
    set shapes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $shapes]
}

# ---- before ---------------------------------------------------------------
# Scan controls are free while hold is read, as in the ECO, so that shift
# paths count.
set held_ports {}
foreach port [get_ports $repair_free_ports] {
    lappend held_ports $port [sta::pin_case_logic_value [sta::get_port_pin $port]]
}
proc worst_hold_free {} {
    foreach {port value} $::held_ports { unset_case_analysis $port }
    set slack [sta::worst_slack -min]
    foreach {port value} $::held_ports { set_case_analysis $value $port }
    return $slack
}
set setup_before [sta::worst_slack -max]
set hold_before  [worst_hold_free]
report_line [format "before: worst setup %.1f ps, worst hold %.1f ps with the scan controls free" \
    $setup_before $hold_before]

# ---- swaps ----------------------------------------------------------------
# Hold through a cell is read at its outputs with the scan controls held;
# the whole design is read again with them free at the end.
proc cell_hold {pins} {
    return [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin slack_min }]]
}
set block [ord::get_db_block]
# Registers keep their flavour: a faster launch would shorten every hold
# path that starts there.
set registers [dict create]
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
set swapped {}
set paths [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
               -slack_max $trim_setup_margin]
report_line "[llength $paths] endpoints under $trim_setup_margin ps of setup slack"
set endpoints [lmap path $paths { get_property $path endpoint }]
foreach endpoint $endpoints {
    set name [get_full_name $endpoint]
    set start [get_property $endpoint slack_max]
    # Cells tried on this endpoint's worst path, read again after each swap
    set tried {}
    while {[get_property $endpoint slack_max] < $trim_setup_margin} {
        set path [find_timing_paths -path_delay max -to $endpoint -group_path_count 1 -endpoint_path_count 1]
        set best ""
        set best_delay -1.0
        set previous ""
        foreach point [get_property $path points] {
            set pin   [get_property $point pin]
            set time  [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                set cell [get_cells -of_objects $pin]
                set delay [expr {$time - $previous}]
                if {[get_full_name $cell] ni $tried && $delay > $best_delay \
                        && ![dict exists $registers [get_full_name $cell]] \
                        && [faster_master [get_property $cell ref_name]] ne ""} {
                    set best $cell
                    set best_delay $delay
                }
            }
            set previous $time
        }
        if {$best eq ""} break
        lappend tried [get_full_name $best]
        set inst   [sta::sta_to_db_inst $best]
        set master [$inst getMaster]
        set other  [[ord::get_db] findMaster [faster_master [$master getName]]]
        if {[pin_shapes $master] ne [pin_shapes $other]} {
            report_line "$name: [$master getName] and [$other getName] differ in pin shapes, [get_full_name $best] kept"
            continue
        }
        set outputs [get_pins -of_objects $best -filter "direction == output"]
        set hold_limit [expr {min($trim_hold_margin, [cell_hold $outputs])}]
        set old [$master getName]
        replace_cell $best [$other getName]
        set hold_now [cell_hold $outputs]
        if {$hold_now < $hold_limit} {
            replace_cell $best $old
            report_line [format "%s: %s back to %s, worst hold %.1f ps" $name [get_full_name $best] $old $hold_now]
            continue
        }
        lappend swapped [list [get_full_name $best] $old [$other getName]]
    }
    report_line [format "%s: setup %.1f ps to %.1f ps" $name $start [get_property $endpoint slack_max]]
}

# ---- after ----------------------------------------------------------------
foreach swap $swapped { report_line "swap: [join $swap { }]" }
# Hold is read first: the scan controls' round trip times the whole design
# again. Read straight after the last swap, the worst setup slack of run
# 34's trim came out at -406.1 ps, against +3.3 ps after the round trip and
# in a new session on the written database.
set hold_after  [worst_hold_free]
set setup_after [sta::worst_slack -max]
report_line [format "after: %d cells swapped, worst setup %.1f ps, worst hold %.1f ps with the scan controls free" \
    [llength $swapped] $setup_after $hold_after]
if {$hold_after < $hold_before && $hold_after < $trim_hold_margin} {
    error "trim: hold falls from $hold_before to $hold_after ps"
}
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report

write_db $out/trim.odb
