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

Whole sign-off run
------------------

``signoff run signoff/dmas_slice_1g2.toml -j 8 --out
build/signoff/1g2/full`` on the final layout and the views of P3, with
``signoff/pending`` empty: 30 checks pass, ``frozen``, ``antenna`` and
``levels`` are not applicable, and ``record`` fails ("runs/signoff.csv has
no row for dmas_slice_1g2"), so the verdict is SIGNOFF FAIL on that item
alone. The second whole run, ``signoff run signoff/dmas_slice_1g2.toml
--record -j 8 --out build/signoff/1g2/record``, on the same layout and
views, ended SIGNOFF PASS: 30 passed, ``record`` not applicable as it
wrote the grade's 15 figures to ``runs/signoff.csv`` (setup 0.004862 ns,
hold 0.005559 ns, power 90.383 mW, 54,301 synthesized cells, wire length
467,260 um, among them), the same figures as the first run.

=============  ===============================================================
Check          Figures (report of the run)
=============  ===============================================================
slack          setup +4.9 ps at SS (``pix_ready`` into ``u_pixel_out``), +75.3
               at TT, +106.4 at FF; output setup +42.9 ps (``pix_valid``);
               hold +21.2, +13.1, +5.6 ps at SS, TT, FF in ``func`` and in
               ``shift`` (FF: lane 3's running sum into its multiplicand
               register); ``shift`` setup +7,059 ps at SS; 36 of 36 items
clocks         clock-pin slew 38.2 ps at TT (limit 60), 0 of 8,406 pins over;
               port registers 36.3 ps from the mean arrival at SS (limit
               41.7), 0 of 519 over
electrical     0 slew and 0 capacitance violations; worst slew 0.288 ns at SS
               (limit 0.32)
ir             VDD 2.687% (18.8 mV), VSS 2.853% (20.0 mV), both at
               ``clkbuf_4_7_0_core_clk_regs``, with the banks at 3.4 mW
               (estimate)
power          90.38 mW at TT on the workload (estimate): banks 54.48 mW,
               clock 6.04 mW, leakage 1.14 mW
routing        0 violations, 0 opens of 64,020 signal nets, 0 shorts
drc            the deck on 77 of 384 windows (the default draw): pass
lvs, equiv     pass
faults         7 of 7 planted faults caught, ``utilization_off`` among them
bench,         16 of 16 bench items (73.24 cycles per 8 pixels, latency 17),
gatesim        24 of 24 gate-level items
mutants,       29 of 30 and 19 of 20 caught; 99.6% lines, 99.5% branches
coverage
=============  ===============================================================

Loop slack from the run's ``sta.tsv`` files (``scripts/loop_slack.py``), in
ps: setup at SS in ``func``, hold at FF in ``func`` and in ``shift``. Hold
reads the same in both modes at each corner: the same launch, tree and D
pin check.

====  ==============  ===========  ============  =================  ===========  ============
Lane  Accumulate      Accumulate   Accumulate    Running sum        Running sum  Running sum
      setup SS        hold FF      hold FF       setup SS           hold FF      hold FF
                      ``func``     ``shift``                        ``func``     ``shift``
====  ==============  ===========  ============  =================  ===========  ============
0     +187.7          +28.9        +28.9         +220.7             +37.1        +37.1
1     +294.4          +28.6        +28.6         +206.1             +24.0        +24.0
2     +240.8          +21.5        +21.5         +225.1             +30.0        +30.0
3     +149.1          +21.5        +21.5         +233.6             +20.9        +20.9
4     +60.5           +23.0        +23.0         +233.1             +24.3        +24.3
5     +36.5           +18.8        +18.8         +170.4             +36.3        +36.3
6     +50.4           +24.4        +24.4         +219.1             +26.1        +26.1
7     +269.3          +20.5        +20.5         +224.6             +24.4        +24.4
====  ==============  ===========  ============  =================  ===========  ============

Picture: ``runs/p3_layout.png``.

Not run on P3
-------------

- DRC draws beyond the default one (``--seed``): 77 of the 384 windows
  drawn.
- The grade's ``make signoff GRADE=1g2`` from a clean checkout with this
  flow.
- The 1.0 grade's power and loop tables (its whole run belongs to its
  clean-checkout proof).
