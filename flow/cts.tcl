# ---------------------------------------------------------------------------
# cts.tcl
# Clock tree, timing repair at both corners
# ---------------------------------------------------------------------------

source flow/stage.tcl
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
# buffer at its clock pins, fed from the net one level above the leaf
# buffer of the nearest register, so that it arrives with that leaf.
proc buffer_memory_clocks {memory_pins master} {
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
            set index [dict size $feeds]
            set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$index]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block clk_memory_$index]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $net
            dict set feeds $memory $net
        }
        $iterm connect [dict get $feeds $memory]
    }
    puts "clock: [dict size $feeds] memory clock buffers"
}

# Buffers are the first Vt flavour, which also gives the flops.
proc build_clock_tree {args} {
    global vt_tag vt_list
    set vt $vt_tag([lindex $vt_list 0])
    clock_tree_synthesis \
        -root_buf BUFx12f_ASAP7_75t_$vt \
        -buf_list [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12f_ASAP7_75t_$vt] \
        -sink_clustering_enable \
        -repair_clock_nets {*}$args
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
unset_case_analysis [get_ports $repair_free_ports]

# ---- repair ---------------------------------------------------------------
# Setup is repaired on the worst path only, since the tree barely moves
# the placed paths, and global routing repairs it again. Hold is repaired
# in full at the fast corner.
estimate_parasitics -placement
if {"setup" in $tree_repair} { repair_timing -setup -setup_margin 0 -repair_tns 0 }
if {"hold" in $tree_repair} { repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent }
detailed_placement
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
