# Slew touch-up on the repaired block (stage eco, after its route)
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

set file [open $out/vt_swapped.txt w]
foreach name $swapped { puts $file $name }
close $file

# The result against Liberty's limit and both checks
set slews [sta::max_slew_violation_count]
set setup [expr {[get_property [lindex [find_timing_paths -path_delay max -scenes SS -sort_by_slack -group_path_count 1] 0] slack] * 1.0}]
set hold [expr {[get_property [lindex [find_timing_paths -path_delay min -scenes FF -sort_by_slack -group_path_count 1] 0] slack] * 1.0}]
puts [format "ECO VT: %d drivers swapped, %d slew violations, setup %.1f ps at SS, hold %.1f ps at FF" \
  [llength $swapped] $slews $setup $hold]
report_check_types -max_slew -max_capacitance -violators > $out/electrical_vt.rpt
if {$slews} { error "ECO VT: $slews slew violations remain, see $out/electrical_vt.rpt" }
if {$setup < 0 || $hold < 0} { error "ECO VT: timing missed after the swap" }
write_db $out/eco_vt.odb
