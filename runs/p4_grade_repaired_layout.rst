P4: the 1.2 GHz grade laid out again from the repaired RTL
==========================================================

The grade ``dmas_slice_1g2`` was laid out again from the RTL of b289cfc in
``build/flow_1g2`` by ``make final GRADE=1g2 THREADS=8 ROUTE_THREADS=14``,
with the flow of c41c236 up to global route and of 193966c for detailed
route, extraction and ECO repair. Its detailed route waited for run
R12's ECO, since two routers do not fit the machine's memory together.
The ECO route ran with the driver of e62b5a6 for attempts 5 to 7;
attempts 1 to 4 ran with the driver of 193966c, and the rules added since
act only on a marker against a supply or on a spot of a net newly
rerouted, neither of which occurred in them. The touch-up stage with the flow of 2a323f7, and the layout was
judged whole by ``signoff run signoff/dmas_slice_1g2.toml --record``:
**SIGNOFF PASS**, 30 passed.

==========================  ==========  ================================================
Stage                       Run time    Figures (stage log)
==========================  ==========  ================================================
Synthesis                   96 s        55,118 cells, 8,413 flops (P3: 54,301 in
                                        sign-off's count)
Floorplan                   10 s        starting utilization 52.3%
Global placement            445 s
Placement                   49 s        worst slack +1.0 ps on estimates
Clock tree and repair       388 s       setup +1.6 ps, hold +9.8 ps, 389 hold buffers
Global route and repair     1,604 s     after three rounds setup -15.8 ps, hold
                                        +12.0 ps; 0 overflow on every layer in the
                                        whole route that judges the listed 2D edge
Detailed route              2,291 s     markers by pass 24,320, 5,147, 4,194, 274, 8, 0
Extraction of the route     99 s        setup -8.7 ps at SS, hold -11.1 ps at FF, 11
                                        slew pins, 5 clock pins over 54 ps at TT
ECO repair                  138 s       10 slew buffers, one clock buffer, 21 hold
                                        buffers; 32 cells added, resized or moved,
                                        64 nets to route again
==========================  ==========  ================================================

The one global-route miss was ``dly_valid`` into the delay port's main
clock gate (``u_delay_front.u_main_gate``), whose clock arrives at 222.9
ps against the mean of 398.1 ps, so the enable has about 107 ps from the
input budget's end. The logic sat at (33, 110) um between the pin at the
northwest corner (0, 157) and the gate at (13, 104). It met timing after
detailed route, and at sign-off it is the worst setup path (+3.3 ps). The routed misses were a crossbar
select into a lane word (-8.7 ps, mended by a slew buffer on its net;
``repair_timing`` then found no setup miss) and the ``shift`` hold check
of ``core_rst_n`` into the reset synchronizer (-11.1 ps), which the
grade's ``eco_shift_hold`` lets the hold repair cover.

ECO route
---------

The driver (``flow/eco_route.tcl``) routes the 64 changed nets with every
other signal net held as special wires, each attempt in a session of its
own at 14 threads, and checks the spliced block whole against the routed
block's own check (884 markers there, none from the router).

=======  =========  ====================================  ===========================
Attempt  Held nets  Routing session                       Whole-block check: new
         rerouted                                         markers
=======  =========  ====================================  ===========================
1        0          2 markers with held nets (698 s)      not run
2        2          0 violations (402 s)                  15 (15 spots kept free)
3        2          2 markers with held nets (860 s)      not run
4        4          0 violations (345 s)                  9 (9 more spots)
5        4          2 markers (1,400 s): one with the     not run
                    held ``net8510``, one a short
                    between ``VDD`` and the rerouted
                    ``net7993`` on M3
6        6          0 violations (397 s)                  8 (8 more spots)
7        6          0 violations (390 s)                  4, on the rerouted
                                                          ``net4424`` alone
=======  =========  ====================================  ===========================

The first pass through attempt 2 had its check session ended by the
kernel for memory (32.8 GB) while a sign-off run of R12 and a CI trial ran
beside it, and the driver was restarted at attempt 2
(``ECO_ROUTE_RESUME=2``). The driver of that time stopped after attempt 5's
routing session, and again when its attempt 6 ended on the same short,
since it had no rule for a marker against a supply. The short lay where
``net7993`` reaches pin B1 of ``_77827_`` beside VDD's via stack at
(125.77, 89.91) um; the spot that attempt 4's check had kept free for the
held ``net4513``, two tracks west, had pushed the rerouted wire onto it.

Two rules were tried for such a marker. Routing again every held net with
a shape within 0.1 um of it (nine nets, 884629a) did not converge: its
attempt 6 read 7 to 62 violations over 57 passes and was stopped. The rule
kept (e62b5a6) routes again only the held net of a spot kept free within
0.1 um of the marker, on its layer or the layers next to it, and gives
that spot up, since the router checks the net itself once it is rerouted.
The driver was restarted at attempt 5 (``ECO_ROUTE_RESUME=5``) with the
files as they stood before attempt 5; its routing session repeated the
first one's to the line (same markers, same log bar one line), then
routed ``net4513`` and ``net8510`` too. Attempt 7's check found 884
markers as in the routed block and 4 new ones, end-of-line keep-out on
M3 at (99.72, 84.64) um on the rerouted ``net4424`` alone; the driver
leaves those to sign-off's routing check, which reads 0 violations
(below). The block's database properties were restored (15) and the
antenna check ran on the saved database.

``scripts/eco_diff.py`` on the routed and the final DEF: "only the 70
rerouted nets differ; the other 64709 nets are as routed".

Touch-up and the first sign-off run
-----------------------------------

The touch-up stage (``flow/eco_vt.tcl`` of 193966c) swapped nothing:
0 slew violations, setup +6.0 ps at SS, hold +5.4 ps at FF. GDS, views
and the own checks then passed, and the first whole run (``--record``)
failed one check::

    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.04254 ns (at most 0.04165), u_delay_front.lanes[4].field[13]$_DFF_P_/CLK at 0.2956, mean 0.3381; 11 of 519 port registers over
    SIGNOFF FAIL dmas_slice_1g2 (not signed off): 29 passed; failed: clocks

The flow's own reading of the same database gave the same mean (338.1
ps) and worst register (-42.5 ps). 115 port registers lay more than 38.7
ps early, in 15 of the 16 leaves behind the delay port's main clock gate
and one behind its skid gate: the gated branches reach their registers
early as a whole (P3's worst was 36.3 ps). The touch-up stage of 2a323f7
gives the buffer that such a branch's gate drives the next slower flavour
of the same footprint, then the leaf driver of any port register still
early; no wire changes::

    ECO VT: port registers at most -42.5 ps from the mean clock arrival, 115 beyond 38.7 ps
    ECO VT: clkbuf_0_u_delay_front.main_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R, branch of u_delay_front.u_main_gate.u_icg ...
    ECO VT: clkbuf_0_u_delay_front.skid_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_R, branch of u_delay_front.u_skid_gate.u_icg ...
    ECO VT: after the branch round, port registers at most -38.4 ps from the mean, 0 beyond 38.7 ps
    ECO VT: 2 cells swapped, 0 slew violations, setup 6.0 ps at SS, hold 5.4 ps at FF, ...

On R12's repaired database the same stage swaps only the one slew driver
of before (``place3508``) and no clock cell (worst port register -23.5 ps
against a target of 44.1 ps), so R12's layout is what that stage gives.

Sign-off
--------

``make final``, ``make update-views`` and ``make own-checks`` (all with
``GRADE=1g2``) ran again from the touch-up, then ``signoff run
signoff/dmas_slice_1g2.toml --record``: **SIGNOFF PASS dmas_slice_1g2: 30
passed; not applicable: frozen, antenna, levels, record**.

==============  ================================================================
Check           Figures (report of the run)
==============  ================================================================
slack           setup at SS +3.3 ps (``dly_valid`` into the main clock gate's
                enable), TT +87.4, FF +122.2 ps; hold +11.5, +9.6, +5.4 ps at
                SS, TT, FF in both ``func`` and ``shift`` (FF: a crossbar lane
                word into an echo-stage scan input); ``shift`` setup +7,033
                ps at SS; paths through the banks are estimates
clocks          port registers 38.4 ps from the mean at SS (at most 41.65),
                24.9 at TT, 17.7 at FF; clock-pin slew 33.5 ps at TT
electrical      0 pins over; worst slew 0.281 ns at SS (limit 0.32),
                capacitance 12.9 fF (limit 23.0)
size            50,967 cells in the final netlist, buffers and ties aside (at
                most 75,000; 50,000 planned); 55,074 synthesised
ir              VDD 2.44%, VSS 2.43% (limit 3%; estimate, 3.4 mW a bank)
power           90.38 mW at TT on the workload (estimate)
routing         0 violations, 0 opens, 0 shorts on 64,779 signal nets
drc, lvs        pass (default draw; 26 more draws in run D3)
function        bench 16 of 16, gatesim 24 of 24, mutants 29 of 30 and 19 of
                20, coverage 99.57% of lines and 99.52% of branches
faults          7 of 7 planted faults caught by the own checks
==============  ================================================================

A further whole run without ``--record`` on the same layout: **SIGNOFF
PASS dmas_slice_1g2: 31 passed** (``record`` 17 of 17 against the rows
just written; ``lock`` and ``rebuilt`` 3 of 3).

Accumulate loops (``scripts/loop_slack.py`` on that run): setup at SS in
``func`` from +34.9 ps (lane 7's 36-bit accumulate; lane 3 +39.6, lane 6
+67.8, the others +130.3 or more) and the 18-bit running sums +126.3 ps
(lane 2) or more; hold at FF +14.7 ps (lane 3's accumulate) or more, the
same in ``func`` and ``shift``.

Own checks on the final layout (``make own-checks GRADE=1g2``): scan
shift through 16 chains (8,413 flops), four-state from reset, SLVT share
10.31% (limit 25%), floorplan (start utilization 52.3%, aspect 1.496,
keep-out empty), ``eco_diff`` and the hand-off check all pass. Tightest
port figures of the hand-off models: ``pix_valid`` setup at SS +59.7 ps,
``ahb_haddr[4]`` hold at FF +25.7 ps.

Pictures: ``runs/p4_layout.png`` (layout) and ``runs/p4_units.png``
(placement by unit).
