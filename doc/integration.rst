Integration notes
=================

The slice ``dmas_slice`` is one hardened macro, which the SoC top places
four times, once for each 64-channel group of the probe. ``make views``
builds the hand-off (GDS, abstract LEF, Liberty models at SS and FF, the
mean clock arrival at each corner, netlist, SPEF and both SDCs). ``make
update-views`` copies the LEF, models and arrivals into ``views/``, which
``make check-handoff`` reads as the top will.

The figures come from the layout of run R11 (flow of commit 532b847),
which the whole sign-off run R11 judged: SIGNOFF PASS with an empty
pending list. The committed views in ``views/`` are that layout's, and
sign-off's ``rebuilt`` check found them equal to freshly built ones.
Release 1.0 (commit 611a70b, run REL1) rebuilt the same layout from a
clean checkout by ``make signoff`` (the final DEF byte for byte R11's)
and passed ``signoff run --release``, so every R11 figure below is also
the release's.
Figures that rest on the typical-only SRAM view or on the stated SRAM
power are marked as estimates.

Outline and keep-out
--------------------

The macro is 235.602 x 158.220 um, an outline frozen with the RTL. A square
of 31.86 um (one fifth of the height, rounded up to 118 rows) at the
northeast corner, from (203.742, 126.360) um to the corner, is kept free for
the chip's process and temperature monitor. It holds no pins, cells, SRAMs,
signal wires or supply straps. The abstract LEF blocks M1 to M9 and the
threshold-voltage layers over the rest of the macro, with each obstruction
cut around the square. The square is therefore free on every layer, and the
top can place the monitor there and route to it. Elsewhere the top reaches
the macro only at its pins.

The macro is delivered and checked at R0, and its pin edges were chosen for
R0 (echo and delay from the west, pixels to the east, the fabric from the
north), so all four instances should be placed at R0. Mirroring moves the
pins and the keep-out. MY puts echo and delay on the east edge, pixels on
the west edge and the keep-out at the northwest corner. MX puts the
AHB-Lite, clock, reset and test pins on the south edge and the keep-out at
the southeast corner, and R180 does both. The supply straps mirror too, so
the bumps of a mirrored instance must land on the mirrored feed points.

Pins
----

The abstract LEF holds 260 pins on the west edge, 66 on the east, 124 on
the north and none on the south. Spans are those of pin centres, and pins
alternate between the two layers of their edge in name order.

=================================  ====  =====  =======================  ======
Interface                          Pins  Edge   Span (um)                Layers
=================================  ====  =====  =======================  ======
Echo (``echo_*``)                  130   west   y = 1.3 to 83.8          M4, M6
Delay (``dly_*``)                  130   west   y = 86.4 to 156.9        M4, M6
Pixel (``pix_*``)                  66    east   y = 86.4 to 125.1        M4, M6
AHB-Lite (``ahb_*``)               86    north  x = 2.7 to 111.2         M5, M7
Clocks and resets                  4     north  x = 114.8 to 120.8       M5
Test (``test_mode``, ``scan_*``)   34    north  x = 125.0 to 200.6       M5, M7
Supply (``VDD``, ``VSS``)          2            M9 straps (see Power)    M9
=================================  ====  =====  =======================  ======

The clock and reset pins lie at the north middle (``core_clk``,
``core_rst_n``, ``hclk``, ``hresetn`` from west to east). No pin comes
within 1 um of the keep-out.

Port timing
-----------

The port budgets count from the mean clock arrival at the registers of the
block, and the models count from the clock pin with the block's tree inside
each arc. The table reads the models with the top's registers clocked at the
mean arrival (see Clock insertion), setup against the period less its
uncertainty (28 ps on ``core_clk``, 100 ps on ``hclk``), hold against 8 ps
and 10 fF on the outputs. Each port is a flop or a skid buffer at the pin,
so no port path goes through a bank and these figures are not estimates.

.. table:: Worst port slack in ps, from the committed models of run R11's
   layout (``make check-handoff``)

   ================  ======  ========  =======  ========  =======
   Ports             Budget  SS setup  SS hold  FF setup  FF hold
   ================  ======  ========  =======  ========  =======
   Echo inputs       376 ps  120.8     102.1    340.5     42.3
   ``echo_ready``    376 ps  276.2     233.4    397.7     129.3
   Delay inputs      471 ps  81.2      94.3     263.7     40.3
   ``dly_ready``     471 ps  218.3     194.5    334.7     97.8
   ``pix_ready``     518 ps  100.2     144.8    230.5     57.9
   Pixel outputs     518 ps  65.8      142.2    226.2     67.3
   AHB-Lite inputs   1.5 ns  1,228.8   58.1     1,469.4   21.5
   AHB-Lite outputs  1.5 ns  1,529.9   136.9    1,634.3   67.7
   ================  ======  ========  =======  ========  =======

The tightest are ``pix_valid`` (setup at SS) and ``ahb_hwdata[2]`` (hold at
FF). The AHB-Lite inputs include ``hresetn``. ``ahb_htrans[0]`` and
``ahb_hwdata[31:12]`` are not read and ``ahb_hrdata[31:24]`` read 0, so they
have no arcs. ``core_rst_n`` only enters the reset synchronizer.

To time the slice flat from its netlist, SPEF and ``func.sdc``, read the
SPEF first. The SDC takes the register nearest the mean arrival as the
reference of the budgets, and read before the SPEF it moved the port paths
by up to 14.6 ps (run C1).

Clock insertion
---------------

The models hold only the earliest and the latest register clock path of
each clock (``min_clock_tree_path`` and ``max_clock_tree_path``). The
budgets hang on the mean register arrival, which ``make views`` writes in
``views/dmas_slice_SS_arrival.json`` and ``views/dmas_slice_FF_arrival.json``.
The top must balance its tree to that figure, so that a top register on a
port path sees the clock at the clock pin of the slice plus the mean arrival.

.. table:: Register clock arrival in ps, run R11's layout (mean from the
   committed arrival files, model paths as rise values)

   ============  ======  ============  =========  =========  =============
   Clock         Corner  Mean arrival  Model min  Model max  Stock balance
   ============  ======  ============  =========  =========  =============
   ``core_clk``  SS      325.4         289.6      429.6      447.5
   ``core_clk``  FF      201.7         173.6      292.6      304.8
   ``hclk``      SS      104.8         97.4       130.9      138.0
   ``hclk``      FF      68.3          63.8       82.9       84.2
   ============  ======  ============  =========  =========  =============

The arrival files, like the models, are written without the driving cell
of the constraints. Sign-off, which keeps that cell on the clock ports,
reads the mean ``core_clk`` arrival as 349.5 ps at SS and 211.0 ps at FF,
and ``hclk`` as 126.3 and 76.4 ps (run R11).

A stock tree builder balances to the model instead. OpenROAD's clock tree
synthesis takes the insertion delay of a macro clock pin as the mean of the
rise and fall ``max_clock_tree_path`` (the last column). Its tree then
clocks the registers of the slice about 122 ps early at SS and 103 ps early
at FF against those of the top. Taking the port slack at the mean less that
offset (a shift of the figures above, not a separate timing run), R11's
views would miss five port checks:

=================  =====  ======  ==================  ===================
Port               Check  Corner  Slack at mean (ps)  Slack at stock (ps)
=================  =====  ======  ==================  ===================
``dly_data[80]``   setup  SS      81.2                -40.9
``pix_ready``      setup  SS      100.2               -21.9
``echo_valid``     setup  SS      120.8               -1.3
``pix_data[55]``   hold   FF      67.3                -35.8
``dly_ready``      hold   FF      97.8                -5.3
=================  =====  ======  ==================  ===================

The top should give its tree builder the mean arrival as the insertion
delay of the macro and check the balance against it once the tree is built.

The smallest hold margins inside the slice are at FF: +6.8 ps in ``func``
and +3.6 ps in ``shift`` (``core_rst_n`` into the first stage of the
reset synchronizer, which only the ``shift`` mode times for hold; the
models, written from the functional constraints, carry a setup arc for
``core_rst_n`` and no hold arc), run R11 and release run REL1. They were timed on the block alone; a flat timing run at the top
should confirm them, since a few picoseconds of difference between flat
and block timing would use up the ``shift`` margin.
The models carry no OCV derate and were written without the driving cell of
the constraints, so the top applies its own derate and input drivers.

Power
-----

A mesh on M8 and M9 carries power alone over the macro. Its M9 straps are
the supply pins, 20 a rail, 1.6 um wide at a 12 um pitch, with VDD centred
at x = 6.28 + 12k um and VSS at x = 3.08 + 12k um. They run from y = 1.07 to
157.15 um, and the three easternmost of each rail stop below the keep-out at
y = 125.36 um. The M8 straps under them lie at the same offsets in y, and
the five at y = 126.28 um and above stop at x = 201.2 um (VSS) and 201.4 um
(VDD). The top connects to the M9 straps only.

The static drop analysis feeds each rail at bumps every 48 um in both
directions (the multiple of the strap pitch nearest a 50 um bump pitch),
each on a crossing of that rail's M8 and M9 straps. VDD is fed at
(30.28 + 48i, 30.28 + 48j) um and VSS at (27.08 + 48i, 27.08 + 48j) um for
i = 0 to 4 and j = 0 to 2, less the third row of the easternmost column,
which leaves 14 points a rail. The VDD point left out (222.28, 126.28) lies
on no strap. The VSS straps do cross at (219.08, 123.08) um, but the
analysis does not feed that point. Another bump pitch or position at the top
needs the analysis repeated with its own points.

The limit of 3% per rail covers the path from the bump to the cells, and
the drops of the levels add. The slice takes the share below, and the rest
is left for the package, bumps and grid of the top. The figures take the
SRAMs at their stated 3 mW each, so the shares are estimates too.

.. table:: Static drop and workload power of one slice, run R11's layout

   ====================  =====  ===================  ================  =======
   Figure                Limit  Slice                Left for the top  Run
   ====================  =====  ===================  ================  =======
   Static drop, VDD      3%     1.94% (estimate)     1.06%             R11
   Static drop, VSS      3%     2.22% (estimate)     0.78%             R11
   Power at TT                  79.48 mW (estimate)                    R11
   ====================  =====  ===================  ================  =======

The worst drop lies at bank 2's clock buffer (VDD, 13.6 mV) and at a leaf
clock buffer at (139.8, 98.3) um (VSS, 15.5 mV). Of the power, the banks
take 48.3 mW at their stated figure and the clock tree 5.4 mW.

Scan
----

Scan is full, with the flops stitched by location into 16 chains after
placement. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
14 hold only ``core_clk`` flops and chain 15 only ``hclk`` flops, so no
chain crosses a clock domain. The scan flops (SDFH) have only an inverted
output, so a chain of odd length returns its input inverted. The lengths,
8,358 flops in all, are from the stitch of run R11.

=================================  ============  =====
Chains                             Clock         Flops
=================================  ============  =====
0, 3, 7, 11                        ``core_clk``  545
1, 2, 4 to 6, 8 to 10, 12 to 14    ``core_clk``  546
15                                 ``hclk``      172
=================================  ============  =====

Two controls select the mode:

=============  =====  ==========  ============================================
Port           Shift  Functional  Effect when high
=============  =====  ==========  ============================================
``test_mode``  1      0           disables the banks, bypasses the reset
                                  synchronizer and enables ``scan_out``
``scan_en``    1      0           selects the scan inputs and opens the
                                  clock gates
=============  =====  ==========  ============================================

``test_mode`` may change only while ``core_rst_n`` is low, and ``scan_out``
reads 0 while it is low. Shift runs at 100 MHz (10 ns) on both clock pins,
which stay separate clocks as in functional mode. In shift mode the data and
scan ports have a budget of 2 ns from the mean arrival of their clock.

Resets
------

Each domain has its own reset, and either may be asserted alone. At
power-up both are asserted, and ``hresetn`` must stay low until at least
4 ``hclk`` cycles after the core has entered reset.

- ``core_rst_n`` is asynchronous and is synchronized to ``core_clk`` for
  assertion and release. ``echo_ready``, ``dly_ready`` and ``pix_valid`` are
  low from the third ``core_clk`` edge after it falls, and the core leaves
  reset at the third edge after it rises. It must stay low for at least 6
  ``core_clk`` cycles. A core reset alone abandons the running and queued
  lines, while the registers keep their contents.
- ``hresetn`` is released synchronously to ``hclk``, and the register file
  serves the first transfer after it rises. A fabric reset alone returns the
  registers to their reset values while a running line goes on, and a write
  whose data phase it cuts has no effect.

The echo and delay streams carry no line or channel marker, so after a core
reset both sources must be flushed and restarted at a line boundary before
the next START. The full rules are in *Interface of the receive beamformer
slice*, section Resets.
