# ---------------------------------------------------------------------------
# scan_broken_link.tcl
# Bad netlist: one partition chain cut at a scan input
# ---------------------------------------------------------------------------

set level            rx_port
set expected_failure trace
set edits {
    {rx_port chain:9:500 SI 1'b0}
}
