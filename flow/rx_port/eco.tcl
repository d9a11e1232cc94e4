# ---------------------------------------------------------------------------
# eco.tcl
# rx_port repair on the placed design
# ---------------------------------------------------------------------------

# ---- tie cells ------------------------------------------------------------
# Synthesis leaves one tie cell of each value. Run 21's TIEHI drove 517 D
# pins (u_tlp_extract.scan_pay_start and others) at 467 ps of slew at SS,
# over the 320 ps limit. Each load gets a tie cell of its own.
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} { lappend tie_masters $master }
}
foreach master [lsort -unique $tie_masters] {
    set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
    repair_tie_fanout [lindex [get_lib_pins */$master/$port] 0]
}
# The new tie nets are estimated before any buffering, which otherwise
# stops on nets that the estimator has not seen (EST-0104).
estimate_parasitics -placement

# ---- electrical -----------------------------------------------------------
# The resizer leaves nets under case analysis alone, which kept scan_en on
# one net of 35,000 loads whose slew reached the memories' write enables. The
# mode pins are freed while the design is buffered, then held again.
unset_case_analysis [get_ports {test_mode scan_en}]

# Every switching port gets a buffer at its pin, the mode pins too, so
# that no port meets logic directly (run 21 had 24 cfg_ inputs so).
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -slew_margin 20 -cap_margin 20
read_sdc $flow_sdc
read_budget_sdc

# ---- setup ----------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
