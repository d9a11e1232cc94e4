# ---------------------------------------------------------------------------
# clock.tcl
# ozieri_tl clock tree and group balance
# ---------------------------------------------------------------------------

set_wire_rc -clock -layer M5
set clock_vt     $vt_tag([lindex $vt_list 0])
set block        [ord::get_db_block]
set dbu          [$block getDbUnitsPerMicron]
set repeater     [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$clock_vt]

# ---- memory clock pins ----------------------------------------------------
set memory_pins [detach_memory_clocks]

# ---- port and group gates -------------------------------------------------
# The core clock pin stands 90 um above the test clock controller, whose
# five group gates and synchronizers take the whole ungated net within a few
# microns. A buffer at the pin drives the wire down to a second buffer among
# them, and the tree builder leaves that net alone: given it, the builder
# took the net 200 um west and back. The group gates drive long nets, so
# the one-finger gates of synthesis give way to five-finger ones.
set group_gates {}
foreach gate {top p0 p1 p2 p3} {
    set inst [$block findInst u_tcc.u_gate_$gate.u_icg]
    $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_$clock_vt]
    lappend group_gates $inst
}

proc place_clock_buffer {name input output x y} {
    global block repeater
    set buffer [odb::dbInst_create $block $repeater $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
}

proc clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

set port      [$block findBTerm clk]
set port_net  [$port getNet]
set port_box  [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set riser_net [clock_net clk_riser]
set trunk_net [clock_net clk_trunk]
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $trunk_net
}
set gates_x 0
set gates_y 0
foreach inst $group_gates {
    lassign [$inst getLocation] x y
    incr gates_x [expr {$x / 5}]
    incr gates_y [expr {$y / 5}]
}
place_clock_buffer clkbuf_port_clk $port_net $riser_net \
    [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[[$block getCoreArea] yMax] - 2 * $dbu}]
place_clock_buffer clkbuf_trunk_clk $riser_net $trunk_net $gates_x $gates_y

# ---- partition group nets -------------------------------------------------
# Each partition's group gate drives one clock pin up to 350 um away. The
# builder put its first buffer at that pin, so the gate drove the whole wire
# (350 ps at SS). A chain of repeaters at most repeater_spacing apart takes
# the gate's output to a buffer beside the pin instead, and the last one
# drives the pin and the partition's reset register.
set group_nets {}
foreach port_index {0 1 2 3} {
    set gate     [$block findInst u_tcc.u_gate_p$port_index.u_icg]
    set output   [$gate findITerm GCLK]
    set loads    {}
    foreach iterm [[$output getNet] getITerms] {
        if {$iterm ne $output} { lappend loads $iterm }
    }
    set pin_box  [[$block findITerm u_port$port_index/clk] getBBox]
    lassign [$gate getLocation] start_x start_y
    set end_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set end_y    [expr {[$pin_box yMax] + 2 * $dbu}]
    set length   [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
    set count    [expr {max(1, int(ceil(double($length) / ($repeater_spacing * $dbu))))}]

    set source   [$output getNet]
    for {set k 1} {$k <= $count} {incr k} {
        set net [clock_net clk_group_p${port_index}_$k]
        place_clock_buffer clkbuf_group_p${port_index}_$k $source $net \
            [expr {round($start_x + ($end_x - $start_x) * $k / double($count))}] \
            [expr {round($start_y + ($end_y - $start_y) * $k / double($count))}]
        set source $net
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $source
    }
    puts "clock: group p$port_index, [format %.0f [expr {double($length) / $dbu}]] um in $count repeaters"
}

# ---- arbiter slot gates ---------------------------------------------------
# The tree builder takes the arbiter's eight slot gates as registers of the
# top group net, at the end of its eight levels, and their own trees then
# add four more (1,030 ps at SS). The gates stand near the controller, so
# a buffer beside them drives their clock pins from the top group gate,
# joined after the tree is built so that the builder does not take the
# buffer for a register too.
set top_net   [[[$block findInst u_tcc.u_gate_top.u_icg] findITerm GCLK] getNet]
set slot_pins {}
foreach iterm [$top_net getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend slot_pins $iterm
    }
}
set slots_x 0
set slots_y 0
foreach iterm $slot_pins {
    lassign [[$iterm getInst] getLocation] x y
    incr slots_x [expr {$x / [llength $slot_pins]}]
    incr slots_y [expr {$y / [llength $slot_pins]}]
}
set slot_net [clock_net clk_top_slots]
foreach iterm $slot_pins {
    $iterm disconnect
    $iterm connect $slot_net
}
set slot_input [clock_net clk_top_slots_input]
place_clock_buffer clkbuf_top_slots $slot_input $slot_net $slots_x $slots_y
puts "clock: [llength $slot_pins] slot gates on their own buffer"

# ---- trees ----------------------------------------------------------------
# Trees are built below the top's group gate, the arbiter's slot gates and
# the APB clock mux, whose nets are found from the clock pins through the
# buffers placed above.
set tree_nets {}
set frontier  [list $trunk_net $slot_net [[$block findBTerm pclk] getNet]]
while {[llength $frontier] > 0} {
    set net      [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match u_tcc.u_gate_p* [$inst getName]]} continue
        if {[string match ICG* $master]} {
            set output [[$inst findITerm GCLK] getNet]
        } elseif {[string match AO22* $master] || [string match clkbuf_* [$inst getName]]} {
            set output [[$inst findITerm Y] getNet]
        } else {
            continue
        }
        if {$output in $frontier || $output in $tree_nets} continue
        lappend frontier $output
        if {![string match clkbuf_* [$inst getName]]} { lappend tree_nets $output }
    }
}
set tree_names {}
foreach net $tree_nets { lappend tree_names [$net getName] }
puts "clock: trees on [llength $tree_names] nets"
build_clock_tree $clock_vt -no_insertion_delay -clk_nets [join $tree_names " "]

set slot_buffer [$block findInst clkbuf_top_slots]
[$slot_buffer findITerm A] connect $top_net
odb::dbNet_destroy $slot_input

# ---- repair buffers on the hand-built nets ----------------------------------
# The builder's wire repair put a buffer 100 um away on the net from the
# trunk buffer to the top group gate, all of whose loads stand within 5 um
# (90 ps at SS). Buffers that it left on the nets built by hand above are
# taken out again.
set removed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match wire* $name] && ![string match max_length* $name]} continue
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {![regexp {^clk_(riser|trunk|group_p\d_\d+|top_slots)$} [$input getName]]} continue
    foreach iterm [$output getITerms] {
        if {$iterm eq [$inst findITerm Y]} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}
puts "clock: $removed repair buffers taken off the hand-built nets"

attach_memory_clocks $memory_pins

# ---- group balance --------------------------------------------------------
# A partition's registers see the clock at its pin's arrival plus the
# partition's own mean insertion delay, which its slow view records. The
# top's registers and each partition pin get buffers at the root of their
# group net until every group reaches the latest of them, so that the
# registers of all five groups see the clock together. Each buffer stands
# at its group gate, where insert_buffer would put it among the loads.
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
foreach port_index {0 1 2 3} {
    lappend groups u_port$port_index [get_pins u_port$port_index/clk] $partition_insertion_ps
}

set target 0.0
foreach {name pins offset} $groups {
    set arrival [expr {[mean_arrival $pins] + $offset}]
    puts [format "clock: group %s arrives at %.1f ps before balance" $name $arrival]
    set target [expr {max($target, $arrival)}]
}

set balance_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_$clock_vt]
foreach {name pins offset} $groups {
    set gate  [$block findInst u_tcc.u_gate_[expr {$name eq "top" ? "top" : "p[string index $name end]"}].u_icg]
    set root  [[$gate findITerm GCLK] getNet]
    set added 0
    while {[mean_arrival $pins] + $offset < $target - $balance_tolerance_ps} {
        set delayed [clock_net clock_balance_${name}_$added]
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $delayed
        }
        set buffer [odb::dbInst_create $block $balance_buffer clock_balance_${name}_$added]
        $buffer setLocation {*}[$gate getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $root
        [$buffer findITerm Y] connect $delayed
        incr added
        estimate_parasitics -placement
    }
    puts [format "clock: group %s arrives at %.1f ps with %d balance buffers" $name [expr {[mean_arrival $pins] + $offset}] $added]
}

# ---- controller registers -------------------------------------------------
# The reset synchronizer and the controller's registers stand on the
# ungated trunk, 700 ps ahead of the groups at SS, and the synchronized
# reset reaches every register of the top: hold repair then needed about
# ten buffers on each of 640 reset paths. Their clock pins move behind a
# chain of delay buffers instead, until they see the clock within
# trunk_lead_ps of the groups. Their paths to the group gates' enables
# keep most of the period.
set trunk_pins {}
foreach iterm [$trunk_net getITerms] {
    if {[$iterm isOutputSignal] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    lappend trunk_pins $iterm
}
set late_net [clock_net clk_trunk_late]
foreach iterm $trunk_pins {
    $iterm disconnect
    $iterm connect $late_net
}
set chain_location [[$block findInst u_tcc.u_gate_top.u_icg] getLocation]
proc delay_buffer {name input output} {
    global block balance_buffer chain_location
    set buffer [odb::dbInst_create $block $balance_buffer $name]
    $buffer setLocation {*}$chain_location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    return $buffer
}
set last   [delay_buffer clock_trunk_delay_0 $trunk_net $late_net]
set delays 1
estimate_parasitics -placement
set register_pins [lmap iterm $trunk_pins { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
while {[mean_arrival $register_pins] < $target - $trunk_lead_ps} {
    set between [clock_net clk_trunk_delay_$delays]
    [$last findITerm Y] disconnect
    [$last findITerm Y] connect $between
    set last [delay_buffer clock_trunk_delay_$delays $between $late_net]
    incr delays
    estimate_parasitics -placement
}
puts [format "clock: controller registers at %.1f ps with %d delay buffers" [mean_arrival $register_pins] $delays]
