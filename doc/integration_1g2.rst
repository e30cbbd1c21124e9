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

The figures come from the layout of run P3 (``runs/p3_grade_eco_signoff.rst``),
which was signed off. That layout is of the RTL before commit b289cfc and
carries the two faults that the commit repairs. The grade's layout of the
repaired RTL (run P4) is not finished, so its views are not yet here and
release 1.1 is not made: the README gives what is open. Figures that rest on the
typical-only SRAM view or on the SRAMs' stated power are estimates.

What differs from 1.0
---------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 1.0 grade (run R11, release 1.0)
     - 1.2 GHz grade (run P3)
   * - ``core_clk`` period at SS
     - 941 ps
     - 833 ps; ``hclk`` 3,333 ps and the shift clock 10 ns as in 1.0
   * - Port budgets
     - echo 376 ps, delay 471 ps, pixel 518 ps, AHB-Lite 1.5 ns, shift 2 ns
     - the same
   * - Tightest port slack (hand-off models)
     - ``pix_valid`` setup at SS +65.8 ps; ``ahb_hwdata[2]`` hold at FF
       +21.5 ps
     - ``pix_valid`` setup at SS +42.9 ps; ``ahb_hwdata[2]`` hold at FF
       +21.0 ps
   * - Mean ``core_clk`` register arrival (arrival files)
     - 325.4 ps at SS, 201.7 ps at FF
     - 320.7 ps at SS, 196.2 ps at FF
   * - Mean ``hclk`` register arrival
     - 104.8 ps at SS, 68.3 ps at FF
     - 102.0 ps at SS, 65.8 ps at FF
   * - SLVT share (``scripts/slvt_share.py``)
     - 0%
     - 9.75% (6,145 of 63,003 cells), about 690 cells in each lane's loop
       cone
   * - Scan flops
     - 8,358 in 16 chains
     - 8,406 in 16 chains (549 in chains 1 to 14, 548 in chain 0, 172 in
       chain 15): the grade's register copies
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

.. table:: Worst port slack in ps, from the committed models of run P3's
   layout (``make check-handoff GRADE=1g2``)

   ================  ======  ========  =======  ========  =======
   Ports             Budget  SS setup  SS hold  FF setup  FF hold
   ================  ======  ========  =======  ========  =======
   Echo inputs       376 ps  109.2     57.8     240.9     28.5
   ``echo_ready``    376 ps  194.1     208.4    312.2     107.1
   Delay inputs      471 ps  75.6      66.0     176.8     39.1
   ``dly_ready``     471 ps  144.1     180.9    239.8     85.1
   ``pix_ready``     518 ps  70.1      65.1     152.9     33.8
   Pixel outputs     518 ps  42.9      128.1    148.8     60.3
   AHB-Lite inputs   1.5 ns  1,303.2   57.2     1,515.9   21.0
   AHB-Lite outputs  1.5 ns  1,532.6   137.7    1,637.2   67.5
   ================  ======  ========  =======  ========  =======

Against 1.0 the core ports lose 5.6 to 82.1 ps of setup at SS (the period
is 108 ps shorter and the budgets are the same); the smallest is
``pix_valid`` at +42.9 ps. Hold at the core inputs is smaller too (the cause
has not been looked into): at FF the echo inputs have +28.5 ps (1.0: +42.3 ps), ``pix_ready`` +33.8 ps
(+57.9 ps) and the delay inputs +39.1 ps (+40.3 ps). The AHB-Lite ports are
within 1 ps of 1.0's.

Clock insertion
---------------

The models' clock tree paths of ``core_clk`` run from 281.1 to 443.4 ps
at SS and from 166.9 to 290.2 ps at FF (rise); those of ``hclk`` from
94.6 to 129.0 ps and from 61.5 to 80.9 ps. The top balances its tree to
the mean arrival in ``views_1g2/dmas_slice_SS_arrival.json`` and
``views_1g2/dmas_slice_FF_arrival.json`` (table above), as for 1.0: a
stock tree builder that takes the model's ``max_clock_tree_path`` clocks
the slice's registers early, by about the difference between that path
and the mean arrival.

Hold margins inside the slice
-----------------------------

The smallest hold margins are at FF: +5.6 ps in ``func`` and in ``shift``
(lane 3's running sum into its multiplicand register), against +6.8 and
+3.6 ps in 1.0 (run R11). ``core_rst_n`` into the reset synchronizer,
which only ``shift`` times for hold and which missed by 11.8 ps in run P2,
has a hold buffer from the grade's ECO. As in 1.0 the margins were timed
on the block alone, and a flat timing run at the top should confirm them.

Power and drop
--------------

The grid, the supply pins and the feed points of the drop analysis are
1.0's. The banks are taken at 3.4 mW each (3 mW scaled with the clock), so
the power and drop figures are estimates.

.. table:: Static drop and workload power of one slice of the grade, run
   P3's layout

   ====================  =====  ======================  ================  =============
   Figure                Limit  1.2 GHz grade (P3)      Left for the top  1.0 (R11)
   ====================  =====  ======================  ================  =============
   Static drop, VDD      3%     2.69% (18.8 mV)         0.31%             1.94%
   Static drop, VSS      3%     2.85% (20.0 mV)         0.15%             2.22%
   Power at TT                  90.38 mW                                  79.48 mW
   Leakage at TT                1.14 mW                                   1.07 mW (F1)
   ====================  =====  ======================  ================  =============

Both worst points lie at the clock buffer ``clkbuf_4_7_0_core_clk_regs``
at (88.7, 82.9) um. The grade leaves the top 0.15% of drop on VSS, a
fifth of 1.0's share (0.78%): a top with another bump pitch or position must run
the analysis again before it takes this grade. Of the power, the banks
take 54.48 mW and the clock tree 6.04 mW. SLVT cells (9.75% of the
cells) leak more than the LVT and RVT flavours of the same cells: the grade
leaks 1.138 mW at TT against 1.074 mW for 1.0 (run F1, the 1.0 grade's
clean rebuild), 0.064 mW or 6% more.
