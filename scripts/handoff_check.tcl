# ---------------------------------------------------------------------------
# handoff_check.tcl
# Hand-off views against the final databases
# ---------------------------------------------------------------------------

# HANDOFF_PAIRS lists each view with the file that it must come from: the
# final database of its level, or the mode constraints for an SDC.
set pairs    $::env(HANDOFF_PAIRS)
set python   [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set failures 0
set hashes   [dict create]

if {[info exists ::env(BAD_CASE)]} { source $::env(BAD_CASE) }

proc fail {key text} {
    puts "FAIL $key: $text"
    incr ::failures
}

proc hash {path} {
    if {![dict exists $::hashes $path]} {
        dict set ::hashes $path [lindex [exec sha256sum $path] 0]
    }
    return [dict get $::hashes $path]
}

proc head_lines {path count} {
    set channel [open $path]
    set lines {}
    while {[llength $lines] < $count && [gets $channel line] >= 0} { lappend lines $line }
    close $channel
    return $lines
}

# Counts of lines that match each pattern, in one pass over a text view
proc count_lines {path patterns} {
    set counts [lrepeat [llength $patterns] 0]
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set index 0
        foreach pattern $patterns {
            if {[regexp -- $pattern $line]} { lset counts $index [expr {[lindex $counts $index] + 1}] }
            incr index
        }
    }
    close $channel
    return $counts
}

# ===========================================================================
# Records
# ===========================================================================

set views {}
foreach {view source} $pairs {
    lappend views $view
    set level [lindex [file split $view] 2]

    if {![file exists $view]} {
        fail missing "$view was not written"
        continue
    }
    if {[file size $view] == 0} {
        fail empty "$view is empty"
        continue
    }
    if {![file readable $source] || [file size $source] == 0} {
        fail source "$source, the source of $view, is missing or empty"
        continue
    }

    # ---- record beside the view ---------------------------------------------
    set record $view.source
    if {![file readable $record]} {
        fail record "$view has no record of its source ($record)"
        continue
    }
    set recorded [dict create]
    set channel [open $record]
    foreach line [split [string trim [read $channel]] \n] {
        if {[llength $line] != 3 || [lindex $line 0] ni {source view}} {
            fail record "$record: line not understood: $line"
            continue
        }
        dict set recorded [lindex $line 1] [lindex $line 2]
    }
    close $channel
    if {![dict exists $recorded $view] || [dict get $recorded $view] ne [hash $view]} {
        fail altered "$view has changed since it was written"
    }
    if {![dict exists $recorded $source]} {
        fail stale "$view was not written from $source (it names [join [dict keys $recorded] {, }])"
        continue
    }
    if {[dict get $recorded $source] ne [hash $source]} {
        fail stale "$view was written from another $source (sha256 [string range [dict get $recorded $source] 0 11], now [string range [hash $source] 0 11])"
        continue
    }

    # ---- record in the header -----------------------------------------------
    set extension [file extension $view]
    if {$extension ne ".gds"} {
        set header [join [head_lines $view 12] \n]
        if {[string first "source $source [hash $source]" $header] < 0} {
            fail stale "$view does not name $source at sha256 [string range [hash $source] 0 11] in its header"
            continue
        }
    }

    # ===========================================================================
    # Contents
    # ===========================================================================

    switch -glob -- [file tail $view] {
        *.lef {
            lassign [count_lines $view [list "^MACRO $level\$" {^\s+PIN } "^END $level\$"]] macro pins ends
            if {!$macro || !$pins || !$ends} { fail content "$view holds no whole macro $level with pins" }
        }
        *.lib {
            lassign [count_lines $view [list "^\\s*cell \\(\"?$level\"?\\)" {clock arrival at .* mean}]] cells clock
            if {!$cells} { fail content "$view has no cell $level" }
            if {!$clock} { fail content "$view states no clock arrival" }
        }
        *_built.v - *_pg.v - *_sim.v {
            lassign [count_lines $view [list "^module $level" {^\s*(FILLER|TAPCELL)\S*_ASAP7_75t_\S+ }]] modules physical
            if {!$modules} { fail content "$view has no module $level" }
            if {[string match *_sim.v $view] && $physical} { fail content "$view still holds $physical filler and tap cells" }
            if {![string match *_sim.v $view] && !$physical} { fail content "$view holds no filler or tap cell, so it is not the netlist as built" }
        }
        *.spef {
            lassign [count_lines $view [list "^\\*DESIGN \"?$level\"?" {^\*D_NET }]] design nets
            if {!$design || !$nets} { fail content "$view has no parasitics of $level" }
        }
        *.sdc {
            lassign [count_lines $view {{^create_(generated_)?clock }}] clocks
            if {!$clocks} { fail content "$view creates no clock" }
        }
        *_ir_*.txt {
            lassign [count_lines $view {{^power } {^rail VDD } {^rail VSS } {^limit }}] power vdd vss limit
            if {!$power || !$vdd || !$vss || !$limit} { fail content "$view lacks its power, a rail or its limit" }
        }
        *_budgets.txt {
            lassign [count_lines $view {{^flit_} {^fc_} {^fab_} {^clock }}] flit credit fabric clock
            if {!$flit || !$credit || !$fabric || !$clock} { fail content "$view lacks the flit, credit or fabric budgets or the clock" }
        }
        *.gds {
            # klayout reads the layout: the level's cell at the top, fillers
            # placed, and at the top the partition's layout in four copies.
            if {[catch {exec $python scripts/handoff_gds.py $view $level 2>@1} facts]} {
                fail content "$view could not be read: [lindex [split $facts \n] end]"
            } else {
                foreach line [split $facts \n] {
                    if {[string match "FAIL *" $line]} {
                        fail content [string range $line 5 end]
                    } else {
                        puts $line
                    }
                }
            }
        }
        default {
            fail content "$view is of no known kind"
        }
    }
}

# ===========================================================================
# Verdict
# ===========================================================================

if {$failures} {
    puts "handoff: $failures failures in [llength $views] views"
    exit 1
}
puts "handoff: all [llength $views] views are present and were written from the final databases"
