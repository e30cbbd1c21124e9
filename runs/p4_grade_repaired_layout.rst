P4: the 1.2 GHz grade laid out again from the repaired RTL (in progress)
=========================================================================

The grade ``dmas_slice_1g2`` was laid out again from the RTL of b289cfc in
``build/flow_1g2`` by ``make final GRADE=1g2 THREADS=8 ROUTE_THREADS=14``,
with the flow of c41c236 up to global route. Its detailed route waited for
run R12's ECO, since two routers do not fit the machine's memory together.
Its ECO route stopped at attempt 6 on a marker that the driver cannot
place (below).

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
northwest corner (0, 157) and the gate at (13, 104). It was no longer
among the misses after detailed route. The routed misses were a crossbar
select into a lane word (-8.7 ps, mended by a slew buffer on its net;
``repair_timing`` then found no setup miss) and the ``shift`` hold check
of ``core_rst_n`` into the reset synchronizer (-11.1 ps), which the
grade's ``eco_shift_hold`` lets the hold repair cover.

The ECO route's first check session (attempt 2) was ended by the kernel
for memory (32.8 GB), while a sign-off run of R12 and a CI trial ran
beside it. The driver was restarted at attempt 2 with
``ECO_ROUTE_RESUME=2``; each session starts from the same files, so the
route does not depend on the restart. Attempts 2 and 4 routed and failed
the whole-block check (15 and 9 spots kept free for the next attempt);
attempts 1 and 3 added held nets with markers (4 in all).

Attempt 5 added one more held net with markers (``net8510``). Attempt 6's
routing session then ended with one marker that no held net explains, and
the driver stopped, as it must::

    ECO route: 1 markers, 0 held nets in markers with rerouted ones, 0 against obstructions (left to the whole-block check), 1 other markers
    Error: eco_route.tcl, 226 ECO route: 1 markers that no held net explains, see build/flow_1g2/eco/eco_route_drc.rpt

    violation type: Short
        srcs: net:VDD net:net7993
        bbox = (125.7480, 89.8930) - (125.7660, 89.9270) on Layer M3

``net7993`` is a held net that attempt 1 added to the rerouted set. A
short against the supply, which the routing session holds as special
wiring, is a kind of marker that the driver has no answer for yet. Its
cause was not looked into. P4 therefore stops after its ECO repair, with
no clean ECO route.

Not yet run on P4: a clean ECO route, GDS, views, own checks and every
sign-off check.
