S2: whole sign-off with --record on S2a's layout
================================================

Layout: S2a's (R8's converged route, ECO off), whose ``eco``, ``final``
and ``views`` stage folders were put in this repository's ``build/flow``
in place of E1's; every earlier stage folder is R8's own. Command, at
commit 2240212: ``signoff run signoff/dmas_slice.toml --record``
(signoff 1.6d), whole, both modes at SS, TT and FF, about 25 min. The SRAM
view is typical-only, so paths through the banks, power and drop are
estimates.

Verdict: **SIGNOFF OPEN**, 25 checks pass (lock, size, structure, design,
bench, crossings, coverage, equiv, mutants, placement, grid, gatesim,
macros, parasitics, corners, lvs, power, ir, rtl, drc, constrained,
exceptions, routing, goals, faults 4 of 4); open on the pending list:
slack, clocks, electrical, sdc; N/A: frozen, antenna, rebuilt, levels,
record (15 figures written to ``runs/signoff.csv``).

Every figure equals S2a's (``runs/s2a_signoff.rst``): setup -10.2 ps at SS
(7 endpoints), hold -3.7 ps at FF in ``func`` and -34.8 ps at SS in
``shift``, 52 slew pins at SS, clock-pin slew 87.9 ps at TT on 20 pins, no
func budget on ``scan_in``; drop VDD 1.93% and VSS 2.15%, power 78.08 mW
(estimates).
