# Deliberate fault for check-floorplan: bank 1 turned R180 like its even
# neighbour
source flow/common.tcl

set source [expr {[info exists ::env(CHECK_SOURCE)] ? $::env(CHECK_SOURCE) : "[stage_dir place]/place.odb"}]
set damaged [expr {[info exists ::env(CHECK_DAMAGED)] ? $::env(CHECK_DAMAGED) : "[stage_dir place]/damaged.odb"}]
read_libraries SS
read_db $source

# CHECK_FAULT=utilization instead plans a tenth more cell area than the
# floorplan stage did, which puts the starting utilization off its target
set fault [expr {[info exists ::env(CHECK_FAULT)] ? $::env(CHECK_FAULT) : "orientation"}]
set block [ord::get_db_block]
if {$fault eq "orientation"} {
  set bank [$block findInst u_bank_1.u_ram]
  $bank setPlacementStatus PLACED
  $bank setOrient R180
  $bank setPlacementStatus FIRM
  puts "Damaged: [$bank getName] turned [$bank getOrient], written to $damaged"
} elseif {$fault eq "utilization"} {
  set property [odb::dbDoubleProperty_find $block floorplan_cell_area]
  if {$property eq "NULL"} { error "$source has no floorplan_cell_area property" }
  $property setValue [expr {[$property getValue] * 1.1}]
  puts "Damaged: planned cell area raised to [$property getValue] um2, written to $damaged"
} else {
  error "unknown CHECK_FAULT $fault"
}
write_db $damaged
