# ============================================================================
# fix.tcl : post-route timing ECO on the routed database
# ============================================================================
source flow/lib/open.tcl
source flow/lib/markers.tcl

# A late-kit ECO takes the level's ECO settings over its flow settings
if {[info exists ::env(BANNED)]} {
  source flow/$level/eco.tcl
}

set setup_margin 0.30
set hold_margin  0.05

# Rebuffer chains whose cells stand this far apart on average (um) repeat a
# long wire and are kept. With every chain removed, an o21ai_1, which has no
# larger size, drove 350 um of wire alone on the top's worst path (run F6).
set repeater_spacing 50.0

# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------
# The parasitics go in ahead of the SDC, as sign-off reads them, because the
# port budgets take their reference register from the clock arrivals.
proc time_mode {tag mode} {
  set ::clock_tree_built 1
  foreach corner {slow fast} {
    read_spef -corner $corner $::out/${tag}_$corner.spef
  }
  read_mode $mode
}

# Worst slack of every check, setup with recovery and hold with removal
proc worst_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    dict set slacks $corner setup [sta::worst_slack -corner $corner -max]
    dict set slacks $corner hold  [sta::worst_slack -corner $corner -min]
  }
  return $slacks
}

# A database is measured in a session of its own for each mode, because a
# mode's SDC can only be added to in one session, and because extraction
# changes the wires.
proc measure {db tag mode} {
  set ::env(MEASURE_DB)   $db
  set ::env(MEASURE_TAG)  $tag
  set ::env(MEASURE_MODE) $mode
  set log $::out/fix_${tag}_$mode.log
  exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) -exit flow/lib/fix.tcl > $log 2>@1
  unset ::env(MEASURE_DB) ::env(MEASURE_TAG) ::env(MEASURE_MODE)
  return [logged_slacks $tag $mode]
}

proc logged_slacks {tag mode} {
  set log $::out/fix_${tag}_$mode.log
  set channel [open $log]
  set found [regexp -inline {slacks \{([^\n]*)\}} [read $channel]]
  close $channel
  if {![llength $found]} {
    utl::error FLW 130 "no slacks in $log"
  }
  return [lindex $found 1]
}

# Pins over their capacitance, slew or fanout limit at slow in a measuring session
proc logged_electrical {tag mode} {
  set log $::out/fix_${tag}_$mode.log
  set channel [open $log]
  set found [regexp -inline {electrical ([0-9]+)} [read $channel]]
  close $channel
  if {![llength $found]} {
    utl::error FLW 136 "no electrical count in $log"
  }
  return [lindex $found 1]
}

# Tag of the extraction after each round of the repair
proc round_tag {round} {
  return [expr {$round == 1 ? "after" : "after$round"}]
}

# Master, place and connections of every instance, to find what the ECO
# changed
proc instance_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

# repair_timing builds the new trees of a routed design from global routes,
# which its routed nets lack (RSZ-0074). The resizer is therefore called
# with placement estimates for the nets that it changes, and every other
# net keeps its extracted parasitics.
proc repair_on_extraction {side} {
  est::set_parasitics_src placement
  set setup [sta::time_ui_sta $::setup_margin]
  set hold  [sta::time_ui_sta $::hold_margin]
  if {$side eq "setup"} {
    rsz::repair_setup $setup 1.0 10000 -1 1 0 0 "" "" 0 0 0 0 0 0 0 0
    # The repair strings new rebuffer chains too (run F3), so they are taken
    # out again and setup is repaired by sizing, pin swaps and cloning.
    if {[info exists ::remove_rebuffer_chains] && $::remove_rebuffer_chains} {
      set chained [rebuffer_chains $::repeater_spacing]
      puts "rebuffer cells in new chains: [llength $chained]"
      if {[llength $chained]} {
        remove_buffers {*}$chained
        rsz::repair_setup $setup 1.0 10000 -1 1 0 0 "" "" 0 0 0 1 0 0 0 0
      }
    }
  } else {
    rsz::repair_hold $setup $hold 0 0.2 10000 -1 0 0
  }
}

# ----------------------------------------------------------------------------
# Measuring session
# ----------------------------------------------------------------------------
if {[info exists ::env(MEASURE_DB)]} {
  read_db $::env(MEASURE_DB)
  set_routing_rc
  extract_corners $::env(MEASURE_TAG)
  time_mode $::env(MEASURE_TAG) $::env(MEASURE_MODE)
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $out/fix_$::env(MEASURE_TAG)_$::env(MEASURE_MODE)_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $out/fix_$::env(MEASURE_TAG)_$::env(MEASURE_MODE)_hold.rpt
  set channel [open $out/fix_$::env(MEASURE_TAG)_$::env(MEASURE_MODE)_ports.txt w]
  foreach port [all_outputs] {
    set path [find_timing_paths -path_delay min -to $port]
    if {$path ne ""} {
      puts $channel "[get_full_name $port] [get_property $path slack]"
    }
  }
  foreach port [all_inputs -no_clocks] {
    set path [find_timing_paths -path_delay min -from $port]
    if {$path ne ""} {
      puts $channel "[get_full_name $port] [get_property $path slack]"
    }
  }
  close $channel
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_slew -max_fanout -violators -corner slow -digits 3
  set text [sta::redirect_string_end]
  puts "electrical [regexp -all {VIOLATED} $text]"
  puts "slacks {[worst_slacks]}"
  exit
}

# ----------------------------------------------------------------------------
# Timing before the ECO
# ----------------------------------------------------------------------------
# The resizer sees the wires of its own changes only through placement
# estimates, and these were off by up to 0.17 ns of hold at a port. A level
# that sets fix_rounds above one repairs again on the extraction of the last
# round while a slack is missed. Round 1 starts from the routed database,
# and each later round from the last round's result.
set round [expr {[info exists ::env(FIX_ROUND)] ? $::env(FIX_ROUND) : 1}]
set before_tag [expr {$round == 1 ? "before" : [round_tag [expr {$round - 1}]]}]
set after_tag  [round_tag $round]
set input      [expr {$round == 1 ? "route" : "fix"}]

set start [clock seconds]
set before {}
foreach mode {func shift} {
  if {$round == 1} {
    dict set before $mode [measure $out/route.odb before $mode]
  } else {
    dict set before $mode [logged_slacks $before_tag $mode]
  }
}

read_db $out/$input.odb
set_routing_rc
set_dont_use $dont_use
set block [ord::get_db_block]

# Extraction rewrites the wires that it reads, which the detailed router
# then refuses (DRT-1010), so the repair takes the parasitics that the
# measuring session extracted.
time_mode $before_tag func

# ----------------------------------------------------------------------------
# Clock nets that the ECO's routing lengthened
# ----------------------------------------------------------------------------
# The ECO's incremental global route moves some untouched nets out of the
# way, and run E9 brought back the leaf clock net of three free-list
# registers at 254 fF against 83 fF, with 270 ps of clock slew at typical.
# A level that sets clock_net_growth routes again every leaf clock net
# whose extracted load grew by that factor and by clock_net_floor (pF) over
# the start database.
proc spef_caps {file} {
  set names {}
  set caps {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*D_NET \*(\d+) (\S+)} $line -> id cap]} {
      dict set caps [dict get $names $id] $cap
    } elseif {[regexp {^\*(\d+) (\S+)$} $line -> id name]} {
      dict set names $id [string map {\\ {}} $name]
    }
  }
  close $channel
  return $caps
}

set lengthened {}
if {[info exists clock_net_growth]} {
  set start_caps [spef_caps [file join [file dirname $::env(START)] final_slow.spef]]
  set caps [spef_caps $out/${before_tag}_slow.spef]
  set names {}
  foreach net [get_nets -of_objects [all_registers -clock_pins]] {
    lappend names [get_full_name $net]
  }
  foreach name [lsort -unique $names] {
    if {![dict exists $start_caps $name] || ![dict exists $caps $name]} continue
    set old [dict get $start_caps $name]
    set new [dict get $caps $name]
    if {$new > $clock_net_growth * $old && $new - $old > $clock_net_floor} {
      puts [format "clock net %s: %.1f fF against %.1f fF at the start" $name [expr {$new * 1e3}] [expr {$old * 1e3}]]
      dict set lengthened $name [expr {$new - $old}]
    }
  }
  puts "lengthened clock nets: [dict size $lengthened]"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
remove_fillers
set states_before [instance_states]

# A level that sets full_reroute has no incremental global route: its
# router stops there (GRT-0703 in the repair, GRT-0228 at the grt stage).
# Its touched nets get new guides from a full global route instead, and
# the detailed router keeps the wires of every other net.
set incremental [expr {!([info exists full_reroute] && $full_reroute)}]
if {$incremental} {
  global_route -start_incremental
}

# Capacitance and slew first: detailed wires can load a driver past the
# Liberty limit that the estimates at placement kept clear. The resizer
# sees those wires only through its placement estimates, so a level that
# sets electrical_buffer first puts that buffer beside every driver whose
# extracted load or slew lies within electrical_margin of its limit, and
# the buffer takes the whole routed wire.
proc overloaded_nets {margin} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_slew -max_count 300 -corner slow -digits 3
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit value slack]} continue
    if {$slack > $margin * $limit} continue
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin eq ""} continue
    set net [get_full_name [get_nets -of_objects $sta_pin]]
    if {[regexp {clk|clock} $net]} continue
    dict set nets $net $line
  }
  return $nets
}

if {[info exists electrical_buffer]} {
  set overloaded [overloaded_nets $electrical_margin]
  # insert_buffer crashes on an unnamed buffer (makeNewInstName), and the
  # routed wire of the net is rebuilt anyway.
  set count 0
  dict for {net line} $overloaded {
    puts "buffered on its extracted load: $line"
    set db_net [sta::sta_to_db_net [get_nets $net]]
    if {[$db_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$db_net getWire]
    }
    incr count
    insert_buffer -net $net -buffer_cell $electrical_buffer -buffer_name load_buffer_$count -net_name load_net_$count
  }
  puts "drivers buffered on their extracted load: [dict size $overloaded]"
}

# A lengthened clock net that routing again brought back on the same detour
# (run E9) gets a clock buffer at the centre of its registers, where the
# growth passes clock_net_buffer_floor (pF). Its registers then see the
# buffer's edge in place of the long wire's.
set clock_buffered 0
dict for {name growth} $lengthened {
  if {![info exists clock_net_buffer] || $growth <= $clock_net_buffer_floor} continue
  set name [string map {[ \\[ ] \\]} $name]
  set db_net [$block findNet $name]
  set x 0.0
  set y 0.0
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
    lappend loads $iterm
  }
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {$x / [llength $loads] / $dbu}]
  set y [expr {$y / [llength $loads] / $dbu}]
  if {[$db_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$db_net getWire]
  }
  incr clock_buffered
  puts [format "clock buffer at %.1f %.1f um on %s, %d registers" $x $y $name [llength $loads]]
  insert_buffer -net [get_nets $name] -buffer_cell $clock_net_buffer -location [list $x $y] \
    -buffer_name clock_load_buffer_$clock_buffered -net_name clock_load_net_$clock_buffered
  dict unset lengthened [string map {\\[ [ \\] ]} $name]
}

# Rebuffer chains of the earlier repairs
if {[info exists remove_rebuffer_chains] && $remove_rebuffer_chains} {
  set chained [rebuffer_chains $repeater_spacing]
  puts "rebuffer cells in chains: [llength $chained]"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
}

est::set_parasitics_src placement
repair_design -cap_margin 10 -slew_margin 10

# A later round repairs setup only where the last extraction missed it, or
# where its own electrical repairs cost it, because each setup repair
# reroutes hundreds of nets on estimates (round 2 of run F7 fell from -0.045
# to -0.914 ns). Without the second condition, round 2 of run E2 buffered a
# fanout of 13 on a receive port's header flag and went from +0.219 to
# -0.233 ns unrepaired.
set setup_after_design [sta::worst_slack -max]
puts "setup after the electrical repair: [format %.3f $setup_after_design] ns"
if {$round == 1 || [dict get $before func slow setup] < 0.0 || $setup_after_design < 0.0} {
  repair_on_extraction setup
}
repair_on_extraction hold

# The resizer leaves a hold miss at a port behind its port buffer alone. A
# level that sets port_hold_buffer puts that buffer at each such output,
# as many as the last extraction's slack asks for at port_hold_step each.
# Input ports get the same where a level lists them in
# port_input_hold_margin, as pairs of a port pattern and its margin, the
# first match binding.
proc input_hold_margin {port} {
  if {![info exists ::port_input_hold_margin]} {
    return ""
  }
  foreach {pattern margin} $::port_input_hold_margin {
    if {[string match $pattern $port]} {
      return $margin
    }
  }
  return ""
}

# An input whose setup paths have no room for the buffers gets them in front
# of each endpoint that misses the margin instead, so that its setup paths
# to other endpoints keep their time. Run F15 put four buffers on eg_tready
# for eg_tvalid_reg and missed setup at the egress output gate by 0.086 ns.
# The endpoints are found in the functional mode, and a buffer is taken as
# 0.15 ns at slow.
set buffer_delay 0.15
if {[info exists port_hold_buffer]} {
  set needs {}
  foreach mode {func shift} {
    set channel [open $out/fix_${before_tag}_${mode}_ports.txt]
    foreach {port slack} [read $channel] {
      set input [expr {[get_property [get_ports $port] direction] eq "input"}]
      set margin [expr {$input ? [input_hold_margin $port] : $hold_margin}]
      if {$margin eq "" || $slack >= $margin} continue
      set count [expr {int(ceil(($margin - $slack) / $port_hold_step))}]
      if {![dict exists $needs $port] || [dict get $needs $port] < $count} {
        dict set needs $port $count
      }
    }
    close $channel
  }
  # Every choice is made before the first buffer goes in, because a timing
  # query between the insertions crashed the session.
  set port_buffers {}
  set endpoint_buffers {}
  dict for {port count} $needs {
    set setup [get_property [get_ports $port] slack_max]
    if {[get_property [get_ports $port] direction] eq "output" || $setup - $setup_margin >= $count * $buffer_delay} {
      dict set port_buffers $port $count
      continue
    }
    set margin [input_hold_margin $port]
    puts "port $port: setup slack [format %.3f $setup] ns leaves no room at the port"
    # A pin's slack query discards the path ends found before it, so the
    # ends are read out first.
    set ends {}
    foreach path [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 100 \
                    -endpoint_path_count 1 -slack_max $margin] {
      lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    foreach {name slack} $ends {
      if {[get_ports -quiet $name] ne ""} continue
      set wanted [expr {int(ceil(($margin - $slack) / $port_hold_step))}]
      set room [expr {int(floor(([get_property [get_pins $name] slack_max] - $setup_margin) / $buffer_delay))}]
      set count [expr {max(0, min($wanted, $room))}]
      puts "endpoint $name: $wanted hold buffers wanted, $count placed"
      if {$count && (![dict exists $endpoint_buffers $name] || [dict get $endpoint_buffers $name] < $count)} {
        dict set endpoint_buffers $name $count
      }
    }
  }

  set added 0
  dict for {port count} $port_buffers {
    puts "port $port: $count hold buffers"
    for {set i 0} {$i < $count} {incr i} {
      incr added
      insert_buffer -net [get_nets $port] -buffer_cell $port_hold_buffer \
        -buffer_name port_hold_$added -net_name port_hold_net_$added
    }
  }
  set endpoint_added 0
  dict for {name count} $endpoint_buffers {
    for {set i 0} {$i < $count} {incr i} {
      incr endpoint_added
      set net [get_full_name [get_nets -of_objects [get_pins $name]]]
      insert_buffer -net $net -load_pins [list $name] -buffer_cell $port_hold_buffer \
        -buffer_name input_hold_$endpoint_added -net_name input_hold_net_$endpoint_added
    }
  }
  puts "port hold buffers: $added, endpoint hold buffers: $endpoint_added"
}

# Shift mode adds the removal checks of the reset synchronizers from the
# pins. Every other constraint of the shift SDC replaces a functional one,
# so only the functional exceptions are taken away first: those from the
# reset ports, into the banks' resets and between the clocks.
set reset_ports [get_ports -quiet {rst_n presetn}]
unset_path_exceptions -from $reset_ports
set bank_resets [get_pins -quiet u_bank*/rst_n]
if {[llength $bank_resets]} {
  unset_path_exceptions -to $bank_resets
}
foreach from [all_clocks] {
  foreach to [all_clocks] {
    if {$from ne $to} {
      unset_path_exceptions -from $from -to $to
    }
  }
}
read_mode shift
repair_on_extraction hold

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Cells that the repair left alone are locked, so that only new and resized
# cells move.
settle_cells
set states_after [instance_states]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $states_before $name] && [dict get $states_before $name] eq [dict get $states_after $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------
set states_after [instance_states]
set touched {}
set changed 0
foreach name [lsort -unique [concat [dict keys $states_before] [dict keys $states_after]]] {
  set old [expr {[dict exists $states_before $name] ? [dict get $states_before $name] : {}}]
  set new [expr {[dict exists $states_after $name] ? [dict get $states_after $name] : {}}]
  if {$old eq $new} continue
  incr changed
  foreach {pin net} [concat [lindex $old 3] [lindex $new 3]] {
    dict set touched $net 1
  }
}
set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rewired
}
foreach name [dict keys $lengthened] {
  set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rewired
}
puts "changed instances: $changed, nets routed again: $rewired"

if {$incremental} {
  global_route -end_incremental -congestion_report_file $out/fix_congestion.rpt
} else {
  set_routing_adjustments
  global_route -congestion_iterations 100 -congestion_report_file $out/fix_congestion.rpt
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -output_drc $out/fix_drc.rpt -save_guide_updates -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set rounds 0
while {$rounds < 5 && [check_antennas]} {
  repair_antennas
  detailed_route -output_drc $out/fix_drc.rpt -save_guide_updates -verbose 1
  incr rounds
}

# ----------------------------------------------------------------------------
# Router markers left after the antenna rounds
# ----------------------------------------------------------------------------
set cleanups [clear_router_markers $out/fix_drc.rpt]
set antenna_nets [check_antennas -report_file $out/fix_antenna.rpt]

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $out/fix.odb

# ----------------------------------------------------------------------------
# Timing after the ECO
# ----------------------------------------------------------------------------
set after {}
foreach mode {func shift} {
  dict set after $mode [measure $out/fix.odb $after_tag $mode]
}
set violations [router_markers $out/fix_drc.rpt]
set over 0
foreach mode {func shift} {
  set over [expr {max($over, [logged_electrical $after_tag $mode])}]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set channel [open $out/fix_summary.txt w]
puts $channel [format "%-6s %-6s %-6s %10s %10s" mode corner check before after]
set worst 1e9
foreach mode {func shift} {
  foreach corner {slow fast} {
    foreach check {setup hold} {
      set old [dict get $before $mode $corner $check]
      set new [dict get $after $mode $corner $check]
      set worst [expr {min($worst, $new)}]
      puts $channel [format "%-6s %-6s %-6s %10.3f %10.3f" $mode $corner $check $old $new]
    }
  }
}
puts $channel ""
puts $channel [format "%-26s %8d" "changed instances" $changed]
puts $channel [format "%-26s %8d" "nets routed again" $rewired]
puts $channel [format "%-26s %8d" "antenna rounds" $rounds]
puts $channel [format "%-26s %8d" "antenna nets" $antenna_nets]
puts $channel [format "%-26s %8d" "router marker clean-ups" $cleanups]
puts $channel [format "%-26s %8d" "router violations" $violations]
puts $channel [format "%-26s %8d" "pins over cap, slew, fanout" $over]
puts $channel [format "%-26s %8d" "run time s" [expr {[clock seconds] - $start}]]
close $channel
file copy -force $out/fix_summary.txt $out/fix_summary_round$round.txt
puts [exec cat $out/fix_summary.txt]

# A later round is dropped when it leaves more router and antenna faults
# than the round before, or as many and a larger summed miss, the negative
# worst slacks of the eight mode, corner and check groups added up. Each
# group is a miss of its own, so a round that loses a picosecond in one
# group for a gain in another is kept: round 2 of run F10 took func setup
# from -0.134 to +0.232 ns and shift setup from -0.261 to -0.262 ns, and the
# worst slack alone dropped it.
proc summed_miss {slacks} {
  set miss 0.0
  foreach mode {func shift} {
    foreach corner {slow fast} {
      foreach check {setup hold} {
        set miss [expr {$miss + min(0.0, [dict get $slacks $mode $corner $check])}]
      }
    }
  }
  return $miss
}

proc summary_faults {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set faults 0
  foreach label {{antenna nets} {router violations}} {
    if {![regexp -line "^$label +(\\d+)\$" $text match count]} {
      utl::error FLW 137 "no $label count in $file"
    }
    incr faults $count
  }
  return $faults
}

set miss_before [summed_miss $before]
set miss_after  [summed_miss $after]
set faults_after [expr {$antenna_nets + $violations}]
puts [format "summed miss %.3f ns before the round, %.3f ns after it" $miss_before $miss_after]
if {$round > 1} {
  set last [expr {$round - 1}]
  set faults_before [summary_faults $out/fix_summary_round$last.txt]
  if {$faults_after > $faults_before || ($faults_after == $faults_before && $miss_after < $miss_before)} {
    file rename -force $out/fix.odb $out/fix_dropped_round$round.odb
    file copy -force $out/fix_round$last.odb $out/fix.odb
    file copy -force $out/fix_summary_round$last.txt $out/fix_summary.txt
    utl::warn FLW 135 "round $round left a summed miss of [format %.3f $miss_after] ns against [format %.3f $miss_before] ns before it, and $faults_after router and antenna faults against $faults_before; round $last stands"
    exit
  }
}
file copy -force $out/fix.odb $out/fix_round$round.odb

# A router or antenna fault that the clean-up left is kept in the summary
# and goes on to GDS, as a slack miss does, where the sign-off routing,
# antenna, DRC and LVS checks fail on it. The level then still gets its
# sign-off and its figures. A level that takes more rounds routes again in
# the next one.
if {$faults_after > 0} {
  utl::warn FLW 131 "round $round of the repair left $violations router markers and $antenna_nets antenna nets (see $out/fix_summary.txt)"
}
if {$worst < 0.0 || $over > 0} {
  utl::warn FLW 132 "round $round of the repair left a slack of [format %.3f $worst] ns and $over pins over their capacitance, slew or fanout limit (see $out/fix_summary.txt)"
}
if {$worst < 0.0 || $over > 0 || $faults_after > 0} {
  set rounds_wanted [expr {[info exists fix_rounds] ? $fix_rounds : 1}]
  if {$round < $rounds_wanted} {
    set ::env(FIX_ROUND) [expr {$round + 1}]
    set log $out/fix_round$::env(FIX_ROUND).log
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads $::env(THREADS) -exit flow/lib/fix.tcl > $log 2>@1}]} {
      utl::error FLW 134 "round $::env(FIX_ROUND) of the repair failed (see $log)"
    }
  }
}
