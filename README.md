# dmas_slice: receive beamformer slice

`dmas_slice` is the delay-multiply-and-sum receive beamformer slice of an
ultrasound SoC, hardened in ASAP7 for 1.0625 GHz (941 ps) at SS. It takes
the echo of 64 channels and one delay entry per lane and step, and returns
for every pixel the partial result y = sum over i < j of r_i r_j and the
channel sum of the r_i, where r_i is the signed square root of channel i's
interpolated sample. Eight lanes each carry one pixel through all 64
channels, reading eight 256x128 SRAMs through a 128-bit crossbar. The SoC
holds four slices and adds their cross terms at the top.

![Routed layout, run R12: signed off, DRC and LVS clean](runs/r12_layout.png)

Commit b289cfc repairs two faults of the RTL that both grades share (run
V1, `runs/v1_fault_tests.rst`). While the lanes waited at the far edge of
the window, the echo port took beats past the awaited one and overwrote
beats still being read, and a fabric reset that cut a CTRL write could
send a START from the undefined write data. The bench holds a test for
each, which fails on the RTL before the repair. Both grades are laid out
again from the repaired RTL:

- the 1.0 grade (941 ps): run R12 (`runs/r12_repaired_layout.rst`), built
  by `make final` from synthesis with the flow of commit 193966c (the
  flow's later changes act on the incremental ECO route, which this grade
  does not run, and on the touch-up, which swaps the same one driver on
  R12's database), and judged whole by `signoff run signoff/dmas_slice.toml --record`:
  **SIGNOFF PASS**, and a further whole run without `--record` ended
  SIGNOFF PASS with 31 passed, `record` 17 of 17 (see "Targets and
  results");
- the 1.2 GHz grade (833 ps): run P4 (`runs/p4_grade_repaired_layout.rst`),
  built by `make final GRADE=1g2` from synthesis, whose stages are those of
  the flow at commit 2a323f7, and judged whole by `signoff run
  signoff/dmas_slice_1g2.toml --record`: **SIGNOFF PASS**, 30 passed,
  and a further whole run without `--record` ended SIGNOFF PASS with 31
  passed, `record` 17 of 17 (section "1.2 GHz grade").

Release 1.0 (commit 611a70b) holds the layout R11 of the RTL before the
repair and carries both faults. Its proofs (runs REL1 and F1: the final
DEF byte for byte, SIGNOFF PASS) hold for that RTL only. No release of
the repaired RTL is made yet; release 1.1 (the 1.2 GHz grade) now needs
P4's clean-checkout build and the `--release` run. Figures that rest on
the kit's typical-only SRAM view or on the SRAMs' stated 3 mW (timing
through the banks, power, static drop) are estimates.

## Release 1.0

| Item | |
|---|---|
| Commit | 611a70b (the design, flow, constraints, views and sign-off configuration of the release) |
| Build | `make signoff THREADS=8 ROUTE_THREADS=14` from a clean checkout with an empty `build/`: SIGNOFF PASS, own checks pass (`runs/rel1_release.rst`) |
| Release verdict | `signoff run signoff/dmas_slice.toml --release`: SIGNOFF PASS, 31 checks, `lock` and `record` (17 of 17) among them |
| Closed | every target of the table below; `signoff/pending` empty |
| Open | the two RTL faults repaired at b289cfc (run V1), which this release carries; at release, the weaknesses of that time (ECO routes the whole block again, `shift` hold at FF +3.6 ps under the flow's 5 ps margin, 135 of 384 DRC windows not drawn, no crossbar region, trunk at double spacing only) |
| Hand-off | `views/` and `doc/integration.rst` at 611a70b; `views/` now holds R12's views |

![Placement by unit, run R12](runs/r12_units.png)

## Since release 1.0

The testbench takes the core period from `+period_ns`, which `signoff`
appends to every bench run, so both grades run the same bench, and its
crossing runs sweep the phase of `hclk` against `core_clk` (run B1,
`runs/b1_bench_period.rst`). Its last two additions are the tests of run
V1: `overrun` ends with six lines whose lanes wait at the far edge of the
window, and `fabric_reset` with six resets that cut a CTRL write. Both
fail on the RTL before b289cfc and pass after it, at 941 and 833 ps and at
seven periods from 750 to 1,020 ps with 24 seeds (336 of 336 runs each
way). With the repair, `make function` passes on both grades: bench 16 of
16, 73.24 cycles per 8 pixels and a latency of 17, mutants 29 of 30 and 19
of 20, coverage 99.57% of lines and 99.51% of branches.

Run R12 laid the 1.0 grade out again from the repaired RTL. Two flow
changes came from it, and both grades carry them:
- global route: the incremental routes after repair print no layer
  table, and their congestion report listed one 2D edge one track over
  where the clock trunk crosses the crossbar's wires. The flow keeps the
  repaired route and judges such a report by a whole route of the same
  placement, run after the save and not kept, whose layer table must
  show no overflow. Kept, that whole route moved the clock nets and took
  hold at FF from +12.0 to -65.4 ps on estimates;
- slew touch-up (`flow/eco_vt.tcl`), a stage after the ECO: the 1.0 ECO's
  whole-block route left 11 pins of one 64-load crossbar net at 321.6 ps
  against 320 ps. The stage swaps the drivers of pins within 2% of the
  limit to the LVT twin of the same footprint, which needs no new routing
  (one buffer in R12), and fails unless slew, setup and hold then pass.

P4 brought two more, which both grades carry and which leave R12's
layout as it was:
- the incremental ECO route (the 1.2 GHz grade's): a rerouted wire that
  an attempt's router leaves against a supply shape within 0.1 um of a
  spot kept free for a held net routes that held net again and gives the
  spot up (P4: a kept-free spot had pushed a rerouted net onto VDD's via
  stack on M3, and the driver stopped there);
- the touch-up stage also holds the port registers to sign-off's bar on
  their clock arrival: where a gated branch's port registers lie early by
  more than the bar less 3 ps, the buffer that its gate drives takes the
  next slower flavour of the same footprint, then the leaf driver of any
  register still early (P4: the delay port's main and skid branches, from
  -42.5 to -38.4 ps at SS against 41.65 ps allowed). On R12's repaired
  database the stage swaps the same one driver as before and no clock
  cell.

Every ECO step of both layouts runs inside `make` (`flow/eco.tcl`,
`flow/eco_route.tcl`, `flow/eco_vt.tcl`); no ECO script, patch or metal
change is kept outside the build.

## 1.2 GHz grade `dmas_slice_1g2` (not yet released)

![Routed layout of the grade, run P4: signed off](runs/p4_layout.png)

The grade's layout from the repaired RTL is run P4
(`runs/p4_grade_repaired_layout.rst`), built by `make final GRADE=1g2
THREADS=8 ROUTE_THREADS=14` from synthesis: 55,118 cells and 8,413
flops; after global route and repair setup -15.8 ps at SS on estimates
(`dly_valid` into the delay port's main clock gate) and hold +12.0 ps, no
overflow; detailed route clean after pass 5 in 38 min; the flow's
extraction -8.7 ps setup and -11.1 ps hold. The ECO added 10 slew, 1 clock
and 21 hold buffers and routed the 64 changed nets and 6 held ones again,
clean at its seventh attempt, with every other net as routed (`eco_diff`
PASS). The first whole sign-off run failed only `clocks`: 11 port
registers behind the delay port's main clock gate lay 42.5 ps before the
mean arrival, 41.65 ps allowed. With the touch-up stage's port-skew step
(two branch buffers to RVT, -38.4 ps) the run `signoff run
signoff/dmas_slice_1g2.toml --record` ended **SIGNOFF PASS**, 30 passed,
and a further whole run without `--record` SIGNOFF PASS, 31 passed,
`record` 17 of 17. Every stage of P4 is what the flow at commit 2a323f7 runs; the stages
ran at the commits that the record names, and no stage's inputs changed
since. `views_1g2/` and `doc/integration_1g2.rst` are P4's. Figures
through the banks, power and drop rest on the typical-only SRAM view and
the SRAMs' stated 3.4 mW: they are estimates.

The grade's earlier layout P3 (`runs/p3_grade_eco_signoff.rst`) is of the
RTL before the repair and carries both faults; it was signed off, and its
clean-checkout build (run G11) gave its final DEF byte for byte. P4 has
not yet been built from a clean checkout.

The grade is the same cell at 833 ps. It has its own design description
(`design_1g2.json`, which sets the define `DMAS_1G2`), sign-off
configuration (`signoff/dmas_slice_1g2.toml` with the locked
`signoff/dmas_slice_1g2.limits.toml`), build folder (`build/flow_1g2`) and
views folder (`views_1g2/`). Every make target takes
`GRADE=1g2`, for example `make signoff GRADE=1g2`; `GRADE=1g0`, the
default, is the 1.0 grade. The functional SDC takes the core period
from `CORE_PERIOD_PS`, which each configuration's mode and the flow set.
The grade's RTL changes sit behind `DMAS_1G2` and its flow changes behind
the settings in `flow/grade_1g2.tcl` (`doc/plan.rst`, "Speed grade at
1.2 GHz", gives each change and its reason).

| Step | Run | Result |
|---|---|---|
| Release layout timed at 833 ps | T2 (`runs/t2_r11_at_833.rst`) | 257 endpoints miss at SS, worst -95.0 ps (bank 7's address), accumulates to -58.1 ps, lane 3's running sum -58.8 ps, stream inputs -91.1 ps; hold unchanged |
| RTL and bench | `make function GRADE=1g2`; P4 `bench`, `gatesim`, `mutants`, `coverage` | 16 of 16 bench items, 24 of 24 gate-level runs; 73.24 cycles per 8 pixels, latency 17; mutants 29 of 30 and 19 of 20; coverage 99.57% lines, 99.52% branches |
| Placement | P4 | +1.0 ps on estimates; loop cones on SLVT |
| Clock tree, global route, detailed route | P4 | 0 overflow; detailed route 0 violations after pass 5; flow extraction -8.7 ps setup, -11.1 ps hold before the ECO |
| Incremental ECO | P4 | 10 slew, 1 clock and 21 hold buffers; 64 changed and 6 held nets rerouted, 64,709 nets as routed (`scripts/eco_diff.py` PASS); whole-block check clean at the seventh attempt; touch-up: 2 branch buffers to RVT for port skew |
| Setup at SS, 833 ps | P4 `slack` | +3.3 ps (`dly_valid` into the delay port's main clock gate); TT +87.4, FF +122.2 ps; `shift` +7,033 ps; paths through the banks are estimates |
| Hold, `func` and `shift` | P4 `slack` | +11.5, +9.6, +5.4 ps at SS, TT, FF in both modes |
| Loops, one cycle, all eight lanes | P4, `scripts/loop_slack.py` on the run without `--record` | setup at SS: accumulate +34.9 ps (lane 7) to +186.7 ps, running sum +126.3 ps (lane 2) or more; hold at FF +14.7 ps (lane 3's accumulate) or more, the same in both modes |
| Ports (models, `make check-handoff GRADE=1g2`) | P4 | every budget met at 805 ps; `pix_valid` setup +59.7 ps at SS, `ahb_haddr[4]` hold +25.7 ps at FF (`doc/integration_1g2.rst`) |
| Clocks, electrical | P4 `clocks`, `electrical` | clock-pin slew 33.5 ps at TT; port registers within 38.4 ps of the mean (limit 41.65); 0 slew or capacitance violations, worst slew 0.281 ns |
| Static IR drop at 3.4 mW a bank | P4 `ir` | VDD 2.44%, VSS 2.43% (limit 3%; estimate) |
| Power at TT | P4 `power` | 90.38 mW (estimate) |
| Routing, DRC, LVS | P4 `routing`, `drc`, `lvs`; D3 (`runs/d3_p4_drc_draws.rst`) | 0 router violations, opens or shorts on 64,779 nets; DRC pass with 0 judged violations on each of 27 draws (the default and `--seed` 2 to 27), 238 distinct windows of 384, so `make drc-windows GRADE=1g2` fails against 249; LVS pass |
| Standard cells | P4 `size` | 50,967 in the final netlist, buffers and ties aside (at most 75,000; 50,000 planned); 55,074 synthesised in sign-off's count |
| Own checks | P4, `make own-checks GRADE=1g2` | scan shift (16 chains, 8,413 flops), four-state, SLVT 10.31% (each lane's loop cone 698 to 714 SLVT of 778 to 811 cells), floorplan (start utilization 52.3%), `eco_diff`, hand-off: all pass; the sign-off run plants 7 of 7 faults |
| Whole sign-off | P4 (`signoff run signoff/dmas_slice_1g2.toml --record`, then again without) | first run: `clocks` failed (port skew 42.5 ps); after the touch-up, with `--record`: SIGNOFF PASS, 30 pass, rows in `runs/signoff.csv`; a further whole run without `--record`: SIGNOFF PASS, 31 pass, `record` 17 of 17 |

The proofs in `tests/formal` (`make check-copies`, part of `make test`,
18 s) show that the phase and clear copies leave the function of the
released RTL unchanged; a copy loading on the wrong enable
(`tests/faults/phase_copy_enable.patch`) fails them.

The grade's ECO reroutes only the nets that it changes (setting
`eco_incremental`, off in the 1.0 grade; `doc/plan.rst` gives the method).
Its own check, `scripts/eco_diff.py`, compares the routed DEF with the
final one and fails when a net outside the rerouted list differs; `make
check-eco-diff` (part of `make test`) runs it on a case it must pass and
one it must fail (`tests/cases/eco_diff`), and `make own-checks
GRADE=1g2` runs it on the grade's layout. On a trial block (the kit's
`gcd`, 17 nets unwired) it routed clean in two attempts with only the
rerouted nets changed.

Run F1 (`runs/f1_frozen_proof.rst`) rebuilt release 1.0's layout by
`make signoff THREADS=8 ROUTE_THREADS=14` from a clean clone of 3f7a5c6,
the last commit before the repair that changed the flow, constraints,
RTL or the scripts that `make signoff` runs: the release's final DEF byte
for byte (MD5 f0cc5e64...) and **SIGNOFF PASS** with `record` 17 of 17.
It holds for the RTL before the repair only. From F1: 1.0 leaks 1.074 mW at TT, the grade
1.138 mW (6% more); 1.0's loop table (hold at FF the same in both modes,
+27.5 ps or more) is in the F1 record.

DRC draws on P3's layout, of the RTL before the repair (runs D1 and D2, `runs/d1_grade_drc_draws.rst`,
`runs/d2_grade_drc_draws_more.rst`): 37 draws (the default one and
`--seed` 2 to 28, 46 to 51 and 71 to 73) each pass with 0 judged
violations, and cover **254 distinct windows of 384** by `make drc-windows
GRADE=1g2` (which fails below 249: it failed at 239 after D1's 20 draws).
The draw favours windows with more signal wires, so the count rises
slowly (239 after 20 draws, 247 after 31); 108 of the 130 undrawn windows
lie over the bank row, the rest at the north edge and in the keep-out.
The records map them.

Open for the grade:
- P4's build from a clean checkout (`make signoff GRADE=1g2`), then
  `signoff run signoff/dmas_slice_1g2.toml --release` and release 1.1;
- P4's DRC windows: 27 draws, each clean, cover 238 of 384 windows
  (run D3), under the 249 that `make drc-windows` asks for, which fails;
  the 37 draws above were P3's;
- weaknesses: the ECO's whole-block check moves corner-spacing markers
  from spot to spot (seven attempts in P3, G11 and P4), since the router
  does not check that rule against the held wires; P4's route step took
  about 2 h 10 min of attempts over two restarts. Setup at SS is +3.3 ps,
  on the enable of the delay port's main clock gate, whose clock arrives
  early; the gated branches run about 35 to 42 ps before the mean, a
  balance that the tree builder does not reach and the touch-up only
  trims. Two detailed routes (23 and 25 GB) do not fit the machine's
  47 GB together.

## Targets and results

Figures of the 1.0 grade come from run R12 (`runs/r12_repaired_layout.rst`):
the layout of the repaired RTL built by `make final THREADS=8
ROUTE_THREADS=14` with the flow of commit 193966c, judged whole by
`signoff run signoff/dmas_slice.toml --record` with `signoff/pending`
empty, and the own checks (`make own-checks`) on the same layout. Rows
marked R11 were not measured again on R12.

| Target | Limit | Result | Run |
|---|---|---|---|
| Throughput, 2,048-pixel line | at most 74 cycles per 8 pixels | 73.24 | R12 `bench` |
| Pixel latency, write slots excluded | at most 28 cycles | 17 | R12 `bench` |
| Function: bench, gatesim, equiv, rtl, structure, crossings | pass | all pass (gatesim 24 of 24 runs on the synthesised and final netlists) | R12 |
| Mutants | 85% and 70% | 29 of 30, 19 of 20 | R12 `mutants` |
| Coverage | 90% lines and branches | 99.57% and 99.51% | R12 `coverage` |
| Standard cells | about 50,000 planned, at most 1.5 times (75,000) | 54,623 synthesised in sign-off's count; 50,530 in the final netlist, buffers and ties aside (62,327 placed instances with taps, fill and repair cells) | R12 `size`, `placement` |
| Setup at SS, 941 ps | WNS >= 0 | +24.9 ps (the write slot into bank 5's address; estimate, through the typical-only SRAM view); TT +133.8, FF +181.9 | R12 `slack` |
| Hold, `func` | >= 0 at SS, TT, FF | +22.6, +12.8, +3.2 ps | R12 `slack` |
| Hold, `shift` | >= 0 at SS, TT, FF | +13.2, +5.2, +1.2 ps (`core_rst_n` into the reset synchronizer) | R12 `slack` |
| Setup, `shift` (10 ns) | >= 0 | +7,137.2 ps at SS | R12 `slack` |
| Clock-pin slew at TT | at most 60 ps | 33.6 ps, 0 of 8,365 pins over | R12 `clocks` |
| Port registers against the mean arrival | within 5% or 30 ps (47.1 ps on `core_clk` in `func`) | 23.5 ps at most (SS); 0 registers over | R12 `clocks` |
| Slew, capacitance | Liberty's | 0 pins over; worst slew 0.306 ns at SS (limit 0.32), capacitance 10.6 fF (limit 23.0) | R12 `electrical` |
| Port buffers | at every switching port | pass | R12 `electrical` |
| Static IR drop | at most 3% per rail | VDD 2.05%, VSS 2.16% (estimate) | R12 `ir` |
| Power, workload at TT | recorded | 79.29 mW (estimate: SRAMs at their stated 3 mW), leakage 1.075 mW | R12 `power` |
| Router violations | none | 0 (route after pass 7, ECO route after pass 7) | R12 |
| DRC (kit deck, 77 of 384 windows a draw) | no marker | pass on the default draw; the extra draws of R11 (249 windows in all) were not repeated on R12 | R12 `drc` |
| LVS | clean | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | R12 `lvs` |
| Outline, frozen at RTL freeze | die at most 37,300 um2 | 37,276.9 um2 (235.602 x 158.220 um), set as figures in `flow/settings.tcl` | R12 `goals` |
| Start utilization, aspect | 52%, 3:2 | 52.2%, 1.496 (core 233.442 x 156.060 um) | own `check-floorplan` on R12's layout |
| `scan_in` func budget | above zero | 471 ps; `sdc` 21 of 21 items pass | R12 `sdc` |
| Flow timing against sign-off, same layout | agree within a few ps | setup +24.9 ps at SS and hold +3.2 ps at FF in the flow's touch-up stage, the same as sign-off's; the ten-endpoint comparison of `scripts/timing_correlation.py` (within 2.7 ps) is R11's | R12 stage log; R11 record |
| Accumulate loops, setup at SS | >= 0 | +101.0 ps at worst (lane 3's accumulate), running sum +121.2 ps (lane 1); hold at FF +20.0 ps or more (R11: setup +49.2 ps) | `scripts/loop_slack.py` on R12's sign-off run |
| Keep-out, northeast | die height/5, on grid | 31.86 um (118 rows), empty, cut out of the abstract | own `check-floorplan` and `make check-handoff` on R12's layout |
| Global route overflow after the tree | none | 0 on every layer (see R12's record for the 2D edge that the report lists) | R12 |
| SLVT share | at most 25% | 0.00% (own check on R12's DEF) | `make own-checks` on R12's layout |
| Own checks: scan shift, four-state, floorplan, hand-off views | pass | all pass on R12's final netlist and views (16 chains, 8,365 flops) | `make own-checks` on R12's layout |
| Hand-off views rebuilt | equal to the committed ones | LEF and both models pass | R12 `rebuilt` |
| Own checks caught when planted (`[[fault]]`) | 5 of 5 | 5 of 5 | R12 `faults` |

The run records in `runs/` give the tool lines behind each figure
(`runs/runs.csv` is the table; `runs/p4_grade_repaired_layout.rst`, `runs/d3_p4_drc_draws.rst`, `runs/r12_repaired_layout.rst`, `runs/v1_fault_tests.rst`, `runs/b1_bench_period.rst`, `runs/rel1_release.rst`, `runs/r11_closure.rst`, `runs/r10_global_route.rst`,
`runs/c1_correlation.rst`, `runs/r9_closure_layout.rst`, `runs/s2_signoff.rst`,
`runs/e1_eco.rst`, `runs/r8_detailed_route.rst` and `runs/i1_feed_points.rst`
the recent runs).

## Status

Closed:
- the specification (`doc/interface.rst`), the plan with its floorplan,
  clocking, levels, timing exceptions and RTL freeze (`doc/plan.rst`), the
  review table (`doc/design_review.rst`) and the integration notes for the
  top-level owner (`doc/integration.rst`, figures of R12's layout, and
  `doc/integration_1g2.rst`, figures of P4's);
- the full-size RTL of every unit with the repair of b289cfc, the
  reference model and the bench, whose tests of the two faults fail on the
  RTL before it (run V1); the function checks pass on both grades, with
  coverage in CI;
- RTL freeze, declared at e876e20, and the outline frozen with it (the
  locked goal `die_area_um2` at most 37,300; the flow sets the die as
  figures); the repair is the one later change to the shared RTL;
- the 1.0 grade on the repaired RTL: run R12's whole sign-off run passes
  with an empty pending list, and its own checks pass;
- the 1.2 GHz grade on the repaired RTL: run P4's whole sign-off run
  passes in both modes at every corner with an empty pending list, and
  its own checks pass;
- the size bar: the locked limits plan 50,000 cells, and sign-off's `size`
  check allows 75,000 (R12: 50,530 in the final netlist, P4: 50,967);
- the hand-off views: `views/` holds R12's LEF, models and arrivals and
  `views_1g2/` P4's, which pass sign-off's `rebuilt` check and `make
  check-handoff`;
- the project's own checks: scan shift through all 16 chains, four-state
  reset (RTL and final netlist), SLVT share, floorplan rules, hand-off
  views; each was seen to fail once on a damaged input, and the sign-off
  run plants those faults again (5 of 5 in R12, 7 of 7 in P4);
- release 1.0 as made at 611a70b (run REL1), for the RTL before the repair.

Open:
- the 1.2 GHz grade: P4's clean-checkout build and release 1.1, its DRC
  windows (238 of 384 drawn, `make drc-windows` fails against 249), and
  its weaknesses (section "1.2
  GHz grade");
- no release of the 1.0 grade's repaired layout R12 is made, and R12's
  clean-checkout rebuild by `make signoff` has not been run;
- weaknesses of the 1.0 grade:
  - hold at FF in `shift` is +1.2 ps in R12 (`core_rst_n` into the reset
    synchronizer), within the limit but under the flow's 5 ps margin,
    since the 1.0 flow's SDC does not time that input as the shift mode
    does (the grade's ECO setting `eco_shift_hold` covers it, and is off
    in the 1.0 grade); R11 had +3.6 ps;
  - the ECO unwires the whole block, since its incremental route stalled
    at 320 markers (R11) and 752 (E1) on rail-to-clock spacing at pins, a
    cause inside the router not found; the whole-block route can leave
    new slew misses, which the touch-up stage now swaps away;
  - the tree stage added 4,020 hold buffers in R12 against 1,473 in R11,
    not looked into;
  - the sign-off DRC of R12 ran on the default draw only (77 windows); R11
    had 249 of 384 windows over 16 draws;
  - the crossbar sits in the middle of the lane band above the bank row,
    and its bank-to-lane wires need the ECO's buffers; a placement region
    for it was not tried;
  - the trunk's double width, which the kit's rules refuse on M4 to M7
    (`doc/plan.rst`); the trunk has double spacing only;
- weaknesses of the bench: the workload's figure depends on where its
  START crosses into the core (18,750 or 18,751 cycles, 73.24 or 73.25 per
  8 pixels, both within 74), and the status refresh has no event of its
  own at the ports, so the bench covers its phase only through the `hclk`
  sweep. Not every far-edge case of V1 fails on the RTL before the repair
  alone (the set of six does).

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` signs the design off. It also uses Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff --only lock,design,bench,mutants,coverage` for both
grades, the 1.0 grade's flow through global placement with
`make check-floorplan`, and `signoff --early` on the placed database
(25 minutes in a trial on a loaded machine). Other targets:

| Target | What it does |
|---|---|
| `make place`, `make groute` | the flow to placement or global route |
| `make cts`, `make route` | clock tree, global and detailed routing |
| `make eco` | timing of the extracted routed block, and where it misses the margins a repair (slew buffers on the extracted parasitics, clock leaf splits at TT, setup and hold) routed again from the guides |
| `make final`, `make views` | the touch-up after the ECO (drivers of pins within 2% of the slew limit to their LVT twin; buffers of gated clock branches whose port registers run early to their slower twin; no new routing), fill, GDS and layout pictures; hand-off views (abstract LEF, SS and FF Liberty, netlist, SPEF, SDC) |
| `make own-checks` | scan shift, four-state reset, SLVT share and floorplan checks on the final layout, and `make check-handoff` |
| `make update-views`, `make check-handoff` | copy the hand-off views into `views/`; read them as the top level does |
| `make signoff` | everything to GDS, the own checks and the whole `signoff` run |

`ROUTE_END_ITER=N` stops the detailed router after pass N, and
`ECO_REPAIR=0` passes the routed database on without the timing ECO. S1
was built with both (`make final ROUTE_END_ITER=0 ECO_REPAIR=0`) and S2a
with `ECO_REPAIR=0`. On 14 threads the detailed route took 41 min and
the ECO's repair and route 37 min in R12 (the 1.2 GHz grade's detailed
route 38 min in P4); the whole `make signoff` from a clean checkout took
2 h 32 min in REL1 (61 min of detailed route, 49 min of ECO repair and
route, about 10 min of sign-off), with a peak of 34.9 GB.

Set `THREADS` (default 8) to pin the thread count; runs repeat exactly at a
fixed count. Detailed routing and the ECO's routing run alone and use
`ROUTE_THREADS` (default 14). `build/` holds every generated file and is never committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the slice, one module per file |
| `tb/` | testbench and the plain-write SRAM model |
| `model/` | Python reference model and the vector generator |
| `tests/` | generated vectors (`cases/`) and the benches of the own checks (`scan/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow scripts by stage |
| `scripts/` | the flow's own checks and small utilities |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, plan and review table |
| `runs/` | run table, run records and pictures |
