# Lane and crossbar regions for global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Units by top-level instance
# Every unit seeds the trace, so that logic feeding another unit's registers
# is not pulled into a lane. Only the lanes and the crossbar get a group.
set unit_of [dict create]
set queue {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  # Synthesis keeps the escape in front of each bracket of a lane's name.
  if {[regexp {^lanes\\\[([0-9]+)\\\]\.} $name -> lane]} {
    set unit "lane $lane"
  } elseif {[regexp {^(u_[a-z_]+)\.} $name -> top]} {
    set unit $top
  } else {
    continue
  }
  dict set unit_of $inst $unit
  lappend queue $inst
}

# Logic to the nearest register it feeds
# Only cells that synthesis left unnamed are traced. Port, tie and scan
# cells keep their own names and stay out of every group, and scan and
# clock pins are not followed.
for {set i 0} {$i < [llength $queue]} {incr i} {
  set inst [lindex $queue $i]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getName] in {SE SI}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach source [$net getITerms] {
      if {![$source isOutputSignal]} continue
      set driver [$source getInst]
      if {[dict exists $unit_of $driver] || ![regexp {^_[0-9]+_$} [$driver getName]]} continue
      dict set unit_of $driver [dict get $unit_of $inst]
      lappend queue $driver
    }
  }
}

# Members and cell area of each group
set members [dict create]
set areas [dict create]
dict for {inst unit} $unit_of {
  if {![string match "lane *" $unit] && $unit ne "u_crossbar"} continue
  if {[$inst isFixed]} continue
  set master [$inst getMaster]
  dict lappend members $unit $inst
  dict incr areas $unit [expr {[$master getWidth] * [$master getHeight]}]
}
set lanes [lsort -integer [lmap unit [dict keys $members] {
  if {![regexp {^lane ([0-9]+)$} $unit -> lane]} continue
  set lane
}]]
if {![llength $lanes] || ![dict exists $members u_crossbar]} {
  error "lane_regions: no lane or no crossbar cells found"
}

# Core, bank row and keep-out from the database
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
proc snap {value origin step direction} {
  set offset [expr {$value - $origin}]
  set count [expr {$direction eq "up" ? ($offset + $step - 1) / $step : $offset / $step}]
  return [expr {$origin + $count * $step}]
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp $bank_pattern [$inst getName]]} { lappend banks $inst }
}
set bank_boxes [lsort -integer -index 0 [lmap inst $banks {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set row_west [tcl::mathfunc::min {*}[lmap box $bank_boxes {lindex $box 0}]]
set row_east [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 2}]]
set row_top [tcl::mathfunc::max {*}[lmap box $bank_boxes {lindex $box 3}]]

set keepouts {}
set keepout_west [$core xMax]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts $blockage [$blockage getMaxDensity]
    set keepout_west [expr {min($keepout_west, [[$blockage getBBox] xMin])}]
  }
}

set halo_y [expr {round($bank_halo_y * $dbu)}]
set gap [expr {round($lane_region_channel * $dbu)}]

# Crossbar in one strip over the bank row and its pin channels, as tall as
# its area needs. Global placement confines a group to the bounding box of
# its region, so every region is one box.
set strip_west [snap $row_west [$core xMin] $site_step up]
set strip_east [snap $row_east [$core xMin] $site_step down]
set strip_low [snap [expr {$row_top + $halo_y}] [$core yMin] $row_step up]
set height [expr {[dict get $areas u_crossbar] / $lane_region_density / ($strip_east - $strip_west)}]
set strip_high [snap [expr {$strip_low + round($height)}] [$core yMin] $row_step up]

# Lanes in index order from west to east above the crossbar, in equal
# columns between the bank row's west end and the keep-out. Each column is
# as tall as its area needs. A channel is left between neighbours and below
# the lanes for cells that join no group, such as the buffers added during
# timing-driven placement and the control shared by several lanes.
set band_low [snap [expr {$strip_high + $gap}] [$core yMin] $row_step up]
set band_high [snap [$core yMax] [$core yMin] $row_step down]
set band_west $strip_west
set band_east [snap [expr {$keepout_west - $gap}] [$core xMin] $site_step down]
set pitch [expr {($band_east - $band_west + $gap) / [llength $lanes]}]
set boxes [dict create u_crossbar [list $strip_west $strip_low $strip_east $strip_high]]
foreach lane $lanes {
  set x0 [snap [expr {$band_west + $lane * $pitch}] [$core xMin] $site_step up]
  set x1 [snap [expr {$band_west + ($lane + 1) * $pitch - $gap}] [$core xMin] $site_step down]
  set height [expr {[dict get $areas "lane $lane"] / $lane_region_density / ($x1 - $x0)}]
  set y1 [snap [expr {$band_low + round($height)}] [$core yMin] $row_step up]
  if {$y1 > $band_high} {
    error [format "lane_regions: lane %d needs %.1f um above the crossbar, %.1f um are free" \
      $lane [expr {$height / $dbu}] [expr {double($band_high - $band_low) / $dbu}]]
  }
  dict set boxes "lane $lane" [list $x0 $band_low $x1 $y1]
}

# Regions and groups
# Both placers keep every other cell out of any region, whatever its type,
# so the regions are made exclusive to say what the tools do.
puts [format "%-10s %6s %10s %10s %8s  %s" Region Cells "Cells um2" "Area um2" Density "Box (um)"]
foreach unit [concat [lmap lane $lanes {list lane $lane}] u_crossbar] {
  set name [string map {" " _ u_ ""} $unit]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign [dict get $boxes $unit] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $members $unit] { $group addInst $inst }
  set density [expr {double([dict get $areas $unit]) / (($x1 - $x0) * ($y1 - $y0))}]
  puts [format "%-10s %6d %10.1f %10.1f %8.3f  (%.3f %.3f) (%.3f %.3f)" $name [llength [dict get $members $unit]] \
    [expr {double([dict get $areas $unit]) / $dbu / $dbu}] [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}] \
    $density {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}]]
  if {$density > $place_density} {
    error "lane_regions: $name is denser than the placement density $place_density"
  }
}

# Global placement charges every hard blockage to every region, so a lane
# column would lose the keep-out's area and fail its utilization check
# (GPL-0301). The keep-out is opened for global placement only and closed
# again after it. Its rows are cut at the keep-out, so no cell can be
# placed there meanwhile.
foreach {blockage density} $keepouts { $blockage setMaxDensity 100 }
