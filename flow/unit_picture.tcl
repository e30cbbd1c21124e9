# Placement picture with every unit in its own colour
source flow/common.tcl

set odb [expr {[info exists ::env(PICTURE_ODB)] ? $::env(PICTURE_ODB) : "[stage_dir final]/final.odb"}]
set out [expr {[info exists ::env(PICTURE_DIR)] ? $::env(PICTURE_DIR) : "build/unit_picture"}]
read_libraries SS
read_db $odb
set block [ord::get_db_block]

# Units by their top-level instance. The lanes are found in the database,
# so a change of LANES needs no edit here.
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
foreach inst [$block getInsts] {
  if {[regexp {^lanes\\\[([0-9]+)\\\]\.} [$inst getName] -> lane]} {
    dict set units "lanes\\\[$lane\\\]" "lane $lane"
  }
}

# Named cells
# Only flops, clock gates and other hand-placed cells keep their hierarchical
# names through synthesis; the logic between them comes out as _NNNNN_.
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

# Logic to the register it feeds
# A gate takes the unit of the nearest named cell in its fanout. Scan and
# clock pins are not followed, so the scan-enable and clock trees stay
# uncoloured.
for {set i 0} {$i < [llength $queue]} {incr i} {
  set inst [lindex $queue $i]
  set unit $unit_of($inst)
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
      set unit_of($driver) $unit
      lappend queue $driver
    }
  }
}

# Logic that feeds only a bank or an output port takes the unit of its
# driver. A clock gate's output leads into the clock tree, so it is skipped.
for {set i 0} {$i < [llength $queue]} {incr i} {
  set inst [lindex $queue $i]
  set unit $unit_of($inst)
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "GCLK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal] || [[$sink getMTerm] getSigType] ne "SIGNAL"} continue
      set receiver [$sink getInst]
      if {[info exists unit_of($receiver)] || [[$receiver getMaster] isBlock]} continue
      set unit_of($receiver) $unit
      lappend queue $receiver
    }
  }
}

# Colours
# Sixteen highlight groups, drawn at fixed colours. Neighbouring lanes get
# far-apart colours; purple is left out, since it draws as dark magenta.
set colours {green yellow cyan magenta red dark_green dark_magenta blue orange purple lime teal pink brown indigo turquoise}
set lane_groups {1 7 8 2 4 10 3 15}
set groups [dict create "echo stage" 0 "delay front" 12 crossbar 11 "pixel output" 6 "register file" 14 control 13]
set lanes [lsort -integer [lmap {top unit} $units {expr {[string match "lane *" $unit] ? [lindex $unit 1] : [continue]}}]]
if {[llength $lanes] > [llength $lane_groups]} { error "[llength $lanes] lanes, colours for [llength $lane_groups]" }
foreach lane $lanes { dict set groups "lane $lane" [lindex $lane_groups $lane] }

proc save_picture {out} {
  global block unit_of groups colours
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$die dx]]
  set height [ord::dbu_to_microns [$die dy]]

  gui::clear_highlights -1
  gui::clear_selections
  foreach inst [array names unit_of] {
    gui::highlight_inst [$inst getName] [dict get $groups $unit_of($inst)]
  }

  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  # Legend right of the die
  set y [expr {$height - 4}]
  foreach {unit group} $groups {
    add_label -position [list [expr {$width + 4}] $y] -anchor "left center" -color [lindex $colours $group] $unit
    set y [expr {$y - 7}]
  }

  file mkdir $out
  save_image -area [list -2 -2 [expr {$width + 50}] [expr {$height + 2}]] -width 800 $out/unit_placement.png
}

gui::show [list save_picture $out] false

array set cells {}
foreach inst [array names unit_of] { incr cells($unit_of($inst)) }
set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![info exists unit_of($inst)]} { incr left }
}
foreach unit [lsort [array names cells]] { puts [format "%-14s %6d named %6d cells" $unit $named($unit) $cells($unit)] }
puts "uncoloured core cells $left"
