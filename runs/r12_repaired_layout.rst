R12: the 1.0 grade laid out again from the repaired RTL
=======================================================

The RTL of b289cfc repairs the echo release during a wait and the START
of a CTRL write cut by a fabric reset (run V1). The released layout (R11,
release 1.0 at 611a70b) carries both faults, so the 1.0 grade was laid out
again from synthesis in ``build/flow`` by ``make final THREADS=8
ROUTE_THREADS=14``, then ``make update-views`` and ``make own-checks``,
and judged whole by ``signoff run signoff/dmas_slice.toml --record``. The
flow is that of c41c236 (the global-route overflow judgement below is its
only change against release 1.0). Timing through the SRAMs rests on the
kit's typical-only SRAM view: those figures are estimates.

Stages
------

==========================  ==========  ================================================
Stage                       Run time    Figures (stage log)
==========================  ==========  ================================================
Synthesis                   92 s        54,659 cells (R11: 54,003), 8,365 flops
                                        (8,358); delay_front 5,620 cells
Floorplan                   8 s         starting utilization 52.2% (target 52%)
Global placement            436 s       2,720 repeaters on 1,831 nets
Placement                   25 s        worst slack +3.1 ps on estimates
Clock tree and repair       317 s       setup +14.2 ps, hold +6.9 ps, 4,020 hold buffers
                                        (R11: 1,473), clock-pin slew at most 42.4 ps
Global route and repair     811 s       +17.6 / +12.0 ps after one round; 0 overflow
                                        on every layer (see below)
Detailed route              2,460 s     markers by pass 24,293, 5,008, 4,107, 311, 9,
                                        5, 5, 0
Extraction of the route     99 s        setup +32.1 ps at SS, hold -8.0 ps, 16 slew
                                        pins, 5 clock pins over 54 ps at TT
ECO repair                              6 slew buffers, one split of
                                        ``clknet_leaf_191_core_clk_regs`` (5 loads), 53
                                        hold buffers, 125 nets changed, 63,245 nets
                                        unwired with their guides kept
==========================  ==========  ================================================

Global route overflow
---------------------

The first attempt stopped at the flow's own check after global route. The
route itself ended with no overflow on any layer::

    Total          4232129        789535           18.66%             0 /  0 /  0

but after the repair rounds, whose incremental routes print no layer
table, the congestion report listed one 2D edge one track over, where the
clock trunk crosses the crossbar's bank-to-lane wires::

    violation type: Horizontal congestion
        srcs: ... net:u_crossbar.lanes\[5\].word\[78\] net:clknet_0_core_clk_regs ...
        comment: capacity:21 usage:22 overflow:1
        bbox = (82.0800, 93.4800) - (82.6500, 94.0500) on Layer -

The grade's global route listed the same kind of edge at (103.17, 94.05).
A second attempt routed the block again whole after the repair: its layer
table showed no overflow and its report listed the same edge, so the
report counts a 2D edge that the layer assignment resolves. Kept, that
whole route also moved the clock nets and took hold at FF from +12.0 to
-65.4 ps on estimates (the echo stage's gated holding registers), so it
was stopped at the start of detailed route. The flow now keeps the
repaired incremental route, saves it, and judges a listed edge by a whole
route of the same placement that is not kept: its final layer table must
show no overflow. In this run::

    Route: after round 1 of repair and reroute, setup 17.6 ps, hold 12.0 ps
    Total          4231858        800399           18.91%             0 /  0 /  0
    Route: no overflow on any layer in the whole route; congestion.rpt lists:

The detailed router then ended with no violation after pass 7.

Sign-off, first whole run
-------------------------

The first ``signoff run --record`` on the ECO's layout ended::

    FAIL  electrical   11 of 13 items passed, 378 s
            fail slew/func/SS: 11 pins over; worst _79189_/B2 0.3216 ns (at most 0.32), _79208_/B2 0.3216 ns (at most 0.32)
    SIGNOFF FAIL dmas_slice (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, record

All 11 pins hang on ``net3508``, a placement repeater (``place3508``,
BUFx6f in RVT) that drives 64 AO22 gates of the crossbar around
(120, 87) um. The ECO had buffered the 10 pins then within 10% of the
limit, and routed the whole block again; that route left this net 0.5%
over, on TT and FF 0.303 and 0.304 ns. Every other check passed.

The fix is a stage after the ECO (``flow/eco_vt.tcl``): it extracts the
repaired block, swaps the driver of every pin within 2% of the limit at
SS to the LVT twin of the same footprint, which needs no new routing, and
fails unless slew, setup and hold then pass on that extraction::

    ECO VT: place3508 BUFx6f_ASAP7_75t_R -> BUFx6f_ASAP7_75t_L, for _79189_/B2 on net3508
    ECO VT: 1 drivers swapped, 0 slew violations, setup 24.9 ps at SS, hold 3.2 ps at FF

Final, pictures, views, own checks and the second whole run followed
from that database.

Sign-off, second whole run
--------------------------

``make final`` (touch-up, fill, GDS, pictures), ``make update-views``
(views SS 73 s, FF 58 s), ``make own-checks`` and ``signoff run
signoff/dmas_slice.toml --record``, flow of 193966c::

    SCAN SHIFT PASS: 16 chains, 8365 flops
    FOUR STATE PASS: echo_ready, dly_ready, pix_valid, ahb_hreadyout, ahb_hresp, ahb_hrdata, scan_out known from reset on
    SLVT SHARE PASS: 0.00% SLVT, limit 25%
    PASS utilization at start       52.2% of 36431 um2, target 52%
    HANDOFF PASS
    PASS  electrical   13 of 13 items passed, 301 s
    PASS  size         2 of 2 items passed, 20 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dmas_slice: 30 passed; not applicable: frozen, antenna, levels, record

==========================================  ===================  ===================
Figure (sign-off)                           R11 (release 1.0)    R12
==========================================  ===================  ===================
Synthesised cells (sign-off's count)        54,003               54,623
Cells in the final netlist, buffers aside   50,015 (of 150,000)  50,530 (of 75,000)
Setup at SS, ``func``                       +13.0 ps             +24.9 ps
Hold at SS, TT, FF, ``func``                +25.8, +14.1, +6.8   +22.6, +12.8, +3.2
Hold at SS, TT, FF, ``shift``               +17.6, +8.1, +3.6    +13.2, +5.2, +1.2
Worst slew at SS (limit 320 ps)             291 ps               306 ps
Clock-pin slew at TT (limit 60 ps)          36.9 ps              33.6 ps
Port register skew, ``core_clk`` at SS      28.5 ps              23.5 ps
Static drop VDD, VSS (estimate)             1.94%, 2.22%         2.05%, 2.16%
Power at TT (estimate)                      79.48 mW             79.29 mW
Wire length                                 473,165 um           463,802 um
Faults planted and caught                   5 of 5               5 of 5
==========================================  ===================  ===================

The ``size`` check now holds the final netlist to 1.5 times the locked
50,000 cells. The smallest hold margin is ``shift``'s at FF, +1.2 ps
from ``core_rst_n`` into the reset synchronizer's first stage, which the
1.0 flow does not repair (its SDC does not time that input for hold, and
the grade's ``eco_shift_hold`` is off here). It is within the limit and
under the flow's 5 ps margin.

Not run on R12: extra DRC draws (the default draw of 77 windows passed
with no marker), ``scripts/timing_correlation.py``, and a clean-checkout
rebuild by ``make signoff``.

Accumulate loops (``scripts/loop_slack.py`` on the second run, ``func``):
setup at SS +101.0 ps at worst (lane 3's 36-bit accumulate), the running
sums +121.2 ps or more (lane 1); hold at FF +20.0 ps or more (lane 7's
running sum). R11 had +49.2 ps of setup at worst.

A further whole run on the same build without ``--record`` (its own
``--out``) compared the figures with the recorded rows::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dmas_slice: 31 passed; not applicable: frozen, antenna, levels
