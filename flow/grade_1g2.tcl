# Flow settings of the 1.2 GHz grade dmas_slice_1g2 (core_clk 833 ps),
# sourced at the end of flow/settings.tcl. Each entry overrides a setting
# whose default there gives the 1.0 grade's flow.

# Threshold flavours
# SLVT cells join the layout stages only. Synthesis keeps LVT and RVT, the
# lanes' accumulate and running-sum cones are swapped to SLVT after global
# placement, and otherwise only setup repair may pick SLVT. At 833 ps
# R11's layout missed every lane's loops by up to 59 ps.
set vt_flavours {L R SL}
lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set setup_only_flavours {SL}
set loop_cone_flavour SL

# The ECO reroutes only the nets that it changes, so that the routed layout
# it repairs is the one that was analysed before it
set eco_incremental 1

# Shift hold into the reset synchronizer: P2's final layout missed it by
# 11.8 ps at FF in shift mode (its only shift miss), a check that the func
# SDC, on which the ECO repairs, does not make
set eco_shift_hold 1
