# ---------------------------------------------------------------------------
# targets.tcl
# Final layouts against the targets that sign-off leaves
# ---------------------------------------------------------------------------

package require json

source flow/kit.tcl
source flow/rx_port/setup.tcl
set_thread_count 4

set rows {}
set failures 0

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setting: $name is not set"
        exit 1
    }
    return $::env($name)
}

# One row of the table. A figure that could not be measured fails.
proc judge {key target limit measured pass} {
    global rows failures
    if {$measured eq ""} {
        set verdict FAIL
        set measured "not measured"
    } elseif {$pass} {
        set verdict PASS
    } else {
        set verdict FAIL
    }
    if {$verdict eq "FAIL"} { incr failures }
    lappend rows [list $key $target $limit $measured $verdict]
}

proc note {message} { puts "targets: $message" }

# A figure in its format, or empty where it was not measured
proc shown {value format} {
    if {$value eq ""} { return "" }
    return [format $format $value]
}

proc readable {file} {
    if {[file readable $file]} { return 1 }
    note "$file is missing"
    return 0
}

set partition_db   [setting PARTITION_DB]
set top_db         [setting TOP_DB]
set partition_spef [setting PARTITION_SPEF]
set flat_clock     [setting FLAT_CLOCK]
set ir_reports     [setting IR_REPORTS]

# ===========================================================================
# Cells by kind
# ===========================================================================

# Cell area leaves out fill, decap and taps, as sign-off does. The hold
# repair of OpenROAD names each buffer it inserts hold<N>, and later sizing
# keeps the name, so the hold buffers are the instances of that name.
proc cell_census {block} {
    set dbu [$block getDbUnitsPerMicron]
    set census [dict create cells 0 slvt 0 cell_area 0.0 tap_area 0.0 macro_area 0.0 hold_area 0.0 hold_buffers 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set type [$master getType]
        if {[$master isBlock]} {
            dict set census macro_area [expr {[dict get $census macro_area] + $area}]
        } elseif {$type eq "CORE_WELLTAP"} {
            dict set census tap_area [expr {[dict get $census tap_area] + $area}]
        } elseif {$type ne "CORE_SPACER"} {
            dict incr census cells
            dict set census cell_area [expr {[dict get $census cell_area] + $area}]
            if {[string match *_ASAP7_75t_SL [$master getName]]} { dict incr census slvt }
            if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
                dict incr census hold_buffers
                dict set census hold_area [expr {[dict get $census hold_area] + $area}]
            }
        }
    }
    return $census
}

proc judge_cells {level census} {
    set slvt ""
    set hold ""
    if {$census ne ""} {
        set cells [dict get $census cells]
        set area  [dict get $census cell_area]
        if {$cells} { set slvt [expr {100.0 * [dict get $census slvt] / $cells}] }
        if {$area > 0} { set hold [expr {100.0 * [dict get $census hold_area] / $area}] }
        note [format "%s: %d cells, %d SLVT, %.1f um2 of cells, %d hold buffers of %.1f um2" $level $cells \
            [dict get $census slvt] $area [dict get $census hold_buffers] [dict get $census hold_area]]
    }
    judge slvt "$level SLVT share of cells" "<= 25 %" [shown $slvt "%.2f %%"] [expr {$slvt ne "" && $slvt <= 25.0}]
    judge hold_buffers "$level hold buffer area" "< 8 % of cell area" [shown $hold "%.2f %%"] [expr {$hold ne "" && $hold < 8.0}]
}

# ===========================================================================
# Top level
# ===========================================================================

set top_block ""
if {[readable $top_db]} {
    set top [odb::dbDatabase_create]
    odb::read_db $top $top_db
    set top_block [[$top getChip] getBlock]
}

# A bad case changes the databases or the settings here, before any figure.
# It gets the top's block, and the partition's once that is read.
proc bad_case {stage} {
    if {[info exists ::env(BAD_CASE)]} {
        set ::case_stage $stage
        uplevel #0 [list source $::env(BAD_CASE)]
    }
}
bad_case top

# ---- channels between partitions ------------------------------------------
# The partitions stand in one row, so a channel is the gap between the east
# edge of one and the west edge of the next.
set partitions {}
if {$top_block ne ""} {
    set dbu [$top_block getDbUnitsPerMicron]
    foreach inst [$top_block getInsts] {
        if {[[$inst getMaster] getName] eq $design_name} {
            lappend partitions [list [[$inst getBBox] xMin] $inst]
        }
    }
    set partitions [lsort -integer -index 0 $partitions]
}
if {$top_block ne "" && [llength $partitions] != 4} {
    note "the top holds [llength $partitions] instances of $design_name, not 4"
}
for {set k 1} {$k < 4} {incr k} {
    set gap ""
    set pair "u_port[expr {$k - 1}] to u_port$k"
    if {[llength $partitions] == 4} {
        set west [lindex $partitions [expr {$k - 1}] 1]
        set east [lindex $partitions $k 1]
        set pair "[$west getName] to [$east getName]"
        set gap [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
        if {[[$east getBBox] yMin] != [[$west getBBox] yMin]} {
            note "[$west getName] and [$east getName] are not in one row"
            set gap ""
        }
    }
    judge channel "channel $pair" "0 to 12 um" [shown $gap "%.3f um"] [expr {$gap ne "" && $gap >= 0 && $gap <= 12.0}]
}

# ---- top cells ------------------------------------------------------------
if {$top_block ne ""} {
    judge_cells ozieri_tl [cell_census $top_block]
    odb::dbDatabase_destroy $top
} else {
    judge_cells ozieri_tl ""
}

# ===========================================================================
# Partition
# ===========================================================================

set block ""
if {[readable $partition_db]} {
    read_db $partition_db
    set block [ord::get_db_block]
}
bad_case partition

set utilization ""
set aspect ""
set census ""
if {$block ne ""} {
    set dbu    [$block getDbUnitsPerMicron]
    set core   [$block getCoreArea]
    set census [cell_census $block]

    # Standard cells and taps plus macros over the core area
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set used [expr {[dict get $census cell_area] + [dict get $census tap_area] + [dict get $census macro_area]}]
    set utilization [expr {100.0 * $used / $core_area}]
    set aspect [expr {double([$core dy]) / [$core dx]}]
    note [format "rx_port: core %.3f x %.3f um, cells %.1f, taps %.1f, macros %.1f um2" \
        [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
        [dict get $census cell_area] [dict get $census tap_area] [dict get $census macro_area]]
}

# The outline is sized on the site and row grid from an estimate of the
# tree and repair, and the final layout is held within one point of 54%.
judge utilization "rx_port utilization" "54 % +- 1" [shown $utilization "%.2f %%"] \
    [expr {$utilization ne "" && abs($utilization - 54.0) <= 1.0}]
judge aspect "rx_port core aspect (height / width)" "1.20 +- 0.01" [shown $aspect "%.3f"] \
    [expr {$aspect ne "" && abs($aspect - 1.2) <= 0.01}]
judge_cells rx_port $census

# ===========================================================================
# Partition clock tree
# ===========================================================================

# The partition alone at SS, from its own clock port, with its extracted
# parasitics and its functional constraints. Insertion is the latest
# arrival at a register or memory clock pin, skew the spread of the latest
# arrivals.
set insertion ""
set skew ""
set timed 0
if {$block ne "" && [readable $partition_spef]} {
    source $platform_dir/liberty_suppressions.tcl
    if {[catch {
        foreach lib [concat [kit_liberty slow $vt_list] [kit_macro_liberty $macro_cells]] { read_liberty $lib }
        read_spef $partition_spef
        set ::clock_tree_built 1
        read_sdc constraints/rx_port/func.sdc
        set_propagated_clock [all_clocks]
    } message]} {
        note "the partition could not be timed: $message"
    } else {
        set timed 1
    }
}
if {$timed} {
    set sinks [all_registers -clock clk -clock_pins -edge_triggered]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin is_clock]} { lappend sinks $pin }
        }
    }
    set arrivals {}
    foreach pin [lsort -unique $sinks] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && abs($arrival) < 1e6} { lappend arrivals $arrival }
    }
    note "rx_port: clk reaches [llength $arrivals] register and memory clock pins"
    if {[llength $arrivals]} {
        set insertion [tcl::mathfunc::max {*}$arrivals]
        set skew [expr {$insertion - [tcl::mathfunc::min {*}$arrivals]}]
    }
}
judge insertion "rx_port clock insertion (SS)" "<= 350 ps" [shown $insertion "%.1f ps"] [expr {$insertion ne "" && $insertion <= 350.0}]
judge skew "rx_port clock skew (SS)" "<= 80 ps" [shown $skew "%.1f ps"] [expr {$skew ne "" && $skew <= 80.0}]

# ===========================================================================
# Clock tree across the hierarchy
# ===========================================================================

# The flat run at SS in the functional mode measures the core clock from the
# top's port to every sink of both levels. Its figures must be newer than
# both databases.
set figures {}
if {[readable $flat_clock]} {
    set channel [open $flat_clock]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 2} { dict set figures {*}$line }
    }
    close $channel
    foreach db [list $top_db $partition_db] {
        if {[file exists $db] && [file mtime $db] > [file mtime $flat_clock]} {
            note "$flat_clock is older than $db"
            set figures {}
        }
    }
}
foreach {key figure target bound} {
    insertion insertion_top_port "clock insertion from the top port (SS, flat)" 595.0
    skew      skew_hierarchy     "clock skew across the hierarchy (SS, flat)"  100.0
} {
    set value [expr {[dict exists $figures $figure] ? [dict get $figures $figure] : ""}]
    judge $key $target "<= [format %.0f $bound] ps" [shown $value "%.1f ps"] [expr {$value ne "" && $value <= $bound}]
}

# ===========================================================================
# Static IR drop by level
# ===========================================================================

# Each level's share of the drop at workload power is read from that
# level's sign-off report, one run for each workload.
foreach {level workload report} $ir_reports {
    set limit [dict get {rx_port 0.5 ozieri_tl 1.9} $level]
    set drop ""
    if {[readable $report]} {
        set channel [open $report]
        if {[catch {json::json2dict [read $channel]} data]} {
            note "$report is not readable JSON"
        } elseif {![dict exists $data figures ir_drop_pct]} {
            note "$report has no figure ir_drop_pct"
        } else {
            set drop [dict get $data figures ir_drop_pct]
        }
        close $channel
    }
    judge ir_drop "$level IR drop, $workload" "<= $limit %" [shown $drop "%.3f %%"] [expr {$drop ne "" && $drop <= $limit}]
}

# ===========================================================================
# Verdict
# ===========================================================================

puts ""
puts [format "%-48s %-20s %-16s %s" Target Limit Measured Verdict]
puts [string repeat - 92]
foreach row $rows {
    lassign $row key target limit measured verdict
    puts [format "%-48s %-20s %-16s %s" $target $limit $measured $verdict]
}
puts ""
foreach row $rows {
    lassign $row key target limit measured verdict
    if {$verdict eq "FAIL"} { puts "FAIL $key: $target, $measured against $limit" }
}
if {$failures} {
    puts "targets: $failures of [llength $rows] targets fail"
    exit 1
}
puts "targets: all [llength $rows] targets met"
