# ---------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis to ASAP7 cells
# ---------------------------------------------------------------------------

package require json

set level $::env(LEVEL)
source flow/kit.tcl
source flow/$level/setup.tcl

set out build/$level
file mkdir $out
if {[info exists ::env(DESIGN_JSON)]} { set design_json $::env(DESIGN_JSON) }
set channel [open $design_json]
set design [json::json2dict [read $channel]]
close $channel

# Hierarchical pass for the cell count by unit
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)}]

# ---- libraries ------------------------------------------------------------
set cell_libs  [kit_liberty slow $vt_list]
set macro_libs [kit_macro_liberty [concat $macro_cells $block_memories]]
foreach lib [concat $cell_libs $macro_libs] {
    yosys read_liberty -lib -overwrite $lib
}

# Cells kept from mapping: wide low-drive ones crowd the rows, scan flops and
# clock gates come from the flow or the RTL, DFFHQx4 has no scan twin, and the
# falling-edge flops and latches are never wanted.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*} {
    lappend dont_use -dont_use $pattern
}

# ---- read RTL -------------------------------------------------------------
set slang_args [list --top [dict get $design top] --ignore-assertions -D SYNTHESIS]
foreach dir [dict get $design inc] { lappend slang_args -I $dir }
foreach module $hardened_blocks { lappend slang_args --blackboxed-module $module }
if {$by_unit} { lappend slang_args --keep-hierarchy }
yosys read_slang {*}$slang_args {*}[dict get $design files]
yosys setattr -unset init
yosys hierarchy -check -top [dict get $design top]

# ---- generic synthesis ----------------------------------------------------
if {$by_unit} {
    yosys synth -top [dict get $design top] -noabc -run :fine
} else {
    yosys synth -top [dict get $design top] -flatten -noabc -run :fine
}
yosys synth -top [dict get $design top] -noabc -run fine:check
yosys chformal -remove
yosys delete t:\$print
yosys opt -purge

# ---- flops ----------------------------------------------------------------
# Flops take the names of the registers they drive, for equivalence and for
# path reports. Synchronous resets become logic ahead of DFFHQN, which the
# flow later swaps for its scan twin SDFH.
yosys rename -wire t:\$_*DFF*
set flop_lib [lindex [kit_liberty slow [lindex $vt_list 0]] end]
yosys dfflibmap -liberty $flop_lib {*}$dont_use
yosys opt

# ---- logic mapping --------------------------------------------------------
yosys setundef -zero
set constraints $out/abc.constr
set channel [open $constraints w]
set vt_suffix $vt_tag([lindex $vt_list 0])
puts $channel "set_driving_cell BUFx2_ASAP7_75t_$vt_suffix"
puts $channel "set_load 3.9"
close $channel
set liberty_args {}
foreach lib $cell_libs { lappend liberty_args -liberty $lib }
yosys abc -D $synth_period_ps {*}$liberty_args {*}$dont_use -constr $constraints
yosys splitnets
yosys opt_clean -purge

# ---- ties and buffers -----------------------------------------------------
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$vt_suffix H -locell TIELOx1_ASAP7_75t_$vt_suffix L
yosys insbuf -buf BUFx2_ASAP7_75t_$vt_suffix A Y

# ---- hardened blocks ------------------------------------------------------
# A hardened block stays an instance, and its views have no parameters.
foreach block $hardened_blocks {
    set cells [yosys tee -q -s result.string dump t:$block]
    foreach {match name} [regexp -all -inline {parameter (?:signed )?\\(\S+)} $cells] {
        yosys setparam -unset $name t:$block
    }
}

# ---- reports and netlist --------------------------------------------------
yosys check -assert -mapped
foreach lib $macro_libs { lappend liberty_args -liberty $lib }
if {$by_unit} {
    yosys tee -o $out/synth_units.txt stat -top [dict get $design top] {*}$liberty_args
} else {
    yosys tee -o $out/synth_stat.txt stat {*}$liberty_args
    yosys write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
}
