S2a: whole sign-off on the converged route, ECO off
===================================================

Layout: the routed database of run R8 (flow of commit 5c1763a), taken to
GDS and views by ``make views THREADS=4 ECO_REPAIR=0`` in a separate
checkout of commit 3465683 that was given R8's stage folders. The ECO's
extraction read setup +4.4 ps at SS, hold -34.8 ps and 52 slew
violations; with ``ECO_REPAIR=0`` the routed database went to the final
stage unchanged. Detailed route: 0 violations after pass 7 (R8).

Command: ``signoff run signoff/dmas_slice.toml`` (signoff 1.6d), whole,
both modes at SS, TT and FF, 36 min. Without ``--record``, and in a
checkout with no lock beside it, so ``lock`` read N/A there; the lock
check itself passes in this repository under ``make test``. The SRAM view
is typical-only, so paths through the banks, power and drop are estimates.

Verdict: SIGNOFF FAIL, 21 checks pass: size, structure, design, bench,
coverage, crossings, equiv, mutants, placement, gatesim (24 of 24), grid,
power, parasitics, corners, macros, rtl, ir, constrained, exceptions,
goals, faults (4 of 4). N/A: lock (no lock beside that checkout), frozen,
rebuilt, antenna (no rules in the kit), levels (one level).

Closed since S1
---------------

=====================  ======================================  ====================================
Check                  S1                                      S2a
=====================  ======================================  ====================================
routing                23,691 router violations after pass 0   clean (only the stale pending row)
drc                    1,136 markers in 22 rules               clean (only the stale pending row)
lvs                    948 shorts                              clean (only the stale pending row)
electrical, ports      scan_in[15] without a buffer            clean (only the stale pending row)
ir                     VDD 3.0014%, VSS 6.56%                  VDD 1.9299%, VSS 2.1459% (estimates)
=====================  ======================================  ====================================

The checks that failed on a stale pending row (routing, drc, lvs,
electrical/port_buffers) have had their rows removed.

Misses
------

- setup/func/SS: -10.2 ps, 7 of 17,877 endpoints, worst ``dly_data[120]``
  to ``u_delay_front.lanes[7].field[8]`` (the delay stream's 471 ps port
  budget). TT +132.1 ps, FF +189.1 ps.
- hold/func: SS +11.7 ps, TT +3.6 ps, FF -3.7 ps (8 endpoints).
- hold/shift: -34.8 ps at SS (27 endpoints), -33.8 ps at TT, -33.7 ps at
  FF (35): ``u_status_cdc.destination_data[*]`` QN to the SI pin of the
  next flop of its chain. The functional SDC's hold exceptions on the data
  copies hid these same-clock scan paths from every repair of the flow.
- electrical slew: 52 pins at SS (worst ``u_crossbar.lane_word[350]/D``
  0.454 ns against 0.32 ns), 5 at TT, 4 at FF.
- clocks slew at TT: 87.9 ps against 60 ps, 20 of 8,358 pins, worst
  ``u_echo_stage.bank_write_address[29]/CLK``. Its leaf net
  (``clknet_4_5__leaf_u_echo_stage.holds[3].hold_clk``) has a BUFx12 at
  x = 88 um and five of its six loads at x = 41 to 45 um; the tree stage's
  estimate, with clock wires at M5's resistance, read it under the 45 ps
  bound at which such nets are split.
- sdc input_delay/func: the 16 ``scan_in`` ports have a zero func delay.
- record: exceptions 22 (recorded 14), excepted endpoints 698 (462), hold
  -34.8 ps (recorded -179 ps), longest max delay 14.274 ns (4.274): the
  shift SDC's new crossing exceptions; ``runs/signoff.csv`` still holds
  S1's figures.

Figures: 50,015 cells (buffers and ties aside), cell area 8,157.1 um2,
wire length 452,580 um, power 78.08 mW at TT (estimate), bench 73.24
cycles per 8 pixels, latency 17.
