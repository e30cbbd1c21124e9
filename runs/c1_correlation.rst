C1: the flow's timing against sign-off's on one layout
======================================================

Layout: S2a's (R8's converged route, ECO off, ``build/flow/final/final.odb``).
Sign-off's side is ``signoff run signoff/dmas_slice.toml --only
slack,electrical,clocks,parasitics --out build/signoff/c0`` (signoff 1.6d,
func.sdc of commit ba159a5). The flow's side is ``scripts/flow_timing.tcl``,
which reads the layout as the ECO stage does: SS and FF Liberty in one
session, the flow's own extraction (``eco/route.spef``, the kit's rules)
read once for each corner, then the mode's SDC. ``scripts/timing_correlation.py``
puts the ten worst endpoints of each check beside sign-off's figure for the
same endpoint.

Cause
-----

The parasitics agree exactly: sign-off's SPEF and the flow's hold the same
total resistance (2.173e7 ohm over 530,859 resistors) and capacitance
(78.595 pF over 57,976 nets). The difference was the order of reading.
The SDC hangs every port budget on a reference register that
``at_mean_arrival`` picks as the one nearest the mean clock arrival, and it
picks from the arrivals it sees when it is read. The flow read the SDC
before the SPEF, so the reference was chosen on unloaded clock wires and
stood 14.6 ps away from the routed mean. Sign-off reads the SPEF first.
A one-corner session with the SDC first read +2.3 ps on the delay stream's
worst path, a two-corner one +4.4 ps, and a two-corner one with the SPEF
first -10.6 ps, against sign-off's -10.2 ps.

Fix: every stage reads its parasitics before its SDC (the tree stage
estimates before it reads the SDC again, global route reads the SDC again
after its estimate, detailed route and the ECO after their SPEF). The
cut-layer resistances that sign-off sets on the database before
extraction give the same totals as the flow's extraction, so nothing
changed there.

Before and after
----------------

Worst difference between the flow and sign-off over the ten worst
endpoints of each check (ps):

===========  ==================  =================
Check        SDC before SPEF     SPEF before SDC
===========  ==================  =================
func SS      14.6 (setup)        0.5 (setup)
func FF      9.8 (setup)         0.9 (setup)
shift SS     not run             3.5 (setup), 0.8 (hold)
shift FF     not run             1.8 (setup), 0.0 (hold)
slew         52 pins, same       52 pins at SS, 4 at FF, same pins and values
===========  ==================  =================

From the table with the SPEF first (func, SS)::

    func   SS     setup          -10.6       -10.2   -0.4  u_delay_front.lanes[7].field[8]$_DFF_P_/D
    func   SS     setup           -7.8        -7.3   -0.5  u_delay_front.lanes[7].field[12]$_DFF_P_/D
    func   SS     setup           -7.2        -6.7   -0.5  u_delay_front.lanes[7].field[9]$_DFF_P_/D
    func   SS     setup           -6.7        -6.2   -0.5  u_delay_front.lanes[7].field[13]$_DFF_P_/D
    func   SS     setup           -4.6        -4.1   -0.5  u_delay_front.lanes[7].field[7]$_DFF_P_/D
    func   SS     setup           -3.2        -2.7   -0.5  u_delay_front.lanes[7].field[11]$_DFF_P_/D
    func   SS     setup           -2.4        -1.9   -0.5  u_delay_front.lanes[7].field[15]$_DFF_P_/D
    func   SS     setup            5.9         6.4   -0.5  u_delay_front.lanes[6].field[14]$_DFF_P_/D

and shift at SS::

    shift  SS     hold            11.5        10.7    0.8  u_reset_sync.u_sync.stage_first$_DFF_P_/D
    shift  SS     hold            15.6        14.8    0.8  u_ctrl.status[12]$_SDFFE_PP0P_/SI
    shift  SS     hold            17.8        17.0    0.8  lanes[4].u_lane.first_pipe[8]$_DFF_P_/SI
    shift  SS     hold            18.1        17.3    0.8  u_ctrl.status[87]$_SDFFE_PP0P_/SI
    shift  SS     hold            20.6        21.4   -0.8  u_regs.write_index[2]$_DFF_P_/D

The flow's ten worst hold endpoints in func are the status copy's scan
outputs into SI pins of its own clock (-34.8 ps at SS). The flow times
them in func because the SDC of this commit ends the copies' exceptions
at the other clock; sign-off's c0 run read the earlier SDC, which took
them out of func, so those rows have no partner here. Sign-off finds the
same paths in shift (-34.8 ps at SS).

A gap that stays: in the shift SDC, scan_en holds every clock gate's SE
at 1, and the kit's clock gate model passes no clock edge when SE or ENA
is held at 1, so OpenSTA with the kit's Liberty leaves every register
behind a gate untimed. Sign-off times them with its own copy of that
model. The status copy sits behind a gate, so the flow's shift reading
finds no path into ``u_ctrl.status[26]/SI`` ("No paths found") where
sign-off reads -34.8 ps at SS, and the shift rows above cover ungated
registers only. The flow does not time shift mode to repair: its
sessions read func.sdc with scan_en left free, where the gates pass the
clock, and that is where these scan paths are seen and buffered.

Not compared: TT, which the flow does not time, and the clock-pin slew,
which the flow reports only at the tree stage.

Accumulate loops on the same layout
-----------------------------------

``python3 scripts/loop_slack.py build/signoff/c0`` gives the worst setup slack
into each lane's 36-bit accumulate and 18-bit running sum at SS, the
architecture's main timing risk (endpoint and startpoint left out here)::

    Setup slack into the accumulate loops, func 
    lane  loop                   slack  endpoint
       0  36-bit accumulate      106.9  lanes[0]
       0  18-bit running sum     170.5  lanes[0]
       1  36-bit accumulate       67.0  lanes[1]
       1  18-bit running sum     126.0  lanes[1]
       2  36-bit accumulate      115.7  lanes[2]
       2  18-bit running sum     212.3  lanes[2]
       3  36-bit accumulate       69.5  lanes[3]
       3  18-bit running sum      98.2  lanes[3]
       4  36-bit accumulate       99.8  lanes[4]
       4  18-bit running sum     190.1  lanes[4]
       5  36-bit accumulate       95.3  lanes[5]
       5  18-bit running sum     177.3  lanes[5]
       6  36-bit accumulate       85.5  lanes[6]
       6  18-bit running sum     181.6  lanes[6]
       7  36-bit accumulate      122.0  lanes[7]
       7  18-bit running sum     206.7  lanes[7]

The worst is +67.0 ps, lane 1's accumulate. These are S2a's figures, not
the closing layout's.
