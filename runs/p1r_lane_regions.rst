P1R: lane regions in global placement
=====================================

In release 1.0 the lanes were placed where global placement left them,
with lanes 1 and 4 each split in two, and the crossbar had no region. We
tried ``flow/lane_regions.tcl`` on the grade's scan database of run P1
(same netlist, 833 ps, 4 threads). It finds each lane's and the
crossbar's cells by name, adds the unnamed logic that feeds their
registers, and makes one exclusive region per group: the lanes in index
order as columns above the bank row, the crossbar's read side in a strip
over the bank row. Each region is sized from its cell area at a density
of 0.5 and read off the die, the bank row and the keep-out.

Two things in this global placer decided the shape. It charges the
keep-out's area to every region (``GPL-0301 Utilization 3205.869 %
exceeds 100%`` for lane 0), so the keep-out is opened to full density for
global placement only. It also holds a group to the bounding box of its
region, so every region is a single box. Neither placer reads the region
type: inclusive and exclusive regions gave the same placement.

======================  ==============  ==================  ================================
Figure (SS, estimates)         Without  Regions throughout  Regions in global placement only
======================  ==============  ==================  ================================
WNS after global, ps            -136.8              -229.1                            -209.1
Repair buffers                   2,707               4,301                             4,301
Wirelength, um                 344,207             451,082                           420,669
Placed WNS, ps                    +2.2                +0.5                              +1.3
Slew misses                          0                   8                                 8
Worst accumulate, ps            +330.7              +336.0                            +335.8
Worst running sum, ps           +266.6              +309.1                            +311.3
Worst bank address, ps           +75.2              +123.7                            +123.6
90% of a lane, um       36-142 x 13-60             18 x 45                           18 x 45
======================  ==============  ==================  ================================

.. image:: p1r_lane_regions.png

The lanes come out compact and in order, the running sums gain 8 to 67 ps
in lanes 0 to 6 and the bank addresses 29 to 81 ps in banks 2 to 7, while
the accumulates stay level. The cost is 22% more wire and 1,594 more
repair buffers. The delay front is pushed into the channels between banks
0 and 1 and between 2 and 3, away from its pins on the west edge, which
gives the worse timing before repair (``dly_valid`` into ``port_left`` at
-209 ps). The eight slew misses are all on one ``test_mode`` buffer net.

The regions stand behind the setting ``lane_regions`` (off in both grades
for now). Run P1, which is being routed, has no regions. Before the grade
turns them on, the delay front needs a region by its pins, and the trial
needs a global route to show the cost in congestion. Neither was run.
