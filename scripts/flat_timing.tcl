# ---------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of top and partitions, one mode and corner
# ---------------------------------------------------------------------------

sta::set_thread_count 4
set failures 0

proc fail {topic message} {
    global failures
    puts "FAIL $topic: $message"
    incr failures
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setting: $name is not set"
        exit 1
    }
    return $::env($name)
}

set mode   [setting MODE]
set corner [setting CORNER]
set out    [setting OUT]
set unannotated_limit [setting UNANNOTATED_LIMIT]
set partition_instances {u_port0 u_port1 u_port2 u_port3}
file mkdir $out

# A session loads one corner only, because with two loaded the generated
# clocks mix their latencies across corners.
source flow/kit.tcl
set tag $corner_tag($corner)
set label ${mode}_$tag
set report $out/$label.rpt
set summary $out/$label.summary
file delete -force $summary $report

# ===========================================================================
# Inputs
# ===========================================================================

source flow/rx_port/setup.tcl
set macros $macro_cells
source flow/ozieri_tl/setup.tcl
set macros [concat $macros $macro_cells]

set top_netlist       [setting TOP_NETLIST]
set partition_netlist [setting PARTITION_NETLIST]
set top_spef          [string map [list %CORNER% $tag] [setting TOP_SPEF]]
set partition_spef    [string map [list %CORNER% $tag] [setting PARTITION_SPEF]]
set sdc               constraints/ozieri_tl/$mode.sdc

# Kit views first, so that the session keeps their ps and fF units
set libraries [concat [kit_liberty $corner $vt_list] [kit_macro_liberty $macros]]

# A bad case changes the inputs here, before they are checked.
if {[info exists ::env(BAD_CASE)]} { source $::env(BAD_CASE) }

foreach file [concat $libraries $top_netlist $partition_netlist $top_spef $partition_spef $sdc] {
    if {![file readable $file]} { fail input "$file is missing" }
}
if {$failures} {
    puts "flat_timing: $label not run, inputs missing"
    exit 1
}

set start [clock seconds]

# Every message of the reading steps is kept, and a tool error stops the run.
proc step {topic script {echo 1}} {
    puts "flat_timing: $topic at [expr {[clock seconds] - $::start}] s"
    sta::redirect_string_begin
    set status [catch {uplevel #0 $script} result]
    set messages [sta::redirect_string_end]
    if {$echo} { puts -nonewline $messages }
    if {$status} {
        fail $topic "sta stopped: $result"
        puts "flat_timing: $::label stopped"
        exit 1
    }
    if {[regexp {(?m)^Error} $messages]} {
        fail $topic "sta reported an error"
    }
    return $messages
}

# The kit's timing groups on output pins (STA-1212) are known and harmless.
suppress_msg 1212
step liberty { foreach file $libraries { read_liberty $file } }

# ===========================================================================
# Netlists
# ===========================================================================

step netlist {
    read_verilog $partition_netlist
    read_verilog $top_netlist
}
step link { link_design ozieri_tl }

# A leaf instance without a Liberty cell is unlinked. The kit's taps, fill
# and decap have no Liberty and no signal pin, so only a cell with a
# connected pin counts.
set unlinked 0
set physical 0
set leaves 0
set memories {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    set inst [$iterator next]
    incr leaves
    if {[$inst liberty_cell] ne "NULL"} {
        if {[get_property $inst is_memory]} { lappend memories $inst }
        continue
    }
    set pins [get_pins -quiet -of_objects $inst]
    if {[llength $pins] == 0 || [llength [get_nets -quiet -of_objects $pins]] == 0} {
        incr physical
    } elseif {[incr unlinked] <= 5} {
        fail link "[get_full_name $inst] ([get_property $inst ref_name]) has no Liberty cell"
    }
}
$iterator finish
puts "flat_timing: $leaves leaf instances, $unlinked unlinked, $physical without Liberty or signal pins"
if {$unlinked > 5} { fail link "$unlinked leaf instances in all have no Liberty cell" }

foreach inst $partition_instances {
    set cell [get_cells -quiet $inst]
    if {[llength $cell] != 1 || [get_property $cell ref_name] ne "rx_port"} {
        fail link "$inst is not an instance of rx_port"
    }
}
if {$failures} {
    puts "flat_timing: $label stopped, netlist not linked"
    exit 1
}

# ===========================================================================
# Parasitics
# ===========================================================================

step parasitics {
    read_spef $top_spef
    foreach inst $partition_instances { read_spef -path $inst $partition_spef }
}

# A driver whose net is annotated on one side of a partition boundary only
# counts as partially annotated, and is as wrong as one without parasitics.
# Drivers that reach no load, such as the tree's dummy loads, need none.
set annotation [step annotation { report_parasitic_annotation -report_unannotated } 0]
set unannotated ""
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
    fail parasitics "the annotation report has no count of unannotated drivers"
} else {
    set unannotated 0
    set unloaded 0
    set listing [open $out/${label}_unannotated.txt w]
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? "NULL" : [$pin net]}]
        if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] < 2} {
            incr unloaded
            continue
        }
        puts $listing $name
        incr unannotated
    }
    close $listing
    puts "flat_timing: $unannotated loaded drivers lack parasitics, $unloaded unloaded ones"
    if {$unannotated > $unannotated_limit} {
        fail parasitics "$unannotated loaded drivers lack parasitics in full or in part, more than $unannotated_limit (list in $out/${label}_unannotated.txt)"
    }
}

# ===========================================================================
# Constraints
# ===========================================================================

# The top's constraints of the mode, read with the tree built, so that
# clocks are propagated and port delays count from the mean arrival at the
# registers of both levels.
set ::clock_tree_built 1

# The mean-arrival helper asks for the worst slack, which propagates
# required times. With clock reconvergence pessimism removal on, that took
# 14 minutes on one thread for the flat netlist, against 19 s with it off.
# Arrival times do not depend on it, so it is off while the constraints are
# read and the clock tree is measured, and on for every slack, which comes
# from path ends alone.
set sta_crpr_enabled 0
set sdc_messages [step constraints { read_sdc $sdc }]
set unmatched [regexp -all {not found|no valid objects} $sdc_messages]
if {$unmatched} { fail constraints "$unmatched queries in $sdc match nothing in the flat netlist" }
set_propagated_clock [all_clocks]

set figures {}
set channel [open $report w]
puts $channel "Flat timing, mode $mode, corner $tag"
puts $channel "top netlist       $top_netlist"
puts $channel "partition netlist $partition_netlist"
puts $channel "top parasitics    $top_spef"
puts $channel "block parasitics  $partition_spef (each of $partition_instances)"
puts $channel "unannotated drivers $unannotated"
close $channel

# ===========================================================================
# Clock tree across the hierarchy
# ===========================================================================

# At SS in the functional mode the core clock is measured from its port to
# every register and memory clock pin that it reaches, top and partitions
# alike. Insertion is the latest arrival and skew the spread of the latest
# arrivals, so the early derate does not count twice.
proc clock_sinks {clock} {
    set sinks [all_registers -clock $clock -clock_pins -edge_triggered]
    foreach inst $::memories {
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin is_clock]} { lappend sinks $pin }
        }
    }
    return [lsort -unique $sinks]
}

if {$mode eq "func" && $tag eq "SS"} {
    puts "flat_timing: clock at [expr {[clock seconds] - $start}] s"
    set arrivals {}
    foreach pin [clock_sinks clk] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival) > 1e6} continue
        set name  [get_full_name $pin]
        set level [lindex [split $name /] 0]
        if {$level ni $partition_instances} { set level top }
        dict lappend arrivals $level $arrival
        dict lappend arrivals all $arrival
    }
    set channel [open $report a]
    puts $channel "\n==== clock clk from its port, latest arrival at each sink ====\n"
    if {![dict exists $arrivals all]} {
        fail clock "clk reaches no register or memory clock pin"
    } else {
        foreach level [concat top $partition_instances all] {
            if {![dict exists $arrivals $level]} continue
            set values [dict get $arrivals $level]
            puts $channel [format "%-8s sinks %7d  earliest %7.1f ps  latest %7.1f ps  spread %6.1f ps" $level [llength $values] \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
                [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
        }
        set values [dict get $arrivals all]
        dict set figures clock_sinks [llength $values]
        dict set figures insertion_top_port [format %.1f [tcl::mathfunc::max {*}$values]]
        dict set figures skew_hierarchy [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
    close $channel
}

# ===========================================================================
# Slack and paths
# ===========================================================================

# Path ends already found, written to the report in the given format
proc report_ends {path_ends file args} {
    sta::parse_report_path_options report_checks args full 0
    sta::redirect_file_append_begin $file
    sta::report_path_ends $path_ends
    sta::redirect_file_end
}

proc heading {file text} {
    set channel [open $file a]
    puts $channel "\n==== $text ====\n"
    close $channel
}

set sta_crpr_enabled 1

# A path across a partition boundary passes a pin of a partition instance.
# One filtered search a side finds them, which costs about as much as the
# unfiltered one.
set boundary [get_pins [lmap inst $partition_instances { string cat $inst /* }]]
foreach {side delay} {setup max hold min} {
    puts "flat_timing: $side at [expr {[clock seconds] - $start}] s"
    set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
        fail $side "no constrained $side path in $label"
        dict set figures $side ""
    } else {
        set worst [get_property $worst slack]
        dict set figures $side [format %.1f $worst]
        if {$worst < 0} { fail $side "worst $side slack [format %.1f $worst] ps in $label" }
    }
    heading $report "$side: worst endpoints"
    report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $report

    set crossing [find_timing_paths -path_delay $delay -through $boundary -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $crossing] == 0} {
        fail $side "no $side path crosses a partition boundary in $label"
        dict set figures boundary_$side ""
        continue
    }
    set worst_crossing [get_property [lindex $crossing 0] slack]
    dict set figures boundary_$side [format %.1f $worst_crossing]
    heading $report "$side: worst paths across a partition boundary"
    report_ends $crossing $report -format end -digits 1
    report_ends [lrange $crossing 0 2] $report -format full -fields {slew capacitance fanout} -digits 1
}

# ===========================================================================
# Verdict
# ===========================================================================

dict set figures unannotated $unannotated
dict set figures failures $failures
set channel [open $summary w]
dict for {name value} $figures { puts $channel "$name $value" }
close $channel

set line [format "flat %-8s %-3s setup %8s ps  hold %8s ps  boundary setup %8s ps  hold %8s ps  %4d s" \
    $mode $tag [dict get $figures setup] [dict get $figures hold] \
    [dict get $figures boundary_setup] [dict get $figures boundary_hold] [expr {[clock seconds] - $start}]]
if {$failures} {
    puts "FAIL $line"
    exit 1
}
puts "PASS $line"
