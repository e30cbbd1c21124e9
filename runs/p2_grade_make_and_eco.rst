P2: the 1.2 GHz grade by ``make`` from synthesis, and its incremental ECO
=========================================================================

P2 builds the grade with ``make route GRADE=1g2 THREADS=8
ROUTE_THREADS=14`` from an empty build folder (commit 63ff160's flow for
every stage up to detailed route, the same as P1's apart from the new
setting ``eco_incremental``, which only the ECO reads), then runs ``make
eco GRADE=1g2`` with the incremental ECO of commit d644d87. P1's database
had been built by running the stage scripts directly after a flow fix;
P2 is the first build of the grade by ``make`` alone.

Stages
------

===================  ==========  ===================================================
Stage                Run time    Figures (stage log)
===================  ==========  ===================================================
Synthesis            242 s       54,345 cells, 8,406 flops (as P1)
Global placement     879 s
Placement            81 s        loop cones on SLVT by lane 703 687 689 688 695 687
                                 689 687; +2.2 ps, TNS 0 (as P1)
Clock tree           784 s       -7.3 ps, hold +6.2 ps, TNS -13.0 ps (as P1)
Global route         2,687 s     0 overflow; -11.7 ps, TNS -247.5 ps, hold +12.0 ps
                                 (as P1)
Detailed route       4,941 s     violations by pass 24,529, 5,229, 4,329, 198, 9, 3,
                                 3, 0; flow extraction -4.2 ps setup, TNS -8.4 ps,
                                 -9.8 ps hold at FF (as P1)
ECO extraction       232 s       "routed setup -4.2 ps at SS, hold -9.8 ps, 12 slew
                                 and 0 capacitance violations, 18 clock pins over
                                 54 ps at TT" (repair)
ECO repair           303 s       12 slew buffers, one leaf clock net
                                 (``clknet_leaf_194_core_clk_regs``) split by two
                                 clock buffers (13 and 7 loads), 83 hold buffers
                                 (94 endpoints), one cell resized; 98 cells added,
                                 resized or moved, 197 nets to route again
===================  ==========  ===================================================

Every figure up to detailed route equals P1's, so P1's figures are the
grade's at a fixed thread count. The flow's own check of the routed block
(``drt::check_drc``, in ``route/check_drc.rpt``) reads 921 markers where
the router ended with none: 87 corner spacing, 664 end-of-line, 144 metal
spacing and 26 minimum width, on M1 to M6, and all but 134 on a single
net. Sign-off's routing check leaves out the bare check's false markers at
its tiles' edges (``signoff help layout``); whether these 921 are of that
kind is for the sign-off run to show, and it has not run on this layout.

Incremental ECO
---------------

The ECO's route step (``flow/eco_route.tcl``) routes the 197 changed nets
with the other 63,785 signal nets held as special wires (1,274,330 shapes),
each attempt in a session of its own, and checks the spliced block whole
against the routed block's own check.

=======  ===========  ==========================  ======================================
Attempt  Held nets    Router                      Whole-block check: new markers
         rerouted
=======  ===========  ==========================  ======================================
1        0            0 violations (8 min)        16, every one corner spacing between a
                                                  rerouted and a held wire (M2, M3)
2        0            2 shorts left after 64      not run
                      passes, each with a held
                      net (16 spots kept free)
3        2            0 violations (9 min)        8 (24 spots kept free after it)
4        2            0 violations                none: 921 markers, all as in the
                                                  routed block; 0 antenna violations
=======  ===========  ==========================  ======================================

The ECO's route step took 4,458 s in all. An earlier form of the step
(commit 63ff160) rerouted each held net found in a new marker instead of
keeping the spot free: its second attempt rerouted 16 held nets and read
44 new markers (36 held nets in them) against 16, so that form could not
converge, and it was stopped. The router does not check corner spacing
between its wires and the held special wires. On the trial block (the
kit's ``gcd`` routed by the stock flow, 17 of 441 nets unwired) the same
step converged in two attempts with no held net rerouted.

``scripts/eco_diff.py`` on the grade's routed DEF and final DEF::

    eco_diff: 63922 nets before, 64019 after
      unchanged 63820, changed 102, added 97, removed 0; 199 listed as rerouted
      components: 97 added (fill aside), 1 changed, 0 removed
    PASS eco_diff: only the 199 rerouted nets differ; the other 63820 nets are as routed

Final stage 96 s; views at SS and FF 166 s and about as long, copied into
``views_1g2/``. Picture: ``runs/p2_layout.png``.

Sign-off timing on the final layout
-----------------------------------

``signoff run signoff/dmas_slice_1g2.toml --only timing -j 4 --out
build/signoff/1g2/timing_p2`` (a partial run): ``parasitics``,
``electrical`` and ``corners`` pass; ``slack`` passes 33 of 36 items. Worst
slack from its ``sta.tsv`` files, in ps:

=======  ======  ========  =======
Mode     Corner  Setup     Hold
=======  ======  ========  =======
func     SS      +4.9      +21.2
func     TT      +75.3     +13.1
func     FF      +106.4    +5.6
shift    SS      +7,199.0  -0.2
shift    TT      +7,392.6  -8.0
shift    FF      +7,503.1  -11.8
=======  ======  ========  =======

``core_clk`` closes at 833 ps at SS in ``func`` (paths through the banks
are estimates on the typical-only SRAM view). The one miss is a single
endpoint in ``shift``: ``core_rst_n`` into the reset synchronizer's first
stage, which only ``shift`` times for hold, at -11.8 ps at FF (+3.6 ps in
release 1.0). The ECO repairs hold on the functional constraints with
``scan_en`` free, so it never saw this path.

Setup into the loops (``scripts/loop_slack.py``, func, SS): 36-bit
accumulate +187.7, +294.4, +240.8, +149.1, +60.5, +36.5, +50.4 and
+269.3 ps in lanes 0 to 7; 18-bit running sum +220.7, +206.1, +225.1,
+233.6, +233.1, +170.4, +219.1 and +224.6 ps. Worst hold into the
accumulate at FF: +28.9, +28.6, +21.5, +21.5, +23.0, +18.8, +24.4 and
+20.5 ps in ``func``; the script read the same figures in ``shift``, which
has not been looked into.

Own checks (``make own-checks GRADE=1g2``): scan shift (16 chains, 8,406
flops), four-state on the RTL and the final netlist, and SLVT share
(9.75%: 6,145 SLVT, 22,232 LVT, 34,625 RVT) pass. The floorplan check
fails: "final.odb has no floorplan_cell_area property". The incremental
ECO builds ``eco.odb`` from the spliced DEF, and a DEF carries no database
property, so the property that the floorplan stage stores is lost. The
hand-off check did not run after it.

The SLVT share by lane that ``scripts/slvt_share.py`` prints counts only
cells named ``lanes[N].*`` (449 in each lane, 58 of them SLVT): flat
synthesis gives most gates other names, so that table is not the lanes'
share. The cone swap counts above (687 to 703 cells a lane) are the better
figure until the script counts each lane's cells by their cones.

Not yet run on P2: the whole sign-off run, DRC draws, power and drop.
