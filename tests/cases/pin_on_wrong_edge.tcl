# ============================================================================
# pin_on_wrong_edge.tcl : bank database with a write port moved east
# ============================================================================
# The floorplan check must refuse this database: wr_valid belongs on the west
# edge and is placed on the east one.
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
source flow/lib/kit.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef [sram_lef RM_IHPSG13_2P_512x32_c2_bm_bist]
read_db $build/erb_bank/place.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set pin_y [expr {[$die yMin] + [$die dy] / 4}]
place_pin -pin_name wr_valid -layer Metal3 \
  -location [list [expr {[$die xMax] / 1000.0}] [expr {$pin_y / 1000.0}]] \
  -pin_size {0.8 0.2} -force_to_die_boundary

file mkdir $build/h_cases
write_db $build/h_cases/pin_on_wrong_edge.odb
