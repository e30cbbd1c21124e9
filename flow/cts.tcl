# Clock trees of core_clk and hclk, then timing repair at SS and FF
source flow/common.tcl

set_thread_count $thread_count
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $sram_lef
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [liberty_files $corner] { read_liberty -corner $corner $lib }
}
read_db [stage_dir stitch]/stitch.odb

read_constraints constraints/func.sdc
set_parasitics
set_dont_use_cells
unset_case_analysis [get_ports scan_en]
set out [stage_dir cts]
file mkdir $out
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
step start

# Scan nets
# Stitching by location leaves long hops between chain strips, which the
# placement stage never saw, and the scan output gates load test_mode.
# Repair skips a net under case analysis, so test_mode is freed for it.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design {*}[wire_length_args]
detailed_placement
set_case_analysis 0 [get_ports test_mode]
step "scan net repair"

# Banks off the tree
# The tree builder gives macros a tree of their own with a large offset, so
# the bank clock pins are taken off core_clk here and hung on the register
# tree once it stands.
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend banks [list $inst [$pin getNet]]
  $pin disconnect
}
puts "CTS: [llength $banks] bank clock pins taken off the tree"

# Tree
set_wire_rc -clock -layer M5
set clock_buffer BUFx12_ASAP7_75t_L
# Leaf clusters are held to 40 um, because the gated branches clustered by
# buffer load alone reached 70 ps of slew at the far flops.
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -apply_ndr none
step "clock tree"

# Clock gate or clock port that a clock net hangs from, through buffers,
# or none
proc clock_source {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return [$inst getName] }
    if {![regexp {^(BUF|HB)} $master]} { return none }
    return [clock_source [[$inst findITerm A] getNet]]
  }
  return none
}

# Register arrivals at SS, by the clock gate or clock port that feeds them
proc branch_arrivals {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set net [[sta::sta_to_db_pin $pin] getNet]
      dict lappend found [clock_source $net] [dict get $corners SS]
    }
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set_propagated_clock [all_clocks]

# Banks on the register tree
# Each bank gets a buffer of its own at its clock pin, fed from one level
# above the nearest leaf buffer of the register tree that drives flops. That
# is about one buffer early, and the balance below adds delay ahead of it.
# The tree's other leaves drive only clock gates and are shallower.
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_buffer} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [clock_source $output] ne "core_clk"} continue
  set flops [lmap iterm [$output getITerms] {
    expr {[string match SDF* [[[$iterm getInst] getMaster] getName]] ? 1 : [continue]}
  }]
  if {![llength $flops]} continue
  lassign [$inst getLocation] x y
  lappend leaves [list $inst $x $y]
}

# Driving net of a buffer's input
proc feed_of {inst} {
  set net [[$inst findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list $net [$iterm getInst]] }
  }
  return [list $net NULL]
}

set buffer_master [$db findMaster $clock_buffer]
set gap [expr {round(0.2 * $dbu)}]
set bank_buffers {}
foreach bank $banks {
  lassign $bank inst old_net
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaves {
    list [expr {abs([lindex $leaf 1] - $pin_x) + abs([lindex $leaf 2] - $pin_y)}] [lindex $leaf 0]
  }]] 0 1]
  lassign [feed_of $nearest] feed driver
  lassign [feed_of $driver] feed driver
  set name [string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # Just off the macro edge at the clock pin, inside the channel
  set offset [expr {[$inst getOrient] eq "MX" ? -[$buffer_master getWidth] - $gap : $gap}]
  $buffer setLocation [expr {$pin_x + $offset}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "CTS: [$inst getName] clocked by [$buffer getName] from [$feed getName]"
  if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} { odb::dbNet_destroy $old_net }
  lappend bank_buffers [list $inst $buffer]
}

# Long clock nets
# The holding registers of one bank can lie in two channels on either side
# of a bank, and the tree builder then leaves nets of up to 146 um behind
# their clock gates, with 110 ps of slew at SS. Loads of such a net are
# grouped by position, no group wider than 20 um, and when a group lies far
# from the driver or there is more than one, every group gets a buffer of
# its own at its centre, so the loads stay level.
# Every gated net is grouped so, whatever its estimated slew. Leaf nets
# route on the low clock layers, and an estimate at M5's resistance read
# under 45 ps a net that measured 87.9 ps at TT once routed (run S2: a
# BUFx12 at x = 88 um with five of its six loads at x = 41 to 45 um).
# Only gated branches are treated, because the balance below evens them out
# at their gates, while the ungated tree has no such handle. The groups
# come from span_groups in flow/common.tcl.
proc load_groups {net} {
  global dbu
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {[$iterm isOutputSignal]} { set driver [list $x $y]; continue }
    lappend loads [list $iterm $x $y]
  }
  if {$driver eq ""} { return {} }
  set groups {}
  foreach column [span_groups $loads 1] {
    lappend groups {*}[span_groups $column 2]
  }
  set centres {}
  set far 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    if {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1]) > 30 * $dbu} { set far 1 }
    lappend centres [list [lmap load $group {lindex $load 0}] $x $y]
  }
  return [expr {$far || [llength $groups] > 1 ? $centres : {}}]
}

# insert_buffer numbers the buffer and its net with one counter, so the two
# names differ in their stems: a net and an instance of the same name cannot
# both stand in the written Verilog netlist.
proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

estimate_parasitics -placement
set split 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} continue
  if {[clock_source $net] in {core_clk hclk none}} continue
  foreach group [load_groups $net] {
    lassign $group iterms x y
    insert_buffer -buffer_cell $clock_buffer -load_pins [lmap iterm $iterms { sta_pin $iterm }] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_split -net_name clock_split_net
    incr split
  }
}
puts "CTS: $split buffers on long clock nets"

# Clock balance
# The tree builder times each gate's branch from its own estimate and left
# the registers behind some gates 70 ps ahead of the ungated ones. A delay
# buffer goes in front of each gate whose registers arrive early at SS, and
# of each bank buffer whose bank does, one per branch and round, until all
# are within half a buffer of the ungated registers of their clock.
set delay_buffer BUFx2_ASAP7_75t_L
set half_buffer 10e-12

proc bank_arrival {inst} {
  set pin [get_pins [$inst getName]/clk]
  dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk SS
}

proc delay_ahead_of {inst pin} {
  global delay_buffer dbu
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $delay_buffer -load_pins [get_pins [$inst getName]/$pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clock_delay -net_name clock_delay_net
}

# Each round is legalized before it is measured, because the pin channels
# are full and a delay buffer can land tens of microns from its gate.
for {set round 1} {$round <= 10} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set branches [branch_arrivals]
  set target [mean [dict get $branches core_clk]]
  set early_banks [lmap pair $bank_buffers {
    expr {$target - [bank_arrival [lindex $pair 0]] < $half_buffer ? [continue] : [lindex $pair 1]}
  }]
  set added 0
  dict for {source times} $branches {
    set gate [$block findInst $source]
    if {$gate eq "NULL"} continue
    set root [clock_source [[$gate findITerm CLK] getNet]]
    if {[mean [dict get $branches $root]] - [mean $times] < $half_buffer} continue
    delay_ahead_of $gate CLK
    incr added
  }
  foreach buffer $early_banks {
    delay_ahead_of $buffer A
    incr added
  }
  puts "CTS: clock balance round $round, $added delay buffers"
  if {!$added} break
}
detailed_placement
estimate_parasitics -placement
dict for {source times} [branch_arrivals] {
  puts [format "CTS: %-55s %5d registers at %6.1f ps (%6.1f to %6.1f)" $source [llength $times] \
    [expr {[mean $times] * 1e12}] [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}]]
}
foreach pair $bank_buffers {
  puts [format "CTS: %-55s at %6.1f ps" [[lindex $pair 0] getName] [expr {[bank_arrival [lindex $pair 0]] * 1e12}]]
}

# Trunk rule
# Nets of the ungated trees that drive only clock buffers get double
# spacing. A net that reaches a register, a clock gate or a bank keeps the
# default rule: its wires end on cell pins between the supply rails, where
# the wider spacing cannot be kept (run E1: 752 M1 and M2 spacing markers,
# mostly on the 16 trunk-rule nets of the hclk tree's last level, which
# reached 151 flop clock pins). Branches behind clock gates keep the default
# rule too, because they run through the full pin channels, where the
# global router dropped the rule from them anyway (GRT-0273).
# The plan's double width is not drawn: the kit's rules refuse a width that
# is an even multiple of the minimum on M4 to M7 (M4.W.3 and the like), and
# its M2 to M7 take rectangles only (LEF58_RECTONLY), which every joint of a
# widened wire with a default-width via breaks. Run R7 ended with 324 Rect
# Only markers on the 67 trunk nets drawn at double width.
proc drives_only_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}
create_ndr -name clock_trunk -width {*1} -spacing {*2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk 0
set kept_default 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![regexp {^(clknet_|delaynet_|core_clk|hclk)} $name]} continue
  if {[clock_source $net] ni {core_clk hclk}} continue
  if {![drives_only_buffers $net]} {
    incr kept_default
    continue
  }
  $net setNonDefaultRule $trunk_rule
  incr trunk
}
puts "CTS: $trunk trunk nets on double spacing, $kept_default ungated nets with sinks on the default rule"

detailed_placement
check_placement -verbose
step "banks and trunk"

# Port budgets from the tree
# With the tree built the SDC measures the mean register arrival at each
# corner and hangs every port delay on it. The parasitics come first,
# because the SDC picks its reference register by the arrivals it sees.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]
repair_design {*}[wire_length_args]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/timing_before_repair.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out/timing_before_repair.rpt
step "constraints after the tree"

save_stage cts tree

# Setup at SS, hold at both corners
repair_setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 70
step "setup repair"
# Hold repair may use the kit's delay cells, which the dont-use list bars
# with the other small cells. One gives the delay of three BUFx2 in 1.4
# times the area, which keeps the SRAM pin channels clearer.
set delay_cells [hold_delay_cells]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization 70
set_dont_use $delay_cells
step "hold repair"

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
step "detailed placement"

# Reports at SS and FF
estimate_parasitics -placement
foreach corner {SS FF} {
  set file $out/timing_$corner.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 >> $file
  report_clock_skew -setup -scenes $corner -digits 1 >> $file
  report_clock_latency -scenes $corner -digits 1 >> $file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -setup -digits 1
tee -file $out/area.rpt report_design_area

# Arrivals against the register mean
# Port budgets count from the mean register arrival, so the bank clock pins
# and every register on a port path are measured against it.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set port_registers {}
set data_inputs [get_ports -filter "direction == input" {echo_* dly_* pix_* ahb_* hresetn core_rst_n scan_in*}]
foreach cell [concat \
  [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
  dict set port_registers [get_full_name $cell] 1
}
set report [open $out/arrival.rpt w]
foreach clock {core_clk hclk} {
  foreach corner {SS FF} {
    set mean [expr {[mean_clock_arrival $clock $corner] * 1e-12}]
    set low 1.0
    set high -1.0
    set worst 0.0
    set worst_pin ""
    set count 0
    dict for {pin corners} [dict get $latencies $clock] {
      set time [dict get $corners $corner]
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
      if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
      incr count
      if {abs($time - $mean) > abs($worst)} {
        set worst [expr {$time - $mean}]
        set worst_pin [get_full_name $pin]
      }
    }
    puts $report [format "%-8s %s mean %6.1f ps, registers %6.1f to %6.1f ps, %d port registers, farthest %+5.1f ps (%s)" \
      $clock $corner [expr {$mean * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}] $count [expr {$worst * 1e12}] $worst_pin]
    if {$clock ne "core_clk"} continue
    foreach bank $banks {
      set pin [get_pins "[[lindex $bank 0] getName]/clk"]
      set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock $corner]
      puts $report [format "%-8s %s %s arrives %6.1f ps, %+5.1f ps from the mean" \
        $clock $corner [get_full_name $pin] [expr {$arrival * 1e12}] [expr {($arrival - $mean) * 1e12}]]
    }
  }
}

# Clock pin slew, the larger of the two corners
set worst 0.0
set worst_pin ""
set over 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > 60.0} { incr over }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts $report [format "clock pin slew at most %.1f ps (%s), %d pins over 60 ps" $worst $worst_pin $over]
close $report
puts [read [set report [open $out/arrival.rpt]]]
close $report

save_stage cts
