# Setup repair at SS on the legal placement
source flow/common.tcl

load_stage place global
read_constraints constraints/func.sdc
set_parasitics
set_dont_use_cells
unset_case_analysis [get_ports scan_en]
set out [stage_dir place]
step start

if {$loop_cone_flavour ne ""} {
  puts "Loop cones on $loop_cone_flavour, cells swapped by lane: [swap_loop_cones]"
  step "loop cones"
}

estimate_parasitics -placement
repair_setup -repair_tns 100 -max_utilization 70
step "repair_timing"

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
step "detailed placement"

# Reports at SS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out/timing.rpt
report_tns -digits 1 >> $out/timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/timing.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
tee -file $out/area.rpt report_design_area

global_connect
check_supply_pins
save_stage place
write_def $out/place.def
