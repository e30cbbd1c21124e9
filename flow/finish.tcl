# Fill, final checks, and the final database, DEF and GDS
source flow/common.tcl

load_stage eco eco_vt
set block [ord::get_db_block]
set out [stage_dir final]
file mkdir $out
step start

# Fill
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires over them. Each threshold flavour needs its own, and
# the taps stay where they are.
set fillers [concat {*}[lmap flavour $vt_flavours { list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }]]
filler_placement -prefix FILLER_ $fillers
check_placement -verbose
step "fill"

# Supplies of every cell added since the grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supply_pins
check_macros
step "supplies"

# Every row site covered
set dbu [$block getDbUnitsPerMicron]
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr row_area [expr {[$box dx] * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
puts [format "Final: rows %.1f um2, cells with fill and taps %.1f um2" \
  [expr {double($row_area) / $dbu / $dbu}] [expr {double($cell_area) / $dbu / $dbu}]]
if {$cell_area < $row_area} { error "rows are not fully filled" }
tee -file $out/area.rpt report_design_area

save_stage final
write_def $out/final.def
step "database and DEF"

# GDS
# KLayout reads the DEF with the LEFs named in its technology file, whose
# paths count from the DEF's own folder. The kit ships no layout for the
# SRAM, so it stays an empty cell, a black box.
set lyt $out/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $lyt \
  --lef-files $tech_lef {*}$cell_lefs $sram_lef --reference-dir $out
set cell_gds [lmap flavour $vt_flavours { expr {"$platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds"} }]
set ::env(GDS_ALLOW_EMPTY) "$sram_master"
set klayout [expr {[info exists ::env(KLAYOUT)] ? $::env(KLAYOUT) : "klayout"}]
exec {*}$klayout -zz -rd design_name=$::env(DESIGN_TOP) -rd in_def=$out/final.def \
  -rd in_files=[join $cell_gds " "] -rd seal_file= -rd out_file=$out/final.gds \
  -rd tech_file=$lyt -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
step "GDS"
