# Floorplan: outline, keep-out, bank row, pins and taps
source flow/common.tcl

set_thread_count $thread_count
read_libraries SS
read_verilog [stage_dir synth]/synth.v
link_design $::env(DESIGN_TOP)
read_constraints constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# Area to place, with every flop already counted as its scan twin
set cell_area 0.0
set scan_growth 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
  }
}

# Outline fixed in the settings, on the row and site grid
set width [expr {$die_width - 2 * $core_margin}]
set height [expr {$die_height - 2 * $core_margin}]
set rows [expr {round($height / $row_height)}]
set sites [expr {round($width / $site_width)}]
if {abs($rows * $row_height - $height) > 1e-6 || abs($sites * $site_width - $width) > 1e-6} {
  error [format "core %.3f x %.3f um is off the row and site grid" $width $height]
}
puts [format "Floorplan: cells %.1f um2, scan growth %.1f um2, SRAMs %.1f um2" $cell_area $scan_growth $sram_area]
puts [format "Floorplan: die %.3f x %.3f um, core %.3f x %.3f um (%d rows, %d sites), starting utilization %.1f%%" \
  $die_width $die_height $width $height $rows $sites [expr {100.0 * ($cell_area + $scan_growth + $sram_area) / ($width * $height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]] \
  -site $place_site
source $platform_dir/openRoad/make_tracks.tcl

foreach {name value} [list cell_area $cell_area scan_growth $scan_growth sram_area $sram_area] {
  odb::dbDoubleProperty_create $block floorplan_$name $value
}

# Keep-out for the process and temperature monitor, a fifth of the die
# height on a side, at the die's northeast corner
set keepout_rows [expr {int(ceil($die_height * $keepout_fraction / $row_height - 1e-6))}]
set keepout_side [expr {round($keepout_rows * $row_height * $dbu)}]
set die_x [expr {round($die_width * $dbu)}]
set die_y [expr {round($die_height * $dbu)}]
set keepout_x [expr {$die_x - $keepout_side}]
set keepout_y [expr {$die_y - $keepout_side}]
puts [format "Floorplan: keep-out %.3f um square (%d rows) at (%.3f, %.3f)" \
  [expr {double($keepout_side) / $dbu}] $keepout_rows [expr {double($keepout_x) / $dbu}] [expr {double($keepout_y) / $dbu}]]

odb::dbBlockage_create $block $keepout_x $keepout_y $die_x $die_y
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] $keepout_x $keepout_y $die_x $die_y
}

# The row just below the keep-out goes too, because its top rail would
# reach into the keep-out.
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] < $keepout_y} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set row_sites [expr {($keepout_x - $row_x) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $row_sites [$site getWidth]
}

# Bank row on the south edge: facing pairs, read data up
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp $bank_pattern [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  error "expected banks 0 to 7, found [lsort -integer [dict keys $banks]]"
}

set sram [$db findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set pair_pitch [expr {2 * $sram_width + $bank_channel}]
set east_strip [expr {$width - $bank_west_strip - 4 * $pair_pitch}]
puts [format "Floorplan: bank row %.2f um, strips %.2f um west and %.2f um east" [expr {4 * $pair_pitch}] $bank_west_strip $east_strip]
if {$east_strip < $bank_east_min} {
  error [format "the bank row leaves %.2f um east, under %.1f um, so the outline does not hold it at this utilization" $east_strip $bank_east_min]
}
dict for {index inst} $banks {
  set x [expr {$core_margin + $bank_west_strip + ($index / 2) * $pair_pitch + ($index % 2) * ($sram_width + $bank_channel)}]
  set orient [expr {$index % 2 ? "MX" : "R180"}]
  place_macro -macro_name [$inst getName] -location [list $x $core_margin] -orientation $orient
  $inst setPlacementStatus FIRM
}
set bank_top [expr {$core_margin + double([$sram getHeight]) / $dbu}]

# Pins spread over one stretch of an edge, alternating layers, on track
proc place_pin_group {patterns edge layers low high} {
  global block tech dbu die_width die_height pin_length
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  set names [lsort -dictionary $names]
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set layer [$tech findLayer [lindex $layers [expr {$i % [llength $layers]}]]]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$edge eq "north" ? [$grid getGridX] : [$grid getGridY]}]
    set first [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $first}]
    set wanted [expr {round(($low + ($i + 0.5) * $step) * $dbu)}]
    set position [expr {double($first + round(double($wanted - $first) / $pitch) * $pitch) / $dbu}]
    set thickness [expr {double([$layer getWidth]) / $dbu}]
    switch $edge {
      west  { set location [list [expr {$pin_length / 2}] $position]; set size [list $pin_length $thickness] }
      east  { set location [list [expr {$die_width - $pin_length / 2}] $position]; set size [list $pin_length $thickness] }
      north { set location [list $position [expr {$die_height - $pin_length / 2}]]; set size [list $thickness $pin_length] }
    }
    place_pin -pin_name [lindex $names $i] -layer [$layer getName] -location $location -pin_size $size
  }
}

set keepout_low [expr {double($keepout_y) / $dbu}]
set keepout_west [expr {double($keepout_x) / $dbu}]
set middle [expr {$die_width / 2}]

# Echo beside the banks, delay beside the lanes, pixels east below the keep-out
place_pin_group echo_* west $pin_layers_side 1.0 [expr {$bank_top - 1.0}]
place_pin_group dly_* west $pin_layers_side [expr {$bank_top + 1.0}] [expr {$die_height - 1.0}]
place_pin_group pix_* east $pin_layers_side [expr {$bank_top + 1.0}] [expr {$keepout_low - 1.0}]

# Register file, clocks and test on the north edge
place_pin_group ahb_* north $pin_layers_north 2.0 [expr {$middle - 6.0}]
place_pin_group core_clk north $pin_layers_north [expr {$middle - 4.0}] [expr {$middle - 2.0}]
place_pin_group core_rst_n north $pin_layers_north [expr {$middle - 2.0}] $middle
place_pin_group hclk north $pin_layers_north $middle [expr {$middle + 2.0}]
place_pin_group hresetn north $pin_layers_north [expr {$middle + 2.0}] [expr {$middle + 4.0}]
place_pin_group {test_mode scan_*} north $pin_layers_north [expr {$middle + 6.0}] [expr {$keepout_west - 2.0}]

foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} { error "pin [$bterm getName] has no place" }
}

# Taps, with rows cut around the banks
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $bank_halo_x -halo_width_y $bank_halo_y

check_macros
save_stage floorplan
