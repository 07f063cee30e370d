include = "signoff/sulawesi_ctr.limits.toml"
design = "design.json"

[files]
synth = "build/sulawesi_ctr/synth.v"
odb = "build/sulawesi_ctr/final.odb"
gds = "build/sulawesi_ctr/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
