# Incremental routing of the timing ECO (stage eco, setting eco_incremental)
#
# The repair step (flow/eco.tcl) leaves eco/patched.def: the routed block
# with the ECO's cells placed and the wires taken off every net whose pins
# it changed, listed in eco/touched_nets.txt. Only those nets are routed
# again here; every other wire stays as it was analysed before the ECO.
#
# ECO_STEP=route runs the attempts, each in a session of its own, then
# splices the rerouted nets into the patched DEF and builds eco.odb from it.
# ECO_STEP=attempt reads the patched DEF, makes every other routed net
# special with its shapes as special wires, so that the routers take them as
# fixed, routes the changed nets, and writes their wiring in a DEF.
#
# An attempt can fail three ways:
# - the router finds a pin without an access point (DRT-1231): the held
#   nets whose shapes cross that pin's cell are routed too;
# - the router ends with a marker between a rerouted net and a held one:
#   that held net is routed too;
# - the router ends with a rerouted wire against a supply shape within
#   0.1 um (two or three tracks of M2 to M4) of a spot kept free for a
#   held net, on its layer or the layers next to it: the spot pushed the
#   wire there, so that held net is routed too;
# - the whole-block check (ECO_STEP=check) finds a new marker between a
#   rerouted net and a held one, a rule that the router does not check
#   against the held shapes: the next attempt keeps a box at that spot free
#   of rerouted wires, and where such a spot fails again, the held net is
#   routed too.
# The held nets so added are listed in eco/extra_nets.txt and in the log,
# the boxes in eco/avoid_boxes.txt; the boxes exist only in the attempts.
# A box kept free for a held net goes once that net is routed again, since
# the router then checks the spot itself.
source flow/common.tcl

set eco_step $::env(ECO_STEP)
set out [stage_dir eco]
# Each attempt takes 15 to 20 minutes at 14 threads on the grade's block
set max_attempts 12

proc read_names {file} {
  if {![file exists $file]} { return {} }
  set handle [open $file]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not -exact $names ""]
}

proc write_names {file names} {
  set handle [open $file w]
  foreach name $names { puts $handle $name }
  close $handle
}

proc read_layout {def} {
  global tech_lef cell_lefs sram_lef
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $sram_lef
  read_def $def
}

# A routed net's wires become special wires of the same shapes: segments as
# rectangles, vias as vias at their points
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set count 0
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {$via eq "NULL"} { error "ECO route: via of [$net getName] without a definition" }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
  }
  odb::delete_dbWirePathItr $itr
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  if {!$count} { error "ECO route: no shapes read from the wires of [$net getName]" }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

# Held nets with a special shape over an instance's outline, on the layers
# that reach its pins
proc nets_over_inst {inst} {
  global block
  set box [$inst getBBox]
  set found {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox xMax] < [$box xMin] || [$sbox xMin] > [$box xMax]
            || [$sbox yMax] < [$box yMin] || [$sbox yMin] > [$box yMax]} continue
        lappend found [$net getName]
        break
      }
    }
  }
  return [lsort -unique $found]
}

# Spots kept free within near_margin of a box, on its layer or the routing
# layers next to it: their held nets (those not rerouted in this session)
set near_margin 0.1
proc spot_nets_near {layer_name x1 y1 x2 y2} {
  global out block near_margin
  set tech [[ord::get_db] getTech]
  set level [[$tech findLayer $layer_name] getRoutingLevel]
  set found {}
  foreach box [read_names $out/avoid_boxes.txt] key [read_names $out/avoided_markers.txt] {
    if {$box eq "" || $key eq ""} { error "ECO route: spots and their markers differ in number" }
    lassign $box spot_layer sx1 sy1 sx2 sy2
    if {abs([[$tech findLayer $spot_layer] getRoutingLevel] - $level) > 1} continue
    if {$sx2 < $x1 - $near_margin || $sx1 > $x2 + $near_margin
        || $sy2 < $y1 - $near_margin || $sy1 > $y2 + $near_margin} continue
    foreach {match name} [regexp -all -inline {net:(\S+)} $key] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { lappend found $name }
    }
  }
  return [lsort -unique $found]
}

if {$eco_step eq "attempt"} {
  set_thread_count $thread_count
  read_layout $out/patched.def
  set block [ord::get_db_block]
  set touched [read_names $out/touched_nets.txt]
  set extra [read_names $out/extra_nets.txt]
  set rerouted [dict create]
  foreach name [concat $touched $extra] { dict set rerouted $name 1 }
  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ECO route: changed net $name not in the patched layout" }
    if {[$net getWire] ne "NULL"} { error "ECO route: changed net $name still has wires" }
  }
  # Every signal net outside the set is held: with its wires as special
  # wires, or, where it has none (a net of one pin), as a special net the
  # routers skip
  set held 0
  set shapes 0
  set freed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $rerouted $name]} {
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr freed }
      continue
    }
    if {[$net getWire] eq "NULL"} {
      $net setSpecial
      continue
    }
    incr shapes [hold_net $net]
    incr held
  }
  puts "ECO route: [llength $touched] changed nets and [llength $extra] more to route, $freed of them unwired here; $held nets held with $shapes shapes"
  # Boxes kept free of rerouted wires in this session only, one at each
  # place where an earlier attempt's rerouted wire broke a rule against a
  # held one that the router does not check there
  set dbu [$block getDbUnitsPerMicron]
  set boxes 0
  foreach line [read_names $out/avoid_boxes.txt] {
    lassign $line layer_name x1 y1 x2 y2
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    if {$layer eq "NULL"} { error "ECO route: unknown layer in $line" }
    odb::dbObstruction_create $block $layer {*}[lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
    incr boxes
  }
  puts "ECO route: $boxes boxes kept free of rerouted wires"

  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
  set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment
  global_route -allow_congestion -congestion_report_file $out/congestion_eco_route.rpt
  step "global route"
  set failed [catch {tee -variable messages [list detailed_route -output_drc $out/eco_route_drc.rpt -verbose 1]} result]
  if {$failed} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $messages]
    if {![llength $pins]} { error "ECO route: detailed route failed: $result" }
    set blocked {}
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { error "ECO route: no instance for pin $pin" }
      set nets [nets_over_inst $inst]
      puts "ECO route: pin $pin without access, held nets over its cell: $nets"
      lappend blocked {*}$nets
    }
    write_names $out/attempt_result.txt [concat access [lsort -unique $blocked]]
    exit
  }
  step "detailed route"

  # Markers left between a rerouted net and a held one name the held net.
  # The router's report gives each marker's sources on a line "srcs:", nets
  # as net:NAME, and its box on the line after.
  set handle [open $out/eco_route_drc.rpt]
  set report [read $handle]
  close $handle
  set markers [regexp -all -line -inline {^violation type:.*$} $report]
  set sources [regexp -all -line -inline {^\s*srcs:.*$} $report]
  set boxes_read [regexp -all -line -inline {^\s*bbox = .*$} $report]
  if {[llength $sources] != [llength $markers] || [llength $boxes_read] != [llength $markers]} {
    error "ECO route: [llength $markers] markers, [llength $sources] source lines and [llength $boxes_read] boxes in $out/eco_route_drc.rpt"
  }
  set blocking {}
  set unexplained 0
  set at_boxes 0
  set at_supplies 0
  foreach line $sources box_line $boxes_read {
    set held_nets {}
    set routed_nets {}
    # A marker against an obstruction, with no held net, may be against a
    # box that this session alone keeps free; the whole-block check, which
    # has the layout's own obstructions and not those boxes, judges it
    if {[string match "*obstruction*" $line] && ![regexp {net:\S+.*net:\S+} $line]} {
      incr at_boxes
      continue
    }
    set supplies 0
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "ECO route: marker names unknown net $name" }
      if {[$net getSigType] in {POWER GROUND}} { incr supplies; continue }
      if {[$net isSpecial]} { lappend held_nets $name } else { lappend routed_nets $name }
    }
    if {[llength $routed_nets] && [llength $held_nets]} {
      lappend blocking {*}$held_nets
    } elseif {[llength $routed_nets] && $supplies} {
      # A rerouted wire left against a supply shape next to a spot kept
      # free for a held net: the spot pushed it there, so that held net is
      # routed too and its spot given up
      if {![regexp {\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $box_line -> x1 y1 x2 y2 layer]} {
        error "ECO route: unread marker box $box_line"
      }
      set near [spot_nets_near $layer $x1 $y1 $x2 $y2]
      puts "ECO route: [string trim $line] on $layer at ($x1, $y1): held nets of spots kept free beside it: $near"
      if {![llength $near]} { incr unexplained; continue }
      lappend blocking {*}$near
      incr at_supplies
    } else {
      incr unexplained
    }
  }
  puts "ECO route: [llength $markers] markers, [llength [lsort -unique $blocking]] held nets in markers with rerouted ones or of spots beside rerouted wires against supplies ($at_supplies such markers), $at_boxes against obstructions (left to the whole-block check), $unexplained other markers"
  if {[llength $blocking]} {
    write_names $out/attempt_result.txt [concat markers [lsort -unique $blocking]]
    exit
  }
  if {$unexplained} {
    write_names $out/attempt_result.txt [list failed]
    error "ECO route: $unexplained markers that no held net explains, see $out/eco_route_drc.rpt"
  }
  write_def $out/rerouted.def
  write_names $out/attempt_result.txt [list routed]
  exit
}

# Splice: the rerouted nets' entries from the attempt's DEF replace theirs in
# the patched DEF, and the vias the router made there are added. Every
# other line of the patched DEF is kept as it is.
proc def_sections {file} {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  return $lines
}

# Entries of the NETS section by name, each the list of its lines, and the
# line numbers where the section's entries start and end
proc net_entries {lines} {
  set start [lsearch -regexp $lines {^NETS [0-9]+ ;}]
  set end [lsearch -start $start -exact $lines "END NETS"]
  if {$start < 0 || $end < 0} { error "ECO route: no NETS section" }
  set entries [dict create]
  set name ""
  for {set i [expr {$start + 1}]} {$i < $end} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*- (\S+)} $line -> found]} {
      if {$name ne ""} { error "ECO route: net $name has no end before $found" }
      set name $found
      set entry {}
    }
    if {$name eq ""} { error "ECO route: line outside a net entry: $line" }
    lappend entry $line
    if {[regexp {;\s*$} $line]} {
      dict set entries $name $entry
      set name ""
    }
  }
  return [list $entries $start $end]
}

proc via_entries {lines} {
  set start [lsearch -regexp $lines {^VIAS [0-9]+ ;}]
  if {$start < 0} { return [list [dict create] -1 -1] }
  set end [lsearch -start $start -exact $lines "END VIAS"]
  set entries [dict create]
  set name ""
  for {set i [expr {$start + 1}]} {$i < $end} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*- (\S+)} $line -> found]} { set name $found; set entry {} }
    lappend entry $line
    if {[regexp {;\s*$} $line]} { dict set entries $name $entry; set name "" }
  }
  return [list $entries $start $end]
}

proc splice {extra} {
  global out
  set patched [def_sections $out/patched.def]
  set rerouted [def_sections $out/rerouted.def]
  lassign [net_entries $patched] patched_nets nets_start nets_end
  lassign [net_entries $rerouted] rerouted_nets
  set touched [read_names $out/touched_nets.txt]
  set names [lsort -unique [concat $touched $extra]]
  foreach name $names {
    if {![dict exists $rerouted_nets $name]} { error "ECO route: $name is not routed in the attempt's DEF" }
    if {![dict exists $patched_nets $name]} { error "ECO route: $name is not in the patched DEF" }
    if {![regexp {\+ ROUTED } [join [dict get $rerouted_nets $name]]]} {
      error "ECO route: $name has no wiring in the attempt's DEF"
    }
    dict set patched_nets $name [dict get $rerouted_nets $name]
  }
  lassign [via_entries $patched] patched_vias vias_start vias_end
  lassign [via_entries $rerouted] rerouted_vias
  set new_vias {}
  dict for {name entry} $rerouted_vias {
    if {![dict exists $patched_vias $name]} {
      lappend new_vias {*}$entry
    } elseif {[dict get $patched_vias $name] ne $entry} {
      error "ECO route: via $name differs between the patched and the rerouted DEF"
    }
  }
  set spliced [lrange $patched 0 $nets_start]
  foreach {name entry} $patched_nets { lappend spliced {*}$entry }
  lappend spliced {*}[lrange $patched $nets_end end]
  if {[llength $new_vias]} {
    if {$vias_start < 0} { error "ECO route: the router made vias and the patched DEF has no VIAS section" }
    set count [expr {[dict size $patched_vias] + [llength [lsearch -all -regexp $new_vias {^\s*- }]]}]
    set spliced [concat [lrange $spliced 0 [expr {$vias_start - 1}]] [list "VIAS $count ;"] \
      [lrange $spliced [expr {$vias_start + 1}] [expr {$vias_end - 1}]] $new_vias [lrange $spliced $vias_end end]]
  }
  set handle [open $out/eco.def w]
  puts -nonewline $handle [join $spliced "\n"]
  close $handle
  write_names $out/rerouted_nets.txt $names
  puts "ECO route: [llength $touched] changed nets and [llength $extra] held nets routed again, [llength [lsearch -all -regexp $new_vias {^\s*- }]] new vias, spliced into $out/eco.def"
}

# ECO_STEP=check: the spliced layout read whole, with the router's own check
# over the block. The router in an attempt takes the held shapes as fixed
# and does not check every rule against them (corner spacing to a held wire
# passed there and failed here on a trial block), so this check decides.
# A bare check also reports markers that the router does not count (on
# P1's routed block 921, every one on M1 to M6 and all but 134 on a single
# net, where the router ended with none); the route stage's own check of the
# routed block (route/check_drc.rpt) is the baseline, and only a marker not
# in it, by rule, layer, box and nets, is the ECO's. Each such marker's held
# nets are routed again in the next attempt. A new marker on rerouted nets
# alone is listed in eco/eco_new_markers.rpt and left to sign-off's routing
# check, since the router took those nets as clean. A block with no held net
# in a new marker is checked for antennas and saved as the stage's database.
proc read_markers {file} {
  set handle [open $file]
  set report [read $handle]
  close $handle
  set count [regexp -all -line {^violation type:} $report]
  set markers [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $report]
  if {[llength $markers] != 4 * $count} {
    error "ECO route: $count markers in $file, [expr {[llength $markers] / 4}] read whole"
  }
  set keyed {}
  foreach {match rule sources box} $markers {
    # Net names hold brackets, so the sources stay a string of sorted words
    lappend keyed [list $rule [join [lsort [regexp -all -inline {\S+} $sources]] " "] [string trim $box]]
  }
  return $keyed
}

if {$eco_step eq "check"} {
  set_thread_count $thread_count
  read_layout $out/eco.def
  set block [ord::get_db_block]
  set baseline_file [stage_dir route]/check_drc.rpt
  if {![file exists $baseline_file]} { error "ECO route: no router check of the routed block, $baseline_file" }
  set baseline [dict create]
  foreach marker [read_markers $baseline_file] { dict set baseline $marker 1 }
  drt::check_drc -output_file $out/eco_check_drc.rpt
  set markers [read_markers $out/eco_check_drc.rpt]
  set rerouted [dict create]
  foreach name [read_names $out/rerouted_nets.txt] { dict set rerouted $name 1 }
  set avoided [dict create]
  foreach key [read_names $out/avoided_markers.txt] { dict set avoided $key 1 }
  set held_nets {}
  set new_markers {}
  set new_boxes {}
  set new_avoided {}
  set rerouted_only 0
  set kept 0
  # A box around the marker, 10 nm wider on each side
  set margin 0.01
  foreach marker $markers {
    if {[dict exists $baseline $marker]} { incr kept; continue }
    lappend new_markers $marker
    set found_held {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [lindex $marker 1]] {
      set net [$block findNet $name]
      if {$net eq "NULL"} { error "ECO route: marker names unknown net $name" }
      if {[$net isSpecial]} continue
      if {![dict exists $rerouted $name]} { lappend found_held $name }
    }
    if {![llength $found_held]} { incr rerouted_only; continue }
    # First the rerouted net is kept off the spot; where a kept-off spot
    # fails again, the held nets there are routed again too
    set key [join $marker " | "]
    if {[dict exists $avoided $key]} {
      lappend held_nets {*}$found_held
      continue
    }
    if {![regexp {\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} [lindex $marker 2] -> x1 y1 x2 y2 layer]} {
      error "ECO route: unread marker box [lindex $marker 2]"
    }
    lappend new_boxes [format "%s %.4f %.4f %.4f %.4f" $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    lappend new_avoided $key
  }
  set handle [open $out/eco_new_markers.rpt w]
  foreach marker $new_markers { puts $handle [join $marker " | "] }
  close $handle
  set held_nets [lsort -unique $held_nets]
  puts "ECO route: router check of the spliced block, [llength $markers] markers: $kept as in the routed block, [llength $new_markers] new ([llength $new_boxes] spots to keep free, [llength $held_nets] held nets to route again, $rerouted_only on rerouted nets or supplies alone)"
  if {[llength $held_nets] || [llength $new_boxes]} {
    write_names $out/new_boxes.txt $new_boxes
    write_names $out/new_avoided.txt $new_avoided
    write_names $out/check_result.txt [concat markers $held_nets]
    exit
  }
  check_antennas -report_file $out/eco_antennas.rpt
  # The repair session's database properties, which the DEF does not carry
  set properties_file $out/block_properties.txt
  if {![file exists $properties_file]} { error "ECO route: no block properties from the repair, $properties_file" }
  set restored 0
  set handle [open $properties_file]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} continue
    lassign $line kind name value
    if {$kind ni {string bool int double}} { error "ECO route: unread property line: $line" }
    set capital [string totitle $kind]
    set found [odb::db${capital}Property_find $block $name]
    if {$found ne "NULL"} {
      if {[$found getValue] ne $value} { error "ECO route: block property $name is [$found getValue] here, $value in the repair" }
      continue
    }
    odb::db${capital}Property_create $block $name $value
    incr restored
  }
  close $handle
  puts "ECO route: $restored block properties restored from the repair session"
  save_stage eco
  write_names $out/check_result.txt [list clean]
  exit
}

if {$eco_step ne "route"} { error "ECO route: unknown step $eco_step" }
if {!$eco_incremental} {
  puts "ECO route: the ECO reroutes the whole block in this grade (flow/eco.tcl)"
  exit
}
if {![file exists $out/touched_nets.txt]} {
  puts "ECO route: no repair, the routed database passed unchanged"
  write_names $out/rerouted_nets.txt {}
  exit
}
step start

# Attempts, each routed in a session of its own from the same patched DEF,
# spliced, and checked whole in another
proc run_session {step log result_file} {
  file delete -force $result_file
  set status [catch {exec env ECO_STEP=$step openroad -no_init -exit flow/eco_route.tcl > $log 2>@1}]
  set result [read_names $result_file]
  if {![llength $result]} {
    error "ECO route: $step session gave no result (status $status): [exec tail -n 20 $log]"
  }
  if {$status && [lindex $result 0] eq "failed"} {
    error "ECO route: $step session failed: [exec tail -n 20 $log]"
  }
  return $result
}

# A failed check's spots and held nets go into the next attempt
proc carry_result {attempt result} {
  global out extra max_attempts
  set boxes [read_names $out/new_boxes.txt]
  if {[lindex $result 0] ni {access markers} || ([llength $result] < 2 && ![llength $boxes])} {
    error "ECO route: attempt $attempt ended with $result"
  }
  if {[llength $boxes]} {
    puts "ECO route: [llength $boxes] spots kept free of rerouted wires in the next attempt"
    write_names $out/avoid_boxes.txt [concat [read_names $out/avoid_boxes.txt] $boxes]
    write_names $out/avoided_markers.txt [concat [read_names $out/avoided_markers.txt] [read_names $out/new_avoided.txt]]
  }
  set more [lrange $result 1 end]
  foreach name $more { puts "ECO route: held net $name routed again ([lindex $result 0])" }
  # A spot was kept free of rerouted wires for a held net's sake, a rule
  # that the router does not check against held shapes; a net routed again
  # is checked by the router itself, so its spots are no longer kept
  set kept_boxes {}
  set kept_markers {}
  set dropped 0
  foreach box [read_names $out/avoid_boxes.txt] key [read_names $out/avoided_markers.txt] {
    if {$box eq "" || $key eq ""} { error "ECO route: spots and their markers differ in number" }
    set names [lmap {match name} [regexp -all -inline {net:(\S+)} $key] { set name }]
    set hit 0
    foreach name $more { if {$name ni $extra && $name in $names} { set hit 1 } }
    if {$hit} { incr dropped; continue }
    lappend kept_boxes $box
    lappend kept_markers $key
  }
  if {$dropped} {
    puts "ECO route: $dropped spots no longer kept free, their held nets routed again"
    write_names $out/avoid_boxes.txt $kept_boxes
    write_names $out/avoided_markers.txt $kept_markers
  }
  set extra [lsort -unique [concat $extra $more]]
  if {$attempt >= $max_attempts} { error "ECO route: no clean route after $attempt attempts" }
}

# ECO_ROUTE_RESUME=N starts at attempt N with the spots, held nets and
# rerouted extras that the folder holds, for a driver stopped from outside
# or by a failed session: a check's result not yet carried over (its
# new_boxes.txt still there) is carried first
set resume [expr {[info exists ::env(ECO_ROUTE_RESUME)] ? $::env(ECO_ROUTE_RESUME) : 0}]
if {$resume} {
  set extra [read_names $out/extra_nets.txt]
  if {[file exists $out/new_boxes.txt]} {
    set result [read_names $out/check_result.txt]
    puts "ECO route: carrying the check of attempt [expr {$resume - 1}] over: [lindex $result 0]"
    carry_result [expr {$resume - 1}] $result
  }
  puts "ECO route: starting at attempt $resume with [llength [read_names $out/avoid_boxes.txt]] spots kept free and [llength $extra] held nets rerouted"
  set first $resume
} else {
  file delete -force {*}[glob -nocomplain $out/route_attempt*.log $out/check_attempt*.log]
  set extra {}
  write_names $out/avoid_boxes.txt {}
  write_names $out/avoided_markers.txt {}
  set first 1
}
for {set attempt $first} {1} {incr attempt} {
  write_names $out/extra_nets.txt $extra
  file delete -force $out/new_boxes.txt $out/new_avoided.txt
  file delete -force $out/rerouted.def $out/eco.def
  set result [run_session attempt $out/route_attempt$attempt.log $out/attempt_result.txt]
  puts "ECO route: attempt $attempt with [llength $extra] held nets rerouted too: route [lindex $result 0]"
  if {[lindex $result 0] eq "routed"} {
    splice $extra
    set result [run_session check $out/check_attempt$attempt.log $out/check_result.txt]
    puts "ECO route: attempt $attempt, check of the spliced block: [lindex $result 0]"
    if {[lindex $result 0] eq "clean"} break
  }
  carry_result $attempt $result
}
puts "ECO route: [llength [read_names $out/touched_nets.txt]] changed nets and [llength $extra] held nets routed again, every other wire as routed"
step "attempts"
