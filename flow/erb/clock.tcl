# ============================================================================
# clock.tcl : top clock trees, early SRAM and bank clocks
# ============================================================================

# SRAM clock pins see the edge at least 0.8 ns (slow) and 0.35 ns (fast)
# ahead of the flops beside them. Bank clock pins see it ahead of the top's
# registers by the bank's own insertion delay, so that both levels' registers
# take the edge together.
set offset_target {slow 0.8 fast 0.35}
set offset_margin 0.1
set bank_skew_limit 0.15

set latency_file $::env(BUILD)/erb_bank/clock_latency.txt
if {![file exists $latency_file]} {
  utl::error FLW 150 "the bank's clock latency ($latency_file) is needed before the top's tree"
}
set bank_latency [dict create {*}[exec cat $latency_file]]

set srams {}
set sram_pins {}
set banks {}
set bank_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $macros} {
    lappend srams $inst
    lappend sram_pins [$inst findITerm A_CLK] [$inst findITerm B_CLK]
  } elseif {[dict exists $hard_blocks $master]} {
    lappend banks $inst
    lappend bank_pins [$inst findITerm clk]
  }
}
set clock_net [[$block findBTerm clk] getNet]

# ----------------------------------------------------------------------------
# Register trees of clk and pclk
# ----------------------------------------------------------------------------
detach_clock_pins [concat $sram_pins $bank_pins]
build_tree

# ----------------------------------------------------------------------------
# SRAM and bank branches
# ----------------------------------------------------------------------------
set sram_trunk [early_branch sram_clock $clock_net $sram_pins]
set bank_trunk [early_branch bank_clock $clock_net $bank_pins]
repair_clock_nets -max_wire_length 400

proc bank_skew {banks bank_latency} {
  set skew {}
  foreach corner {slow fast} {
    set mean [mean_register_arrival clk $corner]
    set late 0.0
    foreach bank $banks {
      set late [expr {max($late, [clock_arrival [$bank getName]/clk $corner max])}]
    }
    dict set skew $corner [expr {$late + [dict get $bank_latency $corner] - $mean}]
  }
  return $skew
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set final_offsets [clock_offsets $srams {A_CLK B_CLK} $out/clock_offsets.txt]
set skew [bank_skew $banks $bank_latency]

# The register tree is delayed at the root while the SRAMs lack their offset
# or the banks' registers would take the edge late.
set pads 0
while {$pads < 8 && ([dict get $final_offsets slow] < [dict get $offset_target slow] + $offset_margin ||
                     [dict get $final_offsets fast] < [dict get $offset_target fast] + $offset_margin ||
                     [dict get $skew slow] > $bank_skew_limit)} {
  pad_register_tree $clock_net [list $sram_trunk $bank_trunk] 1
  incr pads
  estimate_parasitics -placement
  set final_offsets [clock_offsets $srams {A_CLK B_CLK} $out/clock_offsets.txt]
  set skew [bank_skew $banks $bank_latency]
}
puts "SRAM clock offsets after $pads root pads: $final_offsets"
puts "bank registers behind the top's mean arrival: $skew"
puts [exec cat $out/clock_offsets.txt]
