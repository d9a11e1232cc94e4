# ---------------------------------------------------------------------------
# handoff_ir.tcl
# IR report of one workload from a sign-off run
# ---------------------------------------------------------------------------

package require json

set level     $::env(LEVEL)
set workload  $::env(WORKLOAD)
set path      $::env(REPORT)
set database  $::env(DATABASE)
set out       $::env(OUT)
set partition [expr {[info exists ::env(PARTITION_REPORT)] ? $::env(PARTITION_REPORT) : ""}]
set scale     1.25
set failures  0

proc fail {key text} {
    puts "FAIL $key: $text"
    incr ::failures
}

proc read_report {path} {
    if {![file readable $path] || [file size $path] == 0} { return "" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[catch {json::json2dict $text} report]} { return "" }
    return $report
}

# One drop item of the ir check: share of the supply, the bar it was held
# to, drop in mV, and the instance with its place
proc drop_of {item} {
    set number {[-+0-9.eE]+}
    set pattern "^($number) % \\(at most ($number)\\), ($number) mV at (\\S+) \\(($number), ($number)\\)\$"
    if {![regexp $pattern [dict get $item text] -> share bar millivolts instance x y]} { return "" }
    return [list $share $bar $millivolts $instance $x $y]
}

# ===========================================================================
# Report
# ===========================================================================

set report [read_report $path]
set database_hash [expr {[file readable $database] ? [lindex [exec sha256sum $database] 0] : ""}]

if {[info exists ::env(BAD_CASE)]} { source $::env(BAD_CASE) }

if {$report eq ""} {
    fail report "$path is missing, empty or not JSON"
    exit 1
}
foreach key {figures checks inputs} {
    if {![dict exists $report $key]} { fail report "$path has no $key" }
}
if {$failures} { exit 1 }

# ---- source database ------------------------------------------------------
set inputs [dict get $report inputs]
if {$database_hash eq ""} {
    fail database "$database is missing"
} elseif {![dict exists $inputs $database]} {
    fail database "$path was not run on $database"
} elseif {[dict get $inputs $database] ne $database_hash} {
    fail database "$path was run on another $database than the final one"
}

# ---- power ----------------------------------------------------------------
set checks [dict get $report checks]
foreach check {power ir} {
    if {![dict exists $checks $check items]} { fail section "$path has no $check check" }
}
if {$failures} { exit 1 }

set figures [dict get $report figures]
if {![dict exists $figures power_mw]} {
    fail power "$path has no figure power_mw (power check [dict get $checks power status])"
    set power ""
} else {
    set power [dict get $figures power_mw]
}

# The top counts each partition with the power of the partition's own run,
# which must be that of the same workload.
set partition_line ""
if {$partition ne ""} {
    set counted ""
    foreach note [dict get $checks power notes] {
        regexp {^each rx_port counts with the ([0-9.eE+-]+) mW of its own run} $note -> counted
    }
    set own [read_report $partition]
    if {$own eq "" || ![dict exists $own figures power_mw]} {
        fail partition "$partition, the partition's $workload run, gives no power"
    } elseif {$counted eq ""} {
        fail partition "$path does not say what power each partition counts with"
    } elseif {$counted != [format %.4g [dict get $own figures power_mw]]} {
        fail partition "$path counts each partition with $counted mW, not the [format %.4g [dict get $own figures power_mw]] mW of its $workload run"
    } else {
        set partition_line [format "%-10s 4 x %.4g mW, from the partition's %s run" partitions $counted $workload]
    }
}

# ---- drops ----------------------------------------------------------------
set rails {}
set bar ""
foreach item [dict get $checks ir items] {
    set name [dict get $item name]
    if {![string match drop/* $name]} continue
    set rail [string range $name 5 end]
    set drop [drop_of $item]
    if {$drop eq ""} {
        fail rail "$rail: [dict get $item status], [dict get $item text]"
        continue
    }
    set status [dict get $item status]
    if {[dict exists $item pending]} { append status " (open in signoff/pending)" }
    dict set rails $rail [concat $drop [list $status]]
    set bar [lindex $drop 1]
}
foreach rail {VDD VSS} {
    if {![dict exists $rails $rail]} { fail rail "$path gives no drop on $rail" }
}
if {$failures} { exit 1 }

# ===========================================================================
# Text
# ===========================================================================

set lines {}
lappend lines [format "%-10s %s" level $level]
lappend lines [format "%-10s %s" workload $workload]
lappend lines [format "%-10s verdict %s, power %s, ir %s" sign-off [dict get $report verdict] \
    [dict get $checks power status] [dict get $checks ir status]]
lappend lines [format "%-10s %.2f mW at the workload, %.2f mW at %.2f times" power $power [expr {$power * $scale}] $scale]
if {$partition_line ne ""} { lappend lines $partition_line }
dict for {rail drop} $rails {
    lassign $drop share rail_bar millivolts instance x y status
    lappend lines [format "rail %-5s %.3f %% (%.2f mV) at %s (%s, %s um), %.3f %% at %.2f times, %s" \
        $rail $share $millivolts $instance $x $y [expr {$share * $scale}] $scale $status]
}
lappend lines [format "%-10s %.3g %% of the supply on each rail at the workload, %.3g %% at %.2f times the power" \
    limit $bar [expr {$bar * $scale}] $scale]

# Every drop of the partition adds to the top's under it. Static drop
# follows the current, so the sum at 1.25 times the power is held to 3%.
if {$partition ne ""} {
    set own [read_report $partition]
    foreach item [dict get $own checks ir items] {
        set name [dict get $item name]
        if {![string match drop/* $name]} continue
        set rail [string range $name 5 end]
        set drop [drop_of $item]
        if {$drop eq "" || ![dict exists $rails $rail]} {
            fail partition "the partition's $workload run gives no drop on $rail"
            continue
        }
        set sum [expr {[lindex $drop 0] + [lindex [dict get $rails $rail] 0]}]
        lappend lines [format "sum %-6s %.3f %% + %.3f %% = %.3f %% at the workload, %.3f %% at %.2f times (3 %% allowed)" \
            $rail [lindex $drop 0] [lindex [dict get $rails $rail] 0] $sum [expr {$sum * $scale}] $scale]
    }
}
if {$failures} { exit 1 }

set channel [open $out w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
