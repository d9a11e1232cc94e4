# ---------------------------------------------------------------------------
# clock.tcl
# rx_port clock tree
# ---------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and M6, so it is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# ---- memory clock pins ----------------------------------------------------
# The tree builder puts the memories on a tree of their own, which arrives
# apart from the registers and costs hold buffers at every memory input.
# Their clock pins leave the clock net while the tree is built, and then
# join the leaf net of the nearest register of the same net.
set block [ord::get_db_block]
set memory_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set registers {}
        foreach load [$net getITerms] {
            set master [[$load getInst] getMaster]
            if {![$master isBlock] && [[$load getMTerm] getName] eq "CLK" && [string match SDFH* [$master getName]]} {
                lappend registers [$load getInst]
            }
        }
        if {[llength $registers] == 0} continue
        lappend memory_pins $iterm $registers
        $iterm disconnect
    }
}

# ---- tree -----------------------------------------------------------------
# Buffers are the first Vt flavour, which also gives the flops.
set vt $vt_tag([lindex $vt_list 0])
clock_tree_synthesis \
    -root_buf BUFx12f_ASAP7_75t_$vt \
    -buf_list [list BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12f_ASAP7_75t_$vt] \
    -sink_clustering_enable \
    -repair_clock_nets

# ---- memory clock pins, joined again --------------------------------------
foreach {iterm registers} $memory_pins {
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
    $iterm connect [[$nearest findITerm CLK] getNet]
}
puts "clock: [expr {[llength $memory_pins] / 2}] memory clock pins joined to register leaf nets"
