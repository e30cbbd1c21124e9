Design review
=============

The plan was read against the requirements before design work, in one
round of three readings side by side. Each reading hunted one kind of
failure across the whole design (ordinary operation, limits with errors
and mode changes, and the budgets), had only the requirements and the
plan, and worked a concrete case through the plan for every fault it
reports. The plan or the specification was changed for each finding. A
second reading of the plan and the requirements gave findings 16 to 19.
The last column names the bench run (``+test=NAME``) or the flow run in
``runs/`` that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The first product of a pixel used the running-sum register, which
       still held the previous pixel's final sum. With r = 16 on every
       channel, pixel 8 of lane 0 got y = 16,384 too much. The channel sum
       was read a cycle after the register had moved on.
     - serious
     - The product operands are (first ? 0 : S) and r. The final sum S +
       r_63 is captured on channel 63 and travels with the product.
     - ``boundary``: roots of +1448 and -1448 alternating pixel by pixel on
       every lane, back-to-back pixels, checked bit-exactly.
   * - 2
     - Sample and beat indices wrapped at 4,096 and 512 while the commit
       count did not, so a 600-beat line gave false window errors, stale
       reads and a deadlock. n = 4095 mapped to beat 512 and read word 0.
     - serious
     - A line holds at most 512 beats per channel and indices never wrap.
       An entry needs n <= 8E - 2, and a larger n is a window error.
     - ``window``: a 512-beat line with n = 8E - 2 (read) and n = 8E - 1
       (one error counted).
   * - 3
     - A core reset during the START handshake either restarted the
       abandoned line on mid-line beats or lost every later START,
       depending on a sub-nanosecond phase.
     - serious
     - The fabric refuses START while it sees the core in reset. A core
       that leaves reset with a request pending acknowledges it, starts
       nothing and sets START_DROPPED.
     - ``core_reset``: reset at several phases of a START handshake, then a
       normal START.
   * - 4
     - With ``hresetn`` through a reset synchronizer, an AHB write in the
       first ``hclk`` cycle after release completed with OKAY and was lost.
     - serious
     - ``hresetn`` is released synchronously by the SoC and used directly as
       a synchronous reset.
     - ``first_access``: a write and a read in the first ``hclk`` cycle
       after ``hresetn`` rises.
   * - 5
     - With registered readies, beats could transfer for up to three core
       cycles after ``core_rst_n`` fell, into logic being reset.
     - serious
     - The stream handshake outputs are cleared one core edge before the
       logic behind them enters reset (see finding 18).
     - ``core_reset``: no transfer completes after the stated edge.
   * - 6
     - About 1,190 wires cross the middle of the bank row, while M6 over the
       banks gives about 836 usable tracks with M4 blocked. The read data
       sat 48 to 84 um from the lanes.
     - serious
     - The crossbar is spread over the bank row (M6) and the lane band (M4,
       M6), with no M6 straps over the banks. Banks are turned R180 and MX
       so that the read data faces the lanes.
     - Run R5: global route with no overflow, congestion maps in ``runs/``.
       Run R7, after the clock tree: global route with no overflow; in
       the router's report after its fifth pass, 505 of the 508 markers
       involve clock trunk nets (one of them beside the crossbar net
       ``bank_read_data[36]``), two lie between a logic net and VSS, and
       one is a short between two logic nets.
       Run R8, with the trunk at the default width: global route with no
       overflow and a detailed route that converged to 0 violations after
       pass 7.
       Run R11, the signed-off layout: global route with no overflow,
       detailed route at 0 violations after pass 11, and sign-off's
       routing check passing.
   * - 7
     - A rule that sized the lane count to 50,000 cells could pick 7 lanes,
       giving 8 pixels per 83.6 cycles. Pixel numbering skipped pixels at 6
       lanes.
     - serious
     - ``LANES`` is 8, since 74 cycles per 8 pixels needs at least 7.91.
       The first synthesis corrects the planned size, and pixels are
       numbered p = LANES x m + L.
     - First synthesis count in ``runs/``, ``workload`` figure.
   * - 8
     - A delay beat whose later-pixel entry waits for echo also holds the
       last entry of an earlier pixel, whose latency then grows past 28
       cycles.
     - moderate
     - The bound holds for pixels whose echo is written and with
       ``pix_ready`` high. Waits are the neighbour's and are counted.
     - ``workload``: zero echo-wait and output-stall cycles, maximum
       latency over every pixel.
   * - 9
     - Fill and drain of about 29 cycles per line took the 0.86-cycle margin
       per 8 pixels, so a 128-pixel line averaged 74.96 cycles.
     - moderate
     - Throughput is measured on a 2,048-pixel line. One START may queue.
       The specification gives the line length below which the average
       exceeds 74.
     - ``workload``: ``cycles_per_8_pixels``.
   * - 10
     - A fabric reset during the START handshake cleared the geometry while
       the core could still be taking it, and a core reset cleared the
       status copy while the fabric could still sample it.
     - moderate
     - Each handshake keeps its own data copy, which no reset changes while
       the other side may sample it.
     - ``fabric_reset``: ``hresetn`` during a START handshake.
       ``core_reset``: core reset during status refresh.
   * - 11
     - With ``pix_ready`` low for longer than the window's slack, the echo
       kept being written and overwrote beats that stalled pixels needed.
     - moderate
     - The echo stream stops while the delay stream is stopped by
       backpressure.
     - ``stall``: ``pix_ready`` low for 2,600 cycles twice, no window error.
   * - 12
     - With P not a multiple of ``LANES`` (P = 13), the stated delay-beat
       count (135) exceeded the real one (132), so leftover beats shifted
       into the next line.
     - moderate
     - A line takes 64 x floor((P-1)/8) + ((P-1) mod 8) + 64 delay beats
       and ends on that count, its echo count and its last pixel.
     - ``random``: a 13-pixel line followed by another line.
   * - 13
     - The IR analysis fed over whole M9 straps measured about 0.2%, so the
       3% limit checked nothing of the path from the bump.
     - moderate
     - Each rail is fed at points on the M9 straps at an assumed bump
       pitch, stated in the integration notes.
     - Sign-off IR runs with the feed points of the integration notes.
       Run S1, whose points left the east 60 um bare and lay 2.9 um off
       the VSS M8 straps: VDD 3.0014%, VSS 6.56%. Run I1 on the same
       layout, points every 48 um over the whole block on each rail's
       M8/M9 crossings: VDD 1.91%, VSS 2.14% (estimates: 3 mW an SRAM).
   * - 14
     - The kit's SRAM model ORs each write into the old word, so every
       sample past the 256th of a channel was wrong in simulation.
     - minor
     - The project simulates the macro with its own plain-write model.
     - ``workload`` (200 beats per channel), ``window`` (512 beats) and
       ``overrun``.
   * - 15
     - A 31 um keep-out is smaller than one fifth of a 156 um core height.
     - minor
     - The side is height/5 rounded up to the row and site grid.
     - ``make check-floorplan`` in CI.
   * - 16
     - An echo source that sends whenever ``echo_ready`` is high runs ahead
       of the delays (E = 200 and 2,048 pixels: 12,800 echo cycles against
       about 18,730 for the delays). After about 6,500 cycles the echo is 32
       beats ahead and the lanes read overwritten words.
     - serious
     - The echo is held while a beat would overwrite the lowest beat that a
       lane read in its current or previous pixel. While the lanes wait for
       echo it is released up to the lowest awaited beat and no further.
       The specification requires depths that never decrease along a lane.
     - ``overrun``: free-running echo at full rate held at the window
       limit, no window error, every pixel right. Its last six lines wait
       at the far edge of the window, and no beat past the awaited one may
       be taken.
   * - 17
     - After a core reset alone, a front end that keeps its pending beat
       offers channel 5 of beat 100 as the next line's channel 0. The
       streams have no marker, so every later line is shifted with no
       error.
     - moderate
     - No marker exists to detect it, so the specification requires both
       sources to be flushed and restarted at a line boundary before the
       next START.
     - ``core_reset``: sources keep their pending beats through the reset,
       no beat is taken before the next START, and the flushed line is
       right.
   * - 18
     - ``core_rst_n`` is asynchronous, and its asserted level gated the
       three handshake outputs directly, so ``echo_ready`` could change in
       the setup window of the front end's next edge and split its state.
     - serious
     - Reset assertion is synchronized as well as release. The synchronized
       reset clears the registered readies and ``pix_valid`` first and
       resets the logic behind them one edge later.
     - ``core_reset``: outputs change only at ``core_clk`` edges and no
       transfer completes after the stated edge.
   * - 19
     - A line could end with its last echo beats still held. The next
       line then started with a commit count of 7 where only 3 beats were
       its own, and read the old line's words.
     - serious
     - A line ends only once its last echo beat is written to its bank.
     - ``overlap``: a line whose echo ends long after its delays, followed
       at once by a line that reads its first echo beats.

The readings found these correct: the bank rotation (no conflicts at 8 or 6 lanes),
the pair positions in one beat, the word widths (r <= 1448, S < 2^17,
y < 2^32), one holding register per bank at one echo beat per cycle, the
19-cycle pipeline sum, the floorplan arithmetic, the pin counts per edge,
and the timing estimates at SS.

Speed grade at 1.2 GHz
----------------------

The plan for the faster grade of the same cell (``dmas_slice_1g2``,
``core_clk`` at 833 ps, described in the plan under "Speed grade at
1.2 GHz") and its limits were read once against the requirements and the
released 1.0 layout, hunting faults in the budgets, at mode changes and
between the two grades. The plan and the grade's limits were changed for
each finding. Only G2 and G6 can be covered before the grade's own build
exists, and the other rows stay open until the grade's job runs them.

.. list-table::
   :header-rows: 1
   :widths: 4 32 9 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Stream budgets scaled with the period (376 to 333, 471 to 417 and
       518 to 459 ps) take 43, 54 and 59 ps from the SoC's side of each
       path, which does not get shorter with the clock.
     - serious
     - The grade keeps the budgets of 376, 471 and 518 ps. Every port is a
       register at the pin, so the block keeps 287 ps or more inside.
     - Run T2: the grade's ``sdc`` check passes with the same budgets at
       833 ps on the released layout. Run P4: ``sdc``, ``clocks`` and
       ``slack`` pass on the grade's own layout (port registers 38.4 ps
       from the mean arrival, limit 41.65), and ``make check-handoff
       GRADE=1g2`` meets every budget (``pix_valid`` +59.7 ps at SS).
   * - G2
     - The bench set 941 ps and did not read ``+period_ns``, so at 833 ps
       the bench's period item fails, and the power run and the static
       drop analysis built on its activity fail with it.
     - serious
     - The bench takes the core period from ``+period_ns`` (941 ps when it
       is absent) before it is locked for the grade.
     - Run B1: all twelve runs pass at 941 and at 833 ps with the same
       throughput and latency. The grade's function checks pass on its
       own RTL (12 of 12 runs, 73.24 and 17).
   * - G3
     - One SDC with budgets as shares of the period meets neither grade's
       limits after rounding (50% of 941 ps is 470.5 ps, under 471), and
       the one-period bounds on the reset synchronizer input and the
       crossings would stay at 941 ps in the new grade.
     - serious
     - Only the core period comes from the mode's variable, every
       one-period bound follows it, and the budgets are the same figures
       in both grades.
     - Run T2: ``sdc``, ``constrained`` and ``exceptions`` pass in both
       grades on the released layout, and the 1.0 grade's timing figures
       are the release's exactly. Run P4: ``sdc``, ``constrained`` and
       ``exceptions`` pass on the grade's own layout. Open: the 1.0
       grade's final DEF from a whole rebuild.
   * - G4
     - The grades collide. The new grade's views overwrite the committed
       1.0 views, and a shared RTL or flow change moves the released layout
       out of its ``record`` and ``rebuilt`` bounds.
     - serious
     - The grade has its own views folder, ``[[rebuilt]]`` entries and
       faults. Flow changes sit behind grade settings whose 1.0 values
       give today's flow, and RTL changes for the grade sit behind a
       define that only the grade's design description sets. The cell keeps its name as a drop-in replacement, since a
       wrapper would rename every instance path in the SDC and the
       crossing lists.
     - The 1.0 grade's synthesized netlist and placed DEF rebuilt with the
       grade's changes equal the release's byte for byte. Open: ``make
       signoff`` of the 1.0 grade from a clean checkout gives R11's final
       DEF byte for byte and passes ``record``.
   * - G5
     - R11's layout timed at 833 ps: bank 7's address -95 ps, the
       accumulates from -58 ps (lane 1) to +3 ps (lane 7), all starting at
       ``product_first``, and lane 3's running sum -59 ps. Compact lanes
       alone cannot recover that.
     - serious
     - Time R11's layout at 833 ps first. SLVT on the loop cones of all
       eight lanes with the fanout of ``product_first``, the bank address
       from a copy of the phase register at each bank or an address stage
       under the grade's define, and a later bank clock only as a last resort.
     - Run T2 lists the misses by path group. Run P1 (copies and SLVT
       loop cones): every loop and bank address passes after the tree on
       estimates, and global route misses by 11.7 ps on stream inputs.
       Run P2 (the same flow by ``make``): routed -4.2 ps setup at SS and
       -9.8 ps hold at FF on the flow's extraction, before the ECO.
       Run P4: sign-off setup +3.3 ps at SS at 833 ps, every lane's
       accumulate (+34.9 ps or more) and running sum (+126.3 ps or more)
       one-cycle paths, hold +5.4 ps at FF in both modes.
   * - G6
     - 3,333 ps is almost exactly four periods of 833 ps, so the fabric
       clock's phase against the core clock moves about 1 ps per fabric
       cycle and the crossing tests see about one phase.
     - moderate
     - The bench sweeps the phase between the clocks on purpose.
     - Run B1: the crossing runs' phase coverage at 941 and at 833 ps
       (bench notes). The grade's own function checks pass.
   * - G7
     - Found while building the grade's incremental ECO: the detailed
       router takes the held wires, made special, as fixed shapes and does
       not check corner spacing against them, so a rerouted wire can break
       that rule against a held one while the router reports none.
     - serious
     - The ECO reads the spliced block whole and runs the router's own
       check against the routed block's; each new marker keeps its spot
       free of rerouted wires in the next attempt, and a spot that fails
       again has its held net rerouted.
     - Run P2: 16 such markers after the first attempt, 8 after the
       third, none after the fourth, and ``scripts/eco_diff.py`` finds only
       the 199 rerouted nets changed. Run P4: seven attempts to a clean
       check, 70 rerouted nets changed, and sign-off's ``routing`` finds 0
       violations on the final layout.
   * - G8
     - Found while checking the grade's hand-off: since the functional SDC
       takes the core period from ``CORE_PERIOD_PS``, the hand-off check
       could not read the clock's period and failed in both grades, and
       so did ``make own-checks``, which CI does not run.
     - serious
     - ``scripts/check_handoff.py`` takes a figure from a variable that
       the SDC sets from a figure or from the environment (``make``
       exports the grade's) and fails where it has none; it reads the
       grade's sign-off configuration.
     - ``make check-handoff`` passes at 941 ps (the release's figures) and
       at 833 ps, and fails with the period unset. Open: the 1.0 grade's
       ``make signoff`` from a clean checkout.
   * - G9
     - Found by the floorplan check on run P2's final database: the
       incremental ECO builds ``eco.odb`` from a DEF, which carries no
       database properties, so the floorplan stage's planned areas were
       lost and the check could not judge the utilization.
     - moderate
     - The repair step writes the block's properties beside the patched
       DEF and the check session restores them before it saves.
     - Run P4: the floorplan check passes on the final database (start
       utilization 52.3%), and the planted ``utilization_off`` fault fails
       it.
   * - G10
     - Found by run D1: sign-off's DRC draws on the grade's layout reach
       few new windows after about 16 draws (232 after 16, 239 after 20),
       and rarely reach the bank row, where the SRAMs are black boxes.
     - minor
     - Covered: 17 more draws (run D2) bring the grade's draws to 254 of
       384 windows, at least 1.0's 249; ``make drc-windows`` counts them
       and maps the 130 undrawn ones, 108 of them over the bank row. The
       draw still reaches the bank row rarely.
     - Run D1 (``runs/d1_grade_drc_draws.rst``): 20 draws, 0 judged
       violations, 239 windows, the count fails against 249. Run D2
       (``runs/d2_grade_drc_draws_more.rst``): 37 draws in all, 0 judged
       violations in each, 254 windows, the count passes. Both ran on
       P3's layout. Run D3 (``runs/d3_p4_drc_draws.rst``), on P4's
       layout: 27 draws, 0 judged violations in each, 238 windows, the
       count fails against 249 (open).
   * - G11
     - Found in run P4's incremental ECO route: a spot kept free of
       rerouted wires for a held net pushed a rerouted net onto VDD's via
       stack two tracks away, and the router ended with a short to the
       supply, for which the route driver had no rule and stopped.
     - moderate
     - A rerouted wire left against a supply within 0.1 um of a spot kept
       free for a held net routes that held net again and gives the spot
       up. Routing again every held net within 0.1 um (nine nets) was
       tried first and did not converge (7 to 62 violations over 57
       passes).
     - Run P4: attempt 5 added the spot's held net, and the check of
       attempt 7 was clean; sign-off's ``routing`` reads 0 violations.
   * - G12
     - Found by run P4's first whole sign-off run: the registers behind
       the delay port's main clock gate reached the port registers 42.5
       ps before the mean arrival at SS, against 41.65 ps allowed (5% of
       833 ps). The tree builder balances gated branches only coarsely;
       P3 had 36.3 ps.
     - serious
     - The touch-up stage gives the buffer that a gate drives the next
       slower flavour of the same footprint where its branch holds port
       registers early by more than the bar less 3 ps, then the leaf
       driver of any still early; it fails within 1 ps of the bar.
     - Run P4: two branch buffers to RVT, port registers within 38.4 ps,
       ``clocks`` passes; setup and hold unchanged in the stage (+6.0 and
       +5.4 ps). On R12's database the stage swaps no clock cell.

The size goal is the estimate of 50,000 cells in both grades, and
sign-off's ``size`` check allows 1.5 times the goal, 75,000 cells.
