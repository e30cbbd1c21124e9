# Scan chains stitched by location on the placed database
source flow/common.tcl

foreach variable {IN_ODB OUT_ODB CHAIN_FILE} {
  if {![info exists ::env($variable)]} { error "scan_stitch: set $variable" }
}
read_libraries SS
read_db $::env(IN_ODB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 15

# Clock root of a net, through buffers, inverters and clock gates
proc clock_root {net} {
  global root_of
  set name [$net getName]
  if {[info exists root_of($name)]} { return $root_of($name) }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set pin CLK
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set pin A
      } else {
        error "scan_stitch: clock net $name is driven by [$inst getName] ($master)"
      }
      set input [[$inst findITerm $pin] getNet]
      if {$input eq "NULL"} { error "scan_stitch: [$inst getName]/$pin is open" }
      set root [clock_root $input]
    }
  }
  if {$root eq ""} { error "scan_stitch: clock net $name has no driver" }
  set root_of($name) $root
  return $root
}

# Flops by clock domain
set domain_flops [dict create core_clk {} hclk {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    error "scan_stitch: [$inst getName] ($master) is no scan flop"
  }
  if {![string match SDFH* $master]} continue
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { error "scan_stitch: [$inst getName] is not placed" }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} { error "scan_stitch: [$inst getName] has no clock" }
  set root [clock_root $clock_net]
  if {![dict exists $domain_flops $root]} { error "scan_stitch: [$inst getName] is clocked from $root" }
  set box [$inst getBBox]
  dict lappend domain_flops $root [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "Scan: [llength [dict get $domain_flops core_clk]] core_clk flops, [llength [dict get $domain_flops hclk]] hclk flops"

proc distance {a b} {
  expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}
}

proc path_length {points} {
  set length 0
  for {set k 1} {$k < [llength $points]} {incr k} {
    incr length [distance [lindex $points [expr {$k - 1}]] [lindex $points $k]]
  }
  return $length
}

# Serpentine over horizontal bands of the given height, from the top band
# down or from the bottom band up
proc serpentine {points band direction} {
  set top [lindex [lsort -integer -decreasing -index 2 $points] 0 2]
  set bands [dict create]
  foreach point $points {
    dict lappend bands [expr {($top - [lindex $point 2]) / $band}] $point
  }
  set indices [lsort -integer [dict keys $bands]]
  if {$direction eq "up"} { set indices [lreverse $indices] }
  set order {}
  set westward 0
  foreach index $indices {
    set row [lsort -integer -index 1 [dict get $bands $index]]
    if {$westward} { set row [lreverse $row] }
    lappend order {*}$row
    set westward [expr {!$westward}]
  }
  return $order
}

# A chain runs down the west half of its strip and back up the east half,
# so both of its ends lie at the top, nearest the scan pins on the north
# edge. The band height that gives the shortest path is kept.
proc order_strip {points} {
  global dbu row_height
  set points [lsort -integer -index 1 $points]
  set split [expr {([llength $points] + 1) / 2}]
  set west [lrange $points 0 [expr {$split - 1}]]
  set east [lrange $points $split end]
  set best {}
  foreach rows {2 4 6 8 12 16} {
    set band [expr {round($rows * $row_height * $dbu)}]
    set order [concat [serpentine $west $band down] [serpentine $east $band up]]
    set length [path_length $order]
    if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $order] }
  }
  return [lindex $best 1]
}

# Core strips of equal count, west to east, then the one hclk chain
set core [lsort -integer -index 1 [dict get $domain_flops core_clk]]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {($chain + 1) * [llength $core] / $core_chains}]
  lappend chains [list core_clk [order_strip [lrange $core $start [expr {$end - 1}]]]]
  set start $end
}
lappend chains [list hclk [order_strip [dict get $domain_flops hclk]]]

# A synchronizer's first stage must not end a chain, or the crossing check
# sees it drive a port. Any that falls in the last eight places moves to the
# cheapest place in the first half.
set guard 8
set moved 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $chains $chain] domain order
  set length [llength $order]
  for {set k [expr {$length - 1}]} {$k >= $length - $guard && $k >= 0} {incr k -1} {
    set point [lindex $order $k]
    if {![string match *stage_first* [[lindex $point 0] getName]]} continue
    set order [lreplace $order $k $k]
    set best_place 1
    set best_cost ""
    for {set place 1} {$place <= $length / 2} {incr place} {
      set before [lindex $order [expr {$place - 1}]]
      set after [lindex $order $place]
      set cost [expr {[distance $before $point] + [distance $point $after] - [distance $before $after]}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best_place $place
      }
    }
    set order [linsert $order $best_place $point]
    incr k
    incr moved
    puts "Scan: [[lindex $point 0] getName] moved to place $best_place of chain $chain"
  }
  lset chains $chain [list $domain $order]
}

# Stitch: scan_in to the first SI, each QN to the next SI, the last QN to
# the scan_out port
proc pin_point {bterm} {
  set box [$bterm getBBox]
  list $bterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_net_[$inst getId]]
    $iterm connect $net
  }
  return $net
}

# The buffered test_mode net, which gates the scan outputs
set test_mode_net [[$block findBTerm test_mode] getNet]
while {[llength [$test_mode_net getITerms]] == 1} {
  set load [[lindex [$test_mode_net getITerms] 0] getInst]
  if {![string match BUF* [[$load getMaster] getName]]} break
  set test_mode_net [[$load findITerm Y] getNet]
}
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

set hops {}
set gates {}
set chain_file [open $::env(CHAIN_FILE) w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  lassign [lindex $chains $chain] domain order
  set length [llength $order]
  set scan_in [$block findBTerm scan_in\[$chain\]]
  set scan_out [$block findBTerm scan_out\[$chain\]]

  # Every switching input meets a buffer first, as the placement stage
  # gave the functional inputs; the scan inputs had no load until now.
  set port_net [$scan_in getNet]
  set buffer [odb::dbInst_create $block $port_buffer_master scan_in_buffer_$chain]
  set net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[lrange [pin_point $scan_in] 1 2]
  $buffer setPlacementStatus PLACED
  lappend gates $buffer
  set previous [pin_point $scan_in]
  foreach point $order {
    set inst [lindex $point 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    lappend hops [list [distance $previous $point] [$net getName]]
    set net [output_net $inst]
    set previous $point
  }

  # Until now the port is tied low, through its port buffer. The tie's
  # load nearest the port is found, and the tie cell stays if it feeds
  # anything else.
  set sink $scan_out
  set target [lrange [pin_point $scan_out] 1 2]
  set port_net [$scan_out getNet]
  while 1 {
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "scan_stitch: scan_out\[$chain\] has no driver" }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master]} break
    if {![string match BUF* $master]} { error "scan_stitch: scan_out\[$chain\] is driven by $master" }
    set sink [[$driver getInst] findITerm A]
    set target [[$driver getInst] getLocation]
    set port_net [$sink getNet]
  }

  # The port is gated by test_mode, so it reads 0 in functional mode as in
  # the RTL. The last flop of a chain is seldom one that reset reaches, and
  # its value would otherwise stay unknown on the port after reset.
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $gated
  $sink disconnect
  $sink connect $gated
  $gate setLocation {*}$target
  $gate setPlacementStatus PLACED
  lappend gates $gate
  lappend hops [list [distance $previous [list {} {*}$target]] [$net getName]]

  set parity [expr {$length % 2}]
  puts $chain_file "chain $chain domain $domain length $length parity $parity"
  foreach point $order { puts $chain_file "  [[lindex $point 0] getName]" }
  puts [format "Scan: chain %2d %-8s %4d flops, parity %d, %7.1f um of hops" $chain $domain $length $parity \
    [expr {[tcl::mathop::+ {*}[lmap hop [lrange $hops end-$length end] {lindex $hop 0}]] / double($dbu)}]]
}
close $chain_file

# Tie cells left without a load go
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} break
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    incr removed
    break
  }
}
puts "Scan: $moved synchronizer stages moved, $removed tie cells removed"

# Only the new gates and port buffers move in legalization
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $gates $inst] < 0} {
    lappend fixed $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $fixed { $inst setPlacementStatus PLACED }
check_placement

# Longest hop, left to the flow's repair_design
set longest [lindex [lsort -integer -decreasing -index 0 $hops] 0]
set total [tcl::mathop::+ {*}[lmap hop $hops {lindex $hop 0}]]
puts [format "Scan: %.1f um of hops in all, longest %.1f um on net %s" \
  [expr {$total / double($dbu)}] [expr {[lindex $longest 0] / double($dbu)}] [lindex $longest 1]]

write_db $::env(OUT_ODB)
