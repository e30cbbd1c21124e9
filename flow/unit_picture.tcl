# Placement picture with every unit in its own colour
source flow/common.tcl

set odb [expr {[info exists ::env(PICTURE_ODB)] ? $::env(PICTURE_ODB) : "[stage_dir final]/final.odb"}]
read_libraries SS
read_db $odb
set block [ord::get_db_block]

# Units by top-level instance, lanes as found in the database
set units [dict create \
  u_echo_stage "echo stage" \
  u_delay_front "delay front" \
  u_crossbar crossbar \
  u_pixel_out "pixel output" \
  u_regs "register file" \
  u_ctrl control \
  u_start_cdc control \
  u_status_cdc control \
  u_reset_sync control \
  u_core_reset_sync control \
  u_fabric_reset_sync control]
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^lanes\\\[([0-9]+)\\\]\.} [$inst getName] -> lane] && $lane ni $lanes} {
    dict set units "lanes\\\[$lane\\\]" "lane $lane"
    lappend lanes $lane
  }
}

# Named cells
# Synthesis keeps the hierarchical name only on flops, clock gates and other
# instantiated cells. The logic between them is named _NNNNN_ and is
# coloured through its connections below.
array set unit_of {}
array set named {}
set queue {}
foreach inst [$block getInsts] {
  if {![regexp {^(lanes\\\[[0-9]+\\\]|[^.]+)\.} [$inst getName] -> top]} continue
  if {![dict exists $units $top]} continue
  set unit [dict get $units $top]
  set unit_of($inst) $unit
  incr named($unit)
  lappend queue $inst
}

# Logic to the nearest register it feeds
# Scan and clock pins are not followed, so the scan-enable and clock trees
# stay uncoloured.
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
      if {[info exists unit_of($driver)] || [[$driver getMaster] isBlock]} continue
      set unit_of($driver) $unit_of($inst)
      lappend queue $driver
    }
  }
}

# Logic that feeds only a bank or an output port, from its driver
# A clock gate's output is not followed, because it leads into the clock
# tree.
for {set i 0} {$i < [llength $queue]} {incr i} {
  set inst [lindex $queue $i]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "GCLK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal] || [[$sink getMTerm] getSigType] ne "SIGNAL"} continue
      set receiver [$sink getInst]
      if {[info exists unit_of($receiver)] || [[$receiver getMaster] isBlock]} continue
      set unit_of($receiver) $unit_of($inst)
      lappend queue $receiver
    }
  }
}

# Colours
# The GUI has sixteen highlight groups of fixed colour. Neighbouring lanes
# get far-apart colours. Purple is left out, because it is the same colour
# as dark magenta.
set colours {green yellow cyan magenta red dark_green dark_magenta blue orange purple lime teal pink brown indigo turquoise}
set lane_groups {1 7 8 2 4 0 3 12}
set groups [dict create "echo stage" 15 "delay front" 13 crossbar 10 "pixel output" 6 "register file" 5 control 14]
if {[llength $lanes] > [llength $lane_groups]} {
  error "[llength $lanes] lanes, but colours for [llength $lane_groups]"
}
foreach lane [lsort -integer $lanes] { dict set groups "lane $lane" [lindex $lane_groups $lane] }

# Cell count, centre and densest 10 um square of each unit
array set cells {}
array set sum_x {}
array set sum_y {}
array set square {}
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
foreach inst [array names unit_of] {
  set unit $unit_of($inst)
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  incr cells($unit)
  incr sum_x($unit) $x
  incr sum_y($unit) $y
  incr square($unit,[expr {$x / $bin}],[expr {$y / $bin}])
}
array set centre {}
array set densest {}
foreach unit [array names cells] {
  set centre($unit) [list [ord::dbu_to_microns [expr {$sum_x($unit) / $cells($unit)}]] \
    [ord::dbu_to_microns [expr {$sum_y($unit) / $cells($unit)}]]]
  set most 0
  foreach key [array names square "$unit,*"] {
    if {$square($key) <= $most} continue
    set most $square($key)
    lassign [lrange [split $key ,] 1 2] column row
    set densest($unit) [list [expr {($column + 0.5) * 10}] [expr {($row + 0.5) * 10}]]
  }
}

# Colour table
set out [expr {[info exists ::env(PICTURE_DIR)] ? $::env(PICTURE_DIR) : "build/unit_picture"}]
file mkdir $out
set table [open $out/unit_placement.txt w]
puts $table "Placement by unit of $odb\n"
puts $table [format "%-14s %-13s %6s %6s %15s  %s" Unit Colour Named Cells "Centre (um)" Instances]
dict for {unit group} $groups {
  set tops {}
  dict for {top name} $units {
    if {$name eq $unit} { lappend tops [string map {\\ ""} $top] }
  }
  puts $table [format "%-14s %-13s %6d %6d %7.1f %7.1f  %s" $unit [lindex $colours $group] \
    $named($unit) $cells($unit) {*}$centre($unit) [join $tops ", "]]
}
set uncoloured 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![info exists unit_of($inst)]} { incr uncoloured }
}
puts $table "\nUncoloured core cells: $uncoloured (clock tree, scan-enable and test-mode buffers)"
close $table

proc save_picture {out} {
  global block unit_of groups colours densest
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]

  gui::clear_highlights -1
  gui::clear_selections
  foreach inst [array names unit_of] {
    gui::highlight_inst [$inst getName] [dict get $groups $unit_of($inst)]
  }

  # Cells and bank outlines; no wiring, pins, fill or blockages
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible false

  # Lane numbers where each lane is densest, since a lane's mean position
  # can fall between its pieces
  dict for {unit group} $groups {
    if {[string match "lane *" $unit]} {
      add_label -position $densest($unit) -color white -size 14 [lindex $unit 1]
    }
  }

  # Keep-out as a label and two rulers. The GUI's blockage hatching is left
  # off, because at this size it came out on only some of the banks.
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lassign [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $dbu}] x0 y0 x1 y1
    gui::add_ruler $x0 $y0 $x1 $y0
    gui::add_ruler $x0 $y0 $x0 $y1
    add_label -position [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -color white keep-out
  }

  # Legend right of the die
  set y [expr {$height - 4}]
  dict for {unit group} $groups {
    add_label -position [list [expr {$width + 4}] $y] -anchor "left center" -color [lindex $colours $group] -size 14 "\u25a0"
    add_label -position [list [expr {$width + 11}] $y] -anchor "left center" -color white $unit
    set y [expr {$y - 8}]
  }
  add_label -position [list [expr {$width + 4}] [expr {$y - 4}]] -anchor "left center" -color gray \
    [format "%.1f x %.1f um" $width $height]

  save_image -area [list -2 -2 [expr {$width + 60}] [expr {$height + 2}]] -width 800 $out/unit_placement.png
}

gui::show [list save_picture $out] false

# Palette PNG, about a third of the size
exec convert $out/unit_placement.png -colors 256 PNG8:$out/unit_placement.png
