# ---------------------------------------------------------------------------
# hold.tcl
# Delay cells at the hold endpoints that repair_timing leaves
# ---------------------------------------------------------------------------

# repair_timing -hold can leave endpoints failing (RSZ-0064). On the
# partition after the tree these were the port registers: rst_n to
# pin_rst_n_q kept -42.9 ps at the fast corner after 11,578 hold buffers.

# Endpoints whose hold slack at either corner is below margin (ps)
proc hold_endpoints {margin} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
        lappend pins [get_property $path endpoint]
    }
    return $pins
}

# The load pin on the endpoint's worst hold path that has the most setup
# slack, above margin (ps); for an input path it lies near the port.
proc delay_pin {endpoint margin} {
    set path  [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -endpoint_path_count 1]
    set best  ""
    set slack $margin
    foreach point [lreverse [lrange [get_property $path points] 1 end]] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input" || [sta::sta_to_db_pin $pin] eq "NULL"} continue
        if {[get_property $pin slack_max] > $slack} {
            set best  $pin
            set slack [get_property $pin slack_max]
        }
    }
    return $best
}

# Each endpoint gets delay cells, one at a time, in front of delay_pin,
# until its hold slack reaches target (ps) or it has max_cells of them. A
# cell that takes that pin's setup slack under setup_margin (ps) is taken
# out again. Cells and nets are named after prefix. Returns the number of
# cells kept.
proc insert_delay_cells {endpoints target cell max_cells setup_margin prefix} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set kept  0
    foreach endpoint $endpoints {
        for {set count 0} {$count < $max_cells} {incr count} {
            if {[get_property $endpoint slack_min] >= $target} break
            set pin [delay_pin $endpoint $setup_margin]
            if {$pin eq ""} break
            set iterm [sta::sta_to_db_pin $pin]
            set net   [$iterm getNet]
            set box   [$iterm getBBox]
            set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set buffer [sta::sta_to_db_inst [insert_buffer -load_pins $pin -buffer_cell $cell \
                            -buffer_name ${prefix} -net_name ${prefix}net_ -location [list $x $y]]]
            if {[get_property $pin slack_max] < $setup_margin} {
                set inserted [$iterm getNet]
                $iterm disconnect
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $inserted
                $iterm connect $net
                break
            }
            incr kept
        }
    }
    return $kept
}

# Share of the level's own cell area taken by hold repair: the buffers of
# repair_timing (hold<N>) and the delay cells above, against the
# specification's 8%. Taps, fill and hardened blocks are left out.
proc report_hold_share {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cell_area  0.0
    set hold_area  0.0
    set hold_count 0
    set delay_area 0.0
    set delay_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^hold\d+$} [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
            incr hold_count
        } elseif {[regexp {^(tree|macro)_delay_} [$inst getName]]} {
            set delay_area [expr {$delay_area + $area}]
            incr delay_count
        }
    }
    set share [expr {100.0 * ($hold_area + $delay_area) / $cell_area}]
    puts [format "hold: %d buffers (%.1f um2) and %d delay cells (%.1f um2) in %.1f um2 of cells, %.2f%% (limit 8%%)" \
        $hold_count $hold_area $delay_count $delay_area $cell_area $share]

    # The database is already written, so a failed stage can still be read.
    if {$share >= 8.0} {
        error [format "hold: buffers and delay cells take %.2f%% of the cell area, over the specification's 8%%" $share]
    }
}
