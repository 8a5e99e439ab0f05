# ============================================================================
# clock.tcl : bank clock tree with early SRAM clocks
# ============================================================================

# The SRAM clock pins must see the edge at least 0.8 ns (slow) and 0.35 ns
# (fast) ahead of the flops beside them, so that the SRAM input hold is met
# without delay cells and the read path gains the same margin.
set offset_target {slow 0.8 fast 0.35}
set offset_margin 0.1

set srams {}
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $macros} {
    lappend srams $inst
    lappend sram_pins [$inst findITerm A_CLK] [$inst findITerm B_CLK]
  }
}
set clock_net [[$block findBTerm clk] getNet]

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
detach_clock_pins $sram_pins
build_tree

# ----------------------------------------------------------------------------
# SRAM branch
# ----------------------------------------------------------------------------
set trunk [early_branch sram_clock $clock_net $sram_pins]
repair_clock_nets -max_wire_length 400

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set final_offsets [clock_offsets $srams {A_CLK B_CLK} $out/clock_offsets.txt]

# Registers are delayed at the root until both corners hold the target.
set pads 0
while {$pads < 6 && ([dict get $final_offsets slow] < [dict get $offset_target slow] + $offset_margin ||
                     [dict get $final_offsets fast] < [dict get $offset_target fast] + $offset_margin)} {
  pad_register_tree $clock_net $trunk 1
  incr pads
  estimate_parasitics -placement
  set final_offsets [clock_offsets $srams {A_CLK B_CLK} $out/clock_offsets.txt]
}
puts "SRAM clock offsets after $pads root pads: $final_offsets"
puts [exec cat $out/clock_offsets.txt]

# The top drives the bank's clock pin this much ahead of its own registers.
set channel [open $out/clock_latency.txt w]
foreach corner {slow fast} {
  puts $channel [format "%-6s %8.3f" $corner [mean_register_arrival clk $corner]]
}
close $channel
