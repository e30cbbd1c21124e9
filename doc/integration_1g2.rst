Integration notes: the 1.2 GHz grade ``dmas_slice_1g2``
========================================================

The 1.2 GHz grade is the same cell, ``dmas_slice``, with ``core_clk`` at
833 ps at SS. The SoC places either grade in the same place: the outline,
the pins and their edges and layers, the keep-out, the supply straps, the
scan chains' ports, the resets, the modes and the cycle counts are the 1.0
grade's, and the integration notes of the 1.0 grade hold for this one
except where this page says otherwise. ``make views GRADE=1g2`` builds
the grade's hand-off in ``build/flow_1g2/views`` (GDS, abstract LEF, SS
and FF models, mean clock arrivals, netlist, SPEF and the SDC at 833 ps),
and ``make update-views GRADE=1g2`` copies the LEF, models and arrivals
into ``views_1g2/``, which ``make check-handoff GRADE=1g2`` reads as the
top will.

The figures come from the layout of run P4 (``runs/p4_grade_repaired_layout.rst``),
the repaired RTL of commit b289cfc laid out by ``make final GRADE=1g2`` and
judged whole by ``signoff run signoff/dmas_slice_1g2.toml``: SIGNOFF PASS.
The 1.0 figures are run R12's (the 1.0 grade's integration notes).
Figures that rest on the typical-only SRAM view or on the SRAMs' stated
power are estimates.

What differs from 1.0
---------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1.0 grade (run R12)
     - 1.2 GHz grade (run P4)
   * - ``core_clk`` period at SS
     - 941 ps
     - 833 ps; ``hclk`` 3,333 ps and the shift clock 10 ns as in 1.0
   * - Port budgets
     - echo 376 ps, delay 471 ps, pixel 518 ps, AHB-Lite 1.5 ns, shift 2 ns
     - the same
   * - Tightest port slack (hand-off models)
     - ``pix_ready`` setup at SS +98.2 ps; ``ahb_haddr[4]`` hold at FF
       +25.6 ps
     - ``pix_valid`` setup at SS +59.7 ps; ``ahb_haddr[4]`` hold at FF
       +25.7 ps
   * - Mean ``core_clk`` register arrival (arrival files)
     - 322.7 ps at SS, 200.5 ps at FF
     - 314.6 ps at SS, 195.3 ps at FF
   * - Mean ``hclk`` register arrival
     - 103.1 ps at SS, 67.0 ps at FF
     - 102.0 ps at SS, 66.3 ps at FF
   * - SLVT share (``scripts/slvt_share.py``)
     - 0%
     - 10.31% (6,572 of 63,749 cells), 698 to 714 cells in each lane's
       loop cone
   * - Scan flops
     - 8,365 in 16 chains
     - 8,413 in 16 chains (549 or 550 in chains 0 to 14, 172 in chain
       15): the grade's register copies
   * - SRAM power taken in the drop analysis
     - 3 mW a bank
     - 3.4 mW a bank

Port timing
-----------

The method is the 1.0 grade's (integration notes, Port timing): the top's
registers clocked at the mean arrival, setup against the period less its
uncertainty (805 ps on ``core_clk``), hold against 8 ps, 10 fF on the
outputs. Every port is a flop or a skid buffer at the pin, so no port path
goes through a bank and these figures are not estimates.

.. table:: Worst port slack in ps, from the committed models of run P4's
   layout (``make check-handoff GRADE=1g2``)

   ================  ======  ========  =======  ========  =======
   Ports             Budget  SS setup  SS hold  FF setup  FF hold
   ================  ======  ========  =======  ========  =======
   Echo inputs       376 ps  107.3     73.3     251.9     36.1
   ``echo_ready``    376 ps  180.1     224.4    305.6     113.8
   Delay inputs      471 ps  63.9      70.7     181.6     35.3
   ``dly_ready``     471 ps  138.0     185.7    229.3     95.4
   ``pix_ready``     518 ps  69.4      65.4     156.1     35.1
   Pixel outputs     518 ps  59.7      135.8    176.9     67.8
   AHB-Lite inputs   1.5 ns  1,265.3   48.6     1,477.9   25.7
   AHB-Lite outputs  1.5 ns  1,532.8   138.1    1,635.8   68.1
   ================  ======  ========  =======  ========  =======

Against 1.0 the core ports lose 28.8 to 109.2 ps of setup at SS (the
period is 108 ps shorter and the budgets are the same); the smallest is
``pix_valid`` at +59.7 ps. Hold at the core inputs at FF is smaller too:
echo inputs +36.1 against +38.3 ps, delay inputs +35.3 against +47.4 ps,
``pix_ready`` +35.1 against +56.9 ps (the cause was not looked into). The
AHB-Lite ports are within 1 ps of 1.0's in hold.

Clock insertion
---------------

The models' clock tree paths of ``core_clk`` run from 270.6 to 402.5 ps
at SS and from 172.5 to 263.2 ps at FF (rise); those of ``hclk`` from
94.2 to 129.5 ps and from 61.6 to 81.8 ps. The top balances its tree to
the mean arrival in ``views_1g2/dmas_slice_SS_arrival.json`` and
``views_1g2/dmas_slice_FF_arrival.json`` (table above), as for 1.0: a
stock tree builder that takes the model's ``max_clock_tree_path`` clocks
the slice's registers early, by about the difference between that path
and the mean arrival. Sign-off, which keeps the driving cell on the clock
ports, reads the mean ``core_clk`` arrival as 338.4 ps at SS and 204.5 ps
at FF, and ``hclk`` as 122.4 and 73.9 ps.

Inside the slice, the registers on port paths lie within 38.4 ps of the
mean ``core_clk`` arrival at SS (at most 41.65 ps, 5% of the period),
after the flow's touch-up gave the buffers behind the delay port's main
and skid clock gates the slower RVT flavour (they were 42.5 ps early
before it).

Hold margins inside the slice
-----------------------------

The smallest hold margins are at FF: +5.4 ps in ``func`` and in ``shift``
(from a crossbar lane word into the scan input of an echo-stage register),
against +3.2 and +1.2 ps in 1.0 (run R12). ``core_rst_n`` into the reset
synchronizer, which only ``shift`` times for hold, has hold repair in the
grade's ECO. As in 1.0 the margins were timed on the block alone, and a
flat timing run at the top should confirm them.

Power and drop
--------------

The grid, the supply pins and the feed points of the drop analysis are
1.0's. The banks are taken at 3.4 mW each (3 mW scaled with the clock), so
the power and drop figures are estimates.

.. table:: Static drop and workload power of one slice of the grade, run
   P4's layout

   ====================  =====  ======================  ================  =============
   Figure                Limit  1.2 GHz grade (P4)      Left for the top  1.0 (R12)
   ====================  =====  ======================  ================  =============
   Static drop, VDD      3%     2.44% (17.1 mV)         0.56%             2.05%
   Static drop, VSS      3%     2.43% (17.0 mV)         0.57%             2.16%
   Power at TT                  90.38 mW                                  79.29 mW
   ====================  =====  ======================  ================  =============

The worst VDD point lies at the clock buffer ``clkbuf_1_0_0_core_clk`` at
(88.7, 84.5) um and the worst VSS point at the leaf clock buffer
``clkbuf_leaf_165_core_clk_regs`` at (129.3, 99.9) um. A top with another
bump pitch or position must run the analysis again before it takes this
grade. SLVT cells (10.31% of the cells) leak more than the LVT and RVT
flavours of the same cells.
