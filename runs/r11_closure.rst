R11: the closure layout, routed, repaired by ECO and signed off
===============================================================

Flow of commit e13ec8d (synthesis to detailed route) and 532b847 (the
ECO), from synthesis to GDS in ``build/flow`` at ``THREADS=8`` and
``ROUTE_THREADS=14`` (``make build/flow/route/route.odb``, then ``make
eco``, ``make views`` and ``make update-views``). Placement to global route repeated run R10's run A
line for line (same thread count for the stages that decide), so R10's
figures for those stages stand for this layout too. Timing through the
SRAMs rests on the kit's typical-only SRAM view: those figures are
estimates.

Stages
------

==========================  ==========  ================================================
Stage                       Run time    Figures (stage log)
==========================  ==========  ================================================
Synthesis                   88 s        54,039 cells, 8,358 flops
Global placement            342 s       2,791 repeaters on 1,866 nets (45 um bound)
Clock tree and repair       276 s       setup +18.4 ps, hold +10.2 ps, 1,473 hold buffers,
                                        clock-pin slew at most 47.2 ps (tree estimate)
Global route and repair     696 s       0 overflow, 577,364 um; +15.3 / +12.0 ps
Detailed route              3,517 s     0 violations after pass 11 (24,955 after pass 0,
                                        20 after passes 6 to 8, 3 after pass 9)
Extraction of the route     75 s        setup +7.6 ps at SS, hold +6.2 ps, 10 slew pins
==========================  ==========  ================================================

The detailed router's last violations (shorts and end-of-line spacing on
M2 to M4) lay in two spots of the crossbar, at (103.4, 88.6) and
(120.3, 90.0) um, among its AO22 and OR4 cells and the repeaters of the
bank-to-lane wires; the stubborn-tile passes cleared them.

Sign-off on the route before the ECO (run P1)
---------------------------------------------

The routed database went unchanged to GDS in a scratch folder
(``flow/finish.tcl`` with ``FLOW_DIR=build/flow_pre``), and
``signoff run --only slack,clocks,electrical,parasitics,routing,antenna,placement``
judged it:

- slack: every mode and corner passes; setup at SS +7.6 ps (bank 7's
  address from ``u_delay_front.read_phase[0]``), hold +6.2 ps at FF
  (func), +1.6 ps at FF (shift, ``core_rst_n`` into the reset
  synchroniser). The three timing rows of ``signoff/pending`` had nothing
  left under them.
- electrical: 10 pins over the slew limit at SS, worst ``wire4368/A``
  0.4155 ns against 0.32 ns; 2 at TT and 1 at FF.
- clocks: clock-pin slew 98.1 ps at TT against 60 ps on 4 of 8,358 pins
  (``u_crossbar.lane_word[939]`` and three neighbours); port skew within
  its bound in every mode and corner.
- routing, placement, parasitics: pass.

Causes
------

Slew. Nine of the ten pins were crossbar outputs (an OR4x1 or OR4x2)
driving 37 to 44 um of wire to a lane register or its repeater: 23 to
37 fF extracted. The 45 um wire bound lets these through, and the ECO's
repair_design found 21 pins within its 10% margin and changed none, since
it judges each net on its own wire estimate, which reads less than the
extraction. The tenth was a clock net of the echo stage's holding
registers whose split buffers lie 97 um apart.

Clock-pin slew. One leaf net of the register tree
(``clknet_leaf_191_core_clk_regs``, 24 flops) spans 88 to 141 um in x,
beyond the tree builder's 40 um cluster bound; its four far flops read
98 ps at TT and five more 55 to 60 ps. The tree stage's own estimate had
read 47.2 ps for the same pin.

ECO (commit e40e98c)
--------------------

On the extracted parasitics, the ECO's repair step now

- lists every pin within 10% of its slew limit and puts a buffer on its
  net (BUFx4f beside the driver, or halfway on a wire over 60 um; a
  BUFx12 on a clock net): 42 pins, 22 buffers;
- reads TT as well, lists register clock pins over 54 ps at TT, groups the
  loads of their leaf nets in 20 um boxes and gives each marked group but
  the one nearest the driver a clock buffer at its centre: 9 pins, one
  buffer for the four far flops;
- then repairs setup and hold at 5 ps margins as before (no setup miss,
  one hold buffer), and routes the 48 touched nets again.

Detailed route of the ECO
-------------------------

First attempt (commit e40e98c): only the 48 touched nets lost their
wires. The router stopped once with DRT-1231 on
``u_regs.lines_done[8]/SE`` (net ``net3966``, a ``scan_en`` branch), which
then lost its wires too, and the second attempt ran 64 passes: 968, 642,
and then 320 markers from about pass 10 to pass 64 (35 min in all). Of the
320, 298 were metal spacing on M1 and M2, most between ``VDD`` or ``VSS``
and a clock net (``clknet_4_5_0_core_clk_regs`` in 20, and trunk, leaf and
delay nets of both trees), at cell pins that the route stage had reached
clean from guides alone. Run E1 had stopped the same way at 752. The cause
inside the router was not found.

Second attempt (commit 532b847): every signal net loses its wires and
keeps its guide (63,077 nets), and the router takes the block as in the
route stage. Markers by pass: 24,036, 5,388, 4,489, 375, 51, 46, 46, 2, 2,
0 after pass 9; 43 min, peak 29.2 GB. This is the judged layout.

Sign-off (run R11)
------------------

``signoff run signoff/dmas_slice.toml --record -j 12`` (signoff 1.6d) on
``build/flow/final`` at commit d4d898f with ``signoff/pending`` empty:
**SIGNOFF PASS**, 30 checks passing; frozen, antenna and levels not
applicable (nothing frozen, no antenna rules in the kit, no hardened
block inside); record wrote its 15 figures to ``runs/signoff.csv``. The
same layout before that, by ``--only slack,electrical,clocks,routing``
(run R11q), had left each of the five pending rows with nothing under it.

======================  =====================================  ==========================
Check                   S2a (R8 layout, ECO off)               R11
======================  =====================================  ==========================
Setup, func, SS         -10.2 ps, 7 endpoints                  +13.0 ps (bank 7 address)
Setup, func, TT / FF    +132.1 / +189.1 ps                     +142.4 / +194.2 ps
Hold, func, SS/TT/FF    +11.7 / +3.6 / -3.7 ps                 +25.8 / +14.1 / +6.8 ps
Hold, shift, SS/TT/FF   -34.8 / -33.8 / -33.7 ps               +17.6 / +8.1 / +3.6 ps
Slew, SS                52 pins over, worst 0.454 ns           0 over, worst 0.291 ns
Clock-pin slew, TT      87.9 ps, 20 pins over 60 ps            36.9 ps, 0 over
Router violations       0                                      0
Static drop VDD / VSS   1.93% / 2.15% (estimates)              1.94% / 2.22% (estimates)
Power, workload, TT     78.08 mW (estimate)                    79.48 mW (estimate)
Cells, final netlist    50,015 (buffers and ties aside)        50,015 (same count)
Placed instances        not recorded                           62,099, 55.3% of the core
Own-check faults        4 of 4                                 5 of 5 (``pin_in_keepout``
                                                               added)
======================  =====================================  ==========================

The release bars were tried on the same build, not as the release:
``signoff run signoff/dmas_slice.toml --release -j 12 --out
build/signoff_release_trial`` at commit bbafb82 ended **SIGNOFF PASS**,
31 checks passing, the record check among them (17 of 17 figures within
2% of ``runs/signoff.csv``). Release 1.0 still wants ``make signoff`` from
a clean checkout.

Own checks on the same layout (``make own-checks``): scan shift through
all 16 chains (8,358 flops), four-state reset on the RTL and the final
netlist, SLVT share 0.00% (limit 25%), the floorplan rules and the
hand-off views (``make check-handoff``, 40 checks) pass.

Timing correlation
------------------

``scripts/flow_timing.tcl`` on ``final/final.odb`` with the SPEF that
``make views`` extracted at SS (the flow's extraction, read for SS and
FF), against run R11q's ``sta.tsv``, by ``scripts/timing_correlation.py``
over the ten worst endpoints of each check:

=====  ======  ==============================  =============================
Mode   Corner  Setup, worst difference         Hold, worst difference
=====  ======  ==============================  =============================
func   SS      1.3 ps (flow lower)             0.9 ps
func   FF      0.2 ps                          0.0 ps
shift  SS      2.7 ps (flow lower)             2.1 ps (reset synchronizer)
shift  FF      1.8 ps (flow lower)             1.4 ps (reset synchronizer)
=====  ======  ==============================  =============================

Both timers name the same worst endpoints: bank 7's address at SS
(+13.0 ps), the pixel outputs at FF, the scan input of
``u_crossbar.lane_word[510]`` for hold.

Accumulate loops
----------------

``scripts/loop_slack.py build/signoff_r11q`` (func, SS), the worst setup
path into each lane's loop registers:

====  ==================  ==================  ====  ==================  ==================
Lane  36-bit accumulate   18-bit running sum  Lane  36-bit accumulate   18-bit running sum
====  ==================  ==================  ====  ==================  ==================
0     +96.0 ps            +159.5 ps           4     +92.1 ps            +167.0 ps
1     +49.9 ps            +127.9 ps           5     +85.7 ps            +163.2 ps
2     +104.7 ps           +165.1 ps           6     +67.1 ps            +156.8 ps
3     +66.4 ps            +49.2 ps            7     +110.9 ps           +163.2 ps
====  ==================  ==================  ====  ==================  ==================

The 36-bit accumulate's worst path starts at ``product_first`` in every
lane; lane 3's running sum (+49.2 ps) and lane 1's accumulate (+49.9 ps)
are the tightest.

Weaknesses and what was not done
--------------------------------

- The ECO's verdict of commit 532b847 read SS and FF only, so a routed
  layout with every data slew and both margins met but a clock pin over
  54 ps at TT would have passed it unchanged. From commit b18e84d on, the
  extraction step reads TT too and counts those pins into the verdict.
  Run on R11's route it reads "setup 7.6 ps at SS, hold 6.2 ps, 10 slew
  and 0 capacitance violations, 9 clock pins over 54 ps at TT" (repair),
  and on R11's ECO'd layout "setup 13.0 ps, hold 6.8 ps, 0 slew and 0
  capacitance violations, 0 clock pins" (clean), each in a scratch
  ``FLOW_DIR``. Commit f58a987 moves ``span_groups`` into
  ``flow/common.tcl``; its repair step, run on R11's route in a scratch
  ``FLOW_DIR`` and stopped at the detailed route, made the same 22 slew
  buffers (42 pins), the same clock split (4 loads of
  ``clknet_leaf_191_core_clk_regs``) and the same 48 touched nets. No
  layout has been built from either commit.
- The ECO unwires the whole block, so its detailed route costs as much as
  the route stage's (43 min here), however small the repair.
- Hold at FF in ``shift`` is +3.6 ps, on ``core_rst_n`` into the reset
  synchronizer, an input path that the flow's functional SDC does not
  time as the shift mode does; it is within the limit but not within the
  flow's 5 ps margin.
- The sign-off DRC ran the kit's deck on 77 of the die's 384 windows, as
  the tool draws them; other draws (``--seed``) were not run.
- Timing through the banks and the power and drop figures rest on the
  typical-only SRAM view and the stated SRAM power: they are estimates.
