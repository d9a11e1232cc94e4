# ---------------------------------------------------------------------------
# cts.tcl
# Clock tree, timing repair at both corners
# ---------------------------------------------------------------------------

source flow/stage.tcl
source flow/hold.tcl
source flow/power.tcl
set_thread_count $thread_count

# ---- views ----------------------------------------------------------------
# The slow corner sets up and the fast corner holds. The memories have one
# typical view, which both corners take.
read_views {slow fast}
read_db $out/place.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
read_sdc $flow_sdc
read_budget_sdc

# ---- memory clock pins ----------------------------------------------------
# The tree builder puts the memories on a tree of their own, which arrives
# apart from the registers and costs hold buffers at every memory input.
# Their clock pins leave the clock net while the tree is built, and then
# join the leaf net of the nearest register of the same net.
proc detach_memory_clocks {} {
    set memory_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set registers {}
            foreach load [$net getITerms] {
                set load_master [[$load getInst] getMaster]
                if {![$load_master isBlock] && [[$load getMTerm] getName] eq "CLK" && [string match SDFH* [$load_master getName]]} {
                    lappend registers [$load getInst]
                }
            }
            if {[llength $registers] == 0} continue
            lappend memory_pins $iterm $registers
            $iterm disconnect
        }
    }
    return $memory_pins
}

proc nearest_register {iterm registers} {
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    set distance 0
    foreach register $registers {
        lassign [$register getLocation] rx ry
        set d [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$nearest eq "" || $d < $distance} {
            set nearest $register
            set distance $d
        }
    }
    return $nearest
}

proc attach_memory_clocks {memory_pins} {
    foreach {iterm registers} $memory_pins {
        $iterm connect [[[nearest_register $iterm $registers] findITerm CLK] getNet]
    }
    puts "clock: [expr {[llength $memory_pins] / 2}] memory clock pins joined to register leaf nets"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# A memory clock pin loads 25 fF, and a leaf net with one of them arrived
# 100 to 200 ps after its registers. In place of that, each memory gets a
# buffer at its clock pins, fed from the net two levels above the leaf
# buffer of the nearest register. Its two pins and the wire to them take
# about one tree level longer than a leaf, so it arrives with that leaf.
#
# The buffer draws about 30 uW. Placed at the pin, beside its bank, it drew
# that current through several microns of 18 nm rail to the nearest strap
# (run 25: 0.71% of drop at clkbuf_memory_7). It therefore stands in the
# pin's row over the strap pair nearest the macro's edge that is clear of
# the halo (flow/power.tcl), and is held there as FIRM.
proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} { return $row }
    }
    error "clock: no row at y = $y"
}

proc buffer_memory_clocks {memory_pins master halo} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $master]
    set feeds [dict create]
    foreach {iterm registers} $memory_pins {
        set memory [[$iterm getInst] getName]
        if {![dict exists $feeds $memory]} {
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set nearest [nearest_register $iterm $registers]
            set leaf_buffer [[net_driver [[$nearest findITerm CLK] getNet]] getInst]
            set feed [[$leaf_buffer findITerm A] getNet]
            set upper [[net_driver $feed] getInst]
            if {[$upper findITerm A] ne "NULL"} { set feed [[$upper findITerm A] getNet] }
            set index [dict size $feeds]
            set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$index]
            set row    [row_at $y]
            set origin [lindex [$row getOrigin] 0]
            set site   [[$row getSite] getWidth]
            set macro  [[$iterm getInst] getBBox]
            set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
            if {$x - [$macro xMin] < [$macro xMax] - $x} {
                set left [expr {[$macro xMin] - $margin - [$buffer_master getWidth]}]
                set left [expr {$origin + int(floor(double($left - $origin) / $site)) * $site}]
            } else {
                set left [expr {[$macro xMax] + $margin}]
                set left [expr {$origin + int(ceil(double($left - $origin) / $site)) * $site}]
            }
            $buffer setOrient [$row getOrient]
            $buffer setLocation $left [lindex [$row getOrigin] 1]
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block clk_memory_$index]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $net
            dict set feeds $memory $net
        }
        $iterm connect [dict get $feeds $memory]
    }

    set pairs     [strap_pairs]
    set obstacles [placement_obstacles $halo]
    set held 0
    foreach net [dict values $feeds] {
        set buffer [[net_driver $net] getInst]
        set left [strap_spot $buffer $pairs $obstacles]
        if {$left eq ""} continue
        $buffer setLocation $left [lindex [$buffer getLocation] 1]
        $buffer setPlacementStatus FIRM
        incr held
    }
    puts "clock: [dict size $feeds] memory clock buffers, $held of them held over a strap pair"
}

# vt is the file tag of the buffers' flavour (L, R or SL)
proc build_clock_tree {vt args} {
    clock_tree_synthesis \
        -root_buf BUFx12f_ASAP7_75t_$vt \
        -buf_list [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12f_ASAP7_75t_$vt] \
        -sink_clustering_enable \
        -repair_clock_nets {*}$args
}

# ---- clock gate copies ----------------------------------------------------
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Width and height of the bounding box of sinks {item x y}
proc spread {sinks} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                 [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc centre {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Splits sinks {item x y} into count groups of near equal size, cutting
# across the longer side of their bounding box each time.
proc split_sinks {sinks count} {
    if {$count <= 1} { return [list $sinks] }
    lassign [spread $sinks] width height
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set low    [expr {$count / 2}]
    set cut    [expr {([llength $sinks] * $low + $count / 2) / $count}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $low] \
                   [split_sinks [lrange $sorted $cut end] [expr {$count - $low}]]]
}

# Halves sinks until each group has at most size members within diameter
# (dbu) across either side.
proc cluster_sinks {sinks size diameter} {
    lassign [spread $sinks] width height
    if {[llength $sinks] <= $size && max($width, $height) <= $diameter} { return [list $sinks] }
    set groups {}
    foreach half [split_sinks $sinks 2] {
        set groups [concat $groups [cluster_sinks $half $size $diameter]]
    }
    return $groups
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Every clock gate takes gate_master. A gate with more than max_sinks sinks,
# or with sinks more than diameter um apart, is copied, with the same CLK,
# ENA and SE nets, until each copy drives one local group of at most
# max_sinks of them within diameter, placed at the group's centre.
# With the tree built on the root net alone (-clk_nets), each copy then
# drives its group directly. Returns the name of each gate split and the
# ENA pins of its copies as {iterm x y}.
proc split_clock_gates {max_sinks diameter gate_master} {
    set block  [ord::get_db_block]
    set reach  [expr {round($diameter * [$block getDbUnitsPerMicron])}]
    set master [[ord::get_db] findMaster $gate_master]
    set split  {}
    set copies 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        $gate swapMaster $master
        set sinks {}
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $gate} continue
            lappend sinks [concat [list $iterm] [inst_center [$iterm getInst]]]
        }
        if {[llength $sinks] == 0} continue
        set groups [cluster_sinks $sinks $max_sinks $reach]
        if {[llength $groups] <= 1} continue

        set enable_pins {}
        set index 0
        foreach group $groups {
            lassign [centre $group] x y
            if {$index == 0} {
                set copy $gate
            } else {
                set copy [odb::dbInst_create $block $master "[$gate getName]_$index"]
                foreach pin {CLK ENA SE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block "[$output getName]_$index"]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                foreach sink $group {
                    [lindex $sink 0] disconnect
                    [lindex $sink 0] connect $net
                }
                incr copies
            }
            place_at $copy $x $y
            lappend enable_pins [list [$copy findITerm ENA] $x $y]
            incr index
        }
        lappend split [$gate getName] $enable_pins
    }

    # The tree builder keeps one sink for each pin position, and a second
    # gate on the same point is left without a clock net (ODB-0440 in
    # delay_early_gates at a cell growth of 0.14, where two queue gate
    # copies fell on one point). A gate on a taken point moves a site east.
    set site  [[[lindex [$block getRows] 0] getSite] getWidth]
    set taken [dict create]
    set moved 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        while {[dict exists $taken [lrange [[$gate findITerm CLK] getAvgXY] 1 2]]} {
            lassign [$gate getLocation] x y
            $gate setLocation [expr {$x + $site}] $y
            incr moved
        }
        dict set taken [lrange [[$gate findITerm CLK] getAvgXY] 1 2] 1
    }
    puts "clock: [expr {[llength $split] / 2}] clock gates split into [expr {[llength $split] / 2 + $copies}] copies, $moved site moves to separate clock pins"
    return $split
}

# ---- gate enables ---------------------------------------------------------
# A single buffer at the copies' centre used to drive every copy of a gate.
# For the dispatch output gate that was a BUFx12 with 34 copies and 58 fF,
# across the north strip and 75 um south to a stray copy, behind an AOI22x1
# that drove 32 um of wire to reach it (run 25: -20.0 ps at the copies' ENA
# after global routing). The copies are now clustered, at most size within
# diameter um, with a buffer (cluster_master) at the centre of each. Where
# there are several clusters, a root buffer (root_master) beside the
# enable's driver feeds them, and a cluster more than reach um from the
# driver has its buffer halfway, where it repeats the long wire.
proc buffer_gate_enables {split size diameter reach cluster_master root_master} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set roots 0
    set clusters 0
    foreach {name pins} $split {
        set gate   [$block findInst $name]
        set enable [[$gate findITerm ENA] getNet]
        foreach pin $pins { [lindex $pin 0] disconnect }
        set groups [cluster_sinks $pins $size [expr {$diameter * $dbu}]]
        set driver [net_driver $enable]
        if {$driver ne ""} {
            lassign [inst_center [$driver getInst]] driver_x driver_y
        } else {
            lassign [centre $pins] driver_x driver_y
        }
        set feed $enable
        if {[llength $groups] > 1} {
            set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_master] "${name}_enable_buffer"]
            set feed [odb::dbNet_create $block "${name}_enable"]
            [$root findITerm A] connect $enable
            [$root findITerm Y] connect $feed
            place_at $root $driver_x $driver_y
            incr roots
        }
        set index 0
        foreach group $groups {
            lassign [centre $group] x y
            if {[llength $groups] > 1 && abs($x - $driver_x) + abs($y - $driver_y) > $reach * $dbu} {
                set x [expr {($x + $driver_x) / 2}]
                set y [expr {($y + $driver_y) / 2}]
            }
            set suffix [expr {[llength $groups] > 1 ? "_$index" : ""}]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cluster_master] "${name}_enable_buffer$suffix"]
            set net    [odb::dbNet_create $block "${name}_enable$suffix"]
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $net
            foreach pin $group { [lindex $pin 0] connect $net }
            place_at $buffer $x $y
            incr index
        }
        incr clusters [llength $groups]
    }
    puts "clock: [expr {[llength $split] / 2}] gate enables buffered in $clusters clusters, $roots of them with a root buffer"
}

# A gate that the tree builder left without a leaf buffer arrives a stage
# before the others. Such gates get a delay buffer in front of their clock
# pin, in up to three passes, until each is within margin of the median
# gate arrival.
proc gate_arrival {gate} {
    return [get_property [get_pins "[$gate getName]/CLK"] arrival_max_rise]
}

proc delay_early_gates {master margin} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster $master]
    set gates {}
    set arrivals {}
    set unclocked {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm CLK] getNet] eq "NULL"} {
            lappend unclocked [$inst getName]
            continue
        }
        lappend gates $inst
        lappend arrivals [gate_arrival $inst]
    }
    # A gate that the tree builder dropped has no clock at all, which no
    # delay buffer mends.
    if {[llength $unclocked] > 0} {
        error "clock: [llength $unclocked] clock gates have no clock net after the tree: [lrange $unclocked 0 9]"
    }
    set median [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
    set added 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set early {}
        foreach gate $gates {
            if {[gate_arrival $gate] < $median - $margin} { lappend early $gate }
        }
        if {[llength $early] == 0} break
        foreach gate $early {
            set clock_pin [$gate findITerm CLK]
            set buffer [odb::dbInst_create $block $buffer_master "[$gate getName]_delay_$pass"]
            set net [odb::dbNet_create $block "[$gate getName]_clock_$pass"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect [$clock_pin getNet]
            [$buffer findITerm Y] connect $net
            $clock_pin disconnect
            $clock_pin connect $net
            lassign [$gate getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        incr added [llength $early]
        estimate_parasitics -placement
    }
    puts [format "clock: median gate arrival %.1f ps, %d delay buffers ahead of early gates" $median $added]
}

# ---- clock tree -----------------------------------------------------------
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# The tree's own figures, before any repair moves its sinks
report_clock_skew -setup
report_clock_latency
write_db $out/cts_tree.odb

# Port budgets follow the built tree, so the constraints are read again.
# The level's scan controls are left free (repair_free_ports), so that shift
# paths are repaired for hold at the fast corner as well.
set ::clock_tree_built 1
read_sdc $flow_sdc
read_budget_sdc
unset_case_analysis [get_ports $repair_free_ports]

# ---- repair ---------------------------------------------------------------
# Setup is repaired on the worst path only, since the tree barely moves
# the placed paths, and global routing repairs it again. Hold is repaired
# in full at the fast corner.
estimate_parasitics -placement
if {"setup" in $tree_repair} { repair_timing -setup -setup_margin 0 -repair_tns 0 }
if {"hold" in $tree_repair} {
    # A level may free delay cells (hold_cells) for this repair alone.
    if {[info exists hold_cells]} { unset_dont_use $hold_cells }
    # A level may keep some endpoints out of hold repair (hold_repair_skip).
    if {[info exists hold_repair_skip]} { set_false_path -hold -to [get_pins $hold_repair_skip] }
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
        puts "repair: hold repair stopped: $message"
    }
    if {[info exists hold_cells]} { set_dont_use $hold_cells }
    # Endpoints that repair leaves under its margin get delay cells
    # (flow/hold.tcl) up to tree_hold_target, which allows for the hold
    # that routing takes.
    if {$tree_hold_target > 0} {
        set delay_cells [insert_delay_cells [hold_endpoints $hold_margin] $tree_hold_target \
                             $delay_cell $delay_cells_max $delay_setup_margin tree_delay_]
        puts "repair: $delay_cells delay cells ($delay_cell) at endpoints under $tree_hold_target ps of hold slack"
    }
    # Memory inputs may be held to a target of their own (macro_hold_target).
    if {[info exists macro_hold_target]} {
        set macro_endpoints {}
        foreach pin [hold_endpoints $macro_hold_target] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} { lappend macro_endpoints $pin }
        }
        set delay_cells [insert_delay_cells $macro_endpoints $macro_hold_target \
                             $delay_cell $delay_cells_max $delay_setup_margin macro_delay_]
        puts "repair: $delay_cells delay cells ($delay_cell) at [llength $macro_endpoints] memory inputs under $macro_hold_target ps of hold slack"
    }
}
if {[info exists hold_repair_skip]} { unset_path_exceptions -hold -to [get_pins $hold_repair_skip] }
# A level may let legalization move the hold buffers farther than by
# default (tree_max_displacement, in um across and up).
source flow/fence.tcl
puts "fence: [join_load_fences] cells joined the fence of their loads"
if {[info exists tree_max_displacement]} {
    detailed_placement -max_displacement $tree_max_displacement
} else {
    detailed_placement
}
check_placement -verbose
global_connect

write_db $out/cts.odb

# ---- reports --------------------------------------------------------------
set report $out/cts_timing.rpt
estimate_parasitics -placement
report_clock_skew > $report
report_clock_latency >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_design_area
report_hold_share
