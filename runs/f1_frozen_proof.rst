F1: the 1.0 grade rebuilt from a clean checkout on this job's flow
==================================================================

Commit 3f7a5c6 (the last commit that changes the flow, constraints, RTL or
the scripts that ``make signoff`` runs; later commits add
``scripts/drc_windows.py``, a ``drc-windows`` target and documents),
cloned afresh into an empty folder, built and judged by one command::

    make signoff THREADS=8 ROUTE_THREADS=14

with ``HOME`` empty and ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set as
on this machine kind. The machine was shared: the grade's clean build ran
beside it until its detailed route, and the two detailed routes together
(23 GB and 25 GB) pushed 16 GB into swap, so the grade's build was held
and then ended, and the stage times below are not those of a run alone
(REL1 took 2 h 32 min alone).

===================  ==========  ==================================================
Stage                Run time    Figures, against the release (REL1, R11)
===================  ==========  ==================================================
Synthesis            154 s       netlist byte for byte the release's (MD5 45ce81e7...)
Global placement     767 s
Clock tree           577 s
Global route         1,686 s
Detailed route       12,445 s    markers by pass 24,955, 5,447, 4,747, 394, 87,
                                 42, 21, 20, 20, 3, 3, 0, as REL1
ECO extraction,      272 s,
repair and route     4,687 s     22 slew buffers, 1 hold buffer, 63,077 nets
                                 unwired, routed to 0 markers, as REL1
Final, views         64 s; 135 s and 119 s, one session a corner
===================  ==========  ==================================================

The final DEF is byte for byte the release's: ``md5sum
build/flow/final/final.def`` gives f0cc5e64bccd6b6490447649c677fe61.

Own checks (inside ``make signoff``): scan shift of 16 chains and 8,358
flops, four-state on the RTL and the final netlist, SLVT 0.00%, the
floorplan rules (start utilization 52.0%) and the hand-off views: all pass.

Sign-off: ``make signoff`` ended **SIGNOFF PASS dmas_slice: 30 passed**;
``record`` 17 of 17 (every recorded figure of 1.0 equal), ``faults`` 5 of 5;
not applicable ``lock`` (no locked copy beside the clone), ``frozen``,
``antenna``, ``levels``. Setup +13.0 ps at SS, hold +3.6 ps (``shift`` at
FF), as released.

Power at TT (sign-off ``power``; the banks at their stated power, so an
estimate): 79.48 mW, of which leakage 1.074 mW, clock 5.38 mW and banks
48.27 mW. The 1.2 GHz grade (P3) leaks 1.138 mW, 0.064 mW (6%) more, with
9.75% SLVT cells against none.

Loop slack of the 1.0 grade from this run's ``sta.tsv`` files
(``scripts/loop_slack.py``), in ps: setup at SS in ``func``, hold at FF in
``func`` and ``shift``. Hold reads the same in both modes.

====  ==============  ===========  ============  =================  ===========  ============
Lane  Accumulate      Accumulate   Accumulate    Running sum        Running sum  Running sum
      setup SS        hold FF      hold FF       setup SS           hold FF      hold FF
                      ``func``     ``shift``                        ``func``     ``shift``
====  ==============  ===========  ============  =================  ===========  ============
0     +96.0           +32.4        +32.4         +159.5             +40.6        +40.6
1     +49.9           +35.5        +35.5         +127.9             +44.9        +44.9
2     +104.7          +32.1        +32.1         +165.1             +43.3        +43.3
3     +66.4           +29.1        +29.1         +49.2              +44.5        +44.5
4     +92.1           +27.5        +27.5         +167.0             +38.3        +38.3
5     +85.7           +33.8        +33.8         +163.2             +36.2        +36.2
6     +67.1           +27.6        +27.6         +156.8             +50.0        +50.0
7     +110.9          +29.2        +29.2         +163.2             +33.6        +33.6
====  ==============  ===========  ============  =================  ===========  ============

Not shown by F1: ``signoff run --release`` on this build (REL1 showed it on
the release commit's build; this build's ``record`` passes on every
figure).
