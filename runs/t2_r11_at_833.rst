T2: the released layout timed at 833 ps
=======================================

Before anything changed for the 1.2 GHz grade, we timed the 1.0 layout
(the final database of a clean rebuild of the release, DEF MD5 f0cc5e64,
which is R11's) with the grade's configuration: the same SDC, now taking
the core period from ``CORE_PERIOD_PS``, at 833 ps. The run was
``signoff run signoff/dmas_slice_1g2.toml --only timing`` with ``flow``
pointed at that rebuild. The same run with the 1.0 configuration gives the
release's figures exactly (setup +12.958 ps, hold +3.638 ps, 22 exceptions
over 474 endpoints), so the SDC change alone moves nothing::

    FAIL  slack        34 of 36 items passed
          fail setup/func/SS: -0.095042 ns, u_delay_front.read_phase[0]$_DFFE_PP_/QN to u_bank_7.u_ram/addr_in[3]; 256 of 17875 endpoints miss, by 9.629 ns in all
          fail output_setup/func/SS: -0.034264 ns, u_pixel_out.pix_valid$_SDFF_PP0_/QN to pix_valid
    PASS  constrained, clocks, sdc, exceptions, electrical, corners

Hold is unchanged (+3.6 ps, shift at FF). Every miss is at SS in ``func``.

Failing endpoints by path group
-------------------------------

From ``scripts/endpoint_groups.py`` on the run's ``sta.tsv``:

==============================  =====  ========  ========
Group                           Count  Worst ps  Total ps
==============================  =====  ========  ========
Bank address, bank 7                9     -95.0    -537.9
Bank address, bank 6                7     -73.5    -202.3
Bank address, bank 5                1     -36.0     -36.0
Streams, from a port              134     -91.1   -6590.5
Streams, to a port (pix_valid)      1     -34.3     -34.3
Accumulate, lanes 0 to 6           52     -58.1   -1032.6
Running sum, lane 3                 6     -58.8    -205.5
Pixel output control                7     -78.3    -376.2
Delay front control                12     -72.0    -341.1
Echo stage control                  3     -38.8     -50.7
Lane datapath, other               25     -29.9    -256.3
Crossings                           0
All                               257     -95.0   -9663.5
==============================  =====  ========  ========

The accumulate misses by lane are -12.0, -58.1, -3.3, -41.6, -15.9,
-22.3, -40.9 and +2.9 ps (lanes 0 to 7), and the running sums pass but
for lane 3 (-58.8 ps). At 941 ps the same paths had +49.9 ps (lane 1's
accumulate) to +167 ps.

Causes
------

``scripts/group_paths.tcl`` gives the worst path of each group on the
same parasitics.

* Bank address. ``read_phase`` fans out to 87 select pins through
  BUFx5 and BUFx16f drivers (240 ps from its clock pin to the last one),
  and the 8:1 select for bank 7 sits near that fanout, so a chain of seven
  wire buffers (330 ps) follows it to the bank.
* Accumulate. Every lane's worst path starts at ``product_first``, whose
  36 clear gates hang on two RVT buffers (BUFx5 with 48 loads, then BUFx3
  with 23, 250 ps). The accumulator's gated clock also arrives 42 ps
  before the launching register's.
* Running sum of lane 3. Two HB4xp67 hold buffers (257 ps) sit on the
  register's output, ahead of the branch to the multiplier register that
  needed them, so the loop carries them too.
* Streams. The worst inputs (``dly_data`` into the delay front's lane
  fields, ``pix_ready`` into the 64 pixel data registers) carry two hold
  buffers each (250 ps) and capture on a clock 59 ps earlier than the mean
  arrival that the budgets count from.

Fixes taken into the grade's first placed run
---------------------------------------------

Under the grade's define, each bank takes its address select from a copy
of the phase register (eight 3-bit copies, each its own instance so that
synthesis keeps them) and each accumulator takes its clear from four copies
of ``product_first``, nine bits each. The flow loads SLVT for the layout
stages, swaps the loop cones of all eight lanes to SLVT after global
placement, and lets setup repair alone pick SLVT elsewhere. The hold
buffers on the loop and the stream inputs come from repairs made with
941 ps of setup room; the grade repairs hold against its own period.

Not done in this run: the shift mode was timed (it passes), but no power,
drop or layout check ran, and the per-lane SLVT share is for the next run.
