# Egress reassembly buffer, bank partition
include = ["signoff/erb_bank.limits.toml", "signoff/erb_bank.common.toml"]
design  = "designs/erb_bank.json"

[files]
synth = "build/erb_bank/synth.v"
odb   = "build/erb_bank/final.odb"
gds   = "build/erb_bank/final.gds"
