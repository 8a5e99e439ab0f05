# ============================================================================
# views.tcl : abstract and timing view of a hardened level
# ============================================================================
# One corner is loaded in each session, since a session with several gives
# every view the slow corner's clock-to-output.
set level  $::env(LEVEL)
set out    $::env(OUT)
set corner $::env(CORNER)
source flow/lib/kit.tcl
source flow/$level/setup.tcl
source flow/$level/fill.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
read_lef $cell_lef
foreach master $macros {
  read_lef [sram_lef $master]
}
foreach {master view} $hard_blocks {
  read_lef [dict get $view lef]
}
read_liberty $cell_lib($corner)
foreach master $macros {
  read_liberty [sram_lib $master $corner]
}
foreach {master view} $hard_blocks {
  read_liberty [dict get $view $corner]
}
read_db $out/$::env(STAGE).odb

# The functional SDC leaves the clock port's driving cell out for views.
set ::block_views 1
if {$::env(STAGE) ni {floorplan place}} {
  # After the tree the clock is propagated, so that every arc of the model
  # carries the block's own insertion delay.
  set ::clock_tree_built 1
}
read_sdc $sdc(func)
source $platform_dir/setRC.tcl
if {$::env(STAGE) eq "final"} {
  # The slow and fast views take their own corner's extraction, the typical
  # view the nominal one. From the nominal one, the fast view gave a
  # clock-to-output 0.07 ns longer than the fast extraction, and the top read
  # 0.05 ns of hold at a bank output that flat timing missed by 0.004 ns
  # (run F12).
  if {$corner eq "typ"} {
    read_spef $out/final.spef
  } else {
    read_spef $out/final_$corner.spef
  }
} else {
  estimate_parasitics -placement
}

# Bus bits are written with escaped brackets, which the top would read as
# other pin names than its netlist's, so the escapes are dropped.
proc unescape {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts -nonewline $channel [string map {"\\\[" "\[" "\\\]" "\]"} $text]
  close $channel
}

# The model lists every bus bit as a pin of its own, and a netlist that
# connects whole buses links to such a cell only through bus groups, so the
# bits are gathered into one bus group for each port.
proc bus_ports {file} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set head {}
  set cell_lines {}
  set scalars {}
  set buses {}
  set block {}
  set name ""
  foreach line $lines {
    if {$name ne ""} {
      lappend block $line
      if {$line eq "    \}"} {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
          dict set buses $base $bit $block
        } else {
          lappend scalars {*}$block
        }
        set name ""
      }
    } elseif {[regexp {^    pin\("([^"]+)"\) \{$} $line -> name]} {
      set block [list $line]
    } elseif {![llength $cell_lines] && ![regexp {^  cell } $line]} {
      lappend head $line
    } else {
      lappend cell_lines $line
    }
  }
  set cell_end [lsearch -exact $cell_lines "  \}"]
  set types {}
  set groups {}
  dict for {base bits} $buses {
    set width [dict size $bits]
    lappend types "  type (bus_$base) \{" "    base_type : array;" "    data_type : bit;" \
      "    bit_width : $width;" "    bit_from : [expr {$width - 1}];" "    bit_to : 0;" "    downto : true;" "  \}"
    set first [lindex [dict get $bits 0] 1]
    lappend groups "    bus(\"$base\") \{" "      bus_type : \"bus_$base\";" $first
    foreach bit [lsort -integer [dict keys $bits]] {
      foreach line [dict get $bits $bit] {
        lappend groups "  $line"
      }
    }
    lappend groups "    \}"
  }
  set text [concat $head $types [lrange $cell_lines 0 [expr {$cell_end - 1}]] $scalars $groups \
    [lrange $cell_lines $cell_end end]]
  set channel [open $file w]
  puts -nonewline $channel [join $text "\n"]
  close $channel
}

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
unescape $out/${design}_$corner.lib
bus_ports $out/${design}_$corner.lib

# The abstract blocks every layer that the level uses, over the whole outline,
# so that the top routes around it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  unescape $out/$design.lef

  # The supply straps above the routing layers are the level's only shapes
  # on their layer, and the abstract gives them as pins. Their layer is left
  # out of the obstruction, so that the top can route across the block
  # between the straps. The level's fill lanes on that layer
  # (flow/$level/fill.tcl) are obstructed instead.
  set tech [ord::get_db_tech]
  if {[[$tech findLayer $supply_pins] getRoutingLevel] > [[$tech findLayer $max_routing_layer] getRoutingLevel]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set lanes {}
    if {[info exists fill_lane_layer] && $fill_lane_layer eq $supply_pins} {
      set layer [$tech findLayer $fill_lane_layer]
      set edges {}
      foreach swire [[$block findNet $fill_lane_net] getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
            lappend edges [$wire xMax]
          }
        }
      }
      foreach edge [lsort -integer -unique $edges] {
        lappend lanes [format "RECT %.3f %.3f %.3f %.3f ;" \
          [expr {($edge - [$die xMin]) / double($dbu)}] 0.0 \
          [expr {($edge - [$die xMin]) / double($dbu) + $fill_lane_width}] \
          [expr {([$die yMax] - [$die yMin]) / double($dbu)}]]
      }
    }

    set channel [open $out/$design.lef]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    set in_obs 0
    set dropping 0
    foreach line $lines {
      if {[regexp {^(\s*)OBS\s*$} $line match indent]} {
        set in_obs 1
      } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        if {[llength $lanes]} {
          lappend kept "$indent  LAYER $supply_pins ;"
          foreach rect $lanes {
            lappend kept "$indent    $rect"
          }
        }
        set in_obs 0
        set dropping 0
      } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line match layer]} {
        set dropping [expr {$layer eq $supply_pins}]
      }
      if {!$dropping || !$in_obs} {
        lappend kept $line
      }
    }
    set channel [open $out/$design.lef w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
  }

  # The level above sees this block's antennas only through the abstract.
  # Each input gets the gate area of the cell pins on its net, and each output
  # the diffusion area of its drivers. A cell pin with several entries counts
  # with its largest, as OpenROAD's antenna checker reads it.

  # Antenna figures of the cell pins
  set lef_files [list $cell_lef]
  foreach master $macros {
    lappend lef_files [sram_lef $master]
  }
  foreach {master view} $hard_blocks {
    lappend lef_files [dict get $view lef]
  }
  set pin_areas {}
  foreach file $lef_files {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set macro ""
    set pin ""
    foreach line $lines {
      if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
      } elseif {[regexp {^\s+(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+(\S+)} $line -> keyword value]} {
        if {$pin eq "" || ![string is double -strict $value]} {
          utl::error FLW 151 "$file: antenna figure outside a pin or not a number: $line"
        }
        if {![dict exists $pin_areas $macro $pin $keyword] || $value > [dict get $pin_areas $macro $pin $keyword]} {
          dict set pin_areas $macro $pin $keyword $value
        }
      }
    }
  }

  # Antenna figures of the ports
  # An input's edge diode is left out, because it may join the net only on a
  # metal above the one that the level above judges.
  set block [ord::get_db_block]
  set port_areas {}
  set report {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set keyword ANTENNAGATEAREA
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      set keyword ANTENNADIFFAREA
    } else {
      continue
    }
    set area 0.0
    set counted {}
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set mterm [$iterm getMTerm]
        set facing [expr {$keyword eq "ANTENNAGATEAREA" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$facing || [$master getType] eq "CORE_ANTENNACELL"} continue
        if {![dict exists $pin_areas [$master getName] [$mterm getName] $keyword]} {
          utl::error FLW 152 "[$master getName]/[$mterm getName] on port [$bterm getName] has no $keyword in the LEFs"
        }
        set area [expr {$area + [dict get $pin_areas [$master getName] [$mterm getName] $keyword]}]
        lappend counted "[[$iterm getInst] getName]/[$mterm getName]"
      }
    }
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    dict set port_areas [$bterm getName] [list $keyword $area [$layer getName]]
    lappend report [format "%-24s %-6s %-7s %-15s %9.5f  %s" [$bterm getName] [$bterm getIoType] \
      [$layer getName] $keyword $area [join $counted " "]]
  }

  # Figures into the abstract, ahead of each pin's first PORT
  set channel [open $out/$design.lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set pin ""
  set written 0
  foreach line $lines {
    if {[regexp {^\s+PIN\s+(\S+)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s+PORT\s*$} $line] && [dict exists $port_areas $pin]} {
      lassign [dict get $port_areas $pin] keyword area layer
      if {$keyword eq "ANTENNAGATEAREA"} {
        lappend kept "    ANTENNAMODEL OXIDE1 ;"
        lappend kept [format "      ANTENNAGATEAREA %.7g LAYER %s ;" $area $layer]
      } else {
        lappend kept [format "    ANTENNADIFFAREA %.7g LAYER %s ;" $area $layer]
      }
      set pin ""
      incr written
    }
    lappend kept $line
  }
  if {$written != [dict size $port_areas]} {
    utl::error FLW 153 "antenna figures of [dict size $port_areas] pins found, $written written into $out/$design.lef"
  }
  set channel [open $out/$design.lef w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel

  # Report
  set channel [open $out/abstract_antenna.rpt w]
  puts $channel [format "%-24s %-6s %-7s %-15s %9s  %s" pin dir layer figure um2 "cell pins"]
  puts $channel [join $report "\n"]
  close $channel
  puts "antenna figures: $written of [llength $report] signal pins"
}
