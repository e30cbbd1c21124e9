P1: the 1.2 GHz grade's first run
=================================

P1 builds the grade from synthesis with the fixes that run T2 called for:
a copy of the phase register for each bank and four copies of
``product_first`` in each accumulator (both under ``DMAS_1G2``), SLVT
loaded for the layout stages, each lane's accumulate and running-sum cone
swapped to SLVT after global placement, and SLVT otherwise left to setup
repair. The copies survive synthesis as 48 more flops (8,406 against
8,358), since each is its own ``copy_register`` instance. Eight threads,
detailed route on 14.

The cone swap put 703, 687, 689, 688, 695, 687, 689 and 687 cells on SLVT
in lanes 0 to 7::

    Loop cones on SL, cells swapped by lane: 703 687 689 688 695 687 689 687
    [INFO RSZ-0051] Resized 111 instances: 19 up, 0 up match, 0 down, 92 VT
    SLVT SHARE PASS: 9.70% SLVT, limit 25%

======================  =========  ========  ========  ========
Stage (SS, func)        Setup, ps   TNS, ps  Hold, ps  Overflow
======================  =========  ========  ========  ========
Global placement           -136.8  -2,777.3
Placement                    +2.2       0.0
Tree, before repair        -113.1  -3,507.3     -65.4
Tree, repaired               -7.3     -13.0      +6.2
Global route, before        -73.1    -317.9     -71.1
Global route, repaired      -11.7    -247.5     +12.0         0
Detailed route               -4.2      -8.4      -9.8         0
======================  =========  ========  ========  ========

After the tree, on placement estimates with the clocks propagated
(``scripts/group_paths.tcl``), the groups that failed in T2 pass:

=======================  =========================
Group                    Worst slack, ps
=======================  =========================
Bank address, banks 0-7  +224.3 to +56.7 (bank 7)
Accumulate, lanes 0-7    +46.7 (lane 5) to +317.1
Running sum, lanes 0-7   +200.6 (lane 6) to +239.6
=======================  =========================

What still misses at global route is 16 stream inputs, ``pix_ready``
into the pixel output registers and ``dly_valid`` into the delay front,
by up to 11.7 ps. Their capture clocks arrive before the mean arrival that
the budgets count from. Global route has no overflow, and design area
after the tree is 20,169 um2 (55%).

Detailed route took 75 minutes on 14 threads and ended with no violation
and no antenna fault. The flow's extraction of the routed block reads::

    [INFO DRT-0199]   Number of violations = 0.
    worst slack max -4.2
    worst slack min -9.8
    tns max -8.4
    Design area 20224 um^2 56% utilization.

Setup misses by 4.2 ps on two paths into bank 4's address, from
``u_delay_front.read_address[51]``. Hold misses at FF by up to 9.8 ps
from the echo stage's ``beat`` registers into its ``bank_write_data``
registers, whose gated clock arrives 91 ps after the launching one, with
one HB4xp67 already on each path.

Not yet run: the ECO, GDS, and every sign-off check on this layout. The
figures above are the flow's own, at SS for setup and at FF for hold.
