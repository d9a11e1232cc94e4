# ---------------------------------------------------------------------------
# route_eco.tcl
# Hold and setup ECO on the routed database
# ---------------------------------------------------------------------------

source flow/stage.tcl
source flow/hold.tcl
source flow/power.tcl
set_thread_count $route_threads

# Extraction rewrites every wire of the database and drops the router's
# patches, so the routed database is extracted in a session of its own
# (STAGE=extract), which writes only the SPEF.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "eco"}]
set report $out/eco_timing.rpt

# ---- extraction -----------------------------------------------------------
if {$stage eq "extract"} {
    read_db $out/route.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/route.spef
    exit
}

# ---- views ----------------------------------------------------------------
read_views {slow fast}
read_db $out/route.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set ::clock_tree_built 1
read_sdc $flow_sdc
read_budget_sdc
set_propagated_clock [all_clocks]

# Each corner reads the SPEF itself. Read once, it annotates one corner,
# and fast-corner hold then differs from sign-off's.
proc read_routed_parasitics {spef} {
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}
read_routed_parasitics $out/route.spef

# ---- reports --------------------------------------------------------------
proc report_eco_timing {report title} {
    set channel [open $report a]
    puts $channel "\n==== $title ====\n"
    close $channel
    report_worst_slack -max -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_tns -max -digits 1 >> $report
    report_tns -min -digits 1 >> $report
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
    report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
}

proc report_line {report line} {
    set channel [open $report a]
    puts $channel $line
    close $channel
    puts "eco: $line"
}

# Register clock pins with the slowest clock edges at SS, each with the cell
# that drives its net and the net's loads. Sign-off holds clock slew to 60 ps
# at TT, which no stage of the flow times.
proc report_clock_slews {report count} {
    set rows {}
    foreach pin [all_registers -clock_pins] {
        lappend rows [list [get_property $pin slew_max] $pin]
    }
    foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$count - 1}]] {
        lassign $row slew pin
        set net    [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set loads  [llength [get_pins -of_objects $net -filter "direction == input"]]
        set source "a port"
        if {[llength $driver] == 1} {
            set source "[get_full_name $driver] ([get_property [get_cells -of_objects $driver] ref_name])"
        }
        report_line $report [format "clock slew: %.1f ps at %s, driven by %s, %d loads" $slew \
            [get_full_name $pin] $source $loads]
    }
}

# Scan controls are freed for hold (repair_free_ports), so that shift paths
# are mended too, and then held at their constraint values again. Reading
# the constraints again would set the port loads after the SPEF, which
# times them wrongly until the SPEF is read again.
set held_ports {}
foreach port [get_ports $repair_free_ports] {
    lappend held_ports $port [sta::pin_case_logic_value [sta::get_port_pin $port]]
}
proc free_scan_controls {} {
    foreach {port value} $::held_ports { unset_case_analysis $port }
}
proc hold_scan_controls {} {
    foreach {port value} $::held_ports { set_case_analysis $value $port }
}

# ---- timing before --------------------------------------------------------
file delete $report
report_eco_timing $report "route.odb, extracted parasitics"
set setup_before [sta::worst_slack -max]
set setup_failing [expr {"setup" in $eco_repair && $setup_before < 0}]
free_scan_controls
set hold_failing [llength [hold_endpoints 0]]
hold_scan_controls
report_line $report [format "before: %d hold endpoints fail with the scan controls free, worst setup %.1f ps" \
    $hold_failing $setup_before]

# Violations that the route stage's passes left are mended by the router's
# own passes here, after any edits.
proc router_violations {file} {
    if {![file exists $file]} { error "eco: no report of the router at $file" }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return [regexp -all -line {^\s*violation type:} $text]
}
set route_violations [router_violations $out/route_drc.rpt]
report_line $report "before: $route_violations violations left by the route stage"
report_clock_slews $report 10

# ---- memory clock buffers -------------------------------------------------
# A memory clock buffer draws about 30 uW at the end of a row beside its
# bank, and the 18 nm rails carried that current several microns to the
# nearest strap (run 25: 0.71% of drop at clkbuf_memory_7). Each buffer is
# moved over the nearest pair of M5 straps outside the macros' halos, so
# that its current goes straight up the via stacks.
set buffer_moves [memory_buffer_moves $macro_halo]
report_line $report "before: [llength $buffer_moves] memory clock buffers cover no strap pair"

# ---- slew -----------------------------------------------------------------
# Pins over their slew limit in any mode, counted with the scan controls free
free_scan_controls
set slew_failing [sta::max_slew_violation_count]
hold_scan_controls
report_line $report "before: $slew_failing pins over their slew limit with the scan controls free"

set hold_mended [expr {"hold" in $eco_repair || "delay" in $eco_repair}]
if {!($hold_mended && $hold_failing > 0) && !$setup_failing && $route_violations == 0 \
        && [llength $buffer_moves] == 0 && $slew_failing == 0} {
    # The copy keeps route.odb's date, which make would take for a stale
    # database, so it is dated now.
    file copy -force $out/route.odb $out/eco.odb
    file mtime $out/eco.odb [clock seconds]
    if {[llength $eco_repair] == 0} {
        report_line $report "no ECO step is set for this level, so eco.odb is route.odb unchanged"
    } else {
        report_line $report "no endpoint fails, so eco.odb is route.odb unchanged"
    }
    exit
}

# ---- snapshot -------------------------------------------------------------
# Cells that keep their master and place are locked in legalization, and
# nets that keep their pins and cells keep their wires.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

proc signal_net {net} {
    return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[signal_net $net]} { dict set pins_before [$net getName] [net_pins $net] }
}

foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ---- setup ----------------------------------------------------------------
# Setup is mended by cell changes alone (eco_setup_moves), which leave the
# nets as they are.
if {$setup_failing} {
    repair_timing -setup -setup_margin 0 -sequence $eco_setup_moves
}

# ---- useful skew ----------------------------------------------------------
# Setup that cell changes leave failing at a register is mended by a later
# clock edge there: delay buffers go ahead of its clock pin, one at a time,
# up to skew_buffers_max, each kept only while every path that the register
# launches keeps skew_margin (ps) of setup slack and each of its inputs as
# much hold slack at both corners, with the scan controls free. The edge
# then comes later by the buffers' delay. Clock gates are left alone, since
# their edge reaches all of their registers. In run 29 the worst endpoint
# after global routing was such a register (dispatch_idle, -12.7 ps from
# disp_ready, its clock pin 49 ps ahead of the clock's reference latency).
set skew_cell        BUFx2_ASAP7_75t_$vt_tag($clock_flavour)
set skew_buffers_max 3
set skew_margin      10.0
proc pins_keep {pins type margin} {
    foreach pin $pins {
        if {[get_property $pin $type] < $margin} { return 0 }
    }
    return 1
}
# Takes a skew buffer out again: the clock pin returns to its net.
proc undo_skew_buffer {iterm buffer net} {
    set inserted [$iterm getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $inserted
    $iterm connect $net
}
proc skew_setup_endpoints {cell max_buffers margin prefix} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set kept  0
    # The paths are read before any edit, which leaves them stale.
    set endpoints [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        set inst [get_cells -of_objects [get_property $path endpoint]]
        dict set endpoints [get_full_name $inst] $inst
    }
    dict for {name inst} $endpoints {
        if {[string match ICG* [get_property $inst ref_name]]} continue
        set clock_pin ""
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin lib_pin_name] eq "CLK"} { set clock_pin $pin }
        }
        if {$clock_pin eq ""} continue
        set outputs {}
        set inputs  {}
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin direction] eq "output"} {
                lappend outputs $pin
            } elseif {$pin ne $clock_pin} {
                lappend inputs $pin
            }
        }
        set iterm [sta::sta_to_db_pin $clock_pin]
        set box   [$iterm getBBox]
        set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        for {set count 0} {$count < $max_buffers} {incr count} {
            set slack [tcl::mathfunc::min {*}[lmap pin $inputs { get_property $pin slack_max }]]
            if {$slack >= 0} break
            set net    [$iterm getNet]
            set buffer [sta::sta_to_db_inst [insert_buffer -load_pins $clock_pin -buffer_cell $cell \
                            -buffer_name $prefix -net_name ${prefix}net_ -location [list $x $y]]]
            if {![pins_keep $outputs slack_max $margin] || ![pins_keep $inputs slack_min $margin]} {
                undo_skew_buffer $iterm $buffer $net
                break
            }
            incr kept
        }
        puts [format "eco: %s, %d skew buffers, setup %.1f ps" [get_full_name $inst] $count \
            [tcl::mathfunc::min {*}[lmap pin $inputs { get_property $pin slack_max }]]]
    }
    return $kept
}
set skew_buffers 0
if {$setup_failing && [sta::worst_slack -max] < 0} {
    free_scan_controls
    set skew_buffers [skew_setup_endpoints $skew_cell $skew_buffers_max $skew_margin eco_skew_]
    hold_scan_controls
    report_line $report [format "edits: %d skew buffers (%s) ahead of register clock pins, worst setup %.1f ps" \
        $skew_buffers $skew_cell [sta::worst_slack -max]]
}

# ---- hold repair ----------------------------------------------------------
free_scan_controls
if {"hold" in $eco_repair && [catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent} message]} {
    puts "eco: hold repair stopped: $message"
}

# ---- delay cells ----------------------------------------------------------
# Repair can leave endpoints failing (RSZ-0064); those get delay cells
# (flow/hold.tcl).
set delay_cells 0
if {"delay" in $eco_repair} {
    set delay_cells [insert_delay_cells [hold_endpoints 0] $eco_hold_margin $delay_cell \
                         $delay_cells_max $delay_setup_margin eco_delay_]
}

# ---- slew repair ----------------------------------------------------------
# repair_design cannot buffer a routed net (RSZ-0074: it rebuilds each net
# from global routes that the router's wires no longer match), and on
# run 25's slowest net (95 loads) even BUFx24 left the far pins at 350 ps,
# since the wire's resistance sets the slew. A net over its slew limit with
# many loads is split into groups of near loads, each behind a buffer at
# its centre; a smaller net gets a stronger driver.
set slew_group_size 16
set slew_buffer     BUFx4_ASAP7_75t_R
set drive_ladders {
    {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}
proc slew_nets {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    set nets {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $text] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { error "eco: no pin $name from the slew report" }
        lappend nets [get_full_name [get_nets -of_objects $pin]]
    }
    return [lsort -unique $nets]
}
proc next_drive {master} {
    if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} $master all base vt]} { return "" }
    foreach ladder $::drive_ladders {
        set index [lsearch -exact $ladder $base]
        if {$index >= 0 && $index < [llength $ladder] - 1} {
            return [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$vt
        }
    }
    return ""
}
proc split_net {name group_size cell prefix} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set loads {}
    foreach iterm [[sta::sta_to_db_net [get_nets $name]] getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
                           [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set count [expr {([llength $loads] + $group_size - 1) / $group_size}]
    set xs {}
    set ys {}
    foreach load $loads { lappend xs [lindex $load 1]; lappend ys [lindex $load 2] }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    for {set group 0} {$group < $count} {incr group} {
        set members [lrange $sorted [expr {$group * [llength $loads] / $count}] [expr {($group + 1) * [llength $loads] / $count - 1}]]
        set pins {}
        set x 0.0
        set y 0.0
        foreach member $members {
            lappend pins [get_pins [lindex $member 0]]
            set x [expr {$x + [lindex $member 1]}]
            set y [expr {$y + [lindex $member 2]}]
        }
        set location [list [expr {$x / [llength $members] / $dbu}] [expr {$y / [llength $members] / $dbu}]]
        insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
            -buffer_name ${prefix}[incr ::slew_buffers] -net_name ${prefix}net$::slew_buffers
    }
    return $count
}
set slew_buffers 0
set upsized 0
if {$slew_failing > 0} {
    foreach name [slew_nets] {
        set net [get_nets $name]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        if {$fanout >= $slew_group_size} {
            puts "eco: $name ($fanout loads) split into [split_net $name $slew_group_size $slew_buffer eco_slew_] groups"
        } elseif {$driver ne ""} {
            set cell [get_cells -of_objects $driver]
            set next [next_drive [get_property $cell ref_name]]
            if {$next eq ""} { puts "eco: $name has no larger driver"; continue }
            replace_cell $cell $next
            incr upsized
        }
    }
}
hold_scan_controls

# ---- setup check ----------------------------------------------------------
# New nets carry no parasitics until they are routed, so this check is an
# estimate; the report after routing is the judge.
set setup_after [sta::worst_slack -max]
report_line $report [format "edits: %d delay cells (%s), %d slew buffers, %d slew drivers sized up, worst setup %.1f ps before, %.1f ps after, unrouted" \
    $delay_cells $delay_cell $slew_buffers $upsized $setup_before $setup_after]
if {$setup_after < 0 && $setup_after < $setup_before - 1.0} {
    error "eco: setup at the slow corner falls from $setup_before to $setup_after ps"
}

# ---- placement ------------------------------------------------------------
# Moved memory clock buffers are held in place, and the cells that they
# cover are left free to make room.
set held {}
foreach move $buffer_moves {
    lassign $move inst left
    $inst setLocation $left [lindex [$inst getLocation] 1]
    $inst setPlacementStatus FIRM
    lappend held $inst
}
proc covered_by_held {inst held} {
    set box [$inst getBBox]
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach buffer $held {
        if {$buffer eq $inst} { return 1 }
        set other [$buffer getBBox]
        if {[boxes_overlap $area [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]]} { return 1 }
    }
    return 0
}
set locked  {}
set added   0
set resized 0
set area    0.0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    if {![dict exists $cells_before $name]} {
        incr added
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[lindex [dict get $cells_before $name] 0] ne [$master getName]} {
        incr resized
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED" && ![covered_by_held $inst $held]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst [concat $locked $held] { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect
report_line $report [format "edits: %d cells added (%.1f um2), %d resized, %d memory clock buffers moved" \
    $added $area $resized [llength $held]]

# ---- wires ----------------------------------------------------------------
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        dict set changed $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {![signal_net $net]} continue
    set touched [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} { set touched 1 }
    }
    if {!$touched} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
report_line $report "edits: $rerouted nets routed again"

# ---- detailed route -------------------------------------------------------
# On a routed block the router can stop with DRT-1231 (a pin without an
# access point) on a net that the edits did not touch. The nets named in
# those messages lose their wires too, and the router runs again. Tcl gets
# only the message's number, so the router's output is kept in a file.
proc message_nets {lines} {
    set block [ord::get_db_block]
    set nets  {}
    foreach word [regexp -all -inline {\S+} $lines] {
        set word [string trim $word "'\".,;:()"]
        # The database escapes the brackets in names.
        foreach name [lsort -unique [list $word [string map {\\ {} [ \\[ ] \\]} $word]]] {
            set iterm [$block findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            } elseif {[$block findNet $name] ne "NULL"} {
                lappend nets [$block findNet $name]
            }
        }
    }
    return [lsort -unique $nets]
}

# Nets at the route stage's leftover violations lose their wires, so that
# the router takes them from their guides. Their wires can end on a pin off
# its access points, and the router stopped there (DRT-1231 in run 26, at
# older[40]/SE inside three of the 194 markers).
set marked {}
set channel [open $out/route_drc.rpt]
foreach {all name} [regexp -all -inline {net:(\S+)} [read $channel]] { lappend marked $name }
close $channel
set cleared 0
foreach name [lsort -unique $marked] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "eco: no net $name from the route stage's violations" }
    if {![signal_net $net] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
}
report_line $report "route: $cleared nets at the route stage's violations lose their wires"

# The ECO's router may run more passes than the route stage's. The route
# stage stops after detailed_route_passes with violations left (171 in run
# 30), and the ECO's reroute stopped at 194 after as many passes (run 26).
# Passes after the fourth work only on the boxes that hold violations, so
# they are short once few are left, and the router ends at the first pass
# that leaves none.
set eco_route_passes [expr {4 * $detailed_route_passes}]

# Pin access runs on the stage's threads and the router on fewer, for its
# memory, as in the route stage.
set route_log $out/eco_route.log
for {set attempt 1} {1} {incr attempt} {
    set_thread_count $route_threads
    pin_access
    set_thread_count $detailed_route_threads
    set command [list detailed_route -no_pin_access -output_drc $out/eco_drc.rpt -droute_end_iter [expr {$eco_route_passes - 1}] -or_seed 1 -verbose 1]
    if {![catch {tee -file $route_log $command} message]} break
    set channel [open $route_log]
    set lines   [regexp -all -inline -line {^.*DRT-1231.*$} [read $channel]]
    close $channel
    set nets [message_nets [join $lines "\n"]]
    if {[llength $nets] == 0 || $attempt >= $eco_route_attempts} { error $message }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts "eco: [$net getName] loses its wires after DRT-1231"
    }
}
set violations [drt::detailed_route_num_drvs]
report_line $report "route: $violations violations after detailed routing"

write_db $out/eco.odb

# ---- timing after ---------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco.spef
read_routed_parasitics $out/eco.spef
report_eco_timing $report "eco.odb, extracted parasitics"
free_scan_controls
set hold_failing [llength [hold_endpoints 0]]
hold_scan_controls
free_scan_controls
set slew_failing [sta::max_slew_violation_count]
hold_scan_controls
report_line $report [format "after: %d hold endpoints fail with the scan controls free, worst setup %.1f ps" \
    $hold_failing [sta::worst_slack -max]]
report_line $report "after: $slew_failing pins over their slew limit with the scan controls free"
report_clock_slews $report 10
report_line $report "after: [llength [memory_buffer_moves $macro_halo]] memory clock buffers cover no strap pair"
report_design_area
