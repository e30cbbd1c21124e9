E1: timing ECO on the converged route
=====================================

Flow of commit cd9b452 (``flow/eco.tcl``), ``make views THREADS=8`` on
R8's routed database, repair and routing at ``ROUTE_THREADS=14``.

Extraction (SS and FF, the kit's extraction rules): setup +4.4 ps at SS,
hold -34.8 ps, 52 slew and 0 capacitance violations, so the verdict asked
for a repair. The worst hold paths were the status copy's scan outputs
into SI pins of ``core_clk`` flops, whose checks the ECO now restores
(``unset_path_exceptions``, then the exception to the other clock only).

Repair, with the existing cells locked: repair_design with 10% margins
(23 slew nets, 12 buffers), one resize for setup, 128 hold buffers for 126
endpoints (hold WNS after repair +5.0 ps on the ECO's parasitics). 276
nets lost their wires and went back to the router, 1 min 55 s.

Detailed route:

===========  ======================================================
Attempt      Passes
===========  ======================================================
1            0: 1,137; 1: 764; stopped in pass 2 with DRT-1231 on
             ``u_ctrl.status[82]$_SDFFE_PP0P_/SE`` (net ``net3961``,
             a branch of ``scan_en``), which kept its wires
2            ``net3961`` without wires: 0: 1,891; 1: 1,516; 2: 1,502;
             3: 752; passes 4 to 64 stayed at 752
===========  ======================================================

2 h 1 min in all, peak 28.3 GB. What is left after pass 64, by layer::

    Viol/Layer          M1     M2     M3     V4     M6     V6     M7
    CutSpcTbl            0      0      0      1      0      1      0
    Metal Spacing      521    223      0      0      0      0      0
    Short                0      2      1      0      2      0      1

The router's report pairs most markers with a supply net and a trunk net
of the double-spacing rule (14 with ``VSS`` and
``clknet_4_2_0_core_clk_regs``, 9 with ``clknet_4_9_0_core_clk_regs`` and
so on). R8's full route of the same nets under the same rule ended clean,
so the incremental route treats them differently; the cause is not found
yet. One lead, read from E1's database: 16 of the 67 nets that carry the
trunk rule are the last level of the ``hclk`` tree
(``clknet_4_*_0_hclk_regs``) and drive 151 flops directly, since the rule
skips only nets named ``clknet_leaf_*``; markers such as
``u_regs.status[36]`` against ``clknet_4_0_0_hclk_regs`` on M1 sit at
those flops' clock pins. The rule belongs on nets that drive no register.

Timing of E1's layout by ``signoff run signoff/dmas_slice.toml --only
parasitics,slack,electrical,clocks --out build/signoff/e1_timing``: the
parasitics, slack and electrical checks finished (471 s); the clocks
check was stopped before it ended, to free the layout folder for
run S2, so E1 has no clock figure.

- hold: no miss in ``func`` or ``shift`` at any corner (S2a: -3.7 ps at
  FF in ``func``, -34.8 ps at SS in ``shift``); the pending rows for hold
  failed there only as rows with nothing under them.
- setup/func/SS: -6.0 ps, 6 endpoints, worst ``dly_data[124]`` to
  ``u_delay_front.lanes[7].field[12]`` (S2a: -10.2 ps, 7).
- slew: 9 pins at SS, 1 at TT, worst ``u_crossbar.lane_word[350]/D``
  0.454 ns, which the ECO's repair_design left as it was (S2a: 52 at SS).

So the ECO's repair holds at sign-off; its incremental route is what
keeps E1 from being the judged layout.

Each DRT-1231 costs a full new attempt, since the router writes nothing
when it stops: here 25 min lost before attempt 2.
