# ---------------------------------------------------------------------------
# eco.tcl
# rx_port repair on the placed design
# ---------------------------------------------------------------------------

# ---- electrical -----------------------------------------------------------
# The resizer leaves nets under case analysis alone, which kept scan_en on
# one net of 35,000 loads whose slew reached the memories' write enables. The
# mode pins are freed while the design is buffered, then held again.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -slew_margin 20 -cap_margin 20
read_sdc $flow_sdc

# ---- setup ----------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
