include = "signoff/emi_lane_150.limits.toml"
design = "designs/emi_lane.json"

[files]
synth = "build/flow/emi_lane/synth/emi_lane.v"
def = "build/flow/emi_lane/orfs/results/ihp-sg13g2/emi_lane/base/6_final.def"
gds = "build/flow/emi_lane/orfs/results/ihp-sg13g2/emi_lane/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/emi_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/emi_lane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the top's merge memory, for the top-level testbench that tests the lane where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[decks]
extra_rules = false

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is in the lane's fixed port list for the top's resets; the lane has no reset or clock bypass that reads it"

# lane budgets, from the lane budgets document
[[timing.port]]
name = ["smp_in*", "res_out_ack*", "res_in_valid*", "res_in_data*", "cfg_in_*"]
input_ns = [-0.27, 3.5]
driver = "sg13g2_buf_1"

[[timing.port]]
name = ["smp_out*", "res_out_valid*", "res_out_data*", "res_in_ack*", "cfg_out_*"]
output_ns = [0.0, 3.3]
load_ff = 15

[[timing.port]]
name = ["rst_n"]
input_ns = [-0.59, 1.5]
driver = "sg13g2_buf_1"

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [-0.27, 2.0]
driver = "sg13g2_buf_1"

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [3.1, 12.7]
driver = "sg13g2_buf_1"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.6]
load_ff = 30

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 25.9]
load_ff = 30

[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched after the first global placement"
