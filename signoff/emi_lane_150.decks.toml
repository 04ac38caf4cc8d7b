# the kit's whole deck on the lane's final GDS: the extra rules and the density rules, which a release of
# over 10,000 cells leaves out; run outside the landing checks with --only drc
include = "signoff/emi_lane_150.limits.toml"
design = "designs/emi_lane.json"
name = "emi_lane_150_decks"

[files]
synth = "build/flow/emi_lane/synth/emi_lane.v"
def = "build/flow/emi_lane/orfs/results/ihp-sg13g2/emi_lane/base/6_final.def"
gds = "build/flow/emi_lane/orfs/results/ihp-sg13g2/emi_lane/base/6_final.gds"

[decks]
extra_rules = true
density = true

[[mode]]
name = "func"
sdc = ["constraints/emi_lane_func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
