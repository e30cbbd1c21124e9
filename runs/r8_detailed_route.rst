R8: clock tree, global and detailed route with the trunk on double spacing
==========================================================================

Flow of commit 5c1763a, ``make route THREADS=8`` (detailed route at
``ROUTE_THREADS=14``), from the placed database of e876e20's flow (the
stages up to placement were unchanged). Figures before extraction are
estimates, and paths through the SRAMs rest on their typical-only view.

What changed against R7
-----------------------

- Trunk rule: double spacing at the default width (R7: double width and
  spacing, which the kit's W.3 rules and its rectangles-only rule refuse).
- Gated clock nets over 45 ps at SS are split into groups of at most 20 um,
  each with its own buffer: 60 buffers.
- A BUFx2 at each ``scan_in`` port, stitched ahead of the chain.
- repair_design after global route with 20% slew and 10% capacitance
  margins.

Clock tree stage (placement parasitics)
---------------------------------------

=====================================  ==================================
Figure                                 Value
=====================================  ==================================
Setup / hold after repair              +6.2 ps / +3.5 ps
Hold buffers                           692
Clock-pin slew                         48.4 ps at SS at most (R7: 57.4)
Mean arrival, ungated core_clk flops   361.8 ps at SS (341.7 to 391.2)
Bank clock pins                        352.6 to 371.4 ps at SS
=====================================  ==================================

Global route
------------

0 overflow on every layer, usage 18.3%, wirelength 552,091 um. Before
repair -46.1 ps setup and -77.1 ps hold; repair_design buffered 50 nets
(85 buffers), repair_timing added 25 buffers and 15 hold buffers: -0.8 ps
setup (TNS -0.8 ps) and +3.6 ps hold. Stage time 23 min 28 s.

Detailed route
--------------

=====  ==========  =======
Pass   Violations  Time
=====  ==========  =======
0      21,886      30:00
1      4,084       31:39
2      2,984       14:53
3      135         8:57
4      6           2:08
5      2           0:17
6      2           0:17
7      0           3:27
=====  ==========  =======

Converged with 0 violations after pass 7, 1 h 31 min 45 s in all, peak
26.7 GB. Antenna check: 0 nets, 0 pins. The route stage's own extraction:
setup +4.4 ps, hold -3.7 ps, TNS 0. Design area 19,552 um2, 54%.

R7 ended at 332 after pass 9, 324 of them Rect Only on the trunk nets; with
the default width the trunk nets routed clean.
