# Procedures shared by the OpenROAD stages
source flow/settings.tcl

proc read_libraries {corner} {
  global tech_lef cell_lefs sram_lef platform_dir
  source $platform_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $sram_lef
  foreach lib [liberty_files $corner] { read_liberty $lib }
}

proc stage_dir {stage} {
  set root [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
  return $root/$stage
}

proc load_stage {stage {name ""}} {
  global thread_count
  set_thread_count $thread_count
  read_libraries SS
  if {$name eq ""} { set name $stage }
  read_db [stage_dir $stage]/$name.odb
}

# Read an SDC and stop on any warning, so that a name matching nothing
# fails the stage instead of dropping its constraint.
proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $messages]
  if {[llength $warnings]} {
    foreach line $warnings { puts "ERROR: $sdc: $line" }
    error "[llength $warnings] warnings while reading $sdc"
  }
}

# Layer parasitics of the kit, for estimates before extraction. The kit
# gives M8 and M9 no resistance, which stops a grid analysis (PSM-0021), so
# they get the values of its extraction rules.
proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc save_stage {stage {name ""}} {
  if {$name eq ""} { set name $stage }
  file mkdir [stage_dir $stage]
  write_db [stage_dir $stage]/$name.odb
}

# Elapsed time since the previous step, for the stage log
proc step {name} {
  global step_clock
  set now [clock milliseconds]
  if {[info exists step_clock]} {
    puts [format "Step %s: %.1f s" $name [expr {($now - $step_clock) / 1000.0}]]
  }
  set step_clock $now
}

# Every macro placed, fixed, inside the core, on the manufacturing grid,
# clear of the other macros and of hard placement blockages
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$blockage isSoft]} continue
      if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
        lappend faults "$name overlaps a placement blockage"
      }
    }
  }
  foreach first $macros {
    foreach second $macros {
      lassign $first name_a ax0 ay0 ax1 ay1
      lassign $second name_b bx0 by0 bx1 by1
      if {[string compare $name_a $name_b] >= 0} continue
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        lappend faults "$name_a overlaps $name_b"
      }
    }
  }
  foreach fault $faults { puts "ERROR: macro check: $fault" }
  if {[llength $faults]} { error "[llength $faults] illegal macros" }
  puts "Macro check: [llength $macros] macros legal"
}

# Every supply pin on its net
proc check_supply_pins {} {
  set loose 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        if {$loose < 10} { puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
        incr loose
      }
    }
  }
  if {$loose} { error "$loose supply pins unconnected" }
  puts "Supply check: every supply pin connected"
}

# Each supply grid joined to every pin it feeds
proc check_grids {} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file [stage_dir pdn]/grid_$net.rpt} message]} {
      error "$net grid: $message"
    }
  }
  puts "Grid check: VDD and VSS whole"
}

# Clock loads grouped by position, at the tree stage and in the ECO.
# Loads cut into runs along one axis (index 1 for x, 2 for y), no run
# wider than 20 um. Cut first in x, then each column in y, so a group is a
# box of at most 20 x 20 um: run R9 grouped in x only, and a group of
# holding registers spread over the rows on both sides of a bank took its
# split buffer's wire across the bank (59 fF, 245 ps late at SS).
proc span_groups {loads axis} {
  global dbu
  set groups {}
  set group {}
  set first ""
  foreach load [lsort -integer -index $axis $loads] {
    set at [lindex $load $axis]
    if {[llength $group] && $at - $first > 20 * $dbu} {
      lappend groups $group
      set group {}
    }
    if {![llength $group]} { set first $at }
    lappend group $load
  }
  if {[llength $group]} { lappend groups $group }
  return $groups
}

# Cells barred from synthesis and repair, and the flavours that only setup
# repair and the loop cones may use
proc set_dont_use_cells {} {
  global dont_use_cells setup_only_flavours
  foreach pattern $dont_use_cells { set_dont_use [get_lib_cells -quiet */$pattern] }
  foreach flavour $setup_only_flavours { set_dont_use [get_lib_cells -quiet */*_ASAP7_75t_$flavour] }
}

proc repair_setup {args} {
  global dont_use_cells setup_only_flavours
  foreach flavour $setup_only_flavours { unset_dont_use [get_lib_cells -quiet */*_ASAP7_75t_$flavour] }
  foreach pattern $dont_use_cells { set_dont_use [get_lib_cells -quiet */$pattern] }
  repair_timing -setup {*}$args
  set_dont_use_cells
}

# The kit's delay cells for hold repair, in the flavours that hold may use
proc hold_delay_cells {} {
  global setup_only_flavours
  set cells {}
  foreach cell [get_lib_cells */HB4xp67*] {
    if {![regexp {_ASAP7_75t_([A-Z]+)$} [get_name $cell] -> flavour] || $flavour ni $setup_only_flavours} {
      lappend cells $cell
    }
  }
  return $cells
}

# Every cell in the fan-in of a lane's accumulate and running sum, up to
# and with the loop registers and the clear copies, on the loop flavour.
# Returns the count swapped in each lane.
proc swap_loop_cones {} {
  global loop_cone_flavour
  set db [ord::get_db]
  set counts {}
  for {set lane 0} {$lane < 8} {incr lane} {
    set prefix "lanes\[$lane\].u_lane.u_accumulator"
    set ends [get_pins -quiet "$prefix.accumulator*/D $prefix.running_sum*/D"]
    if {[llength $ends] == 0} { error "swap_loop_cones: no loop registers in lane $lane" }
    set count 0
    foreach cell [get_fanin -to $ends -flat -only_cells] {
      set name [get_full_name $cell]
      set inst [sta::sta_to_db_inst $cell]
      set master [$inst getMaster]
      if {[$master isBlock] || [$inst isFixed]} continue
      if {![regexp {^(.*)_ASAP7_75t_([A-Z]+)$} [$master getName] -> base flavour]} continue
      if {$flavour eq $loop_cone_flavour || [string match ICG* $base]} continue
      if {[string match *_sync* $name]} continue
      set sequential [string match *DF* $base]
      if {$sequential && ![regexp {\.(accumulator|running_sum)\[|\.clear_copies\[} $name]} continue
      set target [$db findMaster ${base}_ASAP7_75t_$loop_cone_flavour]
      if {$target eq "NULL"} continue
      $inst swapMaster $target
      incr count
    }
    lappend counts $count
  }
  return $counts
}
