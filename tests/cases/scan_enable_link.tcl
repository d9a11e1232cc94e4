# ---------------------------------------------------------------------------
# scan_enable_link.tcl
# Bad netlist: one partition scan flop without its scan enable
# ---------------------------------------------------------------------------

# The flop takes its functional input on every shift pulse, so the bits
# that pass it are replaced by whatever its logic cone holds.
set level            rx_port
set expected_failure shift
set edits {
    {rx_port chain:5:1000 SE 1'b0}
}
