# Egress reassembly buffer, bank partition after the late-kit ECO
include = ["signoff/erb_bank.limits.toml", "signoff/erb_bank.common.toml"]
design  = "designs/erb_bank.json"

[files]
synth = "build/erb_bank/synth.v"
odb   = "build/eco/erb_bank/final.odb"
gds   = "build/eco/erb_bank/final.gds"

# The ECO swaps cells and repairs timing on the signed-off database
[frozen]
start  = "build/erb_bank/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "logic"]

# Late kit: every corner extracts with the derived rules
[[corner]]
name = "slow_1p08V_125C"
rcx  = "build/late_kit/flow/platforms/ihp-sg13g2/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx  = "build/late_kit/flow/platforms/ihp-sg13g2/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx  = "build/late_kit/flow/platforms/ihp-sg13g2/IHP_rcx_patterns.rules"
