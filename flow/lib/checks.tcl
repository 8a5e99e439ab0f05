# ============================================================================
# checks.tcl : constraint, macro and supply checks on a database
# ============================================================================
source flow/lib/open.tcl
read_db $::env(DB)

set block  [ord::get_db_block]
set mode   $::env(MODE)
set faults {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# read_mode stops on a name that matches nothing.
read_mode $mode

set report $out/check_setup_$mode.txt
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set channel [open $report]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
  lappend faults "check_setup in $mode mode:\n$text"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  if {$orient in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90]} {
    lappend faults "macro $name is turned, which its view does not allow"
  }
  foreach other $placed {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and $other_name overlap"
    }
  }
  lappend placed [list $name $box]
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr open_pins
      if {$open_pins <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open_pins > 10} {
  lappend faults "[expr {$open_pins - 10}] more supply pins are not on a supply net"
}

# Cells are not on their rows yet, so the grid is checked as at the floorplan.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $out/check_grid_$net.rpt} message]} {
    lappend faults "grid of $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $faults]} {
  foreach fault $faults {
    puts "FAULT: $fault"
  }
  utl::error FLW 130 "[llength $faults] flow checks failed on $::env(DB) in $mode mode"
}
puts "Flow checks passed on $::env(DB) in $mode mode"
