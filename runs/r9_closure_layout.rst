R9: the closure layout, floorplan to detailed route
====================================================

Flow of commits 307af6f to 20dfd68, ``make route`` at ``THREADS=8`` and
``ROUTE_THREADS=14``, from synthesis on, because the frozen outline, the
functional SDC and the settings all changed. Timing before extraction rests
on estimates and on the typical-only SRAM view.

What changed from R8
--------------------

- The outline is set as figures (235.602 x 158.220 um). Synthesis gave the
  same 54,039 cells, and the floorplan the same 233.442 x 156.060 um core at
  52.0%.
- Every stage reads its SDC after its parasitics (run C1), the copies'
  exceptions end at the other clock, and ``scan_in`` has a 471 ps func
  budget.
- Repair margins of 15 ps for setup and 12 ps for hold at the tree stage and
  global route, and hold repair keeps the setup margin.
- The trunk rule goes only on nets that drive clock buffers alone (50 nets;
  231 ungated nets with sinks keep the default rule).
- Every gated clock net is grouped by position, whatever its estimated slew
  (145 buffers, against the nets over 45 ps before).
- repair_design bounds wires at 30 um after global placement and at the
  tree stage.

Placement and tree
------------------

The wire bound inserted 5,264 buffers on 2,556 nets after global placement
(``RSZ-0065 max wire length less than 178u increases wire delays``), and the
placed design grew to 19,524 um2 (54%). Setup after the placement repair
was +1.3 ps at SS.

The tree stage read -141.5 ps setup (bank 7 address) and -60.2 ps hold (bank
7 write data) after the tree, and left +14.4 ps and +9.7 ps after repair
(88 hold buffers), 20,436 um2 (56%). Clock-pin slew at most 47.2 ps, none
over 60 ps; the banks' clocks at 352.6 to 371.4 ps against a register mean of
361.5 ps at SS (estimates).

Global route
------------

The first attempt kept the 30 um bound in repair_design on global-route
parasitics, which was still in its first pass after 32 minutes; it was
stopped, and the bound was taken off the repairs on routed parasitics
(commit 20dfd68). The second attempt:

=================================  ==============
Figure                             R9
=================================  ==============
Extra iterations                   14
Overflow                           0 on every layer
Wirelength                         610,493 um
Setup / hold before repair, SS     -173.4 / -150.2 ps
repair_design                      64 nets, 132 buffers (7.5 min)
Setup after repair_timing          +15.3 ps
Hold after repair_timing           +12.0 ps (140 buffers)
After the incremental route        setup -40.1 ps, hold -8.8 ps, TNS -53.9 ps
=================================  ==============

Two things the tree stage's estimate did not see:

- The hold branch of ``u_echo_stage.holds[5]`` reaches from the channel of
  banks 2 and 3 to that of banks 4 and 5. The global route took its leaf net
  ``clknet_4_6__leaf`` around the crowded M6 over the banks (59 fF, against
  21.7 fF in a global route of the same database without pin access), so the
  grouping buffer at the far end arrived 245 ps late and the scan path into
  ``bank_write_data[657]/SI`` read -150.2 ps of hold. The tree stage's
  estimate read +40.4 ps on the same path.
- Bank 7's clock arrived at 419.1 ps, 55 ps after the capturing lane
  registers (363.7 ps), and its read data runs through a chain of 12 wire
  buffers to ``u_crossbar.lane_word[617]``: -40.1 ps after the incremental
  route, the worst path. The repair before that incremental route read
  +15.3 ps on placement estimates for the nets it had changed.

The M6 congestion map shows the crowding over banks 1 to 6 and along the
top of the bank row, where the crossbar turns up into the lane band.

Placement by unit
-----------------

``runs/r9_units.png`` (``flow/unit_picture.tcl`` on R9's global-route
database) colours each unit. Cells that synthesis left unnamed take the
unit of the named register they feed, so units on a boundary are
approximate.

.. image:: r9_units.png

Read against the plan: the delay front sits at the west edge beside its
pins, the pixel output at the east below the keep-out, the register file
and control at the northwest, and the echo stage's holding registers in
the bank channels and the two strips, as planned. Two things differ. The
lanes do not lie in index order from west to east (by mean x: 4, 0, 1, 5,
7, 3, 6, 2), and the crossbar, 14,002 cells with the 30 um wire buffers
(7,275 in S2a), gathers above the middle of the bank row at x = 102 um
rather than in each pair's channel. Bank 7's read data therefore runs
about 100 um west to the crossbar and back east to its lane registers,
which is the -40.1 ps path above, and the M6 congestion over the middle
banks is that same traffic.

Detailed route
--------------

Started at 05:53 from that global route at 14 threads. Violations after
each pass, as far as it had run by 09:21 (3 h 28 min)::

    29147 9178 8486 1727 782 530 371 316 264 237 173 128 77 30 16 13 8

R8 ended at 0 after pass 7 in 1 h 32 min. This route is slower: 497,457 um
of wire after pass 9 (R8's final layout 452,580 um), peak 28.7 GB, and its
last markers are shorts, end-of-line keep-outs and spacing on M2 to M4,
where the 30 um wire buffers crowd the bank channels. The session ended
with the router still running, so the timing ECO, the final GDS, the views
and the sign-off run of this layout were not reached, and nothing about
its routed timing is claimed here.

Next: the crossbar belongs in the pair channels beside its banks, as the
plan has it, and the lanes in index order; a placement region for each
pair's first crossbar level, found by query, would shorten bank 7's read
path and take traffic off M6 over the middle banks. The hold branch that
the global route detoured is a grouping buffer fed across a bank; grouping
should keep a far group on a leaf of its own side of the bank.
