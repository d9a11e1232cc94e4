# ---------------------------------------------------------------------------
# final.tcl
# Fill, hand-off files and routed timing
# ---------------------------------------------------------------------------

source flow/stage.tcl
set_thread_count $thread_count

# ---- views ----------------------------------------------------------------
read_views {slow fast}
read_db $out/trim.odb

# ---- fill -----------------------------------------------------------------
# Fillers only: decap cells placed after routing can break the spacing to
# the wires beside them. The placer fills a gap only with fillers of its
# neighbours' implant (DPL-0050), so every flavour's fillers are offered.
set fillers {}
foreach flavour $vt_list {
    lappend fillers FILLER_ASAP7_75t_$vt_tag($flavour) FILLERxp5_ASAP7_75t_$vt_tag($flavour)
}
filler_placement $fillers
check_placement -verbose
global_connect

# ---- names ----------------------------------------------------------------
# A cell and a net of one name cannot stand in one Verilog module, and the
# clock stage of run 16 named each enable buffer after its net. Such cells
# take a suffix.
set block   [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] eq "NULL"} continue
    $inst rename "[$inst getName]_cell"
    incr renamed
}
puts "names: $renamed cells renamed"

# A net that keeps a port's name without driving that port, such as the
# scan_out tie nets of the placements before run 17, drives the port a
# second time in the written netlist. Such nets are renamed.
set renamed 0
foreach port [$block getBTerms] {
    set net [$block findNet [$port getName]]
    if {$net eq "NULL" || $net eq [$port getNet]} continue
    $net rename "[string map {[ _ ] {}} [$port getName]]_tie"
    incr renamed
}
puts "names: $renamed nets renamed"

# ---- hand-off -------------------------------------------------------------
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v

# ---- routed timing --------------------------------------------------------
# The port budgets count from the propagated clock's mean arrival only once
# the tree is marked as built.
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $flow_sdc
read_budget_sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
# Extraction alone annotates no timing corner. Each corner reads the SPEF.
foreach corner {slow fast} { read_spef -corner $corner $out/final.spef }

set report $out/final_timing.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_design_area
