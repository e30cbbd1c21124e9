R10: wire bound and clock grouping, judged at global route
==========================================================

Flow of commit e13ec8d (the settings as committed, run A) and the same flow
with ``MAX_WIRE_LENGTH=0`` in a separate ``FLOW_DIR`` (run B), both from
synthesis to global route (``make build/flow/route/global.odb``) at
``THREADS=7``, side by side. Timing rests on placement and global-route
estimates and on the typical-only SRAM view, so every figure here is an
estimate. Neither layout has been detail-routed.

What changed from R9
--------------------

- The wire bound of repair_design after global placement and at the tree
  stage went from 30 um to 45 um (run A) or none (run B). R9's 30 um bound
  put 5,264 repeaters on 2,556 nets, strung chains of up to 12 on the
  bank-to-lane wires and kept detailed routing busy for 3 h 28 min without
  converging; 45 um still catches the 48 um net behind S2a's worst slew pin.
- The gated clock nets' loads are grouped in boxes of at most 20 x 20 um
  (x first, then y), where R9 bounded x only and a group spread over the rows
  on both sides of a bank took its split buffer's wire across the bank.
- After global route, repair and the incremental reroute repeat, up to three
  rounds, until setup and hold are within the margins (15 and 12 ps) on the
  rerouted nets. R9 read +15.3 ps before its single incremental reroute and
  -40.1 ps after it.

Figures
-------

Lines from ``place/global.log``, ``cts/cts.log`` and ``route/global.log`` of
each run:

======================================  ======================  =====================  ===================
Figure                                  A (45 um)               B (no bound)           R9 (30 um)
======================================  ======================  =====================  ===================
Repeaters after global placement        2,791 on 1,866 nets     457 on 159 nets        5,264 on 2,556 nets
Setup after placement repair, SS        +2.2 ps                 +5.5 ps                +1.3 ps
Clock grouping buffers                  165                     165                    145
Tree stage before repair, setup / hold  -58.7 / -58.3 ps        -44.3 / -58.4 ps       -141.5 / -60.2 ps
Tree stage hold buffers                 1,473                   1,300                  88
Tree stage after repair, setup / hold   +18.4 / +10.2 ps        +20.8 / +10.1 ps       +14.4 / +9.7 ps
Clock-pin slew, tree estimate           at most 47.2 ps         at most 47.2 ps        at most 47.2 ps
Global route overflow                   0                       1 (one gcell, H)       0
Global route wirelength                 577,364 um              554,698 um             610,493 um
Before repair, setup / hold / TNS       -46.1 / -70.2 / -200.8  -32.7 / -41.5 / -46.6  -173.4 / -150.2 ps
After repair and one reroute            +9.8 / +11.2 ps         +15.8 / +11.9 ps       -40.1 / -8.8 ps
After the second round                  +15.3 / +12.0 ps        +15.8 / +12.0 ps       (no second round)
Area after global route                 20,137 um2 (55%)        19,668 um2 (54%)       20,436 um2 (tree)
======================================  ======================  =====================  ===================

The tree stage's worst hold before repair was the echo stage's holding
registers into bank 7's write data (-58.4 ps at FF): the fakeram pins want
about 50 ps of hold, and bank 7's clock arrives at 371.4 ps against the
holding registers' 355 to 366 ps at SS. Most of the tree stage's hold
buffers sit on those pins in the pin channels. R9's figure of 88 hold
buffers is as its record states it; the difference from 1,300 to 1,473 here
was not traced.

Run B's global route left one gcell overflowing by one track (horizontal,
at x = 88 um, y = 93 um in the lane band, crossbar and bank read data), so
the flow stops it before detailed routing, as designed. Run A routes
globally without overflow and meets both margins after the second round of
repair: it is the layout to detail-route next.

Placement by unit
-----------------

``runs/r10_units.png`` is ``flow/unit_picture.tcl`` on run A's global-route
database. As in R9, the crossbar (10,345 cells with its repeaters, against
14,002 in R9) gathers above the middle of the bank row (centre x = 100.9 um,
y = 74.1 um), and the lanes do not lie in index order from west to east (by
centre x: 4, 0, 1, 5, 7, 3, 6, 2).

.. image:: r10_units.png

What was not done
-----------------

No detailed route of A was started, because it could not have ended
within the session (R8 took 1 h 32 min, R9 over 3 h 28 min), so there is no
routed timing, no ECO, no GDS and no sign-off run of this flow; the
pending rows keep their S2a figures. The crossbar placement in the middle
of the bank row and the lanes out of index order (R9's reading) are
unchanged in this flow.

The stamp of run A's global route records an earlier draft of
``flow/route.tcl`` than the committed one; the two differ only in the
command that reads the worst slack between the rounds (``sta::worst_slack``
in the committed file). A next run therefore repeats global route from the
tree stage's database.
