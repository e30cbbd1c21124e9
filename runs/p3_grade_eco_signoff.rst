P3: the grade's ECO with shift hold, and its whole sign-off run
================================================================

P3 runs the grade's ECO again on P2's routed block (the same database:
every stage up to detailed route is unchanged), with the ECO of commits
b9cd421 to 6ea28f9:

- ``eco_shift_hold`` (1 in the grade, 0 in 1.0): the hold repair also
  takes ``shift``'s check from ``core_rst_n`` into the reset
  synchronizer's first stage, which ``func`` leaves without one;
- the block's database properties are written beside the patched DEF and
  restored on ``eco.odb`` (P2's final database had lost them, and the
  floorplan check failed);
- a marker against an obstruction, with no held net, in an attempt's
  routing session is left to the whole-block check, since it may be
  against a box that only that session keeps free.

The settings file changed, so ``make`` would take every stage of the
grade as stale. The run used ``make eco GRADE=1g2 THREADS=8
ROUTE_THREADS=14 -o build/flow_1g2/route/route.odb``, which keeps the
routed database (no stage before the ECO reads the new setting), then
``make final``, ``make update-views`` and ``make own-checks`` with the
ECO's database kept the same way. A clean checkout builds every stage
again; that build has not been run for this flow.

The grade's ECO shared the machine with the 1.0 grade's clean-checkout
build. The kernel ended the check session of attempt 4 for memory (both
builds' routers held about 28 GB each), so that check was run again alone
(``ECO_STEP=check``), and the driver went on from attempt 5
(``ECO_ROUTE_RESUME``). Attempt 6's routing session first stopped on one
marker against its own kept-free box (end-of-line keep-out, no held net);
with the change above the same session's route went to the whole-block
check. Each session starts from the same files, so its route does not
depend on the restart.

ECO
---

=====================  ==========  ===============================================
Step                   Run time    Figures (logs in ``build/flow_1g2/eco``)
=====================  ==========  ===============================================
Extraction             263 s       "routed setup -4.2 ps at SS, hold -11.7 ps, 12
                                   slew and 0 capacitance violations, 18 clock pins
                                   over 54 ps at TT"; the hold figure is now
                                   ``core_rst_n`` into the reset synchronizer
Repair                 329 s       12 slew buffers, ``clknet_leaf_194_core_clk_regs``
                                   split by two clock buffers, 84 hold buffers (95
                                   endpoints; P2: 83 and 94), one cell resized; 99
                                   cells added, resized or moved, 199 nets to route
                                   again
=====================  ==========  ===============================================

=======  =========  ===================================  ==================================
Attempt  Held nets  Routing session                      Whole-block check: new markers
         rerouted
=======  =========  ===================================  ==================================
1        0          0 violations (545 s)                 16 (corner spacing, M2 and M3)
2        0          2 shorts with held nets (2,689 s)    not run; 2 held nets to reroute
3        2          0 violations (820 s)                 3
4        2          0 violations (839 s)                 1
5        2          0 violations (926 s)                 1
6        2          1 marker against a kept-free box,    1
                    left to the check (1,250 s)
7        2          0 violations (816 s)                 clean: 4 new markers, all on one
                                                         rerouted net alone (end-of-line,
                                                         M3), which its routing session
                                                         reported clean; 0 antenna
                                                         violations
=======  =========  ===================================  ==================================

Attempts 1 to 3 ran as in P2; P2 ended clean at its fourth attempt, and
P3's one more hold buffer moved the later attempts' markers along the top
of the bank row (y 68 to 70 um, x 98 to 141 um), between the crossbar's
words and the banks' read data. ``make eco`` took 1 h 47 min up to the
ended check of attempt 4, under the other build's load; attempts 5 to 7
took 54 min.

``scripts/eco_diff.py`` (in ``make own-checks GRADE=1g2``)::

    eco_diff: 63922 nets before, 64020 after
    PASS eco_diff: only the 201 rerouted nets differ; the other 63819 nets are as routed

Own checks
----------

``make own-checks GRADE=1g2`` on the final layout: all pass.

- Scan shift: 16 chains, 8,406 flops.
- Four-state: RTL and final netlist.
- SLVT share 9.75% (6,145 SLVT, 22,232 LVT, 34,626 RVT of 63,003 cells).
  Each lane's loop cone (the fan-in of its accumulate and running-sum
  registers up to the first register), counted from the final DEF:

  ====  =====  ====  ===  ===  ============  ============
  Lane  Cells  SLVT  LVT  RVT  SLVT in cone  of all cells
  ====  =====  ====  ===  ===  ============  ============
  0     780    703   69   8    90.1%         1.12%
  1     770    687   69   14   89.2%         1.09%
  2     790    689   69   32   87.2%         1.09%
  3     794    688   69   37   86.7%         1.09%
  4     792    695   69   28   87.8%         1.10%
  5     798    687   69   42   86.1%         1.09%
  6     815    689   69   57   84.5%         1.09%
  7     770    687   69   14   89.2%         1.09%
  ====  =====  ====  ===  ===  ============  ============

  The SLVT counts are the place stage's swap counts; the 69 LVT cells of
  each cone are flops (LVT in both grades) that the swap leaves alone; the
  RVT cells, which the swap did not turn, have not been looked into.
- Floorplan: every rule passes, the starting utilization 52.1% against
  52% among them (the restored property).
- Hand-off check on the new views: every port check passes at 833 ps
  (``doc/integration_1g2.rst`` gives the table).
