B1: the testbench at any core period
====================================

The testbench of ed38283 takes the core period from ``+period_ns``, which
sign-off appends to every bench run, and falls back to 0.941 ns when it is
absent. Before it, the bench set 941 ps itself, so a grade at 833 ps would
have clocked at 941 ps and failed sign-off's period item, and with it the
power run and the drop analysis built on the workload's activity. The
offsets, waits and watchdogs that follow the core clock are now derived
from the period, and ``hclk`` stays at 3,333 ps. Each run prints the
periods it applies::

    CLOCKS core_clk 0.833 ns (high 0.416), hclk 3.333 ns (high 1.666) from 1.913 ns

No RTL, constraint, flow or layout changed.

Clock phase
-----------

At 833 ps, 3,333 ps is within 1 ps of four core periods, so a free-running
``hclk`` keeps almost one phase against ``core_clk`` for a whole run. With
the period taken from the run and no sweep, a bench variant that held one
eighth per kind of event and started ``hclk`` at 1.234 ns saw START and
``hresetn`` edges in only 2 of 8 eighths of the core period in
``core_reset`` at 833 ps, 3 in ``fabric_reset`` and 3 in
``first_access``. Every run but the workload now starts ``hclk`` at a
time drawn from the test name and seed, stretches one idle low phase
before each geometry write and each fabric reset so that the edge of the
crossing lands in a chosen eighth, and releases ``core_rst_n`` in a chosen
eighth. The crossing runs fail unless those edges meet all eight eighths
(and ``core_rst_n`` six or more where the run pulses it). That check failed
in all three crossing runs at both periods on the variant above, and passes
on the bench as committed. The table of eighths per run is in the bench
notes.

From the two bench runs below (``PHASES`` lines, counts per eighth 0 to 7)::

    833 ps core_reset    START       2   3   3   3   2   3   3   2  (21)
    833 ps core_reset    core_rst_n  2   3   1   9   4   3   4   1  (27)
    833 ps fabric_reset  hresetn     0   2   1   2   2   0   3   3  (13)
    833 ps first_access  hresetn     2   3   2   3   1   2   2   2  (17)

The workload keeps the schedule it always had (``hclk`` from 1.234 ns, no
stretched cycle), because where its START crosses decides the write-slot
phase of the first delay beat, and that moves the line by one cycle: 18,750
cycles (73.24 per 8 pixels) or 18,751 (73.25). The schedule gives 18,750 at
941 and at 833 ps, and 18,751 at 800 and 1,000 ps. Both are within the
74-cycle limit.

Runs
----

RTL, by sign-off's own bench check, once with the design description and
once with a scratch copy of it whose ``core_clk`` is 0.833 ns (not
committed)::

    signoff run signoff/dmas_slice.toml --only design,bench --out build/signoff/b1_941
    signoff run build/tb/dmas_slice_833.toml --only design,bench --out build/signoff/b1_833

=================  ===================================  ===================================
Item               941 ps                               833 ps
=================  ===================================  ===================================
Runs               12 of 12 BENCH PASS                  12 of 12 BENCH PASS
``clock/core_clk`` "the runs applied 0.941 ns"          "the runs applied 0.833 ns"
``clock/hclk``     "applied 3.333, 3.334, 3.335 ns"     "applied 3.333, 3.334, 3.335, 3.336 ns"
Workload           73.24 cycles per 8 pixels, 17        73.24 cycles per 8 pixels, 17
=================  ===================================  ===================================

The stretched ``hclk`` cycles move a run's mean period by at most 3 ps,
well inside sign-off's 1%.

The function gate of CI on the committed bench::

    signoff run signoff/dmas_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/b1_function

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 11 s
    PASS  bench        16 of 16 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 141 s
    PASS  mutants      2 of 2 items passed, 443 s
    figures: bench_cycles_per_8_pixels=73.24 bench_max_latency_cycles=17

Mutants 29 of 30 and 19 of 20 (the two survivors that the bench notes
describe), coverage 99.569% of lines and 99.505% of branches (the
WINDOW_ERRORS saturation in ``slice_ctrl`` not reached), as at release 1.0.

Gate level
----------

The release was rebuilt from a clean clone of 24bf849 (the design, flow
and constraints of 611a70b) with ``make signoff THREADS=8
ROUTE_THREADS=14``, and its synthesised netlist run under the committed
bench by sign-off's gate-level check, which simulates each run from three
random starts and from all ones::

    signoff run signoff/dmas_slice.toml --only gatesim -D flow=<rebuild>/build/flow --out build/signoff/b1_gatesim_synth

    synth/test=workload pass passes from seed1, seed2, seed3, ones
    ... (all twelve runs alike)

The same 48 simulations were then repeated from the ``.cmd`` file that
sign-off leaves beside each log, with ``+period_ns=0.833`` in place of
0.941. All 48 end in ``BENCH PASS``, every one applies 0.833 ns by
sign-off's own clock report in the log (``SIGNOFF clock core_clk
0.833000``), and the four workload runs print 73.24 cycles per 8 pixels and
a latency of 17.

=================  ===================  ===================
Netlist            941 ps               833 ps
=================  ===================  ===================
Synthesised        48 of 48 pass        48 of 48 pass
Final              48 of 48 pass        48 of 48 pass
=================  ===================  ===================

The rebuild's final DEF is byte for byte REL1's (MD5 f0cc5e64...), and its
own ``make signoff`` (with the bench of 24bf849) ended SIGNOFF PASS with
30 checks, ``record`` 17 of 17 among them. On the final netlist the
committed bench passed sign-off's gatesim (24 of 24 items) at 941 ps, and
the same 48 simulations at 833 ps all end in ``BENCH PASS`` with 0.833 ns
applied, the workload at 73.24 and 17. Its detailed route took 7,919 s on
this machine against 3,641 s in REL1, with the same markers by pass.

What was not run
----------------

The bench is not yet run under the 1.2 GHz grade's own configuration,
which does not exist yet. The status refresh has no event of its own at the
ports, so its phase is covered only through the ``hclk`` sweep. The 100 ps
guard around ``core_clk`` edges leaves about 5 ps of eighths 0 and 7 for
``core_rst_n`` at 833 ps.
