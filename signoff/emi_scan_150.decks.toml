# the kit's whole deck on the top's final GDS: the extra rules and the density rules, which a release of
# over 10,000 cells leaves out; run outside the landing checks with --only drc
include = "signoff/emi_scan_150.limits.toml"
design = "designs/emi_scan.json"
name = "emi_scan_150_decks"
patience = 4

[vars]
lane = "build/flow/emi_lane/orfs/results/ihp-sg13g2/emi_lane/base"

[files]
synth = "build/flow/emi_scan/synth/emi_scan.v"
def = "build/flow/emi_scan/orfs/results/ihp-sg13g2/emi_scan/base/6_final.def"
gds = "build/flow/emi_scan/orfs/results/ihp-sg13g2/emi_scan/base/6_final.gds"

[decks]
extra_rules = true
density = true

[[mode]]
name = "func"
sdc = ["constraints/emi_scan_func.sdc"]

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
