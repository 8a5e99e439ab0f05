# Egress reassembly buffer, bank partition
include = "signoff/erb_bank.limits.toml"
design  = "designs/erb_bank.json"

[files]
synth = "build/erb_bank/synth.v"
odb   = "build/erb_bank/final.odb"
gds   = "build/erb_bank/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
