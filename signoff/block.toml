# shared by both levels: each level's configuration gives its design file, files, folders and instance prefix
# (vars.prefix), which the crossings below take
patience = 3

# aclk is clk divided by two outside the block, rising edges aligned
related_clocks = [["aclk", "clk"]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# afc word to the receiver controller, beside the rx ports
[[timing.port]]
name = ["afc_*"]
modes = ["func"]
output_ns = [0.0, 3.2]

# scan ports, timed against clk in both modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the functional budgets stay in force in shift mode
[[timing.port]]
name = ["rx_*", "trig_*", "afc_*"]
modes = ["scan_shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "m_axis_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "s_axil_*"
modes = ["scan_shift"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]

# board side of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# resets: asserted at once, released through two stages in their own domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["${prefix}u_rst_clk.async_stages", "${prefix}u_rst_clk.sync_stages"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and reaches only the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["${prefix}u_rst_aclk.async_stages", "${prefix}u_rst_aclk.sync_stages"]
modes = ["func"]
reason = "aresetn is asynchronous to aclk and reaches only the aclk reset synchronizer"

# shift mode, where test_mode bypasses both synchronizers
[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["scan_shift"]
reason = "the tester holds both resets high while it shifts. test_mode ties each synchronizer's outputs to its port, so in this mode rst_n and aresetn reach the registers' reset pins directly, and through the synchronous resets their functional data inputs, which scan_en deselects. At both levels every functional flip-flop is on a chain, and the spare flip-flops are off the chains, with every input but the clock tied low. Sign-off does not search the shift mode for crossings, so this entry records the condition: release 1.3's layout passes crossings without it"

# register port
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "only aligned word accesses are defined, so the byte offset is not decoded"
