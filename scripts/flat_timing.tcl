# ============================================================================
# flat_timing.tcl : top and bank netlists timed as one design
# ============================================================================
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Each session times one corner in one mode. NO_SPEF=1 and IDEAL_CLOCKS=1 are
# for development on placed netlists only, and the results say so.
set build        [setting BUILD build]
set corner       [setting CORNER slow]
set mode         [setting MODE func]
set no_spef      [setting NO_SPEF 0]
set ideal_clocks [setting IDEAL_CLOCKS 0]
set out          [setting OUT $build/erb/flat_timing]
set top_netlist  [setting TOP_NETLIST $build/erb/final.v]
set bank_netlist [setting BANK_NETLIST $build/erb_bank/final.v]
set sdc_file     constraints/erb_$mode.sdc
set banks        {u_bank0 u_bank1 u_bank2 u_bank3}
set label        "flat timing $mode $corner"

if {$corner ni {slow fast} || $mode ni {func shift}} {
  puts "FAIL $label: CORNER must be slow or fast and MODE func or shift"
  exit 1
}

# The final stage of each level writes one SPEF for each corner.
foreach level {erb erb_bank} {
  set spef($level) $build/$level/final_$corner.spef
}
set top_spef  [setting TOP_SPEF $spef(erb)]
set bank_spef [setting BANK_SPEF $spef(erb_bank)]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set inputs [list $top_netlist $bank_netlist $sdc_file]
if {!$no_spef} {
  lappend inputs $top_spef $bank_spef
}
set missing {}
foreach path $inputs {
  if {![file isfile $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  puts "FAIL $label: missing [join $missing {, }]"
  exit 1
}
if {!$no_spef} {
  puts "$label: parasitics from $top_spef and $bank_spef"
}
file mkdir $out

source flow/lib/kit.tcl
read_liberty $cell_lib($corner)
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty [sram_lib $master $corner]
}

# ----------------------------------------------------------------------------
# Bank netlist and parasitics
# ----------------------------------------------------------------------------
# The bank's netlist splits its buses into single bits (\wr_addr[3]), and so
# does its SPEF, while the top connects whole buses. Copies of both are read
# with the buses rebuilt, so that the levels meet on the same pins.
set text [read_text $bank_netlist]
if {![regexp -indices {module\s+erb_bank\s*\([^;]*\);} $text header]} {
  puts "FAIL $label: no module erb_bank in $bank_netlist"
  exit 1
}
set bits [regexp -all -inline -line {^[ \t]*(input|output)[ \t]+\\(\w+)\[(\d+)\][ \t]*;[ \t]*$} $text]
if {[llength $bits]} {
  set directions {}
  set buses {}
  foreach {line direction name index} $bits {
    dict set directions $name $direction
    dict lappend buses $name $index
  }
  set ports [regexp -all -inline -line {^[ \t]*(?:input|output)[ \t]+(\w+)[ \t]*;[ \t]*$} $text]
  set ports [concat [lmap {line name} $ports {set name}] [dict keys $buses]]
  set declarations {}
  dict for {name indices} $buses {
    set indices [lsort -integer $indices]
    append declarations " [dict get $directions $name] \[[lindex $indices end]:[lindex $indices 0]\] $name;\n"
  }
  set names [join [dict keys $buses] |]

  set text [string replace $text {*}$header "module erb_bank ([join $ports {, }]);\n$declarations"]
  regsub -all -line {^[ \t]*(input|output)[ \t]+\\\w+\[\d+\][ \t]*;[ \t]*$} $text {} text
  regsub -all "\\\\($names)\\\[(\\d+)\\\] " $text {\1[\2] } text
  set bank_netlist $out/erb_bank.v
  write_text $bank_netlist $text

  if {!$no_spef} {
    set text [read_text $bank_spef]
    regsub -all -line "(^|\\s)($names)\\\\\\\[(\\d+)\\\\\\\](?=\\s|:|$)" $text {\1\2[\3]} text
    set bank_spef $out/erb_bank_$corner.spef
    write_text $bank_spef $text
  }
}
unset text
read_verilog $bank_netlist

# ----------------------------------------------------------------------------
# Link
# ----------------------------------------------------------------------------
read_verilog $top_netlist
link_design erb
foreach bank $banks {
  set cell [get_cells -quiet $bank]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    puts "FAIL $label: $bank is not linked to the bank netlist"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$no_spef} {
  puts "NOTE $label: development run without parasitics, not a sign-off figure"
} else {
  read_spef $top_spef
  foreach bank $banks {
    read_spef -path $bank $bank_spef
  }

  # Every driver with a load must have parasitics, on the bank edges too.
  set listing $out/unannotated_${mode}_$corner.txt
  report_parasitic_annotation -report_unannotated > $listing
  set bare 0
  foreach line [split [read_text $listing] \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                           || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      incr bare
    }
  }
  if {$bare} {
    puts "FAIL $label: $bare drivers with loads have no parasitics, listed in $listing"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
if {$ideal_clocks} {
  puts "NOTE $label: development run with ideal clocks, not a sign-off figure"
}
# The top's exceptions to u_bank*/rst_n are dropped with a warning, because
# those pins are hierarchical here. The reset into each bank is then timed to
# the bank's synchronizer as an ordinary recovery and removal path.
set ::clock_tree_built [expr {!$ideal_clocks}]
read_sdc $sdc_file

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report $out/${mode}_$corner.rpt
set setup [worst_slack -max]
set hold  [worst_slack -min]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_tns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts "$label: worst setup [format %.3f $setup] ns, worst hold [format %.3f $hold] ns"
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
puts "paths in $report"

# A slack of 1e30 means that no path was timed.
if {abs($setup) > 1e20 || abs($hold) > 1e20} {
  puts "FAIL $label: no timed path"
  exit 1
}
if {$setup < 0 || $hold < 0} {
  puts "FAIL $label"
  exit 1
}
if {$no_spef || $ideal_clocks} {
  puts "PASS $label, development run only"
} else {
  puts "PASS $label"
}
