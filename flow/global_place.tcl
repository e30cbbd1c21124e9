# Global placement, electrical repair and legalization
source flow/common.tcl

load_stage scan
read_constraints constraints/func.sdc
set_parasitics
set_dont_use_cells
set out [stage_dir place]
file mkdir $out
step start

# Every endpoint constrained
tee -variable unconstrained {check_setup -verbose -unconstrained_endpoints}
if {[regexp -line {^\s*\S} $unconstrained]} {
  puts $unconstrained
  error "unconstrained endpoints"
}

# The scan enable switches in shift mode, so its net is repaired like any
# other. Under the functional case analysis repair_design would skip it.
unset_case_analysis [get_ports scan_en]

# Port buffers. buffer_ports skips test_mode, which stays under case
# analysis, so it gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set test_mode_net [[[ord::get_db_block] findBTerm test_mode] getNet]
insert_buffer -net [$test_mode_net getName] -buffer_cell BUFx2_ASAP7_75t_L \
  -buffer_name test_mode_buffer -net_name test_mode_buffered
step "port buffers"

if {$lane_regions} {
  source flow/lane_regions.tcl
  step "lane regions"
}

global_placement -timing_driven -routability_driven -density $place_density

# The regions only shape global placement. They go before repair, so that
# its buffers, legalization and the clock tree can use the space between
# the lanes, and the keep-out is closed again.
if {$lane_regions} {
  foreach {blockage density} $keepouts { $blockage setMaxDensity $density }
  foreach group [[ord::get_db_block] getGroups] { odb::dbGroup_destroy $group }
  foreach region [[ord::get_db_block] getRegions] { odb::dbRegion_destroy $region }
}
step "global placement"

estimate_parasitics -placement
repair_design {*}[wire_length_args]
step "repair_design"

detailed_placement
check_placement -verbose
check_macros
step "detailed placement"

estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out/global_timing.rpt
report_tns -digits 1 >> $out/global_timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 >> $out/global_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/global_timing.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
tee -file $out/global_area.rpt report_design_area
global_connect
check_supply_pins
save_stage place global
