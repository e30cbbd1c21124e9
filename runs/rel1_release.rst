REL1: release 1.0, ``make signoff`` from a clean checkout
==========================================================

Commit 611a70b, cloned afresh into an empty folder with ``build/`` linked to
an empty folder, built and judged by one command::

    make signoff THREADS=8 ROUTE_THREADS=14

with ``FLOW_HOME`` and ``PDK_ROOT`` set as ``.ci/run`` sets them. The
command ran synthesis to GDS, the ECO, the hand-off views, the own checks
(``make own-checks``) and the whole ``signoff run signoff/dmas_slice.toml``,
in 2 h 32 min of wall time (GNU ``time``), with a peak of 34.9 GB in one
process. Timing through the SRAMs, power and static drop rest on the
kit's typical-only SRAM view and the SRAMs' stated power: those figures
are estimates.

Stages
------

===================  ==========  ====================================================
Stage                Run time    Figures (stage log), against R11
===================  ==========  ====================================================
Synthesis            99 s        54,003 cells in the sign-off count, as R11
Global placement     363 s       as R11
Clock tree           274 s       as R11
Global route         669 s       0 overflow; worst slack max +15.3 ps, min +12.0 ps
                                 (R11: the same)
Detailed route       3,641 s     markers by pass 24,955, 5,447, 4,747, 394, 87, 42,
                                 21, 20, 20, 3, 3, 0 (R11: the same sequence)
ECO extraction       101 s       "setup 7.6 ps at SS, hold 6.2 ps, 10 slew and 0
                                 capacitance violations, 9 clock pins over 54 ps at
                                 TT" (repair)
ECO repair, route    2,915 s     22 slew buffers (42 pins), one split of
                                 ``clknet_leaf_191_core_clk_regs`` (4 loads), one hold
                                 buffer, 48 touched nets, 63,077 nets unwired with
                                 their guides; markers by pass 24,036, 5,388, 4,489,
                                 375, 51, 46, 46, 2, 2, 0 (R11: the same)
Final, pictures      60 s
Views SS, FF         74 s, 57 s  one session a corner
===================  ==========  ====================================================

The final DEF is byte for byte R11's (``md5sum``: f0cc5e64...); the
database and GDS files differ in their stored dates. The views that
``make views`` wrote equal the committed ones (sign-off's ``rebuilt``).

Own checks (``make own-checks``, inside ``make signoff``)
---------------------------------------------------------

All pass: scan shift through the 16 chains (15 on ``core_clk`` of 545 or
546 flops, one on ``hclk`` of 172; 8,358 flops), four-state reset on the
RTL and on the final netlist, SLVT share 0.00% (limit 25%), the 21
floorplan rules (start utilization 52.0%, aspect 1.496, keep-out
31.860 um empty on every layer) and the hand-off views (40 checks).

Sign-off
--------

``make signoff`` ended **SIGNOFF PASS**: 30 checks passed; ``lock`` was not
applicable in that folder (no locked copy beside the clone to compare
with), nor ``frozen``, ``antenna`` and ``levels``. Every figure of its
report equals R11's (the whole run at d4d898f) except the RTL
simulation's run time (2.85 s against 2.75 s); the 15 figures of
``runs/signoff.csv`` are unchanged, so that file stays as R11 wrote it.

The release run, on the same build from a second clone of 611a70b beside
the locked copy::

    signoff run signoff/dmas_slice.toml --release -j 12 --out build/signoff_release

ended **SIGNOFF PASS** with the release bars: 31 checks passed, ``lock``
among them (the locked file unchanged) and ``record`` (17 of 17 figures
within their bounds of ``runs/signoff.csv``); ``frozen``, ``antenna`` and
``levels`` not applicable; 10 min. Its figures equal the ``make signoff``
run's except the RTL simulation's run time.

=============================  ===========================================
Figure (release run)           Value
=============================  ===========================================
Setup, func, SS / TT / FF      +13.0 / +142.4 / +194.2 ps
Setup, shift, SS               +7,197.5 ps
Hold, func, SS / TT / FF       +25.8 / +14.1 / +6.8 ps
Hold, shift, SS / TT / FF      +17.6 / +8.1 / +3.6 ps
Clock-pin slew, TT             36.9 ps
Port skew against the mean     29.3 ps at most (shift); 28.5 ps (func)
Router violations, DRC, LVS    0; pass; pass
Static drop, VDD / VSS         1.94% (13.6 mV) / 2.22% (15.5 mV), estimates
Power, workload, TT            79.48 mW, estimate
Die                            37,276.9 um2 (235.602 x 158.220 um)
Cells                          54,003 synthesised; 50,015 final logic
                               cells; 62,099 placed instances (55.3%)
Bench                          73.24 cycles per 8 pixels, latency 17
Mutants, coverage              96.7% and 95.0%; 99.6% lines, 99.5% branches
=============================  ===========================================

DRC draws
---------

Sign-off's DRC runs the kit's deck on 77 of the die's 384 windows a draw.
Fifteen more draws (``signoff run signoff/dmas_slice.toml --only drc
--seed N -j 4`` with N = 2 to 16, each with its own ``--out``, three at a
time) on R11's build, whose DEF is the release's, each passed with 0
violations (637 to 735 s a draw). With the default draw they covered 249
distinct windows of 384, counted by window centre from the window files;
the other 135 were not run. The draws do not fall evenly: on a 24 x 16 map
of the die, 122 of the 156 map cells that no draw reached lie in the
south half (the bank row, where the SRAMs are black boxes with only their
pins, the straps and the wires over them), 9 in the keep-out corner and 25
elsewhere.

Open after the release
----------------------

- The ECO unwires the whole block (45 min of routing for 24 new cells).
- Hold at FF in ``shift`` is +3.6 ps on ``core_rst_n`` into the reset
  synchronizer: within the limit, under the flow's 5 ps margin.
- 135 of the 384 DRC windows have not been run, most of them over the
  bank row.
- The crossbar has no placement region; the trunk has double spacing only.
