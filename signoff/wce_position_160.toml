include = "signoff/wce_position_160.limits.toml"
design = "designs/wce_position_160.json"

# the second clock of each pair is divided from, or passed beside, the first at the top's root
related_clocks = [["clk_smp", "clk_half"], ["test_clk", "test_clk_half"]]

[files]
synth = "build/wce_position/1_synth.v"
def = "build/wce_position/6_final.def"
gds = "build/wce_position/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wce_position_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wce_position_shift.sdc"]

# test_clk as it reaches the clk_half pin in shift
[[timing.clock]]
name = ["test_clk_half"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# the memories of the rest of the design, which the bench runs around this block
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the registers after the floorplan, and the chains are stitched after placement to ports that the RTL ties low"

# port budgets, from the mean clock arrival at this block's registers
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# in shift every port, scan or not, at 40% of the test_clk period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["smp_data*", "smp_valid", "half_phase"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["trig"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["rst_smp_n", "rst_half_n", "seg_ready"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["seg_valid", "seg_data*", "seg_last", "sts_*", "rd_ack", "rd_err", "rd_data*"]
modes = ["func"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 2.5]

# host side, from hclk registers in the top
[[crossing]]
scheme = "synchroniser"
from = ["cfg_arm"]
modes = ["func"]
reason = "arm level from the top's hclk register, into the two-stage synchronizer u_config.u_arm_sync on clk_smp"

[[crossing]]
scheme = "qualified"
from = ["cfg_offset", "cfg_gain", "cfg_final", "cfg_level", "cfg_slope", "cfg_trig_ch", "cfg_trig_fall", "cfg_pre", "cfg_lead", "cfg_energy_len", "cfg_seg_ch", "cfg_seg_offset"]
modes = ["func"]
reason = "configuration held by the top while the arm is set, copied only on the rising edge of the synchronized arm"

[[crossing]]
scheme = "synchroniser"
from = ["rd_req"]
modes = ["func"]
reason = "ring read request level from the top's hclk register, into the two-stage synchronizer u_bridge.u_req_sync on clk_half"

[[crossing]]
scheme = "qualified"
from = ["rd_addr"]
modes = ["func"]
reason = "ring address set before the request and taken only once the synchronized request is seen"

# the revision cells instantiate the kit's tie cells in RTL, for which the
# command writes no model
[sim]
models = ["tb/tie_cells.v"]

[power]
workload = "test=workload"

# The kit's density rules are judged on the top's GDS, where this block's fill
# is merged: the block has no TopMetal2, since the top draws its supply straps
# over it on that layer, so alone it would always miss that layer's minimum.
[decks]
density = false

# the selector's wait for a re-arm that a pending ring read holds back
[[coverage.exclude]]
module = "wce_selector"
text = ["if (!held) begin"]
reason = "unreachable from the top's ports: a ring read reaches a partition only while its ARM bit is 0, the AHB slave holds that read with wait states until it is answered so no ARM write can overlap it, and the partition's synchronized arm falls within 3 clk_smp cycles of the ARM bit, before the request passes the bridge's synchronizer, so a ring read is never pending while a re-arm waits"
