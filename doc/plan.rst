Receive beamformer slice: plan
==============================

The slice ``dmas_slice`` beamforms the 64 channels of one group of a
256-channel probe by delay, multiply and sum. For every pixel it returns the
partial result y, the sum over channel pairs i < j of r_i x r_j, and the
channel sum S of the r_i, where r_i is the signed square root of channel i's
interpolated echo sample. A combiner at the SoC top adds the cross terms
between the four slices. We use the factored form of *VLSI architectures for
Delay Multiply and Sum Beamforming in Ultrasound Medical Imaging*, Section II,
equation (2), accumulated channel by channel as in its Section III-A, so each
channel costs one multiply against the running sum of the channels before it.
The square-root IP of that paper's FPGA flow does not carry over, and we
compute the root with a pipelined digit-by-digit circuit.

The block is one hardened level in ASAP7, closed at 1.0625 GHz (941 ps) at
SS (0.63 V, 100 C) with hold also met at FF. Everything seen at its ports is
specified in the interface document, and this page explains how it is built.

Data flow
---------

Echo beats enter on the west edge, are counted into channels and held, one
per bank, until the next write slot. Every eighth core cycle is a write
slot, in which each bank with a held beat writes it and no lane reads. In the
other seven cycles the delay front end takes one delay beat, which carries
one entry per lane. Each entry becomes a bank word address and a pair
offset, the banks read, and a 128-bit crossbar gives each lane the word of
the bank that it asked for. The lane selects the sample pair, interpolates,
takes the signed square root and accumulates. Each lane finishes one pixel
every 64 steps, and the pixel output sends the results east in pixel order.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Reason
   * - Lanes (``LANES``)
     - 8
     - 8 pixels per 74 cycles needs at least 7.91 lanes
   * - Steps per pixel
     - 64
     - one channel per lane per step
   * - Steps per cycle
     - 7 in 8
     - write slots hold the lanes
   * - Cycles per pixel per lane
     - 64 x 8/7 = 73.1
     - at most 74, so there is no idle step between pixels

Scheduling
----------

At step t lane L works on channel c = (t - L) mod 64 and reads bank c mod 8.
No two lanes read one bank in a step, because their banks differ by their
lane numbers. Bank b is therefore read by lane (t - b) mod 8, and the
crossbar is a rotation by the step count on both the address side and the
data side. Lane L starts its first pixel at step L, so every lane takes the
channels in order and the lanes finish in pixel order, one per step. The
output needs no reorder buffer.

A line of P pixels takes D(P) = 64 x floor((P - 1)/8) + ((P - 1) mod 8) + 64
steps. For the sustained line of 2,048 pixels that is 16,391 steps, or
18,733 cycles with the write slots.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Work
   * - Delay skid and register
     - 1
     - port timing
   * - Address and window check
     - 1
     - word address, offset, wait decision
   * - Bank address rotation, SRAM read
     - 1
     - address sampled at the SRAM
   * - Crossbar
     - 1
     - 128-bit word into the lane's register
   * - Pair select
     - 1
     - two 14-bit samples
   * - Interpolation
     - 2
     - s[n] + ((f x (s[n+1] - s[n]) + 8) >> 4)
   * - Square root
     - 6
     - two root bits a stage, sign restored
   * - Running sum
     - 1
     - 18-bit loop, product operands chosen
   * - Multiply
     - 1
     - 18 x 12 radix-4 Booth, carry-save out
   * - Accumulate
     - 1
     - 36-bit loop after one 3:2 row
   * - Result
     - 1
     - partial and final sum into the lane result
   * - FIFO and port register
     - 2
     - pixel beat

The stages add up to 19 cycles from a pixel's channel-63 delay beat to its
pixel beat, write slots not counted, against the 28 allowed. The bench
measures at most 17, because the two or three write slots that fall within
those cycles are not counted. Only the
running sum and the accumulator are loops. The multiplier takes (first ? 0 :
S) and r in the running-sum stage, so it sits outside both loops. On channel
63 the final sum S + r_63 is captured beside the product, because the
running-sum register already holds the next pixel's sum a cycle later. A
write slot or a wait is a bubble with its own valid bit, and only the running
sum, the accumulator and the result register are gated, each through a clock
gate driven by its own stage's valid. So no hold signal fans out to every
lane register.

The word widths hold the worst case. abs(x) <= 8192 gives abs(r) <= 1448,
abs(S) <= 64 x 1448 = 92,672 < 2^17 and abs(y) <= 2,016 x 1448^2 < 2^32.

Throughput over a line
----------------------

A line of P pixels takes D(P) x 8/7 cycles plus the latency of its last
pixel, 19 to 20 cycles with its write slots (17 without). A line of P = 8m
pixels then takes about 73.14m + 27 cycles, so the average per 8 pixels is
73.14 + 27/m. It stays at or below 74 from m = 32, that is from 256 pixels.
The sustained run of 2,048 pixels takes 18,750 cycles, 73.24 per 8 pixels.
One START can wait in the core while a line runs, so lines follow each
other without the crossing's delay.

Memories
--------

Channel c lives in bank c mod 8, in the 32-word region (c div 8) x 32. Echo
beat k of a channel holds samples 8k - 1 to 8k + 7 and is written to word
(c div 8) x 32 + (k mod 32). The pair s[n], s[n+1] lies in beat (n + 1) >> 3
at positions (n + 1) mod 8 and the next, so one read gives both samples.

Each bank has one 128-bit holding register. Beats arrive in channel order, so
eight consecutive beats go to eight different banks, and every write slot
drains all of them. The echo stream can therefore run at one beat per cycle.
A count T of written beats, kept in arrival order, tells whether beat k of
channel c is in its bank (64k + c < T) and still in its window (64(k + 32) +
c >= T, counting the next slot's writes as done).

The echo stream is held back so that legal traffic never overwrites a beat
still needed. Each lane keeps the lowest beat index it read in its current
and its previous pixel, and the echo is not taken 32 or more beats above the
lowest of these. Because depths never decrease along a lane, no later read
of a lane goes below its previous pixel's, so this is enough. While the
lanes wait for echo, the hold is lifted for the beats up to the lowest
awaited one and no further, so a delay calculator that breaks the rules gets
counted window errors, never a deadlock. Each waiting lane's awaited beat
position is compared with the port's beat count directly, which keeps a
minimum over the lanes off the ``echo_ready`` path.

Every bank is a wrapper ``bank_sram`` around ``fakeram_256x128`` (16.72 x
84 um, pins on one long edge on M4, read data in the lower 37 um, address and
controls at the top, 218 ps clock to output). The kit gives only a typical
view of it, so every timing figure that involves the banks is an estimate
and carries a 10% derate. The kit's simulation model ORs each write into the
old word, so we simulate with our own plain-write model of the same ports.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Top
     - ``dmas_slice``
     - ports, ``LANES``
   * - Control
     - ``slice_ctrl``
     - line state, write-slot frame, step count, lane enables, counters
   * - Echo staging
     - ``echo_stage``
     - echo port, channel and beat count, holding registers, count T, hold
   * - Banks
     - ``bank_sram`` x 8
     - SRAM wrapper
   * - Delay front end
     - ``delay_front``
     - delay skid buffer, word address and offset per lane, window check
   * - Crossbar
     - ``bank_crossbar``
     - address rotation, 8 x 128-bit bank-to-lane rotation
   * - Lane
     - ``lane`` x 8
     - ``sample_select``, ``interpolator``, ``signed_sqrt``,
       ``pair_accumulator``
   * - Pixel output
     - ``pixel_out``
     - 16-entry FIFO, sequence number, pixel port
   * - Register file
     - ``ahb_regs``
     - AHB-Lite slave, geometry, START, status
   * - Crossings
     - ``cdc_handshake``
     - START and status handshakes
   * - Wrappers
     - ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - ICG cell, synchronizer, reset synchronizer
   * - Register copy
     - ``copy_register``
     - a register of ``WIDTH`` bits that takes ``d`` at a ``clk`` edge while
       ``load`` is high, with no reset

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Use
   * - ``core_clk``
     - ``core_clk``
     - 941 ps
     - everything but the register file
   * - ``hclk``
     - ``hclk``
     - 3,333 ps
     - AHB-Lite slave and register file, asynchronous to ``core_clk``
   * - shift
     - both clock pins
     - 10 ns
     - scan shift, mode ``shift``

The modes are ``func`` and ``shift``. The core reset ``core_rst_n`` is
synchronized to ``core_clk`` for both assertion and release. The
synchronized reset first clears the registered ``echo_ready``, ``dly_ready``
and ``pix_valid``, and one edge later resets the rest of the core, so those
outputs change only at clock edges and no transfer completes into logic in
reset. No flop in the block has an asynchronous reset. ``hresetn`` is
released synchronously by the SoC and resets the register file directly, so
the first AHB transfer after it is served. In test mode the pins drive the
domain resets directly.

Two handshakes cross between the clocks, each with its own data copy that
no reset changes while the other side may sample it. START carries the line
geometry to the core, and the status copy refreshes continuously towards the
fabric.

Timing exceptions on the data copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both SDCs take the hold check off the paths from the two data copies into
the other clock only (``set_false_path -hold -from $start_copy -to [get_clocks
core_clk]``, and the status copy to ``hclk``), and bound them with one
period of the destination clock. The copies also reach flops of their own
clock, and those paths are the scan chain and nothing else: an OpenSTA
session on the layout of run S1, reading the functional SDC without the
copy exceptions and listing every hold path from the copies to registers
of their own clock, found 21 endpoints from the START copy on ``hclk`` and
89 from the status copy on ``core_clk``, every one an SI pin of a scan
flop. They keep their setup and hold checks in both modes, so every repair
of the flow sees them. Up to run S2 the functional SDC took the hold check
off every path from the copies, which hid these scan paths from the
flow's repairs and left -34.8 ps of hold in shift mode.

Floorplan
---------

The outline follows from the synthesized area. The first estimate was 7,800
um2 of cells (9,000 scan flops at 0.36 um2 and 41,000 other cells at 0.11
um2) and 11,236 um2 of SRAM, which at 52% utilization needs a core of about
36,600 um2, or 234 x 156 um at 3:2. The first synthesis gave 54,039 cells
with 8,358 flops, 6,870 um2 without the SRAMs (run R5 in ``runs/``). With
the scan flops and the SRAMs, 52% gives a core of 233.442 x 156.060 um on
the row (0.27 um) and site (0.054 um) grid. The planned size of the slice is
therefore 54,000 cells, not 50,000, and nothing was cut or added to reach
either figure. The outline was frozen with the RTL: the die of 235.602 x
158.220 um (the core plus a 1.08 um margin) is set as figures in
``flow/settings.tcl``, so a repair or a late change cannot move it, and the
floorplan stage and ``make check-floorplan`` report the starting
utilization against the 52% target.

The keep-out for the process and temperature monitor is a square at the
northeast corner with a side of one fifth of the die height, rounded up to
the row grid. For the 158.22 um die that is 118 rows, 31.86 um. It holds no
pins, cells, SRAMs, signal routing or power straps and is left free in the
abstract LEF.

The banks stand upright in one row along the south edge, flush with it, so
that the keep-out and the east pins do not squeeze them. They form four
facing pairs. Bank 2i is turned R180 so that its pins face east, bank 2i+1 is
flipped MX so that its pins face west, and both then have their read data at
the top, next to the lanes. A pin channel of 16 um between the two banks of a
pair holds the holding registers, the address registers and the first level
of the crossbar. Pairs abut back to back, so no row narrower than 14 um lies
beside a macro. The row is 8 x 16.72 + 4 x 16 = 198 um long and leaves a
strip of about 20 um at the west and 16 um at the east, both wide enough for
taps. The lanes fill the band above the row in lane order from west to east,
with the echo and delay logic at the west, the pixel output at the east below
the keep-out, and the register file at the north.

The crossbar is the routing risk. Every bank's word must reach lanes on both
halves, so about 1,190 wires (1,024 crossbar bits, the echo beat and the bank
addresses) cross the middle of the row. M6 over the banks offers 1,312
tracks, fewer after the router's derating, and M4 is blocked there. We plan
the crossbar over both the bank row (M6) and the lane band (M4 and M6, about
2,600 tracks), and the first global route must show no overflow.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``echo_*``, ``dly_*`` (260)
   * - East, below the keep-out
     - ``pix_*`` (66)
   * - North, middle
     - ``core_clk``, ``core_rst_n``, ``hclk``, ``hresetn``
   * - North
     - ``ahb_*`` (86), ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Power grid and clock tree
-------------------------

Rails are on M1 and M2. M5 straps cross the rails and the banks' horizontal
M4 supply pins. M6 straps are thin and sparse and are left out over the
banks, where they would only take crossbar tracks. A coarse mesh on M8 and M9
carries power alone, and its M9 straps are the block's supply pins. Signals
use M1 to M7. The static drop must stay within 3% per rail with 3 mW for each
SRAM, and the analysis feeds each rail at points on the M9 straps at the bump
pitch assumed for the SoC, so the 3% covers the path from bump to cell.

The core clock enters at the north middle and is one tree whose leaves
include the SRAM clock pins, so banks and lane registers share one arrival.
Its trunk gets double spacing. The plan asked for double width as well,
which the kit does not allow on the clock's layers: its rules refuse a width
that is an even multiple of the minimum on M4 to M7 (M4.W.3 to M7.W.3), and
M2 to M7 take rectangles only (LEF58_RECTONLY), which every joint of a
widened wire with a default-width via breaks. Run R7, drawn at double width,
ended its detailed route with 324 Rect Only markers on the 67 trunk nets,
and run S1's DRC found M4.W.3, M5.W.3 and M6.W.3 on them. The trunk therefore
keeps the default width; its lower resistance is left out, and its insertion
delay is measured after routing instead. Clock gates sit at each gated lane
stage and at the holding registers, with their test enable on ``scan_en``.

The tree builder balances the gated branches against the free ones only
coarsely, and sign-off holds every register on a port path within 5% of
the period (30 ps at least) of the mean register arrival at each corner.
The touch-up stage after the ECO (``flow/eco_vt.tcl``) therefore gives the
buffer that a gate drives the next slower flavour of the same footprint
where its branch holds port registers early by more than that bar less
3 ps, and then the leaf driver of any that is still early; no wire
changes, and the stage fails when a port register lies within 1 ps of the
bar. Run P4 needed it for the delay port's main and skid gates (worst
register -42.5 ps at SS before, -38.4 ps after, 41.65 ps allowed at
833 ps).

Test
----

Scan is full. Flops become the kit's scan flops (SDFH) by our own script,
since the stock scan replacement fails on this kit, and are stitched by
location into 15 core chains and one ``hclk`` chain of about equal length.
SDFH has only an inverted output, so the chains invert. No chain ends on a
synchronizer's first stage. Each ``scan_out`` leaves through an AND gate with
``test_mode``, because most chains end on data flops that no reset reaches,
and the output would otherwise be unknown in functional mode. LVT is the main library for flops, clock buffers
and logic, RVT may be used anywhere, and SLVT is swapped in late, only on
failing paths, under 25% of cells.

Verification
------------

The self-checking testbench is written from the interface document. Its
scoreboard computes every pixel by the pairwise sum over i < j, not by the
factored form, and it also reads vectors from the Python reference model.
The sustained run measures throughput and latency and gives the activity for
the power analysis. Sign-off is the installed ``signoff`` command, configured
in ``signoff/``.

Levels and RTL freeze
---------------------

The slice is hardened as one level. Synthesis is flat, and timing, power,
drop and the layout checks read the whole block at once, so flat timing
across a hierarchy of hardened blocks does not apply to it. The SoC times
the slice through its hand-off views: Liberty models at SS and FF, each
written in a session with only its own corner loaded, and from a copy of
the functional SDC without the driving cell, which the model would
otherwise count into every arc.

The RTL is frozen at commit e876e20, the registered ``pix_ready`` output
stage. The runs through detailed routing and the first whole sign-off
run asked for no RTL change: the bank address wires, the one place where
the global-route estimate fell short, closed by repair after global
routing, and what remains open lies in the clock tree's routing rule and
the back end (see the README). Any later RTL
change needs a reason from a report, a review finding or a failing test,
written in its commit message. Besides the 1.2 GHz grade's register copies,
which sit behind ``DMAS_1G2``, one such change was made (commit b289cfc):
the repair of the echo release during a wait and of the START that a
fabric reset could make from a cut CTRL write. Both grades carry it.

Speed grade at 1.2 GHz
----------------------

A faster grade of the same cell lets the SoC form more receive lines per
transmit from one probe. ``dmas_slice_1g2`` closes ``core_clk`` at 833 ps
at SS with the same RTL function, ports, outline, banks, pins, keep-out
and cycle counts, so the SoC can place either grade in the same cell,
which keeps the name ``dmas_slice``. The 1.0 grade stays buildable beside
it exactly as released.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.0 grade
     - 1.2 GHz grade
   * - ``core_clk`` period at SS
     - 941 ps
     - 833 ps
   * - Setup and hold uncertainty
     - 28 and 8 ps
     - 28 and 8 ps
   * - Echo, delay and pixel budgets
     - 376, 471, 518 ps
     - 376, 471, 518 ps
   * - ``hclk``, AHB-Lite budget, shift clock
     - 3,333 ps, 1.5 ns, 10 ns
     - unchanged
   * - SRAM power for the drop analysis
     - 3 mW each
     - 3.4 mW each (3 mW scaled by 1.2 / 1.0625)
   * - Throughput and latency bounds
     - 74 cycles per 8 pixels, 28 cycles
     - the same cycle counts
   * - Die
     - at most 37,300 um2
     - the same outline, 235.602 x 158.220 um
   * - SLVT share
     - at most 25% (0% used)
     - at most 25%

Jitter and skew do not shrink with the period, so the uncertainties stay.
The port budgets stay too, because the SoC's side of each path does not
get shorter and every port is a register at the pin. The grade has its own
design description, sign-off configuration, locked limits, build folder
and views. One SDC per mode serves both grades and takes only the core
period from a variable, and every bound of one core period (the reset
synchronizer's input and the crossings into the core) follows it. A flow
change for the grade sits behind a grade setting whose 1.0 value gives
today's flow (``flow/grade_1g2.tcl`` sets the grade's values), and an RTL
change for the grade sits behind the define ``DMAS_1G2``, which only
``design_1g2.json`` sets. Each change has a placed-timing report as its
reason, given below. ``make GRADE=1g2`` builds the grade in
``build/flow_1g2``, and the 1.0 grade's synthesized netlist and placed DEF
are unchanged by these changes (MD5 45ce81e7 and 9f1f050b, as in the
release's rebuild).

R11's slacks less 108 ps give the misses at 833 ps on the released layout:
bank 7's address -95 ps, the accumulates from -58 ps (lane 1) to +3 ps
(lane 7), and lane 3's running sum -59 ps. Every lane's worst accumulate
starts at ``product_first``, and the loops can be neither pipelined nor
interleaved, so the grade first times R11's layout at 833 ps by path
group, then puts SLVT on the running-sum and accumulate cones of all eight
lanes (the fanout of ``product_first`` included), places each lane as one
compact group in index order, and drives the bank address from a copy of
the phase register at each bank or from an address stage. A
later bank clock would take time from the SRAM read path and from hold at
its inputs, so it is the last resort.

Run T2 timed the released layout at 833 ps and gave the reasons for the
grade's changes:

.. list-table::
   :header-rows: 1
   :widths: 35 30 35

   * - Change
     - Where
     - Reason in T2
   * - Eight copies of ``read_phase``, one for each bank's address select
     - RTL, ``DMAS_1G2``
     - ``read_phase`` fans out to 87 select pins (240 ps), and bank 7's
       select then travels 330 ps of wire buffers: -95 ps
   * - Four copies of ``product_first``, each clearing nine accumulator bits
     - RTL, ``DMAS_1G2``
     - the 36 clear gates hang on two RVT buffers (250 ps), and every
       lane's worst accumulate starts there: -58 ps in lane 1
   * - SLVT on each lane's accumulate and running-sum cone, and for setup
       repair
     - ``loop_cone_flavour``, ``setup_only_flavours``
     - the loops miss in seven lanes at up to -59 ps with placement alone

Each copy is an instance of ``copy_register``, since synthesis would
otherwise merge registers with equal inputs back into one.

The testbench takes the core period from ``+period_ns`` (941 ps when it is
absent), so both grades run the same bench. Note that 3,333 ps is almost
exactly four periods of 833 ps, so the fabric clock's phase against the
core clock moves only about 1 ps per fabric cycle. The bench therefore
sweeps that phase on purpose in its crossing runs.

The grade's timing ECO reroutes only the nets that it changes
(``eco_incremental``, 0 in the 1.0 grade, whose ECO unwires every signal
net and routes the block again from its guides, so that its result is no
longer the layout that was analysed before it). The repair step finds the
changed nets by their pins and by the cells on them (added, resized or
moved), takes their wires off and writes the patched layout as a DEF.
``flow/eco_route.tcl`` then reads that DEF in a session of its own, turns
every other routed net into a special net with its shapes as special
wires, so that both routers take them as fixed, routes the changed nets,
and splices their wiring into the patched DEF line for line. The spliced
layout is then read whole and checked by the router's own check, because
the router does not check every rule against the held shapes (on a trial
block, corner spacing between a rerouted clock net and two held nets
passed in the routing session and failed in the whole-block check).
Each attempt starts again from the patched DEF:

- a marker that the routing session leaves between a rerouted net and a
  held one, or a pin left without access, adds that held net (the held
  nets over the pin's cell) to the rerouted set for the next attempt;
- a rerouted wire that the routing session leaves against a supply
  shape within 0.1 um of a spot kept free for a held net (below), on its
  layer or the layers next to it, adds that held net, since the spot
  pushed the wire there (in run P4 a spot two tracks away had pushed a
  rerouted net onto VDD's via stack on M3);
- a new marker of the whole-block check between a rerouted wire and a
  held one keeps a box at that spot free of rerouted wires in the next
  attempt, and where the spot fails again, adds the held net; a spot
  kept free for a held net is given up once that net is rerouted, since
  the router then checks the spot itself.

The log names each added net and spot. ``scripts/eco_diff.py`` compares
the routed DEF with the final one and fails when any net outside the
rerouted list differs.
A DEF carries no database properties, so the repair step writes the
block's properties (among them the floorplan stage's planned areas, which
the floorplan check reads) beside the patched DEF, and the check session
puts them on the database that it saves; run P2's ECO had lost them.

The ECO repairs on the functional constraints with ``scan_en`` freed, so
shift paths get hold repair too. One shift check has no functional
counterpart: ``shift`` times ``core_rst_n`` as a tester input with a hold
check into the reset synchronizer's first stage, where ``func`` has the
same input delay and no hold check. Run P2's layout missed it by 11.8 ps
at FF. With ``eco_shift_hold`` (0 in the 1.0 grade) the ECO takes that
hold check back (``unset_path_exceptions``), so that hold repair covers
it, and stops when no such path is left to time.
