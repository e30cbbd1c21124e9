Integration notes
=================

The slice is one hardened macro of 233.442 x 156.060 um (core), placed
four times at the SoC top, one per 64-channel group. These notes give what
the top needs to place it and close to its port budgets. Figures that come
from layout runs name the run in ``runs/``.

Outline and keep-out
--------------------

A square of 31.86 um (118 rows) at the northeast corner of the core is kept
free of pins, cells, SRAMs, signal routing and power straps for the chip's
process and temperature monitor. The abstract LEF must leave it free, so
that the top can place the monitor there. ``make views`` writes the
abstract LEF with the block's obstructions cut around the keep-out, and
stops if any cell, pin or supply wire lies in it. The views of the first
whole sign-off run (S1) come from a layout whose router had not converged,
so they are for trials of the top only.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - West
     - ``echo_*``, ``dly_*``
     - M4, M6
   * - East, below the keep-out
     - ``pix_*``
     - M4, M6
   * - North
     - ``ahb_*``, ``core_clk``, ``core_rst_n``, ``hclk``, ``hresetn``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - M5, M7

Signals use M1 to M7. M8 and M9 carry power only.

Power
-----

The M9 straps are the supply pins of the macro. VDD straps lie at x = 6.28 +
12k um and VSS straps at x = 3.08 + 12k um, from y = 1.07 to 157 um, and the
three easternmost stop at y = 125.4 um below the keep-out. The M8 straps
under them lie at the same offsets in y (VDD at y = 6.28 + 12k um, VSS at
3.08 + 12k um). The analysis assumes that the SoC's bumps give each rail a
feed point every 48 um in both directions over the whole block (the multiple
of the strap pitch nearest a 50 um bump pitch), each on a crossing of its
rail's M8 and M9 straps, where the bump's via stack lands: VDD at
(30.28 + 48i, 30.28 + 48j) um and VSS at (27.08 + 48i, 27.08 + 48j) um for
i = 0 to 4 and j = 0 to 2, less the two points of the easternmost column in
the third row, which lie in the keep-out. The static IR analysis feeds each
rail only at those points, so its 3% covers the path from the bump to the
cells. A different bump pitch or bump position at the top needs the
analysis to be repeated with its own points. The SRAMs are counted at 3 mW
each.

Run S1 fed each rail at four columns only (x up to 174.28 um), which left
the easternmost 60 um without a point, and put the VSS points 2.9 um off
their M8 straps, so that each VSS point's current ran along the thin M9
strap first. It read 3.0014% on VDD and 6.56% on VSS; those figures stand
in the run record for that set of points.

Timing budgets
--------------

The port budgets are counted from the mean clock arrival at the macro's
registers, as the constraints in ``constraints/func.sdc`` state them: echo
376 ps, delay stream 471 ps, pixel stream 518 ps on ``core_clk``, and the
AHB-Lite port and ``hresetn`` 1.5 ns on ``hclk``. ``core_rst_n`` is
asynchronous and goes only into a two-flop synchronizer.

Streams
-------

The echo and delay sources must be flushed and restarted at a line boundary
after a core reset, before the next START, because the streams carry no line
or channel marker. At power-up ``hresetn`` must stay low until at least 4
``hclk`` cycles after the core has entered reset. The delay calculator keeps
to the three rules for legal traffic in the interface document (entries
within the line's echo, depths that never decrease along a lane, a beat span
under 32 over any 16 pixels), and the four receive lines of a transmit are
interleaved by depth.
