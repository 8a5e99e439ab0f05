# ============================================================================
# picture_dump.tcl : boxes of a placed level for the layout picture
# ============================================================================
source flow/lib/kit.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_lef [sram_lef $master]
}
if {[info exists ::env(BANK_LEF)] && [file exists $::env(BANK_LEF)]} {
  read_lef $::env(BANK_LEF)
}
read_db $::env(DB)

set block   [ord::get_db_block]
set channel [open $::env(TXT) w]
set die     [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] -"

# Instances by kind
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  if {[$master isBlock]} {
    set kind [expr {[$master getName] eq "erb_bank" ? "bank" : "sram"}]
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind cell
  }
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName] [$inst getOrient]"
}
close $channel
