# ---------------------------------------------------------------------------
# rx_port.base.toml
# Sign-off configuration of the receive port partition
# ---------------------------------------------------------------------------

design  = "designs/rx_port.json"

# The partition holds about 144,000 cells after routing, so every tool gets
# four times its usual time.
patience = 4

[files]
synth = "build/rx_port/synth.v"
odb   = "build/rx_port/final.odb"
gds   = "build/rx_port/final.gds"

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rx_port/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rx_port/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/rx_port/capture.sdc"]

# ===========================================================================
# Memories
# ===========================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# The partition is tested where it stands, in the top's testbench, which
# also holds the tag banks.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops at the floorplan and are stitched into 16 chains after global placement"

# ===========================================================================
# Mutants and coverage
# ===========================================================================
# Survivors of the default draw that no run catches, by place:
#
#   draw     place                                    reason
#   all      sram_hdr_64x256, ce & ~hold              scan hold, see below
#   control  sram_hdr_64x256, ce in ce & ~hold       scan hold, see below
#   control  sram_data_128x64, wr_en & ~hold          scan hold, see below
#   control  data_store, pick_aged priority           never two aged cells
#
# The hold terms differ only while scan_en is high. The RTL has no scan
# flops, and the bench keeps its inputs quiet in shift, so nothing asks for
# a macro then. On a netlist with chains the flops carry scan data, so no
# functional output can show a macro access during shift.
#
# At most two cells of one lane wait at a time (specification section
# 15.5), so two aged cells never meet in one lane and their priority never
# acts.
#
# Coverage leaves out the saturation of sts_malformed, which takes 65,535
# malformed TLPs. It can be reached, so it is not excluded.

# ===========================================================================
# Port budgets
# ===========================================================================
# A path that crosses the partition edge gets 1000 ps less 30 ps of setup
# uncertainty, 100 ps of skew across the hierarchy and 50 ps of clock OCV on
# the unshared branches, so the partition share and the top share of one
# path add to at most 820 ps. Each budget below is the partition's port
# delay, which is the period less the partition's own share.
#
#   interface        partition   top   flit layer   port delay
#   flit_ in         490         110   400          510
#   fc_ out          490         110   400          510
#   disp_ data out   250         570                750
#   disp_ready in    520         300                480
#   disp_crd_ in     520         300                480
#   cfg_ in          520         300                480
#   sts_ out         400         420                600
#   rst_n in         520         300                480
#   scan_in in       300                            700
#   scan_out out     400                            600
#
# The flit layer abuts the top's south edge and is balanced to the
# partition's mean clock arrival, so the flit and credit paths carry no
# hierarchy skew. Of their 1000 ps, 400 ps are the flit layer's, 110 ps the
# top's port buffer and wire in the south strip, and 490 ps the partition's,
# which registers flit beats at once and drives credits from registers.
# The disp_ outputs leave registers, and the top needs most of the period to
# reach the fabric arbiter in the north strip. The arbiter drives disp_ready
# from its register ready_q, as it drives the lent credits, so both take the
# top's 300 ps for a north strip register and its wire. Status outputs only feed
# registers of the APB block, so the partition keeps more of their period
# to reach its wide north edge. In functional and capture mode a chain runs
# from one partition's scan_out to its neighbour's scan_in, 300 + 400 ps
# with 120 ps for the top's wire between them. In shift the scan ports face
# a neighbouring group one core cycle apart and take the top's scan budget of
# 2 ns each way.

[[timing.port]]
name      = ["flit_*"]
input_ns  = [0.0, 0.510]

[[timing.port]]
name      = ["fc_*"]
output_ns = [0.0, 0.510]

[[timing.port]]
name      = ["disp_ready"]
input_ns  = [0.0, 0.480]

[[timing.port]]
name      = ["disp_crd_*"]
input_ns  = [0.0, 0.480]

[[timing.port]]
name      = ["disp_*"]
output_ns = [0.0, 0.750]

[[timing.port]]
name      = ["cfg_*", "rst_n"]
input_ns  = [0.0, 0.480]

[[timing.port]]
name      = ["sts_*"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func", "capture"]
input_ns  = [0.0, 0.700]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func", "capture"]
output_ns = [0.0, 0.600]

[[timing.port]]
name      = ["scan_en"]
modes     = ["capture"]
input_ns  = [0.0, 0.480]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["*"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0
