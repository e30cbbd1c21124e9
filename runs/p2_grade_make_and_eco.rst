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
3        2            0 violations (9 min)        8
4        2            running at the stop
=======  ===========  ==========================  ======================================

An earlier form of the step (commit 63ff160) rerouted each held net found
in a new marker instead of keeping the spot free: its second attempt
rerouted 16 held nets and read 44 new markers (36 held nets in them)
against 16, so that form could not converge, and it was stopped. With the
spots kept free, the count fell from 16 to 8. The router does not check
corner spacing between its wires and the held special wires; on the trial
block (the kit's ``gcd`` routed by the stock flow, 17 of 441 nets
unwired) the same step converged in two attempts with no held net
rerouted, and ``scripts/eco_diff.py`` found only the rerouted nets changed
(18 of them, the other 423 nets as routed).

Not yet run on P2: the rest of the ECO's attempts, the final stage and GDS,
the views, the own checks, ``scripts/eco_diff.py`` on the grade's layout,
and every sign-off check.
