# ============================================================================
# cts.tcl : clock tree, early macro clocks and timing repair
# ============================================================================
source flow/lib/open.tcl
read_db $out/place.odb
read_mode func
set_routing_rc
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------
# Tree settings for the kit: no clock net may drive more than eight pins.
# The tree counts each clock gate's own subtree as insertion delay, so that
# registers behind the wide write and capture gates arrive with the rest.
proc build_tree {} {
  clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $::clock_buffers \
    -sink_clustering_enable -sink_clustering_size $::fanout_limit \
    -sink_clustering_max_diameter 60 -distance_between_buffers 100 \
    -repair_clock_nets
}

# Takes macro clock pins off their net before the tree is built, so that the
# tree balances the registers alone.
proc detach_clock_pins {pins} {
  foreach iterm $pins {
    $iterm disconnect
  }
}

# Hangs macro clock pins on an early branch: a trunk buffer at the root and
# one buffer beside each macro, so that the pins see the clock ahead of the
# register tree.
proc early_branch {name root pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]

  set root_xy {}
  foreach bterm [$root getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set root_xy [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
  }
  set trunk [odb::dbInst_create $block $master ${name}_trunk]
  set trunk_net [odb::dbNet_create $block ${name}_trunk_net]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect $root
  [$trunk findITerm X] connect $trunk_net
  lassign [nearest_row_site {*}$root_xy] x y
  $trunk setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $trunk setPlacementStatus PLACED

  set by_macro {}
  foreach iterm $pins {
    dict lappend by_macro [$iterm getInst] $iterm
  }
  set index 0
  dict for {macro iterms} $by_macro {
    set leaf [odb::dbInst_create $block $leaf_master ${name}_leaf_$index]
    set leaf_net [odb::dbNet_create $block ${name}_leaf_${index}_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $trunk_net
    [$leaf findITerm X] connect $leaf_net
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      $iterm connect $leaf_net
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / double($dbu) / [llength $iterms]}]
      set y [expr {$y + $pin_y / double($dbu) / [llength $iterms]}]
    }
    lassign [nearest_row_site $x $y] x y
    $leaf setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $leaf setPlacementStatus PLACED
    incr index
  }
  return $trunk
}

# Clock arrival at a pin for one corner, early or late, in nanoseconds
proc clock_arrival {pin corner side} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] ne $corner} continue
    set time [expr {[$path arrival] * 1e9}]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# The registers that drive a macro's inputs or capture its outputs
proc neighbour_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || ![[$inst getMaster] isSequential]} continue
      if {[$other isOutputSignal] || [[$other getMTerm] getName] eq "D"} {
        dict set registers $inst 1
      }
    }
  }
  return [dict keys $registers]
}

# Offset of each macro clock pin ahead of its neighbour registers: the
# earliest register arrival less the latest pin arrival, at both corners.
proc clock_offsets {macros pin_names file} {
  sta::worst_slack_cmd max
  set channel [open $file w]
  puts $channel [format "%-36s %-6s %10s %10s %10s" macro corner pin_late reg_early offset]
  set worst {slow 1e9 fast 1e9}
  foreach macro $macros {
    set registers [neighbour_registers $macro]
    foreach corner {slow fast} {
      set pin_late 0.0
      foreach pin_name $pin_names {
        set arrival [clock_arrival [$macro getName]/$pin_name $corner max]
        if {$arrival ne ""} {
          set pin_late [expr {max($pin_late, $arrival)}]
        }
      }
      set reg_early 1e9
      foreach register $registers {
        set arrival [clock_arrival [$register getName]/CLK $corner min]
        if {$arrival ne ""} {
          set reg_early [expr {min($reg_early, $arrival)}]
        }
      }
      set offset [expr {$reg_early - $pin_late}]
      dict set worst $corner [expr {min([dict get $worst $corner], $offset)}]
      puts $channel [format "%-36s %-6s %10.3f %10.3f %10.3f" [$macro getName] $corner $pin_late $reg_early $offset]
    }
  }
  close $channel
  return $worst
}

# Mean clock arrival over the registers of one clock, in nanoseconds
proc mean_register_arrival {clock_port corner} {
  sta::worst_slack_cmd max
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set early [clock_arrival [$inst getName]/CLK $corner min]
    set late  [clock_arrival [$inst getName]/CLK $corner max]
    if {$early eq "" || $late eq ""} continue
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# Delays the whole register tree by buffers at its root, keeping the early
# branches where they are.
set pad_count 0

proc pad_register_tree {root keep count} {
  for {set step 0} {$step < $count} {incr step} {
    set index [incr ::pad_count]
    set loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ni $keep} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$root getName] -load_pins $loads \
      -buffer_name clock_pad_$index -net_name clock_pad_${index}_net
  }
}

# ----------------------------------------------------------------------------
# Level clock plan
# ----------------------------------------------------------------------------
source flow/$level/clock.tcl

# ----------------------------------------------------------------------------
# Timing repair with the built tree
# ----------------------------------------------------------------------------
# The SDC is read again so that port budgets count from the registers' mean
# clock arrival.
set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement

proc legalize {} {
  settle_cells
  if {[catch detailed_placement message]} {
    write_stage cts_failed
    error $message
  }
  estimate_parasitics -placement
}

legalize
repair_timing -setup -setup_margin $setup_repair_margin -repair_tns 100
mend_rebuffer_chains $setup_repair_margin
repair_timing -hold -hold_margin 0.05
legalize
check_placement -verbose
global_connect

write_stage cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $out/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $out/cts_hold.rpt
report_clock_skew > $out/cts_skew.rpt
set channel [open $out/cts_summary.txt w]
puts $channel [format "%-24s %10.3f" "setup worst slack ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $channel [format "%-24s %10.3f" "setup total ns" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $channel [format "%-24s %10.3f" "hold worst slack ns" [expr {[sta::worst_slack_cmd min] * 1e9}]]
dict for {corner offset} $final_offsets {
  puts $channel [format "%-24s %10.3f" "macro clock offset $corner" $offset]
}
close $channel
puts [exec cat $out/cts_summary.txt]
