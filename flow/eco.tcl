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
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [liberty_files $corner] { read_liberty -corner $corner $lib }
}

if {$eco_step eq "repair"} {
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
foreach pattern $dont_use_cells { set_dont_use [get_lib_cells -quiet */$pattern] }
set block [ord::get_db_block]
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
foreach corner {SS FF} { read_spef -corner $corner $out/route.spef }
set ::clock_tree_built 1
read_constraints constraints/func.sdc
# Shift paths get hold repair too, as in the earlier stages
unset_case_analysis [get_ports scan_en]
step "parasitics and constraints"

proc worst {kind corner} {
  set path [find_timing_paths -path_delay $kind -scenes $corner -sort_by_slack -group_path_count 1]
  if {![llength $path]} { error "no $kind path at $corner" }
  return [expr {[get_property [lindex $path 0] slack] * 1.0}]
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
  puts [format "ECO: routed setup %.1f ps at SS, hold %.1f ps, %d slew and %d capacitance violations" \
    $setup $hold $slews $caps]
  set file [open $out/verdict.txt w]
  puts $file [expr {$setup >= $setup_margin && $hold >= $hold_margin && !$slews && !$caps ? "clean" : "repair"}]
  close $file
  step "extraction"
  exit
}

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

global_route -start_incremental
# Slew and capacitance first, on the routed parasitics; test_mode is freed
# for it as in the earlier stages
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 70
set delay_cells [get_lib_cells */HB4xp67*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization 70
set_dont_use $delay_cells
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }
check_placement -verbose
step "repair"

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
