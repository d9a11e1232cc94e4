# ---------------------------------------------------------------------------
# gate_sim.tcl
# Netlist reader, pin edits and simulation jobs
# ---------------------------------------------------------------------------

namespace eval netlist {}

# ===========================================================================
# Reading
# ===========================================================================

# Tokens stay raw. An escaped identifier keeps its backslash until it is
# used as a name, where it loses it, so that a bus bit and the escaped
# scalar written for it by another tool read the same.
proc netlist::tokens {text} {
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all -line {//.*$} $text { } text
    return [regexp -all -inline {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S} $text]
}

proc netlist::name {token} {
    if {[string index $token 0] eq "\\"} { return [string range $token 1 end] }
    return $token
}

# Parses every module of a file into a dict:
#   module -> ports   {name {dir msb lsb}}
#          -> wires   {name {msb lsb}}
#          -> insts   {name {cell pins}}   with pins {pin expression}
#          -> assigns {{lhs rhs} ...}
# Expressions stay as token lists and are expanded to bits on demand.
proc netlist::load {path {modules {}}} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set tokens [tokens $text]
    unset text
    set count [llength $tokens]
    set position 0

    while {$position < $count} {
        if {[lindex $tokens $position] ne "module"} {
            incr position
            continue
        }
        set module [name [lindex $tokens $position+1]]
        set entry [dict create ports {} wires {} insts {} assigns {}]
        while {[lindex $tokens $position] ne ";"} { incr position }
        incr position

        while {$position < $count} {
            if {[lindex $tokens $position] eq "endmodule"} {
                incr position
                break
            }
            set end [lsearch -exact -start $position $tokens ";"]
            if {$end < 0} { error "netlist: $path ends inside module $module" }
            statement entry [lrange $tokens $position $end-1]
            set position [expr {$end + 1}]
        }
        dict set modules $module $entry
    }
    return $modules
}

proc netlist::statement {entryName statement} {
    upvar $entryName entry
    set head [lindex $statement 0]
    switch -- $head {
        input - output - inout - wire {
            set range {}
            set rest [lrange $statement 1 end]
            if {[lindex $rest 0] eq "\["} {
                set range [list [lindex $rest 1] [lindex $rest 3]]
                set rest [lrange $rest 5 end]
            }
            foreach token $rest {
                if {$token eq ","} continue
                if {$head eq "wire"} {
                    dict set entry wires [name $token] $range
                } else {
                    dict set entry ports [name $token] [concat $head $range]
                }
            }
        }
        assign {
            set split [lsearch -exact $statement =]
            dict lappend entry assigns [list [lrange $statement 1 $split-1] [lrange $statement $split+1 end]]
        }
        default {
            # cell [#(...)] name ( .pin(expr), ... )
            set index 1
            if {[lindex $statement 1] eq "#"} {
                set depth 0
                for {set index 2} {$index < [llength $statement]} {incr index} {
                    set token [lindex $statement $index]
                    if {$token eq "("} { incr depth }
                    if {$token eq ")"} { incr depth -1; if {$depth == 0} { incr index; break } }
                }
            }
            set instance [name [lindex $statement $index]]
            set pins {}
            set index [expr {$index + 2}]
            set length [llength $statement]
            while {$index < $length} {
                if {[lindex $statement $index] ne "."} { incr index; continue }
                set pin [lindex $statement $index+1]
                set index [expr {$index + 3}]
                set depth 1
                set start $index
                while {$index < $length} {
                    set token [lindex $statement $index]
                    if {$token eq "("} { incr depth }
                    if {$token eq ")"} { incr depth -1; if {$depth == 0} break }
                    incr index
                }
                dict set pins $pin [lrange $statement $start $index-1]
                incr index
            }
            dict set entry insts $instance [list $head $pins]
        }
    }
}

# Range of a name declared in a module, empty for a scalar
proc netlist::range {entry name} {
    if {[dict exists $entry ports $name]} { return [lrange [dict get $entry ports $name] 1 end] }
    if {[dict exists $entry wires $name]} { return [dict get $entry wires $name] }
    return {}
}

# Bits of an expression, most significant first. A bus bit reads "name[i]".
proc netlist::bits {entry expression} {
    set result {}
    set index 0
    set length [llength $expression]
    while {$index < $length} {
        set token [lindex $expression $index]
        if {[regexp {^(\d+)'[sS]?([bBoOdDhH])(.*)$} $token -> width base digits]} {
            set digits [string map {_ {}} $digits]
            set base [string tolower $base]
            if {$base ne "b"} {
                if {[regexp {[xXzZ?]} $digits]} { error "netlist: constant $token is not read" }
                set number [expr {$base eq "h" ? "0x$digits" : $base eq "o" ? "0o$digits" : $digits}]
                set digits [format %llb [expr {$number}]]
            }
            set digits [string range [string repeat 0 $width]$digits end-[expr {$width - 1}] end]
            foreach digit [split $digits {}] { lappend result "1'b$digit" }
            incr index
        } elseif {[regexp {^[\\A-Za-z_]} $token]} {
            set value [name $token]
            if {[lindex $expression $index+1] eq "\["} {
                set high [lindex $expression $index+2]
                if {[lindex $expression $index+3] eq ":"} {
                    set low [lindex $expression $index+4]
                    set step [expr {$high >= $low ? -1 : 1}]
                    for {set bit $high} {$bit != $low + $step} {incr bit $step} { lappend result "$value\[$bit\]" }
                    incr index 6
                } else {
                    lappend result "$value\[$high\]"
                    incr index 4
                }
            } else {
                set range [range $entry $value]
                if {$range eq {}} {
                    lappend result $value
                } else {
                    lassign $range high low
                    set step [expr {$high >= $low ? -1 : 1}]
                    for {set bit $high} {$bit != $low + $step} {incr bit $step} { lappend result "$value\[$bit\]" }
                }
                incr index
            }
        } else {
            incr index
        }
    }
    return $result
}

# Bit i of a pin, counted from the least significant bit
proc netlist::pin_bit {entry pins pin bit} {
    if {![dict exists $pins $pin]} { return {} }
    set bits [bits $entry [dict get $pins $pin]]
    return [lindex $bits end-$bit]
}

# ===========================================================================
# Pin edits
# ===========================================================================

# Finds the expression on one pin of an instance in the netlist text and
# returns its first and last character. The instance is found by its name
# as written, escaped or plain.
proc netlist::locate {textName instance pin} {
    upvar $textName text
    set found -1
    foreach form [list "\\$instance " "$instance "] {
        set at 0
        while {[set at [string first $form $text $at]] >= 0} {
            set after [string trimleft [string range $text [expr {$at + [string length $form]}] [expr {$at + [string length $form] + 40}]]]
            set before [string index $text [expr {$at - 1}]]
            if {[string index $after 0] in {( #} && [string is space $before]} {
                set found $at
                break
            }
            incr at
        }
        if {$found >= 0} break
    }
    if {$found < 0} { error "netlist: instance $instance not found" }
    set close [string first ";" $text $found]
    set body [string range $text $found $close]
    if {![regexp -indices "\\.$pin\\s*\\(" $body span]} {
        error "netlist: instance $instance has no pin $pin"
    }
    set open [expr {$found + [lindex $span 1]}]
    set depth 1
    set index [expr {$open + 1}]
    while {$depth > 0} {
        set char [string index $text $index]
        if {$char eq "\\"} {
            while {![string is space [string index $text $index]]} { incr index }
            continue
        }
        if {$char eq "("} { incr depth }
        if {$char eq ")"} { incr depth -1 }
        incr index
    }
    return [list [expr {$open + 1}] [expr {$index - 2}]]
}

# Connects one pin of an instance to an expression. Returns the old one.
# The space after the expression closes an escaped name.
proc netlist::reconnect {textName instance pin expression} {
    upvar $textName text
    lassign [locate text $instance $pin] first last
    set old [string trim [string range $text $first $last]]
    set text [string replace $text $first $last "$expression "]
    return $old
}

# The expression on a pin as the netlist text has it
proc netlist::connection {textName instance pin} {
    upvar $textName text
    lassign [locate text $instance $pin] first last
    return [string trim [string range $text $first $last]]
}

# ===========================================================================
# Kit models
# ===========================================================================

# The kit ships RVT models only. Cell function does not depend on the
# threshold flavour, so LVT and SLVT instances are renamed to their RVT twin
# in the simulation copy of a netlist.
#
# An edit is {instance pin expression}. The expression "@PIN" names the
# net on another pin of the same instance and {from INSTANCE PIN} the net
# on a pin of another one, both as they were before any edit, so that a
# set of edits can rotate nets.
proc netlist::rvt_copy {source target {edits {}}} {
    set channel [open $source]
    set text [read $channel]
    close $channel
    regsub -all {(\m[A-Za-z0-9]+_ASAP7_75t_)(L|SL)(\s)} $text {\1R\3} text
    set resolved {}
    foreach edit $edits {
        lassign $edit instance pin expression
        if {[string index $expression 0] eq "@"} {
            set expression [connection text $instance [string range $expression 1 end]]
        } elseif {[lindex $expression 0] eq "from" && [llength $expression] == 3} {
            set expression [connection text [lindex $expression 1] [lindex $expression 2]]
        }
        lappend resolved [list $instance $pin $expression]
    }
    foreach edit $resolved {
        lassign $edit instance pin expression
        set old [reconnect text $instance $pin $expression]
        puts "edit: [file tail $target] $instance pin $pin from $old to $expression"
    }
    file mkdir [file dirname $target]
    set channel [open $target w]
    puts -nonewline $channel $text
    close $channel
}

proc netlist::kit_models {groups} {
    set folder $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell
    set models {}
    foreach group $groups {
        set found [glob -nocomplain $folder/asap7sc7p5t_${group}_RVT_*.v]
        if {[llength $found] != 1} { error "netlist: no single $group model in $folder" }
        lappend models [lindex $found 0]
    }
    return $models
}

# Stand-ins that the platform keeps beside the kit models: empty.v declares
# the taps, fillers and decaps, and dff.v the plain flops for Verilator.
proc netlist::platform_models {names} {
    set models {}
    foreach name $names {
        set path $::env(FLOW_HOME)/platforms/asap7/verilog/stdcell/$name
        if {![file readable $path]} { error "netlist: $path not found" }
        lappend models $path
    }
    return $models
}

# ===========================================================================
# Settings, tools and verdict
# ===========================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Prints the failures and the closing line, and ends the script
proc verdict {title failures} {
    foreach failure $failures { puts "  $failure" }
    if {[llength $failures] == 0} {
        puts "$title: PASS"
        exit 0
    }
    puts "$title: FAIL"
    exit 1
}

proc netlist::require_tools {tools} {
    foreach tool $tools {
        if {[auto_execok $tool] eq ""} { error "$tool is not installed" }
    }
}

proc netlist::require_files {files} {
    foreach file $files {
        if {![file readable $file]} { error "$file not found" }
    }
}

# Jobs run in the background under a time limit, with their output in a
# log. finish waits for one and returns its exit code and output.
proc netlist::start {seconds log args} {
    return [open [list | timeout $seconds {*}$args >& $log] w]
}

proc netlist::finish {channel log} {
    set code 0
    if {[catch {close $channel} message options]} {
        set code 1
        set error [dict get $options -errorcode]
        if {[lindex $error 0] eq "CHILDSTATUS"} { set code [lindex $error 2] }
    }
    set output ""
    if {[file readable $log]} {
        set channel [open $log]
        set output [read $channel]
        close $channel
    }
    return [list $code $output]
}
