# ---------------------------------------------------------------------------
# xcheck.tcl
# Four-state reset check on the synthesized netlists
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] gate_sim.tcl]

set top_netlist       [setting XCHECK_TOP build/ozieri_tl/synth.v]
set partition_netlist [setting XCHECK_PARTITION build/rx_port/synth.v]
set out               [setting XCHECK_OUT build/xcheck]
set cases             [lsort [glob -nocomplain tests/cases/xcheck_*.tcl]]
set bench             tb/xcheck/xcheck_tb.sv
set memories          {tb/models/fakeram_256x64.sv tb/models/fakeregfile_128x64.sv tb/models/fakeram7_64x256.sv}
set time_limit        900
set title             XCHECK

# Icarus before version 13 leaves the delayed nets of the kit's timing
# checks undriven, and every flop of the kit models then stays X.
if {[catch {
    netlist::require_tools {iverilog vvp timeout}
    netlist::require_files [concat $top_netlist $partition_netlist $bench $memories]
    set models [netlist::kit_models {AO INVBUF OA SEQ SIMPLE}]
    set version [lindex [split [exec iverilog -V 2>@1] \n] 0]
    if {![regexp {^Icarus Verilog version (\d+)\.} $version -> major] || $major < 13} {
        error "Icarus Verilog 13 or later is needed, found \"$version\""
    }
} message]} {
    verdict $title [list "cannot run: $message"]
}
if {[llength $cases] == 0} { verdict $title [list "no bad cases in tests/cases"] }

# ===========================================================================
# Runs
# ===========================================================================
# The design itself runs first, then every bad case. A case names the
# output that must fail and gives plusargs or netlist edits. Each edit is
# {level instance pin expression}, where "@PIN" is the net on another pin.
set runs [list [dict create name design plusargs {} edits {} expected {}]]
foreach case $cases {
    set child [interp create]
    $child eval [list source $case]
    set run [dict create name [file rootname [file tail $case]] plusargs {} edits {}]
    foreach key {plusargs edits} {
        if {[$child eval [list info exists $key]]} { dict set run $key [$child eval [list set $key]] }
    }
    if {![$child eval {info exists expected_failure}]} { verdict $title [list "$case names no expected_failure"] }
    dict set run expected [$child eval {set expected_failure}]
    interp delete $child
    lappend runs $run
}

# ---- netlists -------------------------------------------------------------
# Runs without edits share the design's build.
file mkdir $out
set failures {}
set builds {}
foreach run $runs {
    set name [dict get $run name]
    set edits [dict get $run edits]
    if {$name ne "design" && [llength $edits] == 0} continue
    set folder $out/$name
    file mkdir $folder
    foreach level {ozieri_tl rx_port} source [list $top_netlist $partition_netlist] {
        set level_edits {}
        foreach edit $edits {
            if {[lindex $edit 0] eq $level} { lappend level_edits [lrange $edit 1 end] }
        }
        if {[catch {netlist::rvt_copy $source $folder/$level.v $level_edits} message]} {
            verdict $title [list "$name: $message"]
        }
    }
    lappend builds $name
}

# ---- compile --------------------------------------------------------------
set jobs {}
foreach name $builds {
    set folder $out/$name
    file delete $folder/xcheck.vvp
    lappend jobs $name [netlist::start $time_limit $folder/compile.log iverilog -g2012 -s xcheck_tb \
        -o $folder/xcheck.vvp $bench $folder/ozieri_tl.v $folder/rx_port.v {*}$memories {*}$models]
}
foreach {name job} $jobs {
    lassign [netlist::finish $job $out/$name/compile.log] code output
    if {$code != 0 || ![file exists $out/$name/xcheck.vvp]} {
        verdict $title [list "$name: iverilog stopped with code $code, see $out/$name/compile.log"]
    }
    if {[regexp -line {^.*will not be driven.*$} $output line]} {
        verdict $title [list "$name: $line"]
    }
}

# ---- simulate -------------------------------------------------------------
set jobs {}
foreach run $runs {
    set name [dict get $run name]
    set build [expr {$name in $builds ? $name : "design"}]
    file mkdir $out/$name
    lappend jobs $run [netlist::start $time_limit $out/$name/run.log vvp -n $out/$build/xcheck.vvp \
        {*}[dict get $run plusargs]]
}

# ===========================================================================
# Verdict
# ===========================================================================
# A run counts only with its closing XCHECK line. The design must pass, and
# every bad case must fail on the output that it names.
foreach {run job} $jobs {
    set name [dict get $run name]
    lassign [netlist::finish $job $out/$name/run.log] code output
    set findings [regexp -all -inline -line {^xcheck: .*(?:unknown in|in reset, expected).*$} $output]
    set unknowns [regexp -all -inline -line {^xcheck: .* unknown in .*$} $output]
    if {$code != 0 || ![regexp -line {^XCHECK (PASS|FAIL)$} $output -> result]} {
        lappend failures "$name: simulation stopped with code $code and no verdict, see $out/$name/run.log"
        continue
    }
    if {$name eq "design"} {
        puts "design: $result, [lindex [regexp -inline -line {^xcheck: \d+ samples.*$} $output] 0]"
        if {$result ne "PASS"} {
            foreach finding $findings { lappend failures "design: [string range $finding 8 end]" }
        }
        continue
    }
    set expected [dict get $run expected]
    set hit [lsearch -inline -regexp $unknowns "^xcheck: [string map {< \\< > \\>} $expected] "]
    if {$result eq "FAIL" && $hit ne ""} {
        puts "$name: fails as expected, [string range $hit 8 end]"
    } else {
        lappend failures "$name: must find $expected unknown, ended $result with [llength $findings] findings"
    }
}

verdict $title $failures
