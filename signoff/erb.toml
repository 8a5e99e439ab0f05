# Egress reassembly buffer, top level
include = "signoff/erb.limits.toml"
design  = "design.json"

[files]
synth = "build/erb/synth.v"
odb   = "build/erb/final.odb"
gds   = "build/erb/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
