# ---------------------------------------------------------------------------
# checks.mk
# Scan shift and four-state reset simulations
# ---------------------------------------------------------------------------

.PHONY: scan-shift scan-shift-rx_port scan-shift-ozieri_tl xcheck

# ===========================================================================
# Scan shift
# ===========================================================================
# Each level shifts through the netlist written from its final database.
# The top reads the partition's netlist as well. Either path can point at
# another netlist, such as the one that signoff writes to its layout stage.
SCAN_NETLIST_RX_PORT   ?= build/rx_port/final.v
SCAN_NETLIST_OZIERI_TL ?= build/ozieri_tl/final.v

scan-shift-rx_port scan-shift-ozieri_tl: scan-shift-%:
	SCAN_NETLIST_RX_PORT=$(SCAN_NETLIST_RX_PORT) SCAN_NETLIST_OZIERI_TL=$(SCAN_NETLIST_OZIERI_TL) \
	    tclsh scripts/scan_shift.tcl $*

scan-shift: scan-shift-rx_port scan-shift-ozieri_tl

# ===========================================================================
# Four-state reset check
# ===========================================================================
# Icarus cannot read the RTL, so the check runs on the synthesized netlists.
xcheck: build/ozieri_tl/synth.v build/rx_port/synth.v
	XCHECK_TOP=build/ozieri_tl/synth.v XCHECK_PARTITION=build/rx_port/synth.v tclsh scripts/xcheck.tcl
