# ---------------------------------------------------------------------------
# scan_group_order.tcl
# Bad netlist: shift groups fire in chain order
# ---------------------------------------------------------------------------

# The gate enables of the controller are rotated, so that the top fires in
# slot 0, u_port3 in slot 1, and u_port0 last in slot 4. Every crossing
# from one group to the next then loses a bit, four a chain.
set level            ozieri_tl
set expected_failure shift
set edits {
    {ozieri_tl u_tcc.u_gate_top.u_icg ENA {from u_tcc.u_gate_p0.u_icg ENA}}
    {ozieri_tl u_tcc.u_gate_p3.u_icg  ENA {from u_tcc.u_gate_p1.u_icg ENA}}
    {ozieri_tl u_tcc.u_gate_p1.u_icg  ENA {from u_tcc.u_gate_p3.u_icg ENA}}
    {ozieri_tl u_tcc.u_gate_p0.u_icg  ENA {from u_tcc.u_gate_top.u_icg ENA}}
}
