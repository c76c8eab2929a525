include = "signoff/mte_lane.limits.toml"
design = "designs/mte_lane.json"

[files]
synth = "build/mte_lane/synth.v"
odb = "build/mte_lane/final.odb"
gds = "build/mte_lane/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/mte_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mte_lane/shift.sdc"]
