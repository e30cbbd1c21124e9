R1: first synthesis and first pass to global route
==================================================

This is the first run of the full RTL through ``make groute``: synthesis,
floorplan, power grid, scan swap, placement with setup repair at SS and one
global route. Clocks are ideal, since no clock tree is built yet, and the
SRAM timing rests on its typical-only view, so every slack here is an
estimate.

Size
----

The first synthesis gives 53,589 standard cells against the 50,000 planned,
with 8,292 flops. The lanes hold 58% of the cells. Cell area is 6,815 um2
without the SRAMs (18,051 um2 with them), so the floorplan rule of 52%
starting utilization gives a core of 233.118 x 155.790 um, close to the
234 x 156 um of the plan. The keep-out is 31.59 um (117 rows) and the bank
row leaves 20.00 um west and 15.36 um east.

======================  =========  =====  =====
Unit                    Instances  Cells  Flops
======================  =========  =====  =====
lane                    8          31120  3544
bank_crossbar           1          8927   1224
delay_front             1          4998   844
pixel_out               1          3426   969
echo_stage              1          3077   1307
ahb_regs                1          863    143
slice_ctrl              1          700    130
cdc_handshake           2          270    124
bank_sram               8          168    0
reset_sync, sync_2ff    3          18     7
dmas_slice own logic    1          22     0
Total                              53589  8292
======================  =========  =====  =====

Finding
-------

The flow ran clean to the global route, with no overflow, but the scan
enable was never buffered. ``report_check_types`` after placement showed::

    u_echo_stage.beat[122]$_DFF_P_/SE     320.00 78242.14 -77922.14 (VIOLATED)

and the global router routed it as one net::

    [WARNING GRT-0281] Net scan_en_buffered386 has a large fanout of 8347 terminals.

The functional SDC holds ``scan_en`` at 0 by case analysis, and
``repair_design`` leaves a constant net alone. The net reaches every SE pin
and both clock gates' test inputs, so it does switch, in shift mode. The
placement stages now remove the case analysis on ``scan_en`` after the check
for unconstrained endpoints, so the net is repaired like any other and
``buffer_ports`` gives the port its buffer. ``test_mode`` keeps its case
analysis, because removing it would time the reset bypass against the core
clock. Its net is small and gets its port buffer from its own ``insert_buffer``.

Figures
-------

=========================  ==============  ==============
Figure                     R1              R2 (fixed)
=========================  ==============  ==============
WNS after global place     -52.3 ps        -15.6 ps
WNS after setup repair     +3.6 ps         +3.9 ps
TNS after setup repair     0               0
WNS at global route        -25.7 ps        -18.0 ps
TNS at global route        -68.3 ps        -88.0 ps
Slew violations            8,347 (scan_en) 87 (SI ties)
Global route overflow      0               0
Global route wirelength    586,832 um      571,765 um
Global route runtime       7 min 1 s       3 min 57 s
=========================  ==============  ==============

Not checked: hold (no clock tree yet), detailed routing and DRC, and the
shift-mode constraints, which no flow stage reads yet.
