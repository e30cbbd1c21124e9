# Routing: global route with repair (ROUTE_STEP=global), its pictures
# (pictures), then detailed route (detailed)
source flow/common.tcl

set route_step $::env(ROUTE_STEP)
set out [stage_dir route]

# Pictures of the placement and of the routing congestion. The GUI wants a
# session with one corner.
if {$route_step eq "pictures"} {
  load_stage route global
  proc save_pictures {out} {
    set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
    set resolution [expr {$width / 1000.0}]
    gui::fit
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $resolution $out/placement.png

    # The congestion map is rebuilt first, because the GUI does not fill it
    # from a loaded database on its own.
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    save_image -resolution $resolution $out/congestion.png
    foreach layer {M4 M6} {
      gui::set_heatmap Routing Layer $layer
      gui::set_heatmap Routing rebuild
      save_image -resolution $resolution $out/congestion_$layer.png
    }
  }
  gui::show [list save_pictures $out] false
  exit
}

set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [liberty_files $corner] { read_liberty -corner $corner $lib }
}

file mkdir $out
if {$route_step eq "global"} {
  read_db [stage_dir cts]/cts.odb
} else {
  read_db $out/global.odb
}

set ::clock_tree_built 1
read_constraints constraints/func.sdc
set_parasitics
set_dont_use_cells
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
step start

# Timing at both corners into one report
proc report_corners {file} {
  set report [open $file w]
  close $report
  foreach corner {SS FF} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 >> $file
    report_clock_skew -setup -scenes $corner -digits 1 >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

if {$route_step eq "global"} {
  file delete {*}[glob -nocomplain $out/congestion*.rpt]
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
  set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
  pin_access
  global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
  step "global route"

  # The SDC again, so that its reference register is the one at the mean
  # arrival over the routed clock nets
  estimate_parasitics -global_routing
  read_constraints constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  report_corners $out/global_before_repair.rpt
  step "timing before repair"

  # Repair on global-route parasitics, rerouting what moved each time.
  # Repair skips nets that case analysis holds constant, so test_mode is
  # freed for it, as in the clock tree stage. Routed slew came out up to 10%
  # over the global-route estimate on long nets (run S1: 0.33 to 0.35 ns on
  # 73 pins against Liberty's 0.32 ns at SS), hence the margins.
  unset_case_analysis [get_ports test_mode]
  # No wire-length bound here: on global-route parasitics it kept
  # repair_design busy for over 30 minutes (run R9). The placement and tree
  # stages have set it already.
  repair_design -slew_margin 20 -cap_margin 10
  set_case_analysis 0 [get_ports test_mode]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/congestion_repair_design.rpt
  step "repair_design"

  estimate_parasitics -global_routing
  repair_setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 70
  set delay_cells [hold_delay_cells]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization 70
  set_dont_use $delay_cells
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/congestion_repair_timing.rpt
  check_placement -verbose
  check_macros
  step "repair_timing"

  # Repair reads the nets it changed on placement estimates until they are
  # routed again, and run R9 read +15.3 ps of setup before the incremental
  # route and -40.1 ps after it. So the repair runs again on the rerouted
  # nets, up to three rounds, until both corners are within the margins.
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing
    # In the SDC's unit, ps
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "Route: after round %d of repair and reroute, setup %.1f ps, hold %.1f ps" \
      [expr {$round - 1}] $setup $hold]
    if {$setup >= $setup_margin && $hold >= $hold_margin} break
    repair_setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 70
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization 70
    set_dont_use $delay_cells
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $out/congestion_repair_round$round.rpt
    check_placement -verbose
    step "repair and reroute, round $round"
  }

  estimate_parasitics -global_routing
  report_corners $out/global_timing.rpt
  tee -file $out/global_area.rpt report_design_area
  save_stage route global

  # Detailed routing starts only from a global route without overflow. The
  # router writes a congestion report only where it finds some. The
  # incremental routes after repair print no layer table, and their report
  # can list a 2D edge one track over where the clock trunk crosses the
  # crossbar's wires (run R12, in each grade). The saved route is then
  # judged by a whole route of the same placement, run after the save and
  # not kept, whose final layer table must show no overflow on any layer.
  # Kept instead, that route moved the clock nets and took hold at FF from
  # +12.0 to -65.4 ps on estimates.
  set overflow_reports {}
  foreach report [glob -nocomplain $out/congestion*.rpt] {
    if {[file size $report]} { lappend overflow_reports $report }
  }
  if {[llength $overflow_reports]} {
    foreach report $overflow_reports { file rename -force $report $report.edges }
    tee -file $out/whole_route.rpt [list global_route -congestion_report_file $out/congestion_whole.rpt -allow_congestion -verbose]
    step "whole route of the saved placement"
    set total ""
    set report [open $out/whole_route.rpt]
    set final 0
    while {[gets $report line] >= 0} {
      if {[string match "*Final congestion report*" $line]} { set final 1 }
      if {$final && [regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} break
    }
    close $report
    if {$total eq ""} { error "no final layer table in $out/whole_route.rpt" }
    if {$total != 0} { error "global route overflow $total on the layers, see $out/whole_route.rpt" }
    foreach report $overflow_reports {
      puts "Route: no overflow on any layer in the whole route; [file tail $report] lists:"
      set edges [open $report.edges]
      puts [string trimright [read $edges]]
      close $edges
    }
    if {[file exists $out/congestion_whole.rpt]} {
      file rename -force $out/congestion_whole.rpt $out/congestion_whole.rpt.edges
    }
  }
  exit
}

# Detailed route. ROUTE_END_ITER, where set, ends the router after that
# optimization pass, for a first layout that is judged whole before the
# router has converged.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : ""}]
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/maze.log \
  -drc_report_iter_step 5 -verbose 1 {*}[expr {$end_iter ne "" ? [list -droute_end_iter $end_iter] : {}}]
step "detailed route"

save_stage route
write_def $out/route.def

# Checks
drt::check_drc -output_file $out/check_drc.rpt
set markers [regexp -all -line {^violation type} [read [set file [open $out/check_drc.rpt]]]]
close $file
puts "Router check: $markers markers"
check_antennas -report_file $out/antennas.rpt
step "checks"

# Timing on extracted parasitics, read for each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/route.spef
foreach corner {SS FF} { read_spef -corner $corner $out/route.spef }
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]
report_corners $out/route_timing.rpt
tee -file $out/area.rpt report_design_area
step "extraction and timing"
