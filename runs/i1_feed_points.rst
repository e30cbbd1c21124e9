I1: static drop with the feed points on the straps' crossings
=============================================================

Layout: that of run S1 (flow of commit 1dc04d3), unchanged.

Command: ``signoff run signoff/dmas_slice.toml --only ir --out
build/signoff/ir_test`` (signoff 1.6d), 995 s. Power is the workload's at
TT with the SRAMs at their stated 3 mW each, so both figures are
estimates.

What changed: only ``[power]`` sources in ``signoff/dmas_slice.toml``.

- S1 fed each rail at four columns of points (x up to 174.28 um), which
  left the easternmost 60 um of the block without a point, though the
  assumed bumps stand every 48 um over the whole block.
- S1's VSS points lay at y = 30, 78 and 126 um, 2.9 um off the VSS M8
  straps (y = 3.08 + 12k um), while the VDD points lay on the VDD M8
  straps. The solver's current report showed all 12.7 mA of a VSS point
  running 8 um along its M9 strap to the next M8 crossing; the VSS drop
  was about three times the VDD drop everywhere, not only at the worst
  spot.

The points now sit every 48 um in both directions, each on a crossing of
its rail's M8 and M9 straps (``doc/integration.rst``, Power), 14 a rail.

==========  ======================================  =========================================
Rail        S1 (12 points)                          I1 (14 points, on crossings)
==========  ======================================  =========================================
VDD         3.0014%, at bank 7                      1.9143%, 13.4 mV at u_bank_2_u_ram_clock_buffer (88.722, 1.89)
VSS         6.56%, 45.9 mV at (200.664, 1.62)       2.1413%, 15.0 mV at clkbuf_leaf_162_core_clk_regs (139.752, 98.28)
==========  ======================================  =========================================

Both rails pass the 3% limit with this set of points (estimates). A
different bump pitch or position at the top needs the analysis again.
