V1: two RTL faults, their repair and their tests
================================================

Two faults in the RTL that both grades share gave wrong pixels with
traffic that the interface allows. Commit b289cfc repairs both, and the
bench of b44a52a holds a test for each. Each test was run on the RTL of
6f7881c (before the repair) and of b289cfc, with the same bench, by
``signoff run CONFIG --only bench`` at 941 and at 833 ps.

Echo release during a wait
--------------------------

``echo_ready`` was registered from ``(!hold_next | lanes_waiting)``.
``lanes_waiting`` comes from the blocked step and stays high until the
awaited beat is in its bank, which happens only in the write slot after
its transfer. For up to eight cycles after the awaited beat was taken, the
window hold was lifted for every beat, so beats of row K + 32 were taken
and overwrote row K while pixels 24 to 31 still read it.

The repair registers which lanes waited (``lane_waited``) and compares the
position of the next echo beat with each waiting lane's awaited position
(beat and channel, from ``main_beat`` and the lane's channel, which hold
while the lanes wait). The hold is lifted only while the next beat is at
or below all of them. There are two compares a lane, for the beat count
with and without a transfer in the cycle, and no minimum over the lanes
on the ``echo_ready`` path.

The test ends ``overrun`` with six lines of 32 pixels, E = K + 34, whose
entries read beat K, except lane 0's pixels 16 and 24 on channel c, which
read beat K + 31 (cases (K, c, hold): (11, 63, 0), (11, 63, 9),
(11, 57, 3), (4, 61, 5), (8, 60, 2), (12, 62, 7)). The delay source starts
after the first 2,048 echo beats. The echo source holds beat K + 31 of
channel c until ``hold`` edges after both the delay beat of step 128 + c
and the echo beat before the held one are taken. Counted from the delay
beat alone, as first described, the hold never acts, because the echo
reaches beat K + 31 only about 125 beats after that delay beat. Every
pixel is scored, and WINDOW_ERRORS and STATUS must read 0 after each line.

On 6f7881c at 941 ps (``run.test=overrun.log``)::

    ERROR at 16519.455 ns: line 2 pixel 26: got seq 26 S -844 y -23822002, expected seq 26 S -1638 y -23355130
    ERROR at 16697.210 ns: WINDOW_ERRORS reads 00000020, expected 00000000
    ERROR at 16707.209 ns: line waiting at the far edge of the window for beat 42 of channel 63, held 0 cycles, has 8 errors
    ERROR at 19697.536 ns: WINDOW_ERRORS reads 00000030, expected 00000000
    ERROR at 19707.535 ns: line waiting at the far edge of the window for beat 42 of channel 63, held 9 cycles, has 10 errors
    BENCH FAIL stopped after 20 errors

At 833 ps the first case fails from pixel 24 with WINDOW_ERRORS 0x28.
Whether one case fails on the old RTL depends on where the awaited beat
lands among the write slots: in a scan of 80 cases, c = 63 and c = 61
always failed and c = 57 sometimes passed. The set of six failed at every
period and seed tried.

START from a cut CTRL write
---------------------------

``start_send`` had no ``hresetn`` term. A CTRL write whose address phase
was taken just before ``hresetn`` fell still sent a START from
``ahb_hwdata[0]`` in its data phase, while the PIXELS and BEATS writes of
the same cycle were overridden by the reset. That line then took the next
line's beats. ``start_send`` now requires ``hresetn``. No other write
effect outlasts the reset: the geometry registers, the read data and the
response are all reset, and the status view's START_BUSY term uses
``start_send``.

The test ends ``fabric_reset`` with six resets that fall 100 ps after the
address phase of a CTRL write and last 1 to 6 cycles, with ``ahb_hwdata``
all ones (a write of 0 with undefined data) or 1 (a real START). The next
line is offered at both ports. No beat may be taken for 200 core cycles,
START_BUSY must read 0 in the first read, PIXELS, BEATS, STATUS and
LINES_DONE must read as if no write was made, and the next START must run
its line. On 6f7881c at 941 ps (``run.test=fabric_reset.log``)::

    ERROR at 6190.367 ns: START_BUSY reads 1 after a fabric reset held 1 cycles cut a CTRL write with HWDATA ffffffff
    ERROR at 6368.417 ns: a line started after a fabric reset held 1 cycles cut a CTRL write with HWDATA ffffffff (195 beats taken)
    ERROR at 6417.011 ns: STATUS after a fabric reset in a CTRL write reads 00000004, expected 00000000
    BENCH FAIL 5 errors

The stored run stops in the first round. Built alone on the old RTL,
every hold from 1 to 6 with either data value failed: holds 1 to 4 with
START_BUSY reading 1, and holds 5 and 6, whose handshake had ended by the
first read, with a line started.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - RTL of 6f7881c
     - RTL of b289cfc
   * - ``overrun``, 941 and 833 ps
     - fail
     - pass
   * - ``fabric_reset``, 941 and 833 ps
     - fail
     - pass
   * - ``overrun`` and ``fabric_reset`` at 750, 800, 833, 900, 941, 1,000,
       1,020 ps, ``+seed`` 1 to 24
     - 336 of 336 fail
     - 336 of 336 pass
   * - bench, 16 items (941 ps, 833 ps)
     - not run whole
     - pass, 28.0 s and 25.2 s under load
   * - throughput, latency
     - 73.24 per 8 pixels, 17
     - 73.24 per 8 pixels, 17
   * - coverage, lines and branches (941 ps, 833 ps)
     - 99.6%, 99.5% (run B1)
     - 99.57% and 99.51%, 99.57% and 99.52%
   * - mutants, all and control (both grades)
     - 29 of 30, 19 of 20 (run B1)
     - 29 of 30, 19 of 20

The figures of b289cfc come from ``make function`` for each grade on the
bench of b44a52a (``signoff --only lock,design,bench,mutants,coverage``,
all five pass). The survivors are the two of before: the status
handshake's withdraw (``!hresetn`` stuck at 0) and the clear of a holding
register's full flag. The bench of 6f7881c on the repaired RTL passed 16 of 16 items at both
periods with the same throughput and latency. The sign-off runs of each
grade's new layout are recorded apart.
