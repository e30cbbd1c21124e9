# Slew and port-skew touch-up on the repaired block (stage eco, after its
# route)
#
# The 1.0 grade's ECO routes the whole block again, which can leave a few
# pins just over the slew limit on nets that were under the repair's margin
# before (run R12: 11 pins of one 64-load crossbar net at 321.6 ps against
# 320 ps at SS). Their drivers take the faster threshold flavour of the
# same footprint, which needs no new routing.
#
# VT_STEP=extract: extract the repaired database and write its SPEF.
#   Extraction drops the router's patches from the database in memory, so
#   this session saves nothing.
# VT_STEP=swap: swap the drivers, check the result on that SPEF and write
#   eco/eco_vt.odb with the list of swapped cells.
source flow/common.tcl

set vt_step $::env(VT_STEP)
set out [stage_dir eco]

set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [liberty_files $corner] { read_liberty -corner $corner $lib }
}

read_db $out/eco.odb
set_parasitics
set block [ord::get_db_block]
if {$vt_step eq "extract"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/eco.spef
  exit
}
foreach corner $corners { read_spef -corner $corner $out/eco.spef }
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# Pins within 2% of the Liberty limit at SS (320 ps on every cell pin),
# since sign-off's extraction reads a few ps either way
proc pins_over {limit} {
  set_max_transition $limit [current_design]
  tee -quiet -variable text {report_check_types -max_slew -violators}
  set_max_transition 1e9 [current_design]
  set pins {}
  foreach {match name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $text] {
    lappend pins $name
  }
  return $pins
}

set swapped {}
foreach name [pins_over [expr {0.98 * 320}]] {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    puts "ECO VT: $name is not driven by one cell pin, left to the check below"
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $drivers]]]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regsub {_ASAP7_75t_R$} $master_name {_ASAP7_75t_L} faster_name]} continue
  if {[lsearch -exact $swapped [$inst getName]] >= 0} continue
  set faster [[ord::get_db] findMaster $faster_name]
  if {$faster eq "NULL"} { error "ECO VT: no master $faster_name" }
  if {[$faster getWidth] != [$master getWidth]} { error "ECO VT: $faster_name differs in width from $master_name" }
  if {![$inst swapMaster $faster]} { error "ECO VT: swap of [$inst getName] to $faster_name failed" }
  puts "ECO VT: [$inst getName] $master_name -> $faster_name, for $name on [get_full_name $net]"
  lappend swapped [$inst getName]
}

# Port registers against the mean clock arrival. Sign-off holds every
# register on a port path within 5% of the period (or 30 ps, the larger)
# of the mean register arrival at each corner. The gated branches of the
# delay port and the echo port run early: in run P4 the branch behind the
# delay port's main clock gate reached the registers 42.5 ps before the
# mean at SS, against 41.65 ps allowed at 833 ps. A branch with early port
# registers first takes a slower flavour for the buffer that its gate
# drives, which delays the branch as one; a leaf that still holds an
# early port register then takes a slower flavour for its driver. Neither
# changes a footprint or a wire. The target is 3 ps inside the bar.
set skew_limit [expr {max(0.05 * $::env(CORE_PERIOD_PS), 30.0)}]
set skew_target [expr {$skew_limit - 3.0}]
set port_registers {}
set data_inputs [get_ports -filter "direction == input" {echo_* dly_* pix_* ahb_* hresetn core_rst_n scan_in*}]
foreach cell [concat \
  [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
  dict set port_registers [get_full_name $cell] 1
}

# {pin offset corner} of each core_clk port register beyond the target
proc skewed_port_pins {} {
  global port_registers skew_target corners
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set found {}
  set worst 0.0
  foreach corner $corners {
    set mean [mean_clock_arrival core_clk $corner]
    dict for {pin times} $latencies {
      if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
      set offset [expr {[dict get $times $corner] * 1e12 - $mean}]
      if {abs($offset) > abs($worst)} { set worst $offset }
      if {abs($offset) > $skew_target} { lappend found [list $pin $offset $corner] }
    }
  }
  return [list $worst $found]
}

# The cell that drives a pin's net
proc driver_of {pin} {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} { return "" }
  return [get_cells -of_objects $drivers]
}

# The next slower flavour of the same footprint, or ""
proc slower_master {master_name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[regsub "${from}\$" $master_name $to slower]} { return $slower }
  }
  return ""
}

proc slow_cell {cell reason} {
  global block skew_swapped
  set inst [$block findInst [get_full_name $cell]]
  if {[dict exists $skew_swapped [$inst getName]]} { return 0 }
  set master [$inst getMaster]
  set slower_name [slower_master [$master getName]]
  if {$slower_name eq ""} { return 0 }
  set slower [[ord::get_db] findMaster $slower_name]
  if {$slower eq "NULL"} { error "ECO VT: no master $slower_name" }
  if {[$slower getWidth] != [$master getWidth]} { error "ECO VT: $slower_name differs in width from [$master getName]" }
  if {![$inst swapMaster $slower]} { error "ECO VT: swap of [$inst getName] to $slower_name failed" }
  puts "ECO VT: [$inst getName] [$master getName] -> $slower_name, $reason"
  dict set skew_swapped [$inst getName] 1
  return 1
}

set skew_swapped [dict create]
lassign [skewed_port_pins] worst found
puts [format "ECO VT: port registers at most %+.1f ps from the mean clock arrival, %d beyond %.1f ps" $worst [llength $found] $skew_target]
foreach round {branch leaf} {
  if {![llength $found]} break
  foreach item $found {
    lassign $item pin offset corner
    # Only early registers can be mended by a slower clock cell
    if {$offset > 0} continue
    set leaf [driver_of $pin]
    if {$leaf eq ""} continue
    if {$round eq "leaf"} {
      slow_cell $leaf "leaf of [get_full_name $pin] at [format %+.1f $offset] ps ($corner)"
      continue
    }
    # Up the tree to the gate of the branch; the buffer that it drives
    set cell $leaf
    set below ""
    while {$cell ne "" && ![string match ICG* [get_property $cell ref_name]]} {
      set below $cell
      set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
      if {[llength $input] != 1} { set cell ""; break }
      set cell [driver_of $input]
    }
    if {$cell eq "" || $below eq ""} continue
    slow_cell $below "branch of [get_full_name $cell] for [get_full_name $pin] at [format %+.1f $offset] ps ($corner)"
  }
  lassign [skewed_port_pins] worst found
  puts [format "ECO VT: after the %s round, port registers at most %+.1f ps from the mean, %d beyond %.1f ps" $round $worst [llength $found] $skew_target]
}
lappend swapped {*}[dict keys $skew_swapped]

set file [open $out/vt_swapped.txt w]
foreach name $swapped { puts $file $name }
close $file

# The result against Liberty's limit and both checks
set slews [sta::max_slew_violation_count]
set setup [expr {[get_property [lindex [find_timing_paths -path_delay max -scenes SS -sort_by_slack -group_path_count 1] 0] slack] * 1.0}]
set hold [expr {[get_property [lindex [find_timing_paths -path_delay min -scenes FF -sort_by_slack -group_path_count 1] 0] slack] * 1.0}]
puts [format "ECO VT: %d cells swapped, %d slew violations, setup %.1f ps at SS, hold %.1f ps at FF, port registers at most %+.1f ps from the mean clock arrival" \
  [llength $swapped] $slews $setup $hold $worst]
report_check_types -max_slew -max_capacitance -violators > $out/electrical_vt.rpt
if {$slews} { error "ECO VT: $slews slew violations remain, see $out/electrical_vt.rpt" }
if {$setup < 0 || $hold < 0} { error "ECO VT: timing missed after the swap" }
if {abs($worst) > $skew_limit - 1.0} {
  error [format "ECO VT: a port register lies %+.1f ps from the mean clock arrival, at most %.1f allowed with 1 ps to spare" $worst $skew_limit]
}
write_db $out/eco_vt.odb
