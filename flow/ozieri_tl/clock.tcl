# ---------------------------------------------------------------------------
# clock.tcl
# ozieri_tl clock tree and group balance
# ---------------------------------------------------------------------------

set_wire_rc -clock -layer M5
# The clock cells take the partition's flavour, SLVT. In LVT the top's
# registers came to 0.54 of their SS arrival at FF and the partition's
# to 0.72, so groups balanced at SS parted by 120 ps at FF and every flit
# input of the partitions missed hold (top run 15). SLVT takes 50 ps off
# every group at SS and 28 ps off that hold miss (top run 17).
set clock_vt     $vt_tag($clock_flavour)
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

# A chain of repeaters at most repeater_spacing apart from the source net at
# (from_x, from_y) to (to_x, to_y), in dbu. Buffer k is named prefix_k and
# drives net_k, the last one last_net if given. With lead set, buffer 0
# stands at the source and drives the first stage, so that the source
# drives no wire. Returns the last net, the count and the length in um.
proc repeater_chain {source from_x from_y to_x to_y prefix net last_net {lead 0}} {
    global dbu repeater_spacing
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set count  [expr {max(1, int(ceil(double($length) / ($repeater_spacing * $dbu))))}]
    for {set k [expr {$lead ? 0 : 1}]} {$k <= $count} {incr k} {
        set output [clock_net [expr {$k < $count || $last_net eq "" ? "${net}_$k" : $last_net}]]
        place_clock_buffer ${prefix}_$k $source $output \
            [expr {round($from_x + ($to_x - $from_x) * $k / double($count))}] \
            [expr {round($from_y + ($to_y - $from_y) * $k / double($count))}]
        set source $output
    }
    return [list $source $count [expr {double($length) / $dbu}]]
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
    lassign [repeater_chain [$output getNet] $start_x $start_y $end_x $end_y \
        clkbuf_group_p$port_index clk_group_p$port_index ""] source count length
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $source
    }
    puts "clock: group p$port_index, [format %.0f $length] um in $count repeaters"
}

# ---- top group regions ----------------------------------------------------
# The top group's registers spread along the whole 900 um strip, and the
# tree builder's H-tree, rooted at their centroid, reached the far ends
# through repaired long wires. Its leaves spread from 665 to 840 ps at SS,
# and scan and data paths between them missed hold by up to 167 ps at FF
# (top run 15). The registers are cut instead into regions of at most
# top_region_size registers and top_region_width across. A repeater chain
# like the partitions' takes the group gate's output to a buffer at each
# region's centre, and the builder makes one local tree in each region.
set top_gate [$block findInst u_tcc.u_gate_top.u_icg]
set top_net  [[$top_gate findITerm GCLK] getNet]
set top_sinks {}
foreach iterm [$top_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    lappend top_sinks [concat [list $iterm] [inst_center $inst]]
}
lassign [$top_gate getLocation] start_x start_y
# Every region chain and slot chain starts with a buffer at the gate. Top
# run 28's gate drove the first stage of 18 chains itself, 1.8 mm of wire
# and 93 fF, at 213 ps of slew and 140 to 180 ps from its clock pin to
# the first repeaters, and the far regions set the group's arrival.
set region_nets {}
set region_sinks {}
set region_index 0
proc split_regions {sinks max_count max_width} {
    global dbu
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    if {[llength $sinks] <= $max_count && $width <= $max_width * $dbu} { return [list $sinks] }
    set regions {}
    foreach half [split_sinks $sinks 2] { lappend regions {*}[split_regions $half $max_count $max_width] }
    return $regions
}

foreach region [split_regions $top_sinks $top_region_size $top_region_width] {
    set end_x 0
    set end_y 0
    foreach sink $region {
        incr end_x [expr {[lindex $sink 1] / [llength $region]}]
        incr end_y [expr {[lindex $sink 2] / [llength $region]}]
    }
    lassign [repeater_chain $top_net $start_x $start_y $end_x $end_y \
        clkbuf_top_region_$region_index clk_top_chain_$region_index clk_top_region_$region_index 1] source count length
    foreach sink $region {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $source
    }
    lappend region_nets $source
    lappend region_sinks $region
    puts "clock: top region $region_index, [llength $region] registers, [format %.0f $length] um in $count repeaters"
    incr region_index
}

# ---- slot bits by the arbiter ---------------------------------------------
# Each slot gate clocks the slot's registers in its port stage and the bits
# that the arbiter reads (the slot's sop, eop, class and upper header
# registers), which the floorplan leaves free near the arbiter, 100 to 400
# um from the stage. The builder rooted the tree below each gate between
# the two, so port 3's slot registers saw the clock 57 ps later at FF than
# port 0's, hold repair put 1,418 buffers into port 3's stage (about 400
# into each other stage), and global routing after the tree overflowed by
# 8,450 of its 8,556 there (top run 30). The loads outside the stage move
# to copies of the gate with the gate's enables, and the copies get
# repeater chains of their own from the top group gate below, balanced
# with the slot gates like a region.
#
# A port's bits can lie in groups far apart: in top run 36 six of port 0's
# stood by the arbiter and eight 260 um west, so one copy at their centroid
# stood between the groups and the tree builder cloned it, leaving 6 pins
# on each clone without a tree. Cutting the bits by halving at the median
# until each part was at most 120 um across split groups that lie close
# together (port 0 into five parts, 133 balance buffers against 79, top
# run 37). The bits are therefore joined into clusters by their gaps: a bit
# within one repeater spacing (Manhattan) of a cluster's bit joins it, so
# only groups that stand further apart than a chain stage get copies and
# chains of their own.
set slot_bits_gap $repeater_spacing
# A copy's own clock comes ahead of its registers by the gate's delay and
# the tree below it, and its enable, which leaves a partition's dispatch
# pins, must settle that much earlier. On a one-finger copy of port 3's
# far cluster, 273 um from the port's stage, the clock reached the gate at
# 449.4 ps, 136 ps ahead of the top's registers, and the enable missed
# setup there by 105.2 ps after global routing (top run 43). Each cluster
# holds 6 to 14 registers, so a copy with at most slot_bits_direct
# registers within slot_bits_direct_span um (width plus height) takes a
# four-finger gate, drives them without a tree, and sees the clock only
# the gate's delay ahead of them.
set slot_bits_direct 16
set slot_bits_direct_span 80.0
set slot_bits_direct_master ICGx4_ASAP7_75t_$clock_vt
set direct_nets {}
proc gap_clusters {sinks gap} {
    global dbu
    set limit [expr {$gap * $dbu}]
    set count [llength $sinks]
    set owner {}
    for {set i 0} {$i < $count} {incr i} { lappend owner $i }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set distance [expr {abs([lindex $sinks $i 1] - [lindex $sinks $j 1]) + abs([lindex $sinks $i 2] - [lindex $sinks $j 2])}]
            if {$distance > $limit} continue
            set from [lindex $owner $j]
            set to   [lindex $owner $i]
            if {$from == $to} continue
            set owner [lmap o $owner { expr {$o == $from ? $to : $o} }]
        }
    }
    set clusters {}
    for {set i 0} {$i < $count} {incr i} { dict lappend clusters [lindex $owner $i] [lindex $sinks $i] }
    return [dict values $clusters]
}
set bit_loads {}
foreach iterm [$top_net getITerms] {
    set gate [$iterm getInst]
    if {![regexp {^u_fab_arb\.gen_port\[(\d)\]\.gen_slot\[(\d)\]\.u_gate\.u_icg$} \
            [string map {\\ {}} [$gate getName]] -> port_index slot_index]} continue
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    set stage_group [$block findGroup port_stage_$port_index]
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        if {[[$load getInst] getGroup] ne $stage_group} {
            dict lappend bit_loads $port_index [concat [list [list $load $gate $slot_index]] [inst_center [$load getInst]]]
        }
    }
}
set bit_gates {}
dict for {port_index loads} $bit_loads {
    set cluster_index 0
    foreach cluster [gap_clusters $loads $slot_bits_gap] {
        set by_slot {}
        foreach entry $cluster { dict lappend by_slot [lindex $entry 0 2] $entry }
        set copies {}
        dict for {slot_index entries} $by_slot {
            set gate [lindex $entries 0 0 1]
            regsub {_ASAP7_75t_\w+$} [[$gate getMaster] getName] "_ASAP7_75t_$clock_vt" flavoured
            set direct [expr {[llength $entries] <= $slot_bits_direct
                && [tcl::mathop::+ {*}[spread $entries]] <= $slot_bits_direct_span * $dbu}]
            if {$direct} { set flavoured $slot_bits_direct_master }
            set name slot_bits_gate_${port_index}_${slot_index}_$cluster_index
            set copy [odb::dbInst_create $block [[ord::get_db] findMaster $flavoured] $name]
            foreach pin [$gate getITerms] {
                set pin_name [[$pin getMTerm] getName]
                if {$pin_name in {CLK GCLK} || [$pin getNet] eq "NULL" || ![$pin isInputSignal]} continue
                [$copy findITerm $pin_name] connect [$pin getNet]
            }
            set output [clock_net slot_bits_clk_${port_index}_${slot_index}_$cluster_index]
            [$copy findITerm GCLK] connect $output
            if {$direct} { lappend direct_nets $output }
            set x 0
            set y 0
            set registers {}
            foreach entry $entries {
                set load [lindex $entry 0 0]
                incr x [expr {[lindex $entry 1] / [llength $entries]}]
                incr y [expr {[lindex $entry 2] / [llength $entries]}]
                $load disconnect
                $load connect $output
                lappend registers [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            lappend copies [list $copy $registers]
            puts "clock: slot $slot_index of port $port_index, cluster $cluster_index, [llength $entries] loads outside the stage on copy $name ([[$copy getMaster] getName])"
        }
        dict set bit_gates "$port_index $cluster_index" $copies
        incr cluster_index
    }
}

# ---- arbiter slot gates ---------------------------------------------------
# Each port's two slot gates stand in its port stage, over its partition.
# The tree builder took the gates as registers of the top group net, and
# their own trees then added four levels more (1,030 ps at SS), so each
# port's pair gets a repeater chain of its own from the top group gate, like
# a region, and the builder makes the trees below the gates.
set slot_units {}
foreach port_index {0 1 2 3} {
    set gate_pins {}
    set registers {}
    foreach iterm [$top_net getITerms] {
        set inst [$iterm getInst]
        if {[string match "u_fab_arb.gen_port?$port_index?.gen_slot*" [string map {\\ {}} [$inst getName]]]
            && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend gate_pins $iterm
            regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] "_ASAP7_75t_$clock_vt" flavoured
            $inst swapMaster [[ord::get_db] findMaster $flavoured]
            foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                if {![$load isOutputSignal]} { lappend registers [get_pins [[$load getInst] getName]/CLK] }
            }
        }
    }
    set end_x 0
    set end_y 0
    foreach iterm $gate_pins {
        lassign [inst_center [$iterm getInst]] x y
        incr end_x [expr {$x / [llength $gate_pins]}]
        incr end_y [expr {$y / [llength $gate_pins]}]
    }
    lassign [repeater_chain $top_net $start_x $start_y $end_x $end_y \
        clkbuf_top_slots_$port_index clk_top_slots_$port_index clk_top_slots_$port_index 1] source count length
    foreach iterm $gate_pins {
        $iterm disconnect
        $iterm connect $source
    }
    lappend slot_units [list [$block findInst clkbuf_top_slots_${port_index}_$count] $registers]
    puts "clock: slot gates of port $port_index, [format %.0f $length] um in $count repeaters"
}
dict for {key copies} $bit_gates {
    lassign $key port_index cluster_index
    set end_x 0
    set end_y 0
    set registers {}
    foreach entry $copies {
        lassign [inst_center [lindex $entry 0]] x y
        incr end_x [expr {$x / [llength $copies]}]
        incr end_y [expr {$y / [llength $copies]}]
        lappend registers {*}[lindex $entry 1]
    }
    lassign [repeater_chain $top_net $start_x $start_y $end_x $end_y \
        clkbuf_top_slotbits_${port_index}_$cluster_index clk_top_slotbits_${port_index}_$cluster_index \
        clk_top_slotbits_${port_index}_$cluster_index 1] source count length
    foreach entry $copies {
        [[lindex $entry 0] findITerm CLK] connect $source
    }
    lappend slot_units [list [$block findInst clkbuf_top_slotbits_${port_index}_${cluster_index}_$count] $registers]
    puts "clock: slot bits of port $port_index, cluster $cluster_index, [format %.0f $length] um in $count repeaters"
}

# ---- APB clock mux, top group leg -----------------------------------------
# In shift and capture the APB registers take the top group clock through
# the mux, which stands at the west end with them. Its leg gets a repeater
# chain like a region: hung on the gate's net, it took the tree builder's
# repair buffers, which split that net in top run 28.
set apb_mux [$block findInst u_apb_clock_mux.u_ao22]
set apb_leg [$apb_mux findITerm B1]
if {[$apb_leg getNet] eq $top_net} {
    lassign [inst_center $apb_mux] end_x end_y
    lassign [repeater_chain $top_net $start_x $start_y $end_x $end_y \
        clkbuf_top_apb clk_top_apb clk_top_apb 1] source count length
    $apb_leg disconnect
    $apb_leg connect $source
    puts "clock: APB clock mux leg, [format %.0f $length] um in $count repeaters"
}

# ---- trees ----------------------------------------------------------------
# Trees are built below the top's group gate, the arbiter's slot gates and
# the APB clock mux, whose nets are found from the clock pins through the
# buffers placed above.
set tree_nets {}
set frontier  [list $trunk_net [[$block findBTerm pclk] getNet]]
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
# ---- wide wires on the hand-built nets ---------------------------------------
# The riser, the trunk and every repeater chain take wires of twice the width
# and spacing. At the default width a 130 um stage took 55 to 68 ps at FF,
# most of it wire (top run 18), and the chains to the outer partitions held
# two thirds of the top's 245 ps share of the insertion. Half the
# resistance lets the repeaters stand repeater_spacing apart with fewer
# stages, and leaves less of each group's delay in the wire, whose delay
# does not scale between the corners like the buffers'.
create_ndr -name clock_trunk \
    -width   {M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
    -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set trunk_nets [list $port_net $riser_net $trunk_net]
foreach gate $group_gates { lappend trunk_nets [[$gate findITerm GCLK] getNet] }
foreach net [$block getNets] {
    if {[regexp {^clk_(group_p\d_\d+|top_chain_\d+_\d+|top_region_\d+|top_slots_\d(_\d+)?|top_slotbits_\d_\d+(_\d+)?|top_apb(_\d+)?)$} [$net getName]]} {
        lappend trunk_nets $net
    }
}
# The last net of each partition's chain stays on default wires. Its wide
# wire to the partition's clock pin left 32 global-route cells without
# capacity at each pin, and overflow of 143 after the tree; on default
# wires 78 remained, none of it there (top run 33).
set trunk_rule [$block findNonDefaultRule clock_trunk]
set pin_nets 0
foreach net $trunk_nets {
    set to_block 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set to_block 1 }
    }
    if {$to_block} {
        incr pin_nets
        continue
    }
    $net setNonDefaultRule $trunk_rule
}
puts "clock: [expr {[llength $trunk_nets] - $pin_nets}] hand-built nets on wide wires, $pin_nets nets to partition clock pins on default wires"

set tree_names {}
foreach net [concat $tree_nets $region_nets] {
    if {$net ne $top_net && $net ni $direct_nets} { lappend tree_names [$net getName] }
}
puts "clock: trees on [llength $tree_names] nets, [llength $direct_nets] slot bit copies drive their registers without one"
build_clock_tree $clock_vt -no_insertion_delay -clk_nets [join $tree_names " "]

# ---- copies made by the tree builder --------------------------------------
# The builder copies a clock gate, or the APB clock mux, whose sinks lie in
# clusters far apart, moves the far cluster to the copy, and builds no tree
# below the copy. In top run 28 the mux's copy drove 311 APB registers at
# 1.5 ns of slew, 950 ps after the other 13, and hold repair then filled
# the APB paths with delay cells. A second tree call in the same session
# stops in the builder's characterization (CTS-0065), so the APB registers
# are kept together by the floorplan instead, and the copies are listed.
foreach net [$block getNets] {
    if {[string match clonenet_* [$net getName]]} {
        puts "clock: the builder's copy [$net getName] drives [expr {[llength [$net getITerms]] - 1}] pins without a tree"
    }
}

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
    if {![regexp {^clk_(riser|trunk|group_p\d_\d+|top_slots_\d(_\d+)?|top_slotbits_\d_\d+(_\d+)?|top_chain_\d+_\d+|top_apb(_\d+)?)$} [$input getName]]
        && $input ne $top_net && $input ni $direct_nets} continue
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

# ---- long leaf nets ---------------------------------------------------------
# The builder drives some sinks from leaf nets 100 um and more across (the
# fab_c0_route and fab_c1_route registers along the north edge, port 0's
# slot bit registers), and each memory clock pin (about 25 fF) joins a
# register's leaf wherever that leaf's buffer stands. On top run 45's tree,
# 22 clock pins read over 60 ps of slew at TT on the placement estimate, up
# to 250.9 ps at u_cpl_route.bank_write_valid_q and 234.2 ps at bank 3's
# memory, where the drivers' own slew was 10 to 17 ps: the wire made it.
# Every clock net whose worst sink exceeds leaf_slew_limit at SS is cut
# into groups at most leaf_split_diameter across. The net's driver, a leaf
# buffer or a slot bit gate copy, moves to the first group's centre, and a
# copy of it, with the same input nets, stands at each other group's
# centre and drives that group, so that no sink sees one stage more. A
# buffer between the driver and each group (top run 46) cured the slew but
# made those sinks 24 to 51 ps later than the rest of their leaf, and
# among the top group's latest.
proc split_long_leaves {limit diameter} {
    global hardened_blocks
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set worst [dict create]
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        if {[[[$iterm getInst] getMaster] getName] in $hardened_blocks} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set slew [get_property $pin slew_max]
        if {$slew <= $limit} continue
        if {![dict exists $worst $net] || [dict get $worst $net] < $slew} { dict set worst $net $slew }
    }
    set added 0
    set split 0
    foreach net [dict keys $worst] {
        # A net that reaches a partition's clock pin is a group chain built
        # by hand above, balanced as a whole: in top run 46 the step put
        # port 3's chain net (clk_group_p3_3) and the pin behind two buffers.
        set to_partition 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] in $hardened_blocks} { set to_partition 1 }
        }
        if {$to_partition} {
            puts [format "clock: %s reads %.1f ps at SS but reaches a partition clock pin, left as it is" \
                      [$net getName] [dict get $worst $net]]
            continue
        }
        set output_pin [net_driver $net]
        if {$output_pin eq ""} { error "clock: [$net getName] has no driver" }
        set driver [$output_pin getInst]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [inst_center [$iterm getInst]] x y
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set pin [$iterm getBBox]
                set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
                set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            }
            lappend sinks [list $iterm $x $y]
        }
        set groups [cluster_sinks $sinks 16 [expr {round($diameter * $dbu)}]]
        if {[llength $groups] < 2} {
            puts [format "clock: %s reads %.1f ps at SS within one group of %d sinks, left as it is" \
                      [$net getName] [dict get $worst $net] [llength $sinks]]
            continue
        }
        place_at $driver {*}[centre [lindex $groups 0]]
        foreach group [lrange $groups 1 end] {
            set index  [incr ::leaf_split_count]
            set output [clock_net clknet_leaf_split_$index]
            set prefix [expr {[string match ICG* [[$driver getMaster] getName]] ? "clkgate" : "clkbuf"}]
            set copy   [odb::dbInst_create $block [$driver getMaster] ${prefix}_leaf_split_$index]
            foreach pin [$driver getITerms] {
                if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
                [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
            }
            [$copy findITerm [[$output_pin getMTerm] getName]] connect $output
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $output
            }
            place_at $copy {*}[centre $group]
            incr added
        }
        incr split
        puts [format "clock: %s read %.1f ps at SS; its %d sinks now hang on %s and %d copies of it (%s)" \
                  [$net getName] [dict get $worst $net] [llength $sinks] [$driver getName] \
                  [expr {[llength $groups] - 1}] [[$driver getMaster] getName]]
    }
    puts "clock: $split long leaf nets split by $added driver copies"
}
set leaf_slew_limit     45.0
set leaf_split_diameter 30.0
set ::leaf_split_count  0
split_long_leaves $leaf_slew_limit $leaf_split_diameter

# ---- region balance -------------------------------------------------------
# The regions and the slot gates' trees are balanced to the latest of them
# before balance. A unit that is early gets buffers right after its last
# driver, the region's root buffer or the slot gates' buffer, where each
# drives a short net. Ahead of a chain, the buffer that drives the chain's
# first wire took three times as long as the others and overshot the target.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set balance_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_$clock_vt]
proc unit_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
    return [expr {$total / [llength $pins]}]
}

set units {}
foreach net $region_nets sinks $region_sinks {
    set pins [lmap sink $sinks { get_pins [[[lindex $sink 0] getInst] getName]/CLK }]
    lappend units [list [[net_driver $net] getInst] $pins]
}
lappend units {*}$slot_units

set arrivals [lmap unit $units { unit_arrival [lindex $unit 1] }]
set latest   [tcl::mathfunc::max {*}$arrivals]
puts [format "clock: top regions and slot gates from %.1f to %.1f ps before balance" [tcl::mathfunc::min {*}$arrivals] $latest]
set added 0
for {set pass 0} {$pass < 16} {incr pass} {
    set early {}
    foreach unit $units arrival $arrivals {
        if {$arrival < $latest - $balance_tolerance_ps} { lappend early [lindex $unit 0] }
    }
    if {[llength $early] == 0} break
    foreach driver $early {
        set output  [$driver findITerm Y]
        set between [clock_net clock_region_net_$added]
        set buffer  [odb::dbInst_create $block $balance_buffer clock_region_$added]
        set loads   [$output getNet]
        $output disconnect
        $output connect $between
        [$buffer findITerm A] connect $between
        [$buffer findITerm Y] connect $loads
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        incr added
    }
    estimate_parasitics -placement
    set arrivals [lmap unit $units { unit_arrival [lindex $unit 1] }]
}
puts [format "clock: top regions and slot gates from %.1f to %.1f ps with %d balance buffers" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $added]

# ---- group balance --------------------------------------------------------
# A partition's registers see the clock at its pin's arrival plus the
# partition's own mean insertion delay, which its slow view records. The
# top's registers and each partition pin get buffers at the root of their
# group net until every group reaches the latest of them, so that the
# registers of all five groups see the clock together, the partitions'
# partition_lead_ps ahead of the top's. Each buffer stands at its group
# gate, where insert_buffer would put it among the loads.
source build/rx_port/views/rx_port_insertion.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

source flow/ozieri_tl/groups.tcl
set groups [list top [top_group_pins] 0.0]
foreach port_index {0 1 2 3} {
    lappend groups u_port$port_index [get_pins u_port$port_index/clk] $partition_insertion_ps
}

set target 0.0
foreach {name pins offset} $groups {
    set arrival [expr {[mean_arrival $pins] + $offset}]
    puts [format "clock: group %s arrives at %.1f ps before balance" $name $arrival]
    if {$name ne "top"} { set arrival [expr {$arrival + $partition_lead_ps}] }
    set target [expr {max($target, $arrival)}]
}

set balance_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_$clock_vt]
foreach {name pins offset} $groups {
    set gate  [$block findInst u_tcc.u_gate_[expr {$name eq "top" ? "top" : "p[string index $name end]"}].u_icg]
    set root  [[$gate findITerm GCLK] getNet]
    set added 0
    set goal  [expr {$target - ($name eq "top" ? 0.0 : $partition_lead_ps)}]
    while {[mean_arrival $pins] + $offset < $goal - $balance_tolerance_ps} {
        set delayed [clock_net clock_balance_${name}_net_$added]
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
    set fast 0.0
    foreach pin $pins { set fast [expr {$fast + [get_property $pin arrival_min_rise] / [llength $pins]}] }
    puts [format "clock: group %s arrives at %.1f ps with %d balance buffers (pins %.1f ps at FF)" \
        $name [expr {[mean_arrival $pins] + $offset}] $added $fast]
}

# ---- partition reset registers --------------------------------------------
# Each partition's reset register hangs on the last repeater of its group
# net beside the partition's clock pin, but the partition samples rst_n in
# its own register a whole partition tree later, so the register's output
# changed 250 ps before that edge (hold -252 ps at FF, top run 15). Like
# the top's other registers, its clock is balanced to the partition's
# registers, the pin's arrival plus the partition's mean insertion delay,
# through a chain of delay buffers beside it. The path from the reset
# synchronizer, clocked 50 ps ahead of the groups, keeps its cycle.
proc reset_register {port_index} {
    global block
    foreach inst [$block getInsts] {
        if {[string match "port_rst_n_q\\\[$port_index\\\]*" [string map {\\ {}} [$inst getName]]]} { return $inst }
    }
    error "clock: no reset register for u_port$port_index"
}

set reset_chains {}
foreach port_index {0 1 2 3} {
    set register [reset_register $port_index]
    set arrival  [expr {[get_property [get_pins u_port$port_index/clk] arrival_max_rise] + $partition_insertion_ps}]
    dict set reset_chains $port_index [list $register [$register getLocation] $arrival 0]
}
set short [dict keys $reset_chains]
while {[llength $short] > 0} {
    foreach port_index $short {
        lassign [dict get $reset_chains $port_index] register location goal count
        set clock_pin [$register findITerm CLK]
        set source    [$clock_pin getNet]
        set delayed   [clock_net clk_reset_p${port_index}_$count]
        set buffer    [odb::dbInst_create $block $balance_buffer clock_reset_p${port_index}_$count]
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $delayed
        $clock_pin disconnect
        $clock_pin connect $delayed
        dict set reset_chains $port_index [list $register $location $goal [incr count]]
    }
    estimate_parasitics -placement
    set still {}
    foreach port_index $short {
        lassign [dict get $reset_chains $port_index] register location goal count
        set arrival [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
        if {$arrival < $goal - $balance_tolerance_ps && $count < 24} { lappend still $port_index }
    }
    set short $still
}
dict for {port_index chain} $reset_chains {
    lassign $chain register location goal count
    puts [format "clock: reset register of u_port%d at %.1f ps (target %.1f) with %d delay buffers" \
        $port_index [get_property [get_pins [$register getName]/CLK] arrival_max_rise] $goal $count]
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

# ---- port strip -----------------------------------------------------------
# Hold repair puts its buffers on the flit inputs at the partitions' pins,
# above the port strip, which no other cell could enter: 3,999 of them then
# found no site within reach (DPL-0036, top run 19). From the tree on, the
# strip keeps its port buffers but takes other cells too.
[[ord::get_db_block] findRegion port_strip] setRegionType INCLUSIVE

# ---- clock cells held -----------------------------------------------------
# Setup repair after the tree cloned the APB clock mux and four slot gates
# (clone_1_u_apb_clock_mux.u_ao22, 763 ps of slew on its pclk leg, and SE
# pins at 920 ps, top run 26), which then hung on the clock and test_mode
# nets beside the built tree. The gates and the mux are held from here on,
# with the tree builder's own copies. Supplies are connected first, since
# global_connect skips a held cell (ODB-0383): the copies of top run 28
# were left without them.
global_connect
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] || [string match *u_apb_clock_mux.* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# No added clock net may share its name with an instance (groups.tcl).
check_net_names
