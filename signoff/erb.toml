# Egress reassembly buffer, top level
include = ["signoff/erb.limits.toml", "signoff/erb.common.toml"]
design  = "design.json"

[files]
synth = "build/erb/synth.v"
odb   = "build/erb/final.odb"
gds   = "build/erb/final.gds"

[[macro]]
name = "erb_bank"
lef  = "build/erb_bank/erb_bank.lef"
gds  = "build/erb_bank/final.gds"
lib  = { slow = "build/erb_bank/erb_bank_slow.lib", typical = "build/erb_bank/erb_bank_typ.lib", fast = "build/erb_bank/erb_bank_fast.lib" }
