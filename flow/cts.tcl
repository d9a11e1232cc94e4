# ---------------------------------------------------------------------------
# cts.tcl
# Clock tree, timing repair at both corners
# ---------------------------------------------------------------------------

set level $::env(LEVEL)
source flow/kit.tcl
source flow/$level/setup.tcl
set_thread_count $thread_count
set out build/$level

# ---- views ----------------------------------------------------------------
# The slow corner sets up and the fast corner holds. The memories have one
# typical view, which both corners take.
source $platform_dir/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
    foreach lib [concat [kit_liberty $corner $vt_list] [kit_macro_liberty $macro_cells] $block_libs] {
        read_liberty -corner $corner $lib
    }
}
read_db $out/place.odb
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
read_sdc $flow_sdc

# ---- clock tree -----------------------------------------------------------
source flow/$level/clock.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Port budgets follow the built tree, so the constraints are read again.
# scan_en and test_mode are left free, so that shift paths are repaired for
# hold at the fast corner as well.
set ::clock_tree_built 1
read_sdc $flow_sdc
unset_case_analysis [get_ports {test_mode scan_en}]

# ---- repair ---------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

write_db $out/cts.odb

# ---- reports --------------------------------------------------------------
set report $out/cts_timing.rpt
estimate_parasitics -placement
report_clock_skew > $report
report_clock_latency >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_design_area
