# dmas_slice: receive beamformer slice

`dmas_slice` is the delay-multiply-and-sum receive beamformer slice of an
ultrasound SoC, hardened in ASAP7 for 1.0625 GHz (941 ps) at SS. It takes
the echo of 64 channels and one delay entry per lane and step, and returns
for every pixel the partial result y = sum over i < j of r_i r_j and the
channel sum of the r_i, where r_i is the signed square root of channel i's
interpolated sample. Eight lanes each carry one pixel through all 64
channels, reading eight 256x128 SRAMs through a 128-bit crossbar. The SoC
holds four slices and adds their cross terms at the top.

![Routed layout, run S2a: detailed route converged, DRC and LVS clean](runs/s2a_layout.png)

The design is **not signed off**. The latest whole `signoff` run (S2,
with `--record`) judged R8's converged route in the `func` and `shift`
modes at SS, TT and FF and ended **SIGNOFF OPEN** with 25 checks passing.
Its misses, timing, slew and clock-pin slew, stand in `signoff/pending`
with their causes. The flow has since been changed at each cause (run
records C1 and R9): the flow's own timing now agrees with sign-off's
within 1 ps on the same layout, the constraints time the data copies' scan
paths and give `scan_in` its budget, and the outline is frozen. R9's layout
routed globally without overflow but read -40.1 ps of setup on bank 7's
read path after its incremental reroute. The flow of R10 (commit e13ec8d:
a 45 um wire bound, clock-load groups boxed at 20 x 20 um, repair repeated
on the rerouted nets) meets its margins at global route, +15.3 ps setup
and +12.0 ps hold with 0 overflow (estimates, `runs/r10_global_route.rst`),
and has not been detail-routed or taken to a sign-off run yet.

## Targets and results

Figures come from the layout of run R8 (flow of commit 5c1763a) taken to
GDS with `make views ECO_REPAIR=0`, judged whole twice with the same
figures: S2a in a separate checkout of 3465683 (SIGNOFF FAIL, 21 passing,
on pending rows it had outgrown, which were then removed) and S2 in this
repository at 2240212 with `--record` (SIGNOFF OPEN, 25 passing;
`runs/s2_signoff.rst`, `runs/signoff.csv`). Timing through the SRAMs rests
on the kit's typical-only SRAM view, and power and IR on its stated 3 mW
per SRAM: those figures are estimates.

| Target | Limit | Result | Run | Commit |
|---|---|---|---|---|
| Throughput, 2,048-pixel line | at most 74 cycles per 8 pixels | 73.24 | S2a `bench` | 5c1763a |
| Pixel latency, write slots excluded | at most 28 cycles | 17 | S2a `bench` | 5c1763a |
| Function: bench, gatesim, equiv, rtl, structure, crossings | pass | all pass (gatesim 24 of 24 runs on the synthesised and final netlists) | S2a | 5c1763a |
| Mutants | 85% and 70% | 29 of 30, 19 of 20 | S2a `mutants` | 5c1763a |
| Coverage | 90% lines and branches | 99.6% and 99.5% | S2a `coverage` | 5c1763a |
| Standard cells | about 50,000 planned, at most 1.5 times | 54,003 synthesised; 50,015 in the final netlist, buffers and ties aside | S2a `size` | 5c1763a |
| Setup at SS, 941 ps | WNS >= 0 | -10.2 ps, 7 endpoints on the delay stream's port budget (TT +132.1, FF +189.1) | S2a `slack` | 5c1763a |
| Hold, `func` | >= 0 at SS, TT, FF | +11.7, +3.6, -3.7 ps (8 endpoints at FF) | S2a `slack` | 5c1763a |
| Hold, `shift` | >= 0 at SS, TT, FF | -34.8, -33.8, -33.7 ps (27 to 35 endpoints, data copies into SI) | S2a `slack` | 5c1763a |
| Clock-pin slew at TT | at most 60 ps | 87.9 ps, 20 of 8,358 pins | S2a `clocks` | 5c1763a |
| Slew, capacitance | Liberty's | 52 pins over at SS, worst 0.454 ns; capacitance clean | S2a `electrical` | 5c1763a |
| Port buffers | at every switching port | pass (a buffer at each `scan_in`) | S2a `electrical` | 5c1763a |
| Static IR drop | at most 3% per rail | VDD 1.93%, VSS 2.15% (estimate) | S2a `ir` | 5c1763a |
| Power, workload at TT | recorded | 78.08 mW (estimate: SRAMs at their stated 3 mW) | S2a `power` | 5c1763a |
| Router violations | none | 0 after pass 7 | R8 | 5c1763a |
| DRC (kit deck, 77 of 384 windows) | no marker | pass | S2a `drc` | 5c1763a |
| LVS | clean | pass (metal and vias traced to the cells' pins; the kit has no LVS deck) | S2a `lvs` | 5c1763a |
| Outline, frozen at RTL freeze | die at most 37,300 um2 | 37,276.9 um2 (235.602 x 158.220 um), set as figures in `flow/settings.tcl` | S2 `size` figure; R9 floorplan | 2240212; 307af6f |
| Start utilization, aspect | 52%, 3:2 | 52.0%, 1.496 (233.4 x 156.1 um) | R5; R9 floorplan | e876e20; 307af6f |
| `scan_in` func budget | above zero | 471 ps; `sdc` 21 of 21 items pass | `signoff --early` in the CI trial of 20dfd68 | 20dfd68 |
| Flow timing against sign-off, same layout | agree within a few ps | within 0.5 ps (setup, SS) and 0.9 ps (FF); was 14.6 ps | C1 on S2a's layout | 6ee2d31 |
| Keep-out, northeast | height/5, on grid | 31.86 um (118 rows), empty, cut out of the abstract | own `check-floorplan` on S2a's layout, `flow/views.tcl` | 5c1763a |
| Global route overflow after the tree | none | 0 on every layer | R8 | 5c1763a |
| SLVT share | at most 25% | 0.00% (own check on S2a's DEF) | `make own-checks` on S2a's layout | 5c1763a |
| Own checks: scan shift, four-state, floorplan | pass | all pass on S2a's final netlist (16 chains, 8,358 flops) | `make own-checks` on S2a's layout | 5c1763a |
| Own checks caught when planted (`[[fault]]`) | 4 of 4 | 4 of 4 | S2a `faults` | 5c1763a |

The run records in `runs/` give the tool lines behind each figure
(`runs/runs.csv` is the table; `runs/r10_global_route.rst`, `runs/c1_correlation.rst`, `runs/r9_closure_layout.rst`, `runs/s2_signoff.rst`, `runs/s2a_signoff.rst`, `runs/e1_eco.rst`, `runs/r8_detailed_route.rst`,
`runs/i1_feed_points.rst` and `runs/s1_signoff.rst` the recent runs).

## Status

Closed:
- the specification (`doc/interface.rst`), the plan with its floorplan,
  clocking, levels, timing exceptions and RTL freeze (`doc/plan.rst`), the
  review table (`doc/design_review.rst`) and the integration notes for the
  top-level owner (`doc/integration.rst`, figures of S2a's layout);
- the full-size RTL of every unit, the reference model and the bench; the
  function checks pass, with coverage in CI;
- RTL freeze, declared at e876e20, and the outline frozen with it (the
  locked goal `die_area_um2` at most 37,300; the flow sets the die as
  figures);
- the flow from synthesis to GDS and the hand-off views, by `make`;
  `make update-views` copies the abstract LEF, the SS and FF models and the
  mean clock arrivals into `views/`, and `make check-handoff` reads them as
  the top will (outline, pin edges and layers, keep-out, port budgets from
  the models); the views of a signed-off layout are not committed yet;
- timing correlation (C1): the flow read its SDC before its parasitics, so
  its port reference register sat 14.6 ps off the routed mean; every stage
  now reads the SDC after its parasitics, and the flow's ten worst
  endpoints agree with sign-off's within 1 ps at SS and FF;
- the `scan_in` func budget (471 ps) and the data copies' exceptions
  limited to the other clock in `constraints/func.sdc`;
- routing, DRC, LVS, port buffers and the static drop in the whole
  sign-off runs S2a and S2;
- the project's own checks: scan shift through all 16 chains, four-state
  reset (RTL and final netlist), SLVT share, floorplan rules; each was seen
  to fail once on a damaged input, and the sign-off run plants those
  faults again (4 of 4 in S2a).

Open (each miss with its figure and cause in `signoff/pending`):
- setup -10.2 ps at SS on the delay stream's port path (S2a): two HB4 hold
  cells on the shared port net cost 274 ps at SS, and the capture branch
  sat 58 ps ahead of the reference register; the flow's hold repair now
  keeps a setup margin;
- hold -3.7 ps at FF in `func` and -34.8 ps at SS in `shift`, 52 slew pins
  at SS, 20 clock pins over 60 ps at TT (S2a), each with a fix in the flow
  (R9) that no sign-off run has judged yet;
- the closure layout R9 (`runs/r9_closure_layout.rst`): 0 overflow, but
  -40.1 ps setup and -8.8 ps hold after its global route's incremental
  reroute, on bank 7's read data, which the crossbar's placement in the
  middle of the bank row sends about 100 um west and back, and on a hold
  branch whose leaf net the global route took around the crowded M6 over
  the banks; its detailed route was at 8 violations after pass 16
  (3 h 28 min) when the session ended, so its ECO, GDS and sign-off were
  not reached;
- the flow of R10 (`runs/r10_global_route.rst`) meets both margins at
  global route with 0 overflow (+15.3 / +12.0 ps, estimates); its detailed
  route, ECO, GDS and sign-off run are the next step, and the crossbar's
  placement in the middle of the bank row is unchanged in it;
- the views and figures of a signed-off layout in `views/` and
  `doc/integration.rst`, the accumulate-loop slack table of the closing run
  (`scripts/loop_slack.py`; on S2a's layout the worst is +67.0 ps on lane
  1's 36-bit accumulate, run c0), and release 1.0;
- `make signoff` stops at `make check-handoff` until `views/` holds a
  layout's views, since a check that cannot read its input fails;
- the trunk's double width, which the kit's rules refuse on M4 to M7
  (`doc/plan.rst`); the trunk has double spacing only.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only `SIGNOFF PASS` signs the design off. It also uses Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs `signoff --only lock,design,bench,mutants,coverage`, the flow
through global placement with `make check-floorplan`, and
`signoff --early` on the placed database (about 25 minutes). Other targets:

| Target | What it does |
|---|---|
| `make place`, `make groute` | the flow to placement or global route |
| `make cts`, `make route` | clock tree, global and detailed routing |
| `make eco` | timing of the extracted routed block, and a repair with incremental routing where it misses the margins |
| `make final`, `make views` | fill, GDS and layout pictures; hand-off views (abstract LEF, SS and FF Liberty, netlist, SPEF, SDC) |
| `make own-checks` | scan shift, four-state reset, SLVT share and floorplan checks on the final layout, and `make check-handoff` |
| `make update-views`, `make check-handoff` | copy the hand-off views into `views/`; read them as the top level does |
| `make signoff` | everything to GDS, the own checks and the whole `signoff` run |

`ROUTE_END_ITER=N` stops the detailed router after pass N, and
`ECO_REPAIR=0` passes the routed database on without the timing ECO. S1
was built with both (`make final ROUTE_END_ITER=0 ECO_REPAIR=0`) and S2a
with `ECO_REPAIR=0`. The detailed route takes about 1 h 35 min on 14
threads (R8), the ECO up to 2 h (E1).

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
