# ---------------------------------------------------------------------------
# budget.sdc
# rx_port hold budgets for the flow alone
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ---- flit layer -----------------------------------------------------------
# The top balances its group clocks at SS. At FF its own registers, against
# whose mean the flit ports are timed, run ahead of the partitions' by 55 to
# 100 ps (top run 19), and the flit inputs then miss hold at the top by as
# much, in a port strip a few rows tall. The partition takes part of that
# hold on its flit inputs. With all of it (-110 ps), the partition's hold
# cells left global routing with 4,103 overflows and setup at -77 ps.
set_input_delay {*}$outside -min -40 [get_ports {flit_valid flit_data[*]}]

# ---- scan -----------------------------------------------------------------
# The flow times the scan enable free in the functional mode, where it has
# no budget, so its hold paths to the scan flops' SE pins went unrepaired
# (run 22: -35.4 ps in capture at FF). The capture mode's budget serves.
set_input_delay {*}$outside -min 0 [get_ports scan_en]
