Integration notes
=================

The slice ``dmas_slice`` is one hardened macro, which the SoC top places
four times, once for each 64-channel group of the probe. ``make views``
builds the hand-off (GDS, abstract LEF, Liberty models at SS and FF, the
mean clock arrival at each corner, netlist, SPEF and both SDCs). ``make
update-views`` copies the LEF, models and arrivals into ``views/``, which
``make check-handoff`` reads as the top will.

The figures come from the layout of run R12, which the flow of commit
193966c built from the RTL of commit b289cfc, and which the whole sign-off
run R12 judged: SIGNOFF PASS with an empty pending list. The views
committed in ``views/`` at commit 7dd6aa9 are that layout's, and sign-off's
``rebuilt`` check found them equal to freshly built ones. Release 1.0
(commit 611a70b, run REL1) holds the earlier layout R11, of the RTL before
commit b289cfc, whose two faults R12's RTL repairs, and the figures here
are R12's.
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

.. table:: Worst port slack in ps, from the models of run R12's layout
   (``make check-handoff``)

   ================  ======  ========  =======  ========  =======
   Ports             Budget  SS setup  SS hold  FF setup  FF hold
   ================  ======  ========  =======  ========  =======
   Echo inputs       376 ps  161.1     89.5     338.8     38.3
   ``echo_ready``    376 ps  284.6     228.0    412.3     115.0
   Delay inputs      471 ps  111.6     99.2     258.4     47.4
   ``dly_ready``     471 ps  247.2     184.6    343.8     89.4
   ``pix_ready``     518 ps  98.2      113.5    218.3     56.9
   Pixel outputs     518 ps  156.2     144.5    279.2     67.7
   AHB-Lite inputs   1.5 ns  1,326.5   49.1     1,514.2   25.6
   AHB-Lite outputs  1.5 ns  1,540.2   137.7    1,638.3   67.8
   ================  ======  ========  =======  ========  =======

The tightest are ``pix_ready`` (setup at SS) and ``ahb_haddr[4]`` (hold at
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

.. table:: Register clock arrival in ps, run R12's layout (mean from the
   arrival files, model paths as rise values)

   ============  ======  ============  =========  =========  =============
   Clock         Corner  Mean arrival  Model min  Model max  Stock balance
   ============  ======  ============  =========  =========  =============
   ``core_clk``  SS      322.7         292.5      453.0      472.6
   ``core_clk``  FF      200.5         179.4      305.1      316.8
   ``hclk``      SS      103.1         96.0       128.8      135.9
   ``hclk``      FF      67.0          62.8       81.4       82.7
   ============  ======  ============  =========  =========  =============

The arrival files, like the models, are written without the driving cell
of the constraints. Sign-off, which keeps that cell on the clock ports,
reads the mean ``core_clk`` arrival as 347.2 ps at SS and 209.9 ps at FF,
and ``hclk`` as 124.3 and 75.0 ps (run R12).

A stock tree builder balances to the model instead. OpenROAD's clock tree
synthesis takes the insertion delay of a macro clock pin as the mean of the
rise and fall ``max_clock_tree_path`` (the last column). Its tree then
clocks the registers of the slice about 150 ps early at SS and 116 ps early
at FF against those of the top. Taking the port slack at the mean less that
offset (a shift of the figures above, not a separate timing run), R12's
views would miss six port checks:

=================  =====  ======  ==================  ===================
Port               Check  Corner  Slack at mean (ps)  Slack at stock (ps)
=================  =====  ======  ==================  ===================
``pix_ready``      setup  SS      98.2                -51.7
``dly_valid``      setup  SS      111.6               -38.3
``pix_data[56]``   hold   SS      144.5               -5.4
``pix_data[56]``   hold   FF      67.7                -48.6
``dly_ready``      hold   FF      89.4                -26.9
``echo_ready``     hold   FF      115.0               -1.3
=================  =====  ======  ==================  ===================

The top should give its tree builder the mean arrival as the insertion
delay of the macro and check the balance against it once the tree is built.

The smallest hold margins inside the slice are at FF: +3.2 ps in ``func``
(in the echo stage, from a staged beat into the bank write data) and
+1.2 ps in ``shift`` (``core_rst_n`` into the first stage of the reset
synchronizer, which only the ``shift`` mode times for hold; the models,
written from the functional constraints, carry a setup arc for
``core_rst_n`` and no hold arc), run R12. They were timed on the block
alone. A flat timing run at the top should confirm them, since a few
picoseconds of difference between flat and block timing would use up
either margin.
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

.. table:: Static drop and workload power of one slice, run R12's layout

   ====================  =====  ===================  ================  =======
   Figure                Limit  Slice                Left for the top  Run
   ====================  =====  ===================  ================  =======
   Static drop, VDD      3%     2.05% (estimate)     0.95%             R12
   Static drop, VSS      3%     2.16% (estimate)     0.84%             R12
   Power at TT                  79.29 mW (estimate)                    R12
   ====================  =====  ===================  ================  =======

The worst drop of both rails lies at (88.6, 83.4) um, by a register of the
crossbar (VDD 14.3 mV, VSS 15.1 mV). Of the power, the banks take 48.3 mW
at their stated figure and the clock tree 5.4 mW.

Scan
----

Scan is full, with the flops stitched by location into 16 chains after
placement. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to
14 hold only ``core_clk`` flops and chain 15 only ``hclk`` flops, so no
chain crosses a clock domain. The scan flops (SDFH) have only an inverted
output, so a chain of odd length returns its input inverted. The lengths,
8,365 flops in all, are from the stitch of run R12.

=================================  ============  =====
Chains                             Clock         Flops
=================================  ============  =====
0 to 3, 5 to 8, 10 to 13           ``core_clk``  546
4, 9, 14                           ``core_clk``  547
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
