# ---------------------------------------------------------------------------
# scan_shift.tcl
# Scan shift simulation through every chain of a level
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] gate_sim.tcl]

set level [lindex $argv 0]
set title "SCAN SHIFT $level"
if {$level ni {rx_port ozieri_tl}} {
    verdict $title [list "usage: tclsh scripts/scan_shift.tcl rx_port|ozieri_tl"]
}

# ---- settings -------------------------------------------------------------
set partition               rx_port
set partition_order         {u_port3 u_port2 u_port1 u_port0}
set chains                  16
set scan_flop               {^SDFH}
set buffer_cell             {^(BUF|HB|CKBUF)}
set inverter_cell           {^(INV|CKINV)}
set netlists(rx_port)       [setting SCAN_NETLIST_RX_PORT build/rx_port/final.v]
set netlists(ozieri_tl)     [setting SCAN_NETLIST_OZIERI_TL build/ozieri_tl/final.v]
set out                     [file normalize [setting SCAN_OUT build/scan_shift]/$level]
set bench                   tb/shift/scan_shift_tb.sv
set memories                {tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv tb/models/fakeram7_64x256.sv}
set sequential_models       {tb/shift/seq_models.sv tb/shift/clock_gates.sv}
set time_limit              1200

set levels [expr {$level eq "ozieri_tl" ? {rx_port ozieri_tl} : {rx_port}}]

set inputs [list $bench {*}$memories {*}$sequential_models]
foreach name $levels { lappend inputs $netlists($name) }
if {[catch {
    netlist::require_tools {verilator timeout make}
    netlist::require_files $inputs
    set version [exec verilator --version]
    if {![regexp {^Verilator (\d+)\.} $version -> major] || $major < 5} {
        error "Verilator 5 or later is needed for --timing, found \"$version\""
    }
    set models [concat [netlist::kit_models {AO INVBUF OA SIMPLE}] \
        [netlist::platform_models {dff.v empty.v}] $sequential_models]
} message]} {
    verdict $title [list "cannot run: $message"]
}

# ===========================================================================
# Chain trace
# ===========================================================================
# A chain is followed from scan_in[i] through the SI pin of each scan flop,
# across buffers, inverters and assignments, and across the partitions'
# own chains, to scan_out[i]. Every net on the way must reach exactly one
# next stage, and every scan flop of the level must lie on one chain. The
# result is the flop count and inversion parity of each chain, which the
# bench takes as the only correct delay.

proc trace_module {modules module partition_table} {
    global scan_flop buffer_cell inverter_cell chains partition
    set entry [dict get $modules $module]
    array set loads {}
    array set output {}
    set flops 0

    dict for {instance body} [dict get $entry insts] {
        lassign $body cell pins
        if {[regexp $scan_flop $cell]} {
            incr flops
            lappend loads([netlist::pin_bit $entry $pins SI 0]) [list flop $instance 1]
            set output($instance) [netlist::pin_bit $entry $pins QN 0]
        } elseif {[regexp $buffer_cell $cell] || [regexp $inverter_cell $cell]} {
            set invert [regexp $inverter_cell $cell]
            lappend loads([netlist::pin_bit $entry $pins A 0]) [list stage $instance $invert]
            set output($instance) [netlist::pin_bit $entry $pins Y 0]
        } elseif {$cell eq $partition} {
            for {set k 0} {$k < $chains} {incr k} {
                lappend loads([netlist::pin_bit $entry $pins scan_in $k]) [list partition $instance $k]
                set output($instance,$k) [netlist::pin_bit $entry $pins scan_out $k]
            }
        }
    }
    foreach assign [dict get $entry assigns] {
        lassign $assign left right
        foreach target [netlist::bits $entry $left] source [netlist::bits $entry $right] {
            lappend loads($source) [list alias $target 0]
        }
    }

    set visited {}
    set table {}
    set errors {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net "scan_in\[$chain\]"
        set invert 0
        set length 0
        set own {}
        set segments [list [list $module 0]]
        set end -1
        while {1} {
            # Every stage reachable through buffers and assignments
            set frontier [list [list $net 0]]
            set seen {}
            set stages {}
            while {[llength $frontier]} {
                set next {}
                foreach item $frontier {
                    lassign $item current parity
                    if {[dict exists $seen $current]} continue
                    dict set seen $current 1
                    if {[regexp {^scan_out\[(\d+)\]$} $current -> port]} {
                        lappend stages [list port $port $parity]
                    }
                    if {![info exists loads($current)]} continue
                    foreach load $loads($current) {
                        lassign $load kind name extra
                        switch -- $kind {
                            flop      { lappend stages [list flop $name $parity] }
                            partition { lappend stages [list partition $name $parity $extra] }
                            stage     { lappend next [list $output($name) [expr {$parity ^ $extra}]] }
                            alias     { lappend next [list $name $parity] }
                        }
                    }
                }
                set frontier $next
            }
            set where [expr {$length == 0 ? "scan_in\[$chain\]" : "flop $length ([lindex $own end])"}]
            if {[llength $stages] != 1} {
                lappend errors "$module chain $chain: after $where the scan path reaches [llength $stages] stages"
                break
            }
            lassign [lindex $stages 0] kind name parity extra
            set invert [expr {$invert ^ $parity}]
            if {$kind eq "port"} {
                set end $name
                break
            }
            if {$kind eq "flop"} {
                if {[dict exists $visited $name]} {
                    lappend errors "$module chain $chain: flop $name is reached twice"
                    break
                }
                dict set visited $name 1
                lappend own $name
                incr length
                set invert [expr {$invert ^ 1}]
                lset segments end 1 [expr {[lindex $segments end 1] + 1}]
                set net $output($name)
                if {$net eq ""} {
                    lappend errors "$module chain $chain: flop $name has no QN net"
                    break
                }
            } else {
                if {![dict exists $partition_table $extra]} {
                    lappend errors "$module chain $chain: $name has no traced chain $extra"
                    break
                }
                lassign [dict get $partition_table $extra] inner_length inner_invert
                incr length $inner_length
                set invert [expr {$invert ^ $inner_invert}]
                lappend segments [list $name $inner_length $extra] [list $module 0]
                set net $output($name,$extra)
            }
        }
        if {$end < 0} continue
        if {$end != $chain} {
            lappend errors "$module chain $chain: ends at scan_out\[$end\]"
            continue
        }
        dict set table $chain [list $length $invert $own $segments]
    }

    set stranded [expr {$flops - [dict size $visited]}]
    if {$stranded > 0 && [llength $errors] == 0} {
        lappend errors "$module: $stranded of $flops scan flops lie on no chain"
    }
    return [list $table $errors $flops]
}

# Traces the partition, then the top on the partition's chains, in the
# netlists of one build folder, and writes the bench's chain table.
proc trace_build {folder} {
    global levels level chains partition_order
    set modules {}
    foreach name $levels {
        set modules [netlist::load $folder/$name.v $modules]
    }
    set partition_table {}
    set failures {}
    foreach name $levels {
        if {![dict exists $modules $name]} {
            return [list {} [list "module $name not found in $folder/$name.v"]]
        }
        lassign [trace_module $modules $name $partition_table] table errors flops
        set failures [concat $failures $errors]
        if {[llength $errors]} break
        set lengths {}
        dict for {chain info} $table { lappend lengths [lindex $info 0] }
        set lengths [lsort -integer -unique $lengths]
        puts "trace: $name has $flops scan flops on $chains chains, lengths [lindex $lengths 0] to [lindex $lengths end]"
        if {$name eq "rx_port"} {
            set partition_table {}
            dict for {chain info} $table { dict set partition_table $chain [lrange $info 0 1] }
        }
    }
    if {[llength $failures]} { return [list {} $failures] }

    if {$level eq "ozieri_tl"} {
        dict for {chain info} $table {
            set order {}
            set parts {}
            foreach segment [lindex $info 3] {
                lassign $segment name count
                if {$name ne "ozieri_tl"} { lappend order $name }
                if {$count > 0} { lappend parts "$name $count" }
            }
            if {$chain == 0} { puts "trace: chain 0 runs [join $parts {, }]" }
            if {$order ne $partition_order} {
                lappend failures "ozieri_tl chain $chain: passes $order, not $partition_order"
            }
        }
    }

    set channel [open $folder/chains.txt w]
    dict for {chain info} $table { puts $channel "$chain [lindex $info 0] [lindex $info 1]" }
    close $channel
    return [list $table $failures]
}

# ===========================================================================
# Builds
# ===========================================================================
# The design comes first, then every bad case of this level. A case edits
# the netlists, where {LEVEL INSTANCE PIN EXPRESSION} reconnects one pin
# and INSTANCE may be chain:C:N, the N-th own flop of chain C in the
# design. It names the failure it must show: trace or shift.
file mkdir $out
set builds [list design {}]
set expected [dict create]
foreach case [lsort [glob -nocomplain tests/cases/scan_*.tcl]] {
    set child [interp create]
    $child eval [list source $case]
    foreach variable {level expected_failure edits} {
        if {![$child eval [list info exists $variable]]} { verdict $title [list "$case sets no $variable"] }
    }
    if {[$child eval {set expected_failure}] ni {trace shift}} {
        verdict $title [list "$case expects neither trace nor shift"]
    }
    if {[$child eval {set level}] eq $level} {
        set name [file rootname [file tail $case]]
        dict set expected $name [$child eval {set expected_failure}]
        lappend builds $name [$child eval {set edits}]
    }
    interp delete $child
}
if {[dict size $expected] == 0} { verdict $title [list "no bad case of $level in tests/cases"] }

set failures {}
set traced {}
set design_table {}
foreach {name edits} $builds {
    set folder $out/$name
    file mkdir $folder
    file delete $folder/chains.txt
    foreach source_level $levels {
        set level_edits {}
        foreach edit $edits {
            lassign $edit edit_level instance pin expression
            if {$edit_level ne $source_level} continue
            if {[regexp {^chain:(\d+):(\d+)$} $instance -> chain position]} {
                set own [lindex [dict get $design_table $chain] 2]
                set instance [lindex $own [expr {$position - 1}]]
                if {$instance eq ""} { verdict $title [list "$name: chain $chain has no flop $position"] }
            }
            lappend level_edits [list $instance $pin $expression]
        }
        if {[catch {netlist::rvt_copy $netlists($source_level) $folder/$source_level.v $level_edits} message]} {
            verdict $title [list "$name: $message"]
        }
    }
    if {[catch {trace_build $folder} result]} {
        verdict $title [list "$name: trace stopped: $result"]
    }
    lassign $result table errors
    if {$name eq "design"} {
        if {[llength $errors]} { verdict $title $errors }
        set design_table $table
    }
    dict set traced $name $errors
}

# ---- compile --------------------------------------------------------------
# A net with two drivers is resolved by Verilator in some order of its own,
# so the shift result would not show it. Every such warning fails the build
# of the design.
set options {-Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --output-split 20000}
set faults [dict create]

proc compiled {name log products} {
    global faults
    lassign [netlist::finish [dict get $::jobs $name] $log] code output
    foreach product $products {
        if {$code != 0 || ![file exists $product]} {
            verdict $::title [list "$name: verilator stopped with code $code, see $log"]
        }
    }
    foreach {line file row message} [regexp -all -inline -line {^%Warning-MULTIDRIVEN: ([^:]+):(\d+):\d+: (.*?)(?:\. This .*)?$} $output] {
        if {![string match $::out/* [file normalize $file]]} continue
        dict lappend faults $name "[file tail $file] line $row: $message"
    }
}

# At the top, each partition netlist is built once as a library, which
# every top build then links four times. The four partitions scheduled flat
# with the top did not build in 28 minutes. The library takes -O1, without
# which the top run takes five times as long.
set libraries [dict create]
if {$level eq "ozieri_tl"} {
    set jobs [dict create]
    foreach {name edits} $builds {
        if {[llength [dict get $traced $name]]} continue
        if {$name ne "design" && [llength [lsearch -all -index 0 $edits $partition]] == 0} {
            dict set libraries $name $out/design/partition
            continue
        }
        set library $out/$name/partition
        dict set libraries $name $library
        file delete -force $library
        dict set jobs $name [netlist::start $time_limit $out/$name/partition.log verilator --cc --build \
            --lib-create ${partition}_lib --top-module $partition {*}$options --build-jobs 4 \
            -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 -Mdir $library {*}$memories {*}$models \
            $out/$name/$partition.v]
    }
    foreach name [dict keys $jobs] {
        set library $out/$name/partition
        compiled $name $out/$name/partition.log [list $library/lib${partition}_lib.a $library/${partition}_lib.sv]

        # The wrapper takes the partition's own name, so that the top
        # netlist instantiates it unchanged.
        set channel [open $library/${partition}_lib.sv]
        set wrapper [read $channel]
        close $channel
        if {![regsub -line "^module ${partition}_lib \\(" $wrapper "module $partition (" wrapper]} {
            verdict $title [list "$name: no module ${partition}_lib in the library wrapper"]
        }
        set channel [open $library/$partition.sv w]
        puts -nonewline $channel $wrapper
        close $channel
    }
}

set jobs [dict create]
foreach {name edits} $builds {
    if {[llength [dict get $traced $name]]} continue
    set folder $out/$name
    if {$level eq "ozieri_tl"} {
        set library [dict get $libraries $name]
        set sources [list $library/$partition.sv $library/lib${partition}_lib.a $folder/ozieri_tl.v]
        set flags {-DSCAN_TOP -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0}
    } else {
        set sources [list $folder/$partition.v]
        set flags {-MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0}
    }
    file delete -force $folder/obj
    dict set jobs $name [netlist::start $time_limit $folder/compile.log verilator --binary --timing \
        {*}$options --build-jobs 2 {*}$flags --top-module scan_shift_tb -Mdir $folder/obj $bench {*}$memories {*}$models \
        {*}$sources]
}
foreach name [dict keys $jobs] {
    compiled $name $out/$name/compile.log [list $out/$name/obj/Vscan_shift_tb]
}

# ---- simulate -------------------------------------------------------------
set jobs [dict create]
foreach {name edits} $builds {
    if {[llength [dict get $traced $name]]} continue
    set folder $out/$name
    dict set jobs $name [netlist::start $time_limit $folder/run.log $folder/obj/Vscan_shift_tb \
        +chains=$folder/chains.txt]
}
set results {}
foreach name [dict keys $jobs] {
    lassign [netlist::finish [dict get $jobs $name] $out/$name/run.log] code output
    dict set results $name [list $code $output]
}

# ===========================================================================
# Verdict
# ===========================================================================
# The design must trace and shift clean. A bad case must fail where it
# says: in the trace, or in the simulation with lost or corrupted bits.
foreach {name edits} $builds {
    set errors [dict get $traced $name]
    if {[llength $errors]} {
        if {$name ne "design" && [dict get $expected $name] eq "trace"} {
            puts "$name: fails as expected, [lindex $errors 0]"
        } else {
            foreach error $errors { lappend failures "$name: $error" }
        }
        continue
    }
    lassign [dict get $results $name] code output
    set chain_lines [regexp -all -inline -line {^scan: chain \d+ FAIL.*$} $output]
    if {$code != 0 || ![regexp -line {^SCAN (PASS|FAIL)} $output -> result]} {
        lappend failures "$name: simulation stopped with code $code and no verdict, see $out/$name/run.log"
        continue
    }
    if {$name eq "design"} {
        puts "design: $result, [lindex [regexp -inline -line {^scan: \d+ chains.*$} $output] 0]"
        if {[dict exists $faults design]} {
            foreach fault [dict get $faults design] { lappend failures "design: $fault" }
        }
        if {$result ne "PASS"} {
            foreach line [concat $chain_lines [regexp -all -inline -line {^SCAN FAIL.*$} $output]] {
                lappend failures "design: [string range $line 6 end]"
            }
        }
        continue
    }
    if {[dict get $expected $name] eq "shift" && $result eq "FAIL" && [llength $chain_lines]} {
        puts "$name: fails as expected, [llength $chain_lines] chains, [string range [lindex $chain_lines 0] 6 end]"
    } else {
        lappend failures "$name: must fail in [dict get $expected $name], ended $result"
    }
}

verdict $title $failures
