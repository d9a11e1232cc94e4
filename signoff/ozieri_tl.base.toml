# ---------------------------------------------------------------------------
# ozieri_tl.base.toml
# Sign-off configuration of the top level
# ---------------------------------------------------------------------------

design  = "designs/ozieri_tl.json"

# The top's layout holds the four partitions' layouts, so every tool gets
# eight times its usual time.
patience = 8

[files]
synth = "build/ozieri_tl/synth.v"
odb   = "build/ozieri_tl/final.odb"
gds   = "build/ozieri_tl/final.gds"

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/ozieri_tl/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ozieri_tl/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/ozieri_tl/capture.sdc"]

# ===========================================================================
# Hardened partition and memories
# ===========================================================================

# The partition's abstract and timing views are written by make
# (rx_port-views) from its final database, one corner a session.
[[macro]]
name = "rx_port"
lef  = "build/rx_port/views/rx_port.lef"
gds  = "build/rx_port/final.gds"
lib  = { slow = "build/rx_port/views/rx_port_slow.lib", typical = "build/rx_port/views/rx_port_typical.lib", fast = "build/rx_port/views/rx_port_fast.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ===========================================================================
# Scan
# ===========================================================================

# Stitching moves u_port3's scan_in pins from the scan_in ports to the ends
# of the top segments. The partition reads them only while its scan_en is
# high, so they are held in the functional comparison. Left free, they
# differ from the RTL, and both checks then also fail registers that they
# cannot reach.
#
# The scan flops' SE pins are not held by cell. The scan_en hold reaches
# them through the controller's scan_en_q register, and a pin hold would
# hide an enable stitched to the wrong net.
[[inserted]]
hold   = { scan_en = 0, "u_port3/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps the top's flops for scan flops at the floorplan and, after global placement, stitches one top segment into each chain between its scan_in port and u_port3, whose scan_in pins the segment ends then drive"

# ===========================================================================
# Clock domain crossings
# ===========================================================================

# Configuration and status pass between pclk and clk by toggle handshakes.
# Each request and acknowledge goes through a two-stage synchronizer, and
# the words beside them are held still until the other side has answered.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_csr.cfg_req_q", "u_apb_csr.cfg_seen_q", "u_apb_csr.sts_req_q", "u_apb_csr.sts_seen_q"]
reason = "request and acknowledge toggles of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_csr.cfg_send_q"]
to     = ["cfg_enable", "cfg_hdr_cap"]
reason = "configuration words held in the APB domain until the core acknowledges, loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_csr.sts_hold_q"]
to     = ["u_apb_csr.sts_apb_credits", "u_apb_csr.sts_apb_data_used", "u_apb_csr.sts_apb_hdr_used",
          "u_apb_csr.sts_apb_idle", "u_apb_csr.sts_apb_malformed", "u_apb_csr.sts_apb_overflow"]
reason = "status snapshot loaded in the core domain only when a request arrives and held until the next, sampled on the synchronized acknowledge of a round that began after the APB reset"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.meta_q", "u_core_reset.sync_q"]
modes  = ["func"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset.meta_q", "u_apb_reset.sync_q"]
modes  = ["func"]
reason = "APB reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.sync_q"]
modes  = ["func"]
reason = "the synchronized core reset, taken into the APB domain through a synchronizer of its own"

# In capture the reset synchronizers are bypassed and the APB registers
# capture on the top group, while the tester holds the resets and the APB
# pins still through the launch and capture pulses (capture constraints).
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["capture"]
reason = "test mode bypasses the reset synchronizers, and the tester moves the resets only between patterns"

[[crossing]]
scheme = "other"
from   = ["apb_paddr", "apb_penable", "apb_psel", "apb_pwdata", "apb_pwrite",
          "apb_prdata", "apb_pready", "apb_pslverr"]
modes  = ["capture"]
reason = "the APB registers capture on the top group in test mode, and the tester holds the APB pins through the pulses"

# ===========================================================================
# Mutants and coverage
# ===========================================================================
# Survivors of the default draw that no run catches, by place:
#
#   draw     place                                         reason
#   all      u_port3 cp_lane (lane 1), below_reserve       not reached
#   all      sram_tag_256x64, ~hold                        scan hold
#   control  fab_arb, stored_free                          not stated
#   control  u_port1 ow_entries, wait_cpl count bit 2      not reached
#
# The below_reserve mutant lets one class take a row of lane 1 beyond its
# reserve. That shows only when the class's rotation stops at lane 1 while
# the shared rows of the lane are full. The lanes run fills every row of
# every port, but on u_port3 no rotation then stops at lane 1. The lane
# usage check of the bench would see the extra row.
#
# The tag bank hold differs only while scan_en is high, when no completion
# is looked up.
#
# stored_free lets a first beat that arrives as its port's packet ends keep
# the channel at once. Without it the beat starts a cycle later. The
# specification does not say in which cycle an arriving first beat may
# start, and in the runs the top's buffer already holds the next first beat
# whenever a packet ends, so the train of writes in the directed run still
# sees no idle cycle.
#
# The wait_cpl mutant miscounts older completions from the fifth on, in one
# entry. It needs a write in that entry ahead of five or more completions
# held by the joint cap, and the completions behind the cap to leave while
# the write waits. Only one write at a time can enter that way, in the
# entry that the free list offers, and each case needs the completions that
# hold the joint cap ahead of it let out while the write waits, so no run
# steers a write into every entry.
#
# Coverage leaves out the saturation of sts_malformed, which takes 65,535
# malformed TLPs. It can be reached, so it is not excluded.

# ===========================================================================
# Port budgets beyond the specification's
# ===========================================================================
# In shift the interfaces keep their functional budgets, counted from the
# group clock that each one meets. Outside shift the scan ports reach only
# scan inputs and chain ends, and take half a core cycle, as does scan_phase,
# which the tester samples on the core clock. scan_en meets one controller
# register on the core clock in shift and capture, behind a single gate, so
# the tester holds it for 100 ps after the edge to keep that register's hold
# check. tagw_ready leaves a register and shares the tag-write budget.

[[timing.port]]
name      = ["flit_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = ["fc_*"]
modes     = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["fab_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.550]
output_ns = [0.0, 0.550]

[[timing.port]]
name      = ["tagw_ready"]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["tagw_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.450]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 0.500]

[[timing.port]]
name      = ["scan_out*", "scan_phase"]
modes     = ["func", "capture"]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["scan_phase"]
modes     = ["shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["scan_en"]
modes     = ["shift", "capture"]
input_ns  = [0.100, 0.500]

# ===========================================================================
# Supply bumps
# ===========================================================================
# Written by flow/ozieri_tl/grid.tcl to build/ozieri_tl/bumps.toml with the
# grid, and copied here whenever the outline changes. Bumps stand on a 50 um
# grid from (25, 25), VDD in the columns at x = 25 + 100 i and VSS in those
# at x = 75 + 100 i. Each bump feeds its M9 strap at three points under the
# pad, 6 um apart.

[power.sources]
VDD = [
    ["M9", 25.000, 19.000],
    ["M9", 25.000, 25.000],
    ["M9", 25.000, 31.000],
    ["M9", 25.000, 69.000],
    ["M9", 25.000, 75.000],
    ["M9", 25.000, 81.000],
    ["M9", 25.000, 119.000],
    ["M9", 25.000, 125.000],
    ["M9", 25.000, 131.000],
    ["M9", 25.000, 169.000],
    ["M9", 25.000, 175.000],
    ["M9", 25.000, 181.000],
    ["M9", 25.000, 219.000],
    ["M9", 25.000, 225.000],
    ["M9", 25.000, 231.000],
    ["M9", 25.000, 269.000],
    ["M9", 25.000, 275.000],
    ["M9", 25.000, 281.000],
    ["M9", 25.000, 319.000],
    ["M9", 25.000, 325.000],
    ["M9", 25.000, 331.000],
    ["M9", 125.000, 19.000],
    ["M9", 125.000, 25.000],
    ["M9", 125.000, 31.000],
    ["M9", 125.000, 69.000],
    ["M9", 125.000, 75.000],
    ["M9", 125.000, 81.000],
    ["M9", 125.000, 119.000],
    ["M9", 125.000, 125.000],
    ["M9", 125.000, 131.000],
    ["M9", 125.000, 169.000],
    ["M9", 125.000, 175.000],
    ["M9", 125.000, 181.000],
    ["M9", 125.000, 219.000],
    ["M9", 125.000, 225.000],
    ["M9", 125.000, 231.000],
    ["M9", 125.000, 269.000],
    ["M9", 125.000, 275.000],
    ["M9", 125.000, 281.000],
    ["M9", 125.000, 319.000],
    ["M9", 125.000, 325.000],
    ["M9", 125.000, 331.000],
    ["M9", 225.000, 19.000],
    ["M9", 225.000, 25.000],
    ["M9", 225.000, 31.000],
    ["M9", 225.000, 69.000],
    ["M9", 225.000, 75.000],
    ["M9", 225.000, 81.000],
    ["M9", 225.000, 119.000],
    ["M9", 225.000, 125.000],
    ["M9", 225.000, 131.000],
    ["M9", 225.000, 169.000],
    ["M9", 225.000, 175.000],
    ["M9", 225.000, 181.000],
    ["M9", 225.000, 219.000],
    ["M9", 225.000, 225.000],
    ["M9", 225.000, 231.000],
    ["M9", 225.000, 269.000],
    ["M9", 225.000, 275.000],
    ["M9", 225.000, 281.000],
    ["M9", 225.000, 319.000],
    ["M9", 225.000, 325.000],
    ["M9", 225.000, 331.000],
    ["M9", 325.000, 19.000],
    ["M9", 325.000, 25.000],
    ["M9", 325.000, 31.000],
    ["M9", 325.000, 69.000],
    ["M9", 325.000, 75.000],
    ["M9", 325.000, 81.000],
    ["M9", 325.000, 119.000],
    ["M9", 325.000, 125.000],
    ["M9", 325.000, 131.000],
    ["M9", 325.000, 169.000],
    ["M9", 325.000, 175.000],
    ["M9", 325.000, 181.000],
    ["M9", 325.000, 219.000],
    ["M9", 325.000, 225.000],
    ["M9", 325.000, 231.000],
    ["M9", 325.000, 269.000],
    ["M9", 325.000, 275.000],
    ["M9", 325.000, 281.000],
    ["M9", 325.000, 319.000],
    ["M9", 325.000, 325.000],
    ["M9", 325.000, 331.000],
    ["M9", 425.000, 19.000],
    ["M9", 425.000, 25.000],
    ["M9", 425.000, 31.000],
    ["M9", 425.000, 69.000],
    ["M9", 425.000, 75.000],
    ["M9", 425.000, 81.000],
    ["M9", 425.000, 119.000],
    ["M9", 425.000, 125.000],
    ["M9", 425.000, 131.000],
    ["M9", 425.000, 169.000],
    ["M9", 425.000, 175.000],
    ["M9", 425.000, 181.000],
    ["M9", 425.000, 219.000],
    ["M9", 425.000, 225.000],
    ["M9", 425.000, 231.000],
    ["M9", 425.000, 269.000],
    ["M9", 425.000, 275.000],
    ["M9", 425.000, 281.000],
    ["M9", 425.000, 319.000],
    ["M9", 425.000, 325.000],
    ["M9", 425.000, 331.000],
    ["M9", 525.000, 19.000],
    ["M9", 525.000, 25.000],
    ["M9", 525.000, 31.000],
    ["M9", 525.000, 69.000],
    ["M9", 525.000, 75.000],
    ["M9", 525.000, 81.000],
    ["M9", 525.000, 119.000],
    ["M9", 525.000, 125.000],
    ["M9", 525.000, 131.000],
    ["M9", 525.000, 169.000],
    ["M9", 525.000, 175.000],
    ["M9", 525.000, 181.000],
    ["M9", 525.000, 219.000],
    ["M9", 525.000, 225.000],
    ["M9", 525.000, 231.000],
    ["M9", 525.000, 269.000],
    ["M9", 525.000, 275.000],
    ["M9", 525.000, 281.000],
    ["M9", 525.000, 319.000],
    ["M9", 525.000, 325.000],
    ["M9", 525.000, 331.000],
    ["M9", 625.000, 19.000],
    ["M9", 625.000, 25.000],
    ["M9", 625.000, 31.000],
    ["M9", 625.000, 69.000],
    ["M9", 625.000, 75.000],
    ["M9", 625.000, 81.000],
    ["M9", 625.000, 119.000],
    ["M9", 625.000, 125.000],
    ["M9", 625.000, 131.000],
    ["M9", 625.000, 169.000],
    ["M9", 625.000, 175.000],
    ["M9", 625.000, 181.000],
    ["M9", 625.000, 219.000],
    ["M9", 625.000, 225.000],
    ["M9", 625.000, 231.000],
    ["M9", 625.000, 269.000],
    ["M9", 625.000, 275.000],
    ["M9", 625.000, 281.000],
    ["M9", 625.000, 319.000],
    ["M9", 625.000, 325.000],
    ["M9", 625.000, 331.000],
    ["M9", 725.000, 19.000],
    ["M9", 725.000, 25.000],
    ["M9", 725.000, 31.000],
    ["M9", 725.000, 69.000],
    ["M9", 725.000, 75.000],
    ["M9", 725.000, 81.000],
    ["M9", 725.000, 119.000],
    ["M9", 725.000, 125.000],
    ["M9", 725.000, 131.000],
    ["M9", 725.000, 169.000],
    ["M9", 725.000, 175.000],
    ["M9", 725.000, 181.000],
    ["M9", 725.000, 219.000],
    ["M9", 725.000, 225.000],
    ["M9", 725.000, 231.000],
    ["M9", 725.000, 269.000],
    ["M9", 725.000, 275.000],
    ["M9", 725.000, 281.000],
    ["M9", 725.000, 319.000],
    ["M9", 725.000, 325.000],
    ["M9", 725.000, 331.000],
    ["M9", 825.000, 19.000],
    ["M9", 825.000, 25.000],
    ["M9", 825.000, 31.000],
    ["M9", 825.000, 69.000],
    ["M9", 825.000, 75.000],
    ["M9", 825.000, 81.000],
    ["M9", 825.000, 119.000],
    ["M9", 825.000, 125.000],
    ["M9", 825.000, 131.000],
    ["M9", 825.000, 169.000],
    ["M9", 825.000, 175.000],
    ["M9", 825.000, 181.000],
    ["M9", 825.000, 219.000],
    ["M9", 825.000, 225.000],
    ["M9", 825.000, 231.000],
    ["M9", 825.000, 269.000],
    ["M9", 825.000, 275.000],
    ["M9", 825.000, 281.000],
    ["M9", 825.000, 319.000],
    ["M9", 825.000, 325.000],
    ["M9", 825.000, 331.000],
]
VSS = [
    ["M9", 75.000, 19.000],
    ["M9", 75.000, 25.000],
    ["M9", 75.000, 31.000],
    ["M9", 75.000, 69.000],
    ["M9", 75.000, 75.000],
    ["M9", 75.000, 81.000],
    ["M9", 75.000, 119.000],
    ["M9", 75.000, 125.000],
    ["M9", 75.000, 131.000],
    ["M9", 75.000, 169.000],
    ["M9", 75.000, 175.000],
    ["M9", 75.000, 181.000],
    ["M9", 75.000, 219.000],
    ["M9", 75.000, 225.000],
    ["M9", 75.000, 231.000],
    ["M9", 75.000, 269.000],
    ["M9", 75.000, 275.000],
    ["M9", 75.000, 281.000],
    ["M9", 75.000, 319.000],
    ["M9", 75.000, 325.000],
    ["M9", 75.000, 331.000],
    ["M9", 175.000, 19.000],
    ["M9", 175.000, 25.000],
    ["M9", 175.000, 31.000],
    ["M9", 175.000, 69.000],
    ["M9", 175.000, 75.000],
    ["M9", 175.000, 81.000],
    ["M9", 175.000, 119.000],
    ["M9", 175.000, 125.000],
    ["M9", 175.000, 131.000],
    ["M9", 175.000, 169.000],
    ["M9", 175.000, 175.000],
    ["M9", 175.000, 181.000],
    ["M9", 175.000, 219.000],
    ["M9", 175.000, 225.000],
    ["M9", 175.000, 231.000],
    ["M9", 175.000, 269.000],
    ["M9", 175.000, 275.000],
    ["M9", 175.000, 281.000],
    ["M9", 175.000, 319.000],
    ["M9", 175.000, 325.000],
    ["M9", 175.000, 331.000],
    ["M9", 275.000, 19.000],
    ["M9", 275.000, 25.000],
    ["M9", 275.000, 31.000],
    ["M9", 275.000, 69.000],
    ["M9", 275.000, 75.000],
    ["M9", 275.000, 81.000],
    ["M9", 275.000, 119.000],
    ["M9", 275.000, 125.000],
    ["M9", 275.000, 131.000],
    ["M9", 275.000, 169.000],
    ["M9", 275.000, 175.000],
    ["M9", 275.000, 181.000],
    ["M9", 275.000, 219.000],
    ["M9", 275.000, 225.000],
    ["M9", 275.000, 231.000],
    ["M9", 275.000, 269.000],
    ["M9", 275.000, 275.000],
    ["M9", 275.000, 281.000],
    ["M9", 275.000, 319.000],
    ["M9", 275.000, 325.000],
    ["M9", 275.000, 331.000],
    ["M9", 375.000, 19.000],
    ["M9", 375.000, 25.000],
    ["M9", 375.000, 31.000],
    ["M9", 375.000, 69.000],
    ["M9", 375.000, 75.000],
    ["M9", 375.000, 81.000],
    ["M9", 375.000, 119.000],
    ["M9", 375.000, 125.000],
    ["M9", 375.000, 131.000],
    ["M9", 375.000, 169.000],
    ["M9", 375.000, 175.000],
    ["M9", 375.000, 181.000],
    ["M9", 375.000, 219.000],
    ["M9", 375.000, 225.000],
    ["M9", 375.000, 231.000],
    ["M9", 375.000, 269.000],
    ["M9", 375.000, 275.000],
    ["M9", 375.000, 281.000],
    ["M9", 375.000, 319.000],
    ["M9", 375.000, 325.000],
    ["M9", 375.000, 331.000],
    ["M9", 475.000, 19.000],
    ["M9", 475.000, 25.000],
    ["M9", 475.000, 31.000],
    ["M9", 475.000, 69.000],
    ["M9", 475.000, 75.000],
    ["M9", 475.000, 81.000],
    ["M9", 475.000, 119.000],
    ["M9", 475.000, 125.000],
    ["M9", 475.000, 131.000],
    ["M9", 475.000, 169.000],
    ["M9", 475.000, 175.000],
    ["M9", 475.000, 181.000],
    ["M9", 475.000, 219.000],
    ["M9", 475.000, 225.000],
    ["M9", 475.000, 231.000],
    ["M9", 475.000, 269.000],
    ["M9", 475.000, 275.000],
    ["M9", 475.000, 281.000],
    ["M9", 475.000, 319.000],
    ["M9", 475.000, 325.000],
    ["M9", 475.000, 331.000],
    ["M9", 575.000, 19.000],
    ["M9", 575.000, 25.000],
    ["M9", 575.000, 31.000],
    ["M9", 575.000, 69.000],
    ["M9", 575.000, 75.000],
    ["M9", 575.000, 81.000],
    ["M9", 575.000, 119.000],
    ["M9", 575.000, 125.000],
    ["M9", 575.000, 131.000],
    ["M9", 575.000, 169.000],
    ["M9", 575.000, 175.000],
    ["M9", 575.000, 181.000],
    ["M9", 575.000, 219.000],
    ["M9", 575.000, 225.000],
    ["M9", 575.000, 231.000],
    ["M9", 575.000, 269.000],
    ["M9", 575.000, 275.000],
    ["M9", 575.000, 281.000],
    ["M9", 575.000, 319.000],
    ["M9", 575.000, 325.000],
    ["M9", 575.000, 331.000],
    ["M9", 675.000, 19.000],
    ["M9", 675.000, 25.000],
    ["M9", 675.000, 31.000],
    ["M9", 675.000, 69.000],
    ["M9", 675.000, 75.000],
    ["M9", 675.000, 81.000],
    ["M9", 675.000, 119.000],
    ["M9", 675.000, 125.000],
    ["M9", 675.000, 131.000],
    ["M9", 675.000, 169.000],
    ["M9", 675.000, 175.000],
    ["M9", 675.000, 181.000],
    ["M9", 675.000, 219.000],
    ["M9", 675.000, 225.000],
    ["M9", 675.000, 231.000],
    ["M9", 675.000, 269.000],
    ["M9", 675.000, 275.000],
    ["M9", 675.000, 281.000],
    ["M9", 675.000, 319.000],
    ["M9", 675.000, 325.000],
    ["M9", 675.000, 331.000],
    ["M9", 775.000, 19.000],
    ["M9", 775.000, 25.000],
    ["M9", 775.000, 31.000],
    ["M9", 775.000, 69.000],
    ["M9", 775.000, 75.000],
    ["M9", 775.000, 81.000],
    ["M9", 775.000, 119.000],
    ["M9", 775.000, 125.000],
    ["M9", 775.000, 131.000],
    ["M9", 775.000, 169.000],
    ["M9", 775.000, 175.000],
    ["M9", 775.000, 181.000],
    ["M9", 775.000, 219.000],
    ["M9", 775.000, 225.000],
    ["M9", 775.000, 231.000],
    ["M9", 775.000, 269.000],
    ["M9", 775.000, 275.000],
    ["M9", 775.000, 281.000],
    ["M9", 775.000, 319.000],
    ["M9", 775.000, 325.000],
    ["M9", 775.000, 331.000],
    ["M9", 875.000, 19.000],
    ["M9", 875.000, 25.000],
    ["M9", 875.000, 31.000],
    ["M9", 875.000, 69.000],
    ["M9", 875.000, 75.000],
    ["M9", 875.000, 81.000],
    ["M9", 875.000, 119.000],
    ["M9", 875.000, 125.000],
    ["M9", 875.000, 131.000],
    ["M9", 875.000, 169.000],
    ["M9", 875.000, 175.000],
    ["M9", 875.000, 181.000],
    ["M9", 875.000, 219.000],
    ["M9", 875.000, 225.000],
    ["M9", 875.000, 231.000],
    ["M9", 875.000, 269.000],
    ["M9", 875.000, 275.000],
    ["M9", 875.000, 281.000],
    ["M9", 875.000, 319.000],
    ["M9", 875.000, 325.000],
    ["M9", 875.000, 331.000],
]
