# Flow settings of dmas_slice, by stage

set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set sram_master fakeram_256x128
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $lib_dir/$sram_master.lib

# Threshold flavours, the first one gives flops and clock buffers.
# Synthesis maps to its own list, which is the same in the 1.0 grade.
set vt_flavours {L R}
set synth_vt_flavours {L R}
# Flavours that only setup repair may use, and the flavour of the lanes'
# loop cones (neither in the 1.0 grade)
set setup_only_flavours {}
set loop_cone_flavour ""

# Liberty of one corner (SS, TT or FF) for every flavour (those of the
# layout stages unless given), then the SRAM
proc liberty_files {corner {flavours ""}} {
  global lib_dir vt_flavours sram_lib
  if {$flavours eq ""} { set flavours $vt_flavours }
  set files {}
  foreach vt $flavours {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  lappend files $sram_lib
  return $files
}

# Cells kept out of synthesis and repair. DFFHQx4 has no scan twin, and the
# small xp cells crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Synthesis
set synth_corner SS
set synth_driver_cell BUFx2_ASAP7_75t_L
set synth_load_ff 3.898
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}

# Floorplan
# The outline is frozen with the RTL: the frozen netlist at 52% starting
# utilization gave a 235.602 x 158.220 um die (578 rows of 4,323 sites
# inside a 1.08 um margin), which the specification now holds as a goal.
# It is set here as figures, so that a late change or a repair cannot move
# it; the floorplan stage and its check report the starting utilization.
set die_width 235.602
set die_height 158.220
set core_utilization 0.52
set core_aspect 1.5
set row_height 0.27
set site_width 0.054
set place_site asap7sc7p5t
set core_margin 1.08
set bank_pattern {u_bank_([0-9]+)}
set bank_west_strip 20.0
set bank_channel 16.0
set bank_east_min 14.0
set bank_halo_x 0.9
set bank_halo_y 1.0
set keepout_fraction 0.2
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set pin_layers_side {M4 M6}
set pin_layers_north {M5 M7}
set pin_length 0.5

# Routing layers: signals up to M7, supplies alone on M8 and M9
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set supply_only_layers {M8 M9}

# Placement
set place_density 0.62

# Lane and crossbar regions in global placement, sized at this cell
# density, with a channel of this width in um beside each lane. Off in the
# 1.0 grade.
set lane_regions 0
set lane_region_density 0.5
set lane_region_channel 2.0

# Longest wire without a repeater, in um. The crossbar's select and output
# nets cross the lane band from the bank row, and an OR4x1 driving a lane
# register 48 um away reached 0.454 ns of slew at SS once routed (run S2a),
# a net that the slew estimate of every repair let through. A bound of
# 30 um (run R9) put 5,264 repeaters on 2,556 nets, strung chains of up to
# 12 on the bank-to-lane wires and kept detailed routing busy for 3 h 28 min
# without converging; 45 um still catches the 48 um net. MAX_WIRE_LENGTH
# sets another bound for a trial run in its own FLOW_DIR; 0 sets none.
set max_wire_length [expr {[info exists ::env(MAX_WIRE_LENGTH)] ? $::env(MAX_WIRE_LENGTH) : 45}]
proc wire_length_args {} {
  global max_wire_length
  expr {$max_wire_length > 0 ? [list -max_wire_length $max_wire_length] : {}}
}

# Global route
set layer_adjustment 0.25

# Repair margins before routing, in ps. Run R8 lost 4.3 ps of hold at FF
# from the tree stage's estimate (+3.5 ps after repair at a 5 ps margin) to
# sign-off (-3.7 ps on the routed layout), and 11 ps of setup from global
# route (-0.8 ps) to sign-off (-10.2 ps at SS). Each margin covers that loss
# with a few ps to spare.
set setup_margin 15
set hold_margin 12

# Timing ECO on the routed block. 0: every signal net loses its wires and
# the detailed router takes the block again from its guides (the 1.0 grade's
# flow). 1: only the nets whose pins the ECO changed are routed again, with
# every other wire held as it was analysed (flow/eco.tcl).
set eco_incremental 0
# 1: the ECO's hold repair also takes the shift mode's hold check from
# core_rst_n into the reset synchronizer's first stage, which shift times
# as a tester input and func leaves without a hold check (flow/eco.tcl).
# 0: the 1.0 grade's flow.
set eco_shift_hold 0

# Speed grade. Every setting above is the 1.0 grade's flow as released; the
# 1.2 GHz grade's file changes only what its placed timing gave a reason for
# (doc/plan.rst, "Speed grade at 1.2 GHz"), and each stage reads the grade's
# value where it differs.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : "1g0"}]
if {$grade eq "1g2"} {
  source flow/grade_1g2.tcl
} elseif {$grade ne "1g0"} {
  error "settings.tcl: unknown grade $grade"
}
