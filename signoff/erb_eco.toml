# Egress reassembly buffer, top level after the late-kit ECO
include = ["signoff/erb.limits.toml", "signoff/erb.common.toml"]
design  = "design.json"

[files]
synth = "build/erb/synth.v"
odb   = "build/eco/erb/final.odb"
gds   = "build/eco/erb/final.gds"

# The bank's views after its own ECO, and that ECO's sign-off run
[[macro]]
name   = "erb_bank"
lef    = "build/eco/erb_bank/erb_bank.lef"
gds    = "build/eco/erb_bank/final.gds"
lib    = { slow = "build/eco/erb_bank/erb_bank_slow.lib", typical = "build/eco/erb_bank/erb_bank_typ.lib", fast = "build/eco/erb_bank/erb_bank_fast.lib" }
report = "build/signoff/erb_bank_eco/report.json"

# The ECO repairs timing against the late RC and the bank's new views
[frozen]
start  = "build/erb/final.odb"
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
