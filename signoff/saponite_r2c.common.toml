# Saponite-R2C sign-off settings of every level

# Time-outs of the checks' tools, five times the command's own, for a
# design of this size. The mutant check's proofs keep a 20 s CPU limit
# whatever this value is (the mutants row of signoff/pending).
patience = 5

# The AXI4-Lite clock is the core clock divided by two outside the block,
# with its rising edges on every other core edge, so paths between the two
# are ordinary synchronous paths.
related_clocks = [["core_clk", "lite_clk"]]

# The kit ships no model of the 64x256 and one that ORs writes for the 256x128
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lite_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each into its own two-flop synchronizer with asynchronous assertion"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "register addresses are word aligned, so the two low address bits are ignored"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the port answers only OKAY or SLVERR, whose low bit is 0"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "bursts start on 32-byte rows and hold at most 16 beats, so the five low address bits and the four high length bits are 0"

# The chains shift only in scan shift mode. The functional constraints give
# the scan ports half their clock's period, so that no path stays untimed,
# and this entry states that budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
