include = "signoff/emi_scan_150.limits.toml"
design = "designs/emi_scan.json"
patience = 4

[vars]
lane = "build/flow/emi_lane/orfs/results/ihp-sg13g2/emi_lane/base"

[files]
synth = "build/flow/emi_scan/synth/emi_scan.v"
def = "build/flow/emi_scan/orfs/results/ihp-sg13g2/emi_scan/base/6_final.def"
gds = "build/flow/emi_scan/orfs/results/ihp-sg13g2/emi_scan/base/6_final.gds"

[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/emi_scan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/emi_scan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "emi_lane"
lef = "$lane/emi_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/emi_lane_slow.lib", fast = "$lane/emi_lane_fast.lib", typical = "$lane/emi_lane_typ.lib" }

# drivers and loads, from the specification's section on port budgets, drivers and loads
[[timing.port]]
name = ["smp*", "dwl*"]
driver = "sg13g2_buf_1"

[[timing.port]]
name = ["res_ready", "reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["res_valid", "res_data*", "reg_ack", "reg_rdata*"]
load_ff = 180

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["rst_n"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["reg_rst_n"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["scan_in[17]"]
modes = ["func"]
input_ns = [0.0, 22.0]

[[timing.port]]
name = ["scan_out[17]"]
modes = ["func"]
output_ns = [0.0, 22.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [-0.2, 3.3]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 90

# shift mode, from the tester's timing
[[timing.port]]
name = ["smp*", "dwl*", "res_ready", "reg_req", "reg_we", "reg_addr*", "reg_wdata*", "scan_in*"]
modes = ["shift"]
input_ns = [3.8, 11.0]

[[timing.port]]
name = ["res_valid", "res_data*", "reg_ack", "reg_rdata*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 24.2]
load_ff = 90

[[timing.port]]
name = ["clk", "reg_clk"]
driver = "sg13g2_buf_8"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register of the interface's register table has a field above bit 15, so writes leave the upper half of the word unread"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each is synchronized once by a reset_sync, whose release alone is synchronized"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_send.request", "u_control.u_send.port_alive", "u_control.u_receive.acknowledge", "u_control.u_config.configured"]
reason = "the levels of the register-domain handshake, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_send.hold_*", "u_control.u_receive.read_data"]
reason = "held registers, read only behind the synchronized request or acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and chains 16 and 17 are stitched after the first global placement"
