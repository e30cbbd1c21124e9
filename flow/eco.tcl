# Timing ECO on the routed block (stage eco)
#
# ECO_STEP=extract: extract the routed database, time it at SS and FF and
#   write the verdict to eco/verdict.txt. Extraction drops the router's
#   patches from the database in memory, so this session saves nothing.
# ECO_STEP=repair: where the verdict asks for it, repair on the extracted
#   parasitics with the existing cells held in place, take the wires off
#   every net whose pins changed, and route those again. Otherwise the
#   routed database passes unchanged.
source flow/common.tcl

set eco_step $::env(ECO_STEP)
set out [stage_dir eco]
set route_odb [stage_dir route]/route.odb
file mkdir $out

# Margins the repair aims at. The sign-off extraction uses the same rules,
# so a few ps cover the difference between sessions.
set setup_margin 5
set hold_margin 5

set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
# TT too, where sign-off holds clock pins to 60 ps
set corners {SS FF TT}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [liberty_files $corner] { read_liberty -corner $corner $lib }
}

if {$eco_step eq "repair"} {
  # Outputs of an earlier repair, so that none is taken for this one's
  file delete -force $out/eco.odb $out/touched_nets.txt $out/patched.def $out/rerouted_nets.txt $out/block_properties.txt
  set file [open $out/verdict.txt]
  set verdict [string trim [read $file]]
  close $file
  if {$verdict eq "clean"} {
    file copy -force $route_odb $out/eco.odb
    # file copy keeps the source's date, which make would take as stale
    file mtime $out/eco.odb [clock seconds]
    puts "ECO: routed timing within margins, database passed unchanged"
    exit
  }
  # ECO_REPAIR=0 passes the routed database on as it is, so that a layout
  # whose router has not converged can be judged whole with its misses
  if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "0"} {
    file copy -force $route_odb $out/eco.odb
    file mtime $out/eco.odb [clock seconds]
    puts "ECO: repair switched off (ECO_REPAIR=0), database passed unchanged with its misses"
    exit
  }
}

read_db $route_odb
set_parasitics
set_dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
step start

# Parasitics ahead of the SDC, because the SDC picks the register at the
# mean clock arrival as its port reference from the arrivals it sees. Read
# before the parasitics, it picked one 14.6 ps off the routed mean, and the
# delay stream's worst path read +4.4 ps here and -10.2 ps at sign-off (run
# S2a).
if {$eco_step eq "extract"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/route.spef
}
foreach corner $corners { read_spef -corner $corner $out/route.spef }
set ::clock_tree_built 1
read_constraints constraints/func.sdc
# Shift paths get hold repair too, as in the earlier stages
unset_case_analysis [get_ports scan_en]
# Shift mode times core_rst_n as a tester input, min input delay 0 at the
# same reference as func's, with a hold check into the reset synchronizer's
# first stage; func has the same input delay but no hold check there. The
# grade's ECO takes that check back, so that hold repair covers it.
if {$eco_shift_hold} {
  set reset_first_stage [get_pins u_reset_sync.u_sync.stage_first*/D]
  unset_path_exceptions -hold -from [get_ports core_rst_n] -to $reset_first_stage
  if {![llength [find_timing_paths -path_delay min -from [get_ports core_rst_n] -to $reset_first_stage]]} {
    error "ECO: no hold path from core_rst_n to the reset synchronizer after unset_path_exceptions"
  }
  puts "ECO: hold from core_rst_n to [llength $reset_first_stage] reset synchronizer pins checked, as in shift mode"
}
step "parasitics and constraints"

proc worst {kind corner} {
  set path [find_timing_paths -path_delay $kind -scenes $corner -sort_by_slack -group_path_count 1]
  if {![llength $path]} { error "no $kind path at $corner" }
  return [expr {[get_property [lindex $path 0] slack] * 1.0}]
}

# Register clock pins over 54 ps at TT, 90% of sign-off's 60 ps
proc clock_pins_near_limit {} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    # slew_max is the worst of the corners, SS the slowest of them
    if {[get_property $pin slew_max] <= 54} continue
    tee -quiet -variable text [list report_slews -scenes TT $pin]
    if {![regexp {\^ [\d.]+:([\d.]+) v [\d.]+:([\d.]+)} $text -> rise fall]} {
      error "ECO: unread slew report of [get_full_name $pin]: $text"
    }
    if {max($rise, $fall) > 54} { lappend over $pin }
  }
  return $over
}

if {$eco_step eq "extract"} {
  set report $out/timing_before.rpt
  close [open $report w]
  foreach corner {SS FF} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 1 >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 >> $report
  }
  set setup [worst max SS]
  set hold [expr {min([worst min SS], [worst min FF])}]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  report_check_types -max_slew -max_capacitance -violators > $out/electrical_before.rpt
  set clock_pins [llength [clock_pins_near_limit]]
  puts [format "ECO: routed setup %.1f ps at SS, hold %.1f ps, %d slew and %d capacitance violations, %d clock pins over 54 ps at TT" \
    $setup $hold $slews $caps $clock_pins]
  set file [open $out/verdict.txt w]
  puts $file [expr {$setup >= $setup_margin && $hold >= $hold_margin && !$slews && !$caps && !$clock_pins ? "clean" : "repair"}]
  close $file
  step "extraction"
  exit
}

# Slew on the extracted parasitics. repair_design sizes each net from its
# own wire estimate, which on the routed block reads less than the
# extraction: on the route of run R11 it found 21 pins within 10% of their
# limit and changed none, and 10 of them stayed over the limit at SS (worst
# 415.5 ps against 320 ps: an OR4x1 of the crossbar driving 37 um of wire,
# 28 fF extracted, to a lane repeater). Each net with a pin within 10% of
# its limit on the extracted parasitics gets a buffer on the straight line
# beside its driver, or halfway to those pins on a wire over 60 um where
# no bank or halo lies there; a clock net gets a clock buffer.
proc slew_near_limit {} {
  set limit_scale 0.9
  # The SDC's limit on the design, at 90% of the Liberty limit of the SS
  # corner (320 ps on every cell pin), finds the pins within the margin
  set_max_transition [expr {$limit_scale * 320}] [current_design]
  tee -quiet -variable text {report_check_types -max_slew -violators}
  # A limit far above Liberty's hands the check back to Liberty
  set_max_transition 1e9 [current_design]
  set pins {}
  foreach {match name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $text] {
    lappend pins $name
  }
  return $pins
}

proc pin_xy {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  lassign [$db_pin getAvgXY] ok x y
  if {!$ok} {
    set box [[$db_pin getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc inside_macro {x y} {
  global block bank_halo_x bank_halo_y
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x > [$box xMin] - $bank_halo_x * $dbu && $x < [$box xMax] + $bank_halo_x * $dbu
        && $y > [$box yMin] - $bank_halo_y * $dbu && $y < [$box yMax] + $bank_halo_y * $dbu} { return 1 }
  }
  return 0
}

proc repair_extracted_slew {} {
  global block clock_buffer_cell data_buffer_cell
  set names [slew_near_limit]
  puts "ECO: [llength $names] pins within 10% of the slew limit on the extracted parasitics"
  set loads [dict create]
  foreach name $names {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      puts "ECO: slew at $name, not a cell pin, left to the report"
      continue
    }
    set net [get_nets -of_objects $pin]
    set net_name [get_full_name $net]
    if {[get_property $pin direction] eq "output"} {
      foreach load [get_pins -of_objects $net -filter "direction==input"] { dict lappend loads $net_name [get_full_name $load] }
    } else {
      dict lappend loads $net_name $name
    }
  }
  set count 0
  dict for {net_name pin_names} $loads {
    set pin_names [lsort -unique $pin_names]
    set net [get_nets [string map {[ \\[ ] \\]} $net_name]]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "ECO: slew on $net_name, which no single cell drives, left to the report"
      continue
    }
    lassign [pin_xy $driver] x0 y0
    set sx 0
    set sy 0
    foreach name $pin_names {
      lassign [pin_xy [get_pins [string map {[ \\[ ] \\]} $name]]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set x1 [expr {$sx / [llength $pin_names]}]
    set y1 [expr {$sy / [llength $pin_names]}]
    # Up to 60 um the buffer goes beside the driver, and its strength
    # carries the whole wire; a longer wire is split halfway
    set dbu [$block getDbUnitsPerMicron]
    set fractions [expr {hypot($x1 - $x0, $y1 - $y0) > 60 * $dbu ? {0.5 0.4 0.6 0.3 0.7 0.2 0.8} : {}}]
    set spot ""
    foreach fraction $fractions {
      set x [expr {round($x0 + $fraction * ($x1 - $x0))}]
      set y [expr {round($y0 + $fraction * ($y1 - $y0))}]
      if {![inside_macro $x $y]} { set spot [list $x $y]; break }
    }
    if {$spot eq ""} { set spot [list $x0 $y0] }
    set db_net [sta::sta_to_db_net $net]
    set cell [expr {[$db_net getSigType] eq "CLOCK" ? $clock_buffer_cell : $data_buffer_cell}]
    lassign $spot x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    insert_buffer -buffer_cell $cell -net $net_name -load_pins [lmap name $pin_names { get_pins [string map {[ \\[ ] \\]} $name] }] \
      -location $location -buffer_name eco_slew_$count -net_name eco_slew_net_$count
    puts [format "ECO: %s buffers %d of %s's loads at (%.2f, %.2f), driver %s" \
      $cell [llength $pin_names] $net_name {*}$location [get_full_name $driver]]
    incr count
  }
  puts "ECO: $count slew buffers on the extracted parasitics"
}

# Clock-pin slew at TT, which sign-off holds to 60 ps. The tree builder's
# leaf clusters are bounded at 40 um on its own estimate, and on R11's
# route one leaf net of the register tree spanned 53 um (88 to 141 um in x)
# with 24 flops: its four far flops read 98 ps at TT once extracted, five
# more 55 to 60 ps. The loads of each leaf net with a clock pin over 54 ps
# at TT are grouped by position (20 um boxes, as at the tree stage), and
# every such group but the one nearest the driver gets a clock buffer at
# its centre.
proc repair_clock_pin_slew {} {
  global dbu clock_buffer_cell
  set over [clock_pins_near_limit]
  puts "ECO: [llength $over] clock pins over 54 ps at TT on the extracted parasitics"
  set flagged [dict create]
  foreach pin $over { dict set flagged [get_full_name $pin] 1 }
  set nets [lsort -unique [lmap pin $over { get_full_name [get_nets -of_objects $pin] }]]
  set count 0
  foreach net_name $nets {
    set net [get_nets [string map {[ \\[ ] \\]} $net_name]]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    lassign [pin_xy $driver] x0 y0
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      lassign [pin_xy $load] x y
      lappend loads [list $load $x $y]
    }
    set groups {}
    foreach column [span_groups $loads 1] { lappend groups {*}[span_groups $column 2] }
    set nearest ""
    set best ""
    set marked {}
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$best eq "" || $distance < $best} { set best $distance; set nearest $group }
      set hit 0
      foreach load $group { if {[dict exists $flagged [get_full_name [lindex $load 0]]]} { set hit 1 } }
      if {$hit} { lappend marked [list $group $x $y] }
    }
    foreach item $marked {
      lassign $item group x y
      if {$group eq $nearest} {
        puts "ECO: clock net $net_name keeps its group of [llength $group] nearest the driver"
        continue
      }
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      insert_buffer -buffer_cell $clock_buffer_cell -load_pins [lmap load $group {lindex $load 0}] \
        -location $location -buffer_name eco_clock -net_name eco_clock_net
      puts [format "ECO: %s drives %d loads of %s at (%.2f, %.2f)" $clock_buffer_cell [llength $group] $net_name {*}$location]
      incr count
    }
  }
  puts "ECO: $count clock buffers for clock-pin slew"
}
set clock_buffer_cell BUFx12_ASAP7_75t_L
set data_buffer_cell BUFx4f_ASAP7_75t_L

# Repair on the extracted parasitics
set kept {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend kept $inst
    $inst setPlacementStatus LOCKED
  }
}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
# The incremental ECO finds the nets it changed by their pins and by the
# cells on them
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"} }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [lsort $pins]
}
proc inst_place {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
if {$eco_incremental} {
  set nets_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set nets_before [$net getName] [net_pins $net] }
  }
  set insts_before [dict create]
  foreach inst [$block getInsts] { dict set insts_before [$inst getName] [inst_place $inst] }
}

global_route -start_incremental
# Slew and capacitance first, on the routed parasitics; test_mode is freed
# for it as in the earlier stages
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_extracted_slew
repair_clock_pin_slew
repair_setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 70
set delay_cells [hold_delay_cells]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization 70
set_dont_use $delay_cells
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }
check_placement -verbose
step "repair"

# Incremental: a net is changed where its pins differ, where it is new, or
# where a cell on it was added, resized or moved. Those nets lose their
# wires and are routed again by flow/eco_route.tcl with every other wire
# held; the patched layout goes to it as a DEF.
if {$eco_incremental} {
  set moved [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne [inst_place $inst]} {
      dict set moved $name 1
    }
  }
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [net_pins $net]
    set hit [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    if {!$hit} {
      foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} { set hit 1; break }
      }
    }
    if {!$hit} continue
    # A changed net of one pin keeps no wire and needs no route
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {[llength $pins] > 1} { lappend changed $net }
  }
  global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt
  set file [open $out/touched_nets.txt w]
  foreach net $changed { puts $file [$net getName] }
  close $file
  write_def $out/patched.def
  # A DEF carries no database properties (the floorplan's planned areas,
  # which the floorplan check reads): they go beside it, and the ECO's
  # check session puts them on the database that it saves
  set file [open $out/block_properties.txt w]
  foreach property [odb::dbProperty_getProperties $block] {
    set type [$property getType]
    set name [$property getName]
    switch -- $type {
      0 { set value [[odb::dbStringProperty_find $block $name] getValue]; set kind string }
      1 { set value [[odb::dbBoolProperty_find $block $name] getValue]; set kind bool }
      2 { set value [[odb::dbIntProperty_find $block $name] getValue]; set kind int }
      3 { set value [[odb::dbDoubleProperty_find $block $name] getValue]; set kind double }
      default { error "ECO: block property $name of unknown type $type" }
    }
    puts $file [list $kind $name $value]
  }
  close $file
  puts "ECO: [dict size $moved] cells added, resized or moved, [llength $changed] nets to route again with every other wire held"
  step "patched layout"
  exit
}

# Nets whose pins changed lose their wires, so the router takes them again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    lappend touched $net
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt
# The detailed router, started on the routed block with only those nets
# unwired, never converged here: it stopped at 752 markers after pass 64
# in run E1 and at 320 in run R11, almost all M1 and M2 spacing between the
# supply rails and clock nets that it had routed clean from guides alone.
# So every signal net loses its wires and keeps its guide, and the router
# takes the block again as in the route stage, where R11 ended clean.
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr unwired }
}
puts "ECO: $unwired nets unwired, their guides kept, for the detailed router"
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : ""}]
# The router can stop with DRT-1231 (a pin without an access point) on a net
# that kept its wires, next to the new cells. The named nets lose their
# wires too and the router runs again; it writes nothing to the database
# when it stops, so each attempt starts from the same layout.
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {tee -variable messages [list detailed_route -output_drc $out/eco_drc.rpt -verbose 1 \
    {*}[expr {$end_iter ne "" ? [list -droute_end_iter $end_iter] : {}}]]} result]
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $messages]
  if {![llength $pins] || $attempt >= 6} { error "ECO: detailed route failed: $result" }
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "ECO: no instance for pin $pin" }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "ECO: attempt $attempt stopped at $pin, net [$net getName] loses its wires"
  }
}
step "route"

save_stage eco
