# dmas_slice: receive beamformer slice

`dmas_slice` is the delay-multiply-and-sum receive beamformer slice of an
ultrasound SoC, hardened in ASAP7 for 1.0625 GHz (941 ps) at SS. It takes
the echo of 64 channels and one delay entry per lane and step, and returns
for every pixel the partial result y = sum over i < j of r_i r_j and the
channel sum of the r_i, where r_i is the signed square root of channel i's
interpolated sample. Eight lanes each carry one pixel through all 64
channels, reading eight 256x128 SRAMs through a 128-bit crossbar. The SoC
holds four slices and adds their cross terms at the top.

![Routed layout, run R11: signed off, DRC and LVS clean](runs/r11_layout.png)

The design is **signed off** and **released as 1.0** (commit 611a70b).
From a clean checkout of that commit, `make signoff` (run REL1: synthesis
to GDS, ECO, views, own checks and the whole `signoff` run, 2 h 32 min on
8 and 14 threads) ended **SIGNOFF PASS** with `signoff/pending` empty, and
`signoff run signoff/dmas_slice.toml --release` on that build ended
**SIGNOFF PASS** with the release bars: 31 checks passing, three not
applicable (nothing frozen, no antenna rules in the kit, no hardened
block inside). The rebuilt layout is run R11's: its final DEF is
byte for byte the same, and every sign-off figure is equal. Figures
that rest on the kit's typical-only SRAM view or on the SRAMs' stated
3 mW (timing through the banks, power, static drop) are estimates.

## Release 1.0

| Item | |
|---|---|
| Commit | 611a70b (the design, flow, constraints, views and sign-off configuration; later commits change documents and the testbench only) |
| Build | `make signoff THREADS=8 ROUTE_THREADS=14` from a clean checkout with an empty `build/`: SIGNOFF PASS, own checks pass (`runs/rel1_release.rst`) |
| Release verdict | `signoff run signoff/dmas_slice.toml --release`: SIGNOFF PASS, 31 checks, `lock` and `record` (17 of 17) among them |
| Closed | every target of the table below; `signoff/pending` empty |
| Open | no sign-off item; the weaknesses listed under Status (ECO routes the whole block again, `shift` hold at FF +3.6 ps under the flow's 5 ps margin, 135 of 384 DRC windows not drawn, no crossbar region, trunk at double spacing only) |
| Hand-off | `views/` (abstract LEF, SS and FF models, arrivals) and `doc/integration.rst` |

![Placement by unit, run R11](runs/r11_units.png)

## Since release 1.0

The testbench now takes the core period from `+period_ns`, which
`signoff` appends to every bench run, with 941 ps when it is absent, so
the planned 1.2 GHz grade (833 ps) can run the same bench. Its crossing
runs sweep the phase of `hclk` against `core_clk` on purpose and fail
unless the START and fabric reset edges meet all eight eighths of the core
period. Run B1 (`runs/b1_bench_period.rst`, bench of ed38283): all twelve
runs pass at 941 and at 833 ps on the RTL, with 73.24 cycles per 8 pixels
and a latency of 17 at both, and on the synthesised and final netlists of a clean
rebuild of the release (48 of 48 gate-level runs on each netlist at each
period; the rebuild's final DEF is byte for byte REL1's and its
`make signoff` ended SIGNOFF PASS).
Mutants (29 of 30, 19 of 20) and coverage (99.6%, 99.5%) are as at the
release. Release 1.0's design, layout and figures are unchanged and still
come from commit 611a70b. The 1.2 GHz grade is being built (next section).
Its review findings G2 and G6 are covered by B1.

## 1.2 GHz grade `dmas_slice_1g2` (not yet released)

Status of the grade, figures from run P3 (`runs/p3_grade_eco_signoff.rst`:
the layout of P2's routed block with the ECO of commits b9cd421 to
6ea28f9, views and records committed at 622b000): the whole `signoff run
signoff/dmas_slice_1g2.toml` passes 30 checks with `signoff/pending`
empty and failed only `record`, which had no row for the grade; the
second whole run, with `--record`, ended **SIGNOFF PASS** (30 passed;
`frozen`, `antenna`, `levels` not applicable, `record` writing the
grade's 15 rows to `runs/signoff.csv`). Release 1.1 is not made: the
grade's clean-checkout build passed (run G11: P3's final DEF byte for
byte, SIGNOFF PASS, `record` 17 of 17) and the 1.0 proof passed (run F1);
`--release` on the grade is open. Figures through the banks, power and drop rest on the
typical-only SRAM view and the SRAMs' stated 3.4 mW: they are estimates.

The grade is the same cell at 833 ps. It has its own design description
(`design_1g2.json`, which sets the define `DMAS_1G2`), sign-off
configuration (`signoff/dmas_slice_1g2.toml` with the locked
`signoff/dmas_slice_1g2.limits.toml`), build folder (`build/flow_1g2`) and
views folder (`views_1g2/`, holding run P3's views). Every make target takes
`GRADE=1g2`, for example `make signoff GRADE=1g2`; `GRADE=1g0`, the
default, is the released grade. The functional SDC takes the core period
from `CORE_PERIOD_PS`, which each configuration's mode and the flow set.
The grade's RTL changes sit behind `DMAS_1G2` and its flow changes behind
the settings in `flow/grade_1g2.tcl` (`doc/plan.rst`, "Speed grade at
1.2 GHz", gives each change and its reason).

| Step | Run | Result |
|---|---|---|
| Release layout timed at 833 ps | T2 (`runs/t2_r11_at_833.rst`) | 257 endpoints miss at SS, worst -95.0 ps (bank 7's address), accumulates to -58.1 ps, lane 3's running sum -58.8 ps, stream inputs -91.1 ps; hold unchanged |
| RTL and bench | `make function GRADE=1g2`; P3 `bench`, `gatesim`, `mutants`, `coverage` | 16 of 16 bench items, 24 of 24 gate-level runs; 73.24 cycles per 8 pixels, latency 17; mutants 29 of 30 and 19 of 20; coverage 99.6% lines, 99.5% branches |
| Placement | P1, commits 695cb0e and 31f28be | WNS +2.2 ps on estimates, 9.70% SLVT (5,525 loop-cone cells over the eight lanes) |
| Clock tree, global route, detailed route | P1 and P2 (`runs/p2_grade_make_and_eco.rst`, built by `make` from synthesis with equal figures) | 0 overflow; detailed route 0 violations; flow extraction -4.2 ps setup, -9.8 ps hold before the ECO |
| Incremental ECO | P3, commits b9cd421 to 6ea28f9 | 12 slew, 2 clock and 84 hold buffers (one for `shift`'s `core_rst_n` check); 199 changed and 2 held nets rerouted, 63,819 nets as routed (`scripts/eco_diff.py` PASS); whole-block check clean at the seventh attempt |
| Setup at SS, 833 ps | P3 `slack` | +4.9 ps (`pix_ready` input; paths through the banks are estimates); TT +75.3, FF +106.4 ps; `shift` +7,059 ps |
| Hold, `func` and `shift` | P3 `slack` | +21.2, +13.1, +5.6 ps at SS, TT, FF in both modes |
| Loops, one cycle, all eight lanes | P3, `scripts/loop_slack.py` on the run | setup at SS: accumulate +36.5 ps (lane 5) to +294.4 ps, running sum +170.4 ps (lane 5) or more; hold at FF +18.8 ps (lane 5's accumulate) or more, the same in both modes |
| Ports (models, `make check-handoff GRADE=1g2`) | P3 | every budget met at 805 ps; `pix_valid` setup +42.9 ps at SS, `ahb_hwdata[2]` hold +21.0 ps at FF (`doc/integration_1g2.rst`) |
| Clocks, electrical | P3 `clocks`, `electrical` | clock-pin slew 38.2 ps at TT; port skew 36.3 ps (limit 41.7); 0 slew or capacitance violations |
| Static IR drop at 3.4 mW a bank | P3 `ir` | VDD 2.69%, VSS 2.85% (limit 3%; estimate) |
| Power at TT | P3 `power`; F1 for 1.0 | 90.38 mW (estimate), of which leakage 1.138 mW; 1.0 leaks 1.074 mW |
| Routing, DRC, LVS | P3 `routing`, `drc`, `lvs`; D1, D2 | 0 router violations, opens or shorts on 64,020 nets; DRC pass with 0 judged violations on each of 37 draws, 254 distinct windows of 384 (at least 1.0's 249); LVS pass |
| Own checks | P3, `make own-checks GRADE=1g2` | scan shift (16 chains, 8,406 flops), four-state, SLVT 9.75% (each lane's loop cone 687 to 703 SLVT of 770 to 815 cells), floorplan (start utilization 52.1%), `eco_diff`, hand-off: all pass; the sign-off run plants 7 of 7 faults, `utilization_off` among them |
| Whole sign-off | P3 (`signoff run signoff/dmas_slice_1g2.toml`, then again with `--record`) | first run: 30 pass, `record` fails (no row yet); with `--record`: SIGNOFF PASS, 30 pass, rows in `runs/signoff.csv` |

The proofs in `tests/formal` (`make check-copies`, part of `make test`,
18 s) show that the phase and clear copies leave the function of the
released RTL unchanged; a copy loading on the wrong enable
(`tests/faults/phase_copy_enable.patch`) fails them.

![Routed layout of the grade, run P3](runs/p3_layout.png)

The grade's ECO reroutes only the nets that it changes (setting
`eco_incremental`, off in the 1.0 grade; `doc/plan.rst` gives the method).
Its own check, `scripts/eco_diff.py`, compares the routed DEF with the
final one and fails when a net outside the rerouted list differs; `make
check-eco-diff` (part of `make test`) runs it on a case it must pass and
one it must fail (`tests/cases/eco_diff`), and `make own-checks
GRADE=1g2` runs it on the grade's layout. On a trial block (the kit's
`gcd`, 17 nets unwired) it routed clean in two attempts with only the
rerouted nets changed.

The 1.0 grade's clean-checkout proof on this job's flow is run F1
(`runs/f1_frozen_proof.rst`): `make signoff THREADS=8 ROUTE_THREADS=14`
from a clean clone of 3f7a5c6 (the last commit that changes the flow,
constraints, RTL or the scripts that `make signoff` runs) gave the
release's final DEF byte for byte (MD5 f0cc5e64...) and **SIGNOFF PASS**
with `record` 17 of 17. From F1: 1.0 leaks 1.074 mW at TT, the grade
1.138 mW (6% more); 1.0's loop table (hold at FF the same in both modes,
+27.5 ps or more) is in the F1 record.

DRC draws on P3's layout (runs D1 and D2, `runs/d1_grade_drc_draws.rst`,
`runs/d2_grade_drc_draws_more.rst`): 37 draws (the default one and
`--seed` 2 to 28, 46 to 51 and 71 to 73) each pass with 0 judged
violations, and cover **254 distinct windows of 384** by `make drc-windows
GRADE=1g2` (which fails below 249: it failed at 239 after D1's 20 draws).
The draw favours windows with more signal wires, so the count rises
slowly (239 after 20 draws, 247 after 31); 108 of the 130 undrawn windows
lie over the bank row, the rest at the north edge and in the keep-out.
The records map them.

Open for the grade:
- the grade's `make signoff GRADE=1g2` from a clean checkout (run G11,
  `runs/g11_grade_clean_build.rst`): a clean clone of 3f7a5c6 gave P3's
  synthesized netlist, placed DEF, clock-tree database, route passes, ECO
  attempts and **final DEF byte for byte (MD5 1addb448...)**, so the DRC
  draws of D1 and D2 stand for it; its own checks (scan shift, four-state,
  SLVT 9.75%, floorplan, `eco_diff`, hand-off) pass, and its whole
  `signoff run` ended **SIGNOFF PASS** (30 passed, `record` 17 of 17).
  Still open: `signoff run signoff/dmas_slice_1g2.toml --release` on that
  build, then release 1.1 named here;
- weaknesses: the ECO's whole-block check can move a corner-spacing
  marker from spot to spot (seven attempts in P3 and G11, four in P2);
  each attempt reroutes all changed nets from the patched layout, and the
  route step took 3 h 8 min in G11; a clean build of the grade takes
  about 6 h 40 min alone, more than one working session, and two detailed
  routes (23 and 25 GB) do not fit the machine's 47 GB together.

## Targets and results

Figures come from run R11: the layout of commit 532b847 judged whole by
`signoff run signoff/dmas_slice.toml --record` at commit d4d898f with
`signoff/pending` empty (SIGNOFF PASS; `runs/r11_closure.rst`,
`runs/signoff.csv`), and the own checks (`make own-checks`) on the same
layout. Release run REL1 (`make signoff` from a clean checkout of
611a70b, then `signoff run --release`; `runs/rel1_release.rst`) rebuilt
the same layout and measured every figure of this table again, with the
same values.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Throughput, 2,048-pixel line | at most 74 cycles per 8 pixels | 73.24 | R11 `bench` | d4d898f |
| Pixel latency, write slots excluded | at most 28 cycles | 17 | R11 `bench` | d4d898f |
| Function: bench, gatesim, equiv, rtl, structure, crossings | pass | all pass (gatesim 24 of 24 runs on the synthesised and final netlists) | R11 | d4d898f |
| Mutants | 85% and 70% | 29 of 30, 19 of 20 | R11 `mutants` | d4d898f |
| Coverage | 90% lines and branches | 99.6% and 99.5% | R11 `coverage` | d4d898f |
| Standard cells | about 50,000 planned, at most 1.5 times | 54,003 synthesised; 50,015 in the final netlist, buffers and ties aside (62,099 placed instances with taps, fill and repair cells) | R11 `size`, `placement` | d4d898f |
| Setup at SS, 941 ps | WNS >= 0 | +13.0 ps (bank 7's address; estimate, through the typical-only SRAM view); TT +142.4, FF +194.2 | R11 `slack` | 532b847 |
| Hold, `func` | >= 0 at SS, TT, FF | +25.8, +14.1, +6.8 ps | R11 `slack` | 532b847 |
| Hold, `shift` | >= 0 at SS, TT, FF | +17.6, +8.1, +3.6 ps | R11 `slack` | 532b847 |
| Setup, `shift` (10 ns) | >= 0 | +7,197.5 ps at SS | R11 `slack` | 532b847 |
| Clock-pin slew at TT | at most 60 ps | 36.9 ps, 0 of 8,358 pins over | R11 `clocks` | 532b847 |
| Port registers against the mean arrival | within 5% or 30 ps (47.1 ps on `core_clk` in `func`) | 28.5 ps at most in `func` (SS), 29.3 ps in `shift`; 0 registers over | R11 `clocks` | 532b847 |
| Slew, capacitance | Liberty's | 0 pins over; worst slew 0.291 ns at SS (limit 0.32), capacitance 13.8 fF (limit 23.0) | R11 `electrical` | 532b847 |
| Port buffers | at every switching port | pass | R11 `electrical` | 532b847 |
| Static IR drop | at most 3% per rail | VDD 1.94%, VSS 2.22% (estimate) | R11 `ir` | 532b847 |
| Power, workload at TT | recorded | 79.48 mW (estimate: SRAMs at their stated 3 mW) | R11 `power` | 532b847 |
| Router violations | none | 0 (route after pass 11, ECO route after pass 9) | R11 | 532b847 |
| DRC (kit deck, 77 of 384 windows a draw) | no marker | pass; fifteen more draws (`--seed` 2 to 16) pass too, 249 distinct windows of 384 in all | R11 `drc`; REL1 record | 532b847 |
| LVS | clean | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | R11 `lvs` | 532b847 |
| Outline, frozen at RTL freeze | die at most 37,300 um2 | 37,276.9 um2 (235.602 x 158.220 um), set as figures in `flow/settings.tcl` | R11 `goals` | 532b847 |
| Start utilization, aspect | 52%, 3:2 | 52.0%, 1.496 (core 233.442 x 156.060 um) | own `check-floorplan` on R11's layout | 532b847 |
| `scan_in` func budget | above zero | 471 ps; `sdc` 21 of 21 items pass | R11 `sdc` | d4d898f |
| Flow timing against sign-off, same layout | agree within a few ps | within 2.7 ps over the ten worst endpoints of each check, mode and corner (1.3 ps setup at SS) | R11 record, `scripts/timing_correlation.py` | 848d8e7 |
| Accumulate loops, setup at SS | >= 0 | +49.2 ps at worst (lane 3's running sum), +49.9 ps (lane 1's accumulate) | R11 record, `scripts/loop_slack.py` | 848d8e7 |
| Keep-out, northeast | height/5, on grid | 31.86 um (118 rows), empty, cut out of the abstract | own `check-floorplan` and `make check-handoff` on R11's layout | 532b847 |
| Global route overflow after the tree | none | 0 on every layer | R11 (as R10 A) | e13ec8d |
| SLVT share | at most 25% | 0.00% (own check on R11's DEF) | `make own-checks` on R11's layout | 532b847 |
| Own checks: scan shift, four-state, floorplan, hand-off views | pass | all pass on R11's final netlist and views (16 chains, 8,358 flops; 40 hand-off checks) | `make own-checks` on R11's layout | 532b847 |
| Hand-off views rebuilt | equal to the committed ones | LEF and both models pass | R11 `rebuilt` | d4d898f |
| Own checks caught when planted (`[[fault]]`) | 5 of 5 | 5 of 5 | R11 `faults` | d4d898f |

The run records in `runs/` give the tool lines behind each figure
(`runs/runs.csv` is the table; `runs/b1_bench_period.rst`, `runs/rel1_release.rst`, `runs/r11_closure.rst`, `runs/r10_global_route.rst`,
`runs/c1_correlation.rst`, `runs/r9_closure_layout.rst`, `runs/s2_signoff.rst`,
`runs/e1_eco.rst`, `runs/r8_detailed_route.rst` and `runs/i1_feed_points.rst`
the recent runs).

## Status

Closed:
- the specification (`doc/interface.rst`), the plan with its floorplan,
  clocking, levels, timing exceptions and RTL freeze (`doc/plan.rst`), the
  review table (`doc/design_review.rst`) and the integration notes for the
  top-level owner (`doc/integration.rst`, figures of R11's layout);
- the full-size RTL of every unit, the reference model and the bench; the
  function checks pass, with coverage in CI;
- RTL freeze, declared at e876e20, and the outline frozen with it (the
  locked goal `die_area_um2` at most 37,300; the flow sets the die as
  figures);
- closure: the whole sign-off run R11 passes with an empty pending list.
  Each earlier row, its cause and fix, before (S2a) and after (R11):
  - setup at SS, -10.2 to +13.0 ps: hold cells on the delay stream's shared
    port net and an SDC read before the parasitics; the flow reads
    parasitics first and repairs hold under a setup margin;
  - hold in `func`, -3.7 to +6.8 ps at FF: a 12 ps hold margin before
    routing and the ECO's repair at 5 ps;
  - hold in `shift`, -34.8 to +3.6 ps at worst (FF): the data copies'
    exceptions now end at the other clock, so every repair times their
    scan paths;
  - slew, 52 pins to 0 (worst 0.454 to 0.291 ns at SS): a 45 um wire bound
    after placement and at the tree stage, and the ECO's buffers on every
    net within 10% of the limit on the extracted parasitics (22 buffers);
  - clock-pin slew at TT, 87.9 to 36.9 ps: clock-load groups boxed at
    20 x 20 um at the tree stage, and the ECO's split of far load groups
    on leaf nets over 54 ps at TT (one buffer);
- timing correlation: the flow's timing agrees with sign-off's within
  2.7 ps on the same layout (R11), 14.6 ps before C1;
- the hand-off views: `make views` builds GDS, abstract LEF, SS and FF
  models (one session a corner), netlist, SPEF and SDC; the LEF and models
  are committed in `views/` and pass sign-off's `rebuilt` check, and
  `make check-handoff` (run by `make signoff`) passes on them and fails on
  a pin moved into the keep-out;
- release 1.0: `make signoff` from a clean checkout of 611a70b and
  `signoff run --release` both pass (run REL1);
- the project's own checks: scan shift through all 16 chains, four-state
  reset (RTL and final netlist), SLVT share, floorplan rules, hand-off
  views; each was seen to fail once on a damaged input, and the sign-off
  run plants those faults again (5 of 5 in R11);
- the testbench at any core period, with the clock phase swept in its
  crossing runs (run B1, 941 and 833 ps).

Open:
- no sign-off item is open; release 1.0 is made (see above). Weaknesses
  that remain:
- the sign-off DRC has run on 249 of the die's 384 windows (16 draws),
  the other 135 not, most of them over the bank row, where the draws
  rarely fall;
- the ECO unwires the whole block, since
  its incremental route stalled at 320 markers (R11) and 752 (E1) on
  rail-to-clock spacing at pins, a cause inside the router not found;
- hold at FF in `shift` is +3.6 ps (`core_rst_n` into the reset
  synchronizer), within the limit but under the flow's 5 ps margin, since
  the flow's SDC does not time that input as the shift mode does;
- the crossbar sits in the middle of the lane band above the bank row, and
  its bank-to-lane wires need the ECO's buffers; a placement region for it
  was not tried;
- the trunk's double width, which the kit's rules refuse on M4 to M7
  (`doc/plan.rst`); the trunk has double spacing only;
- the workload's figure depends on where its START crosses into the core:
  the first delay beat's place in the write-slot frame moves the line by
  one cycle (18,750 or 18,751 cycles, 73.24 or 73.25 per 8 pixels, both
  within 74). The workload keeps the fixed `hclk` schedule it always had,
  which gives 73.24 at 941 and at 833 ps (B1);
- the status refresh has no event of its own at the ports, so the bench
  covers its phase only through the `hclk` sweep;
- the 1.2 GHz grade is built and signed off as a layout (run P3), not yet
  released (section "1.2 GHz grade" above).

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
| `make final`, `make views` | fill, GDS and layout pictures; hand-off views (abstract LEF, SS and FF Liberty, netlist, SPEF, SDC) |
| `make own-checks` | scan shift, four-state reset, SLVT share and floorplan checks on the final layout, and `make check-handoff` |
| `make update-views`, `make check-handoff` | copy the hand-off views into `views/`; read them as the top level does |
| `make signoff` | everything to GDS, the own checks and the whole `signoff` run |

`ROUTE_END_ITER=N` stops the detailed router after pass N, and
`ECO_REPAIR=0` passes the routed database on without the timing ECO. S1
was built with both (`make final ROUTE_END_ITER=0 ECO_REPAIR=0`) and S2a
with `ECO_REPAIR=0`. On 14 threads the detailed route took 59 min and
the ECO's route 43 min in R11; the whole `make signoff` from a clean
checkout took 2 h 32 min in REL1 (61 min of detailed route, 49 min of ECO
repair and route, about 10 min of sign-off), with a peak of 34.9 GB.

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
