G11: the grade's ``make signoff`` from a clean checkout (release 1.1, step 1)
===========================================================================

Build: a clean clone of 3f7a5c6 (the last commit that changes the flow,
constraints, RTL or the scripts that ``make signoff`` runs; later commits
change documents, ``scripts/drc_windows.py`` and the Makefile target
``drc-windows`` only), with its own empty ``build/``, and ``make signoff
GRADE=1g2 THREADS=8 ROUTE_THREADS=14`` with ``HOME`` empty. The build ran
in two sessions: the first ran synthesis to global route and stopped in
detailed route; the second ran ``make signoff`` again on the same clone,
which started again at detailed route from the saved global route, since
no stage input had changed.

Stage times (first session: synthesis 162 s, floorplan 15 s, power grid
103 s, scan 14 s, global placement 753 s, placement 61 s, stitching 14 s,
clock tree 775 s, global route 3,032 s; second session: detailed route
6,029 s, ECO extraction 215 s, ECO repair 311 s, ECO route 11,263 s,
final 85 s, views SS 201 s).

Against run P3 (the grade's layout that the sign-off run passed):

=============================  ==============================================
Synthesized netlist            MD5 1bd8e29d..., P3's
Placed DEF                     MD5 90a65b52..., P3's
Clock-tree database            MD5 1ad36d6f..., P3's
Global route                   the same reports as P3's
Detailed route, markers a pass 24,529, 5,229, 4,329, 198, 9, 3, 3, 0: P3's
ECO repair                     patched DEF and touched-net list byte for
                               byte P3's (MD5 a3faa39b..., 94c07da1...)
ECO route                      199 changed and 2 held nets rerouted; the
                               whole-block check found markers at attempts
                               1, 3, 4, 5 and 6 (16, 3, 1, 1 and 1 spots
                               kept free), attempt 2's route left markers,
                               attempt 7 clean, as in P3; ECO DEF MD5
                               3f0a5b06..., P3's
**Final DEF**                  **MD5 1addb4482f77842426dd94716cd5421a,
                               P3's byte for byte**
Final GDS                      the same 13,094,223 records as P3's; only
                               the date fields of the library header and of
                               the 209 structure headers differ
=============================  ==============================================

Since the final DEF is P3's, the DRC draws of runs D1 and D2 (on P3's
layout) stand for this build.

Rest of ``make signoff``: views FF 147 s; own checks all pass (scan
shift 16 chains and 8,406 flops; four-state on the RTL and the final
netlist; SLVT 9.75%, each lane's loop cone 84.5% to 90.1% SLVT; floorplan
rules; ``eco_diff``: only the 201 rerouted nets differ, 63,819 as routed;
hand-off: HANDOFF PASS, ``pix_valid`` setup +42.9 ps at SS, ``ahb_hwdata[2]``
hold +21.0 ps at FF). The whole ``signoff run signoff/dmas_slice_1g2.toml``
then ended::

    PASS  drc          3 of 3 items passed, 1204 s
    PASS  faults       7 of 7 items passed, 417 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dmas_slice_1g2: 30 passed; not applicable: lock, frozen, antenna, levels

``record`` 17 of 17: every recorded figure of the grade equals P3's row in
``runs/signoff.csv``. ``lock`` is not applicable in the clone, which holds
no lock to compare with; it passes in the project's checkout (CI).

Not yet run: ``signoff run signoff/dmas_slice_1g2.toml --release`` on this
build, the second step of release 1.1.
