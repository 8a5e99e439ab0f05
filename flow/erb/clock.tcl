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

# The bank stack parts the registers into the west strip, the east strip
# and the band under the stack. A tree over the whole die puts its branch
# points over the banks, and legalizing them sends the trunk back and forth
# across the die. Each part therefore gets a root buffer at the centre of
# its registers, and the tree builder balances the three subtrees from the
# clock pin.
set stack_left  1e12
set stack_right 0
foreach bank $banks {
  set box [$bank getBBox]
  set stack_left  [expr {min($stack_left, [$box xMin])}]
  set stack_right [expr {max($stack_right, [$box xMax])}]
}
set parts {west {} east {} band {}}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  set part [expr {$x < $stack_left ? "west" : ($x > $stack_right ? "east" : "band")}]
  dict lappend parts $part $iterm
}
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
dict for {part iterms} $parts {
  if {![llength $iterms]} continue
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x / double($dbu) / [llength $iterms]}]
    set y [expr {$y + $pin_y / double($dbu) / [llength $iterms]}]
  }
  set root [odb::dbInst_create $block $root_master clock_${part}_root]
  set net [odb::dbNet_create $block clock_${part}]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm connect $net
  }
  [$root findITerm A] connect $clock_net
  [$root findITerm X] connect $net
  lassign [nearest_row_site $x $y] x y
  $root setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $root setPlacementStatus PLACED
  puts [format "clock root %-5s %5d sinks at %.1f %.1f" $part [llength $iterms] $x $y]
}
build_tree

# The register tree's root pins, as the tree builder left them on the clock
# port's net. Pads are put in front of these pins only, so that the early
# branches and any repair buffer on the port's net stay ahead of them.
set register_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_roots $iterm
  }
}

# The pads stand beside the clock port, where the south end of the west
# strip has room. Left where the buffer is inserted, they would crowd the
# band rows beside the band's root.
proc pad_register_roots {roots count} {
  set pins [lmap iterm $roots {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[lindex [[[ord::get_db_block] findBTerm clk] getBPins] 0] getBBox]
  lassign [nearest_row_site [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] x y
  for {set step 0} {$step < $count} {incr step} {
    set index [incr ::pad_count]
    set net [[lindex $roots 0] getNet]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $pins \
      -buffer_name clock_pad_$index -net_name clock_pad_${index}_net
    foreach iterm [[[lindex $roots 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      }
    }
  }
}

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
# The bank's registers sit about 3.3 ns (slow) behind its clock pin, more
# than the top's own tree, so the pads come in batches while far off. A
# buffer pad is taken as at least 0.15 ns at slow.
set pads 0
while {$pads < 40 && ([dict get $final_offsets slow] < [dict get $offset_target slow] + $offset_margin ||
                      [dict get $final_offsets fast] < [dict get $offset_target fast] + $offset_margin ||
                      [dict get $skew slow] > $bank_skew_limit)} {
  set batch [expr {max(1, int(([dict get $skew slow] - $bank_skew_limit) / 0.15))}]
  pad_register_roots $register_roots $batch
  incr pads $batch
  estimate_parasitics -placement
  set final_offsets [clock_offsets $srams {A_CLK B_CLK} $out/clock_offsets.txt]
  set skew [bank_skew $banks $bank_latency]
}
puts "SRAM clock offsets after $pads root pads: $final_offsets"
puts "bank registers behind the top's mean arrival: $skew"

# ----------------------------------------------------------------------------
# SRAM tap on the pad chain
# ----------------------------------------------------------------------------
# Ahead of the pads the SRAMs take the edge about 4 ns (slow) and 1.8 ns
# (fast) before their flops, so a read would reach its capture flop before
# that flop's hold window closes at the fast corner. The SRAM trunk is
# therefore moved down the pad chain, as near the register roots as the
# offsets allow.
set taps {}
set net [[lindex $register_roots 0] getNet]
while 1 {
  set taps [linsert $taps 0 $net]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match clock_pad_* [$driver getName]]} break
  set net [[$driver findITerm A] getNet]
}
set sram_input [$sram_trunk findITerm A]
for {set step [expr {[llength $taps] - 1}]} {$step >= 0} {incr step -1} {
  $sram_input disconnect
  $sram_input connect [lindex $taps $step]
  estimate_parasitics -placement
  set final_offsets [clock_offsets $srams {A_CLK B_CLK} $out/clock_offsets.txt]
  if {[dict get $final_offsets slow] >= [dict get $offset_target slow] + $offset_margin &&
      [dict get $final_offsets fast] >= [dict get $offset_target fast] + $offset_margin} {
    break
  }
}
puts "SRAM trunk after [expr {max($step, 0)}] of [expr {[llength $taps] - 1}] pads: $final_offsets"
puts [exec cat $out/clock_offsets.txt]

# ----------------------------------------------------------------------------
# Bank balance
# ----------------------------------------------------------------------------
# The bank branch reaches u_bank3, next to the clock port, about 2.6 ns
# (slow) before u_bank0 at the north edge, and the pads above follow the
# latest bank only. Each bank's chain below the trunk therefore gets pads of
# its own, until its registers take the edge with the
# top's mean arrival. A pad is taken as 0.13 ns at slow.
proc branch_head {pin trunk} {
  set iterm $pin
  while 1 {
    set driver ""
    set sinks 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      } elseif {[$other isInputSignal]} {
        incr sinks
      }
    }
    if {$driver eq "" || $driver eq $trunk || $sinks > 1} {
      return [list $iterm $driver]
    }
    set iterm [$driver findITerm A]
  }
}

# The pads stand beside the head of the bank's own chain, or beside the
# shared driver when the chain has no cell of its own.
proc pad_bank_branch {head count} {
  lassign $head iterm driver
  set inst [$iterm getInst]
  set anchor [expr {[[$inst getMaster] isBlock] ? $driver : $inst}]
  lassign [$anchor getLocation] x y
  set load "[$inst getName]/[[$iterm getMTerm] getName]"
  for {set step 0} {$step < $count} {incr step} {
    set index [incr ::bank_pad_count]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [[$iterm getNet] getName] -load_pins [list $load] \
      -buffer_name bank_pad_$index -net_name bank_pad_${index}_net
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        [$other getInst] setLocation $x $y
        [$other getInst] setPlacementStatus PLACED
      }
    }
  }
}

set bank_pad_count 0
set pad_delay 0.13
foreach round {1 2 3} {
  set mean [mean_register_arrival clk slow]
  set target [expr {$mean - [dict get $bank_latency slow] - $bank_skew_limit / 2.0}]
  set added 0
  foreach bank $banks {
    set arrival [clock_arrival [$bank getName]/clk slow max]
    set count [expr {int(floor(($target - $arrival) / $pad_delay))}]
    if {$count < 1} continue
    pad_bank_branch [branch_head [$bank findITerm clk] $bank_trunk] $count
    incr added $count
  }
  if {!$added} break
  estimate_parasitics -placement
}
foreach bank $banks {
  foreach corner {slow fast} {
    set arrival [clock_arrival [$bank getName]/clk $corner max]
    puts [format "%s clock %s: %.3f ns, registers %.3f ns from the top's mean" [$bank getName] $corner \
      $arrival [expr {$arrival + [dict get $bank_latency $corner] - [mean_register_arrival clk $corner]}]]
  }
}
puts "bank pads: $bank_pad_count"
