Interface of the receive beamformer slice
=========================================

The slice ``dmas_slice`` takes echo samples of 64 channels and one delay
entry per lane and step, and returns for every pixel its delay-multiply-and-sum
partial result and its channel sum. Everything seen at the ports is given
here, so that a testbench can be written from this page alone. The factored
pairwise-product form is the one of *VLSI architectures for Delay Multiply
and Sum Beamforming in Ultrasound Medical Imaging*, Section II, equation (2),
and Section III-A (factor based architecture).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Use
   * - ``core_clk``
     - in
     -
     - core clock, 941 ps
   * - ``core_rst_n``
     - in
     - none
     - core reset, low active, asynchronous to both clocks
   * - ``hclk``
     - in
     -
     - fabric clock, 3,333 ps, asynchronous to ``core_clk``
   * - ``hresetn``
     - in
     - ``hclk``
     - fabric reset, low active, released synchronously to ``hclk``
   * - ``echo_valid``, ``echo_data[127:0]``
     - in
     - ``core_clk``
     - echo stream
   * - ``echo_ready``
     - out
     - ``core_clk``
     - echo stream, registered
   * - ``dly_valid``, ``dly_data[127:0]``
     - in
     - ``core_clk``
     - delay stream
   * - ``dly_ready``
     - out
     - ``core_clk``
     - delay stream, registered
   * - ``pix_valid``, ``pix_data[63:0]``
     - out
     - ``core_clk``
     - pixel stream, registered
   * - ``pix_ready``
     - in
     - ``core_clk``
     - pixel stream
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - static
     - 1 in scan test, 0 in functional mode
   * - ``scan_en``
     - in
     - shift
     - scan shift enable, 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - shift
     - scan chains 0 to 14 on ``core_clk``, chain 15 on ``hclk``

The three streams follow the usual valid/ready rules. A beat is transferred
at a rising ``core_clk`` edge at which valid and ready are both high. A
source that raises valid holds it and its data until the transfer, and valid
never waits for ready. The slice keeps to the same rules on ``pix_valid``.

Lines
-----

A line is the work of one transmit. It has a pixel count P (1 to 4,096) and
an echo length E (1 to 512 beats per channel), both taken from the registers
when START is written. The slice computes its pixels with ``LANES`` = 8 lanes.
Pixel p of the line is computed by lane p mod 8, and lane L starts its first
pixel one step after lane L-1, so pixels leave in order with no reordering.

A step is one transferred delay beat, counted from the line start. At step t
lane L works on channel c = (t - L) mod 64, and pixel p = 8m + L occupies
steps 64m + L to 64m + L + 63 (channel 0 first). The delay beat of step t
carries in ``dly_data[16L+15:16L]`` the entry of lane L for that pixel and
channel. Fields of lanes that have no pixel at that step (before their first
pixel or after the line's last) are ignored. A line of P pixels takes exactly

   D(P) = 64 x floor((P - 1) / 8) + ((P - 1) mod 8) + 64

delay beats. For example, a line of 13 pixels takes 132 delay beats and one
of 2,048 pixels takes 16,391.

The echo of a line is exactly 64 x E beats, channel 0 to 63 in turn for beat
0, then for beat 1, and so on. A line ends when it has taken its D(P) delay
beats, has taken and written into its banks its 64 x E echo beats, and has
sent its last pixel beat. The slice takes no echo or delay beat beyond a
line's counts. Such beats wait at the port until the next line starts.

START may be written while a line runs. The core then keeps that line's
geometry and starts it at the first edge after the running line ends, with no
gap for the clock crossing. One such line can be queued in the core. The
readies of a new line rise at the edge after it starts.

Echo beats
----------

An echo beat holds nine consecutive 14-bit two's-complement samples of one
channel. Sample i is ``echo_data[14i+13:14i]``, and bits 127:126 are ignored.
Beat k of a channel holds samples 8k-1 to 8k+7, so sample 0 of the beat
repeats the last sample of the channel's beat k-1. Sample 0 of beat 0 is
never read and may hold any value.

Delay entries and the sample window
-----------------------------------

A delay entry is 16 bits: the sample index n in bits 15:4 (unsigned, counted
from the line start) and the fraction f in bits 3:0 (unsigned, in sixteenths
of a sample). The entry reads samples s[n] and s[n+1], which lie together in
beat k = (n + 1) >> 3 at sample positions j = (n + 1) mod 8 and j + 1.

Each channel keeps a window of its last 32 beats (256 samples) in the banks.
An entry is handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Entry
     - Outcome
   * - beat k written to its bank and still in the window
     - the samples are read
   * - beat k not yet written, and n <= 8E - 2
     - every lane waits until it is written (an echo wait)
   * - n > 8E - 2
     - window error: the entry is counted, the sticky bit is set, and the
       pixel's value is unspecified
   * - beat k already overwritten by beat k + 32
     - window error, as above

The echo stream is held back so that legal traffic never overwrites a beat
that is still needed. For each lane, let K_L be the lowest beat index that
the lane has read during its current pixel and during its previous pixel of
the line (0 while the lane is on its first pixel). Lanes with no pixel left
in the line do not count. The slice does not take echo beat k of any channel
while k >= min(K_L) + 32, unless the lanes wait for that beat or for one
that comes after it in the echo stream. This rule never deadlocks, because a
wait releases it up to the awaited beat.

Legal traffic keeps to three rules, and then no window error occurs and the
pixels depend only on the data, not on timing:

1. every entry has n <= 8E - 2;
2. on each lane and channel, the entry of pixel p + 8 is at or above the
   entry of pixel p (depths never decrease along a lane, so the four receive
   lines of a transmit are interleaved by depth);
3. over any 16 consecutive pixels, the highest beat index of any entry is
   less than the lowest plus 32.

A delay calculator that breaks rule 2 or 3 can see window errors whose count
depends on timing. The slice counts them and never deadlocks.

Pixel value
-----------

For pixel p and channel i (0 to 63) with entry (n, f), the slice computes:

1. x = s[n] + ((f x (s[n+1] - s[n]) + 8) >> 4), with an arithmetic shift.
   x lies between s[n] and s[n+1].
2. r_i = sign(x) x floor(sqrt(abs(x) x 256)), so abs(r_i) <= 1448.
3. S = r_0 + r_1 + ... + r_63, the channel sum, 18-bit two's complement.
4. y = sum over i < j of r_i x r_j, the partial result, 36-bit two's
   complement. The slice forms it as the sum over i of r_i x (r_0 + ... +
   r_(i-1)), which gives the same value exactly.

The pixel beat is ``pix_data[63:54]`` = p mod 1024 (the sequence number),
``pix_data[53:36]`` = S and ``pix_data[35:0]`` = y. Pixels leave in order,
one beat each.

Throughput and latency
----------------------

Every eighth core cycle is a write slot, in which the banks write and the
lanes read nothing, so a line runs at 7 steps per 8 cycles and 64 x 8/7 =
73.1 cycles per pixel per lane. The delay port holds up to two beats ahead
of the lanes, and ``dly_ready`` is high while it holds at most one. A delay
stream offered in every cycle is therefore refused in each write slot, and
after a cycle without a beat the port may take one in the write slot as
well. The latency of a pixel is counted from the transfer of the delay beat
that carries its channel-63 entry to the transfer of its pixel beat, less the
write slots in between. It is at most 28 cycles for every pixel whose entries
all find their echo already written while ``pix_ready`` is high. A wait for
echo or a low ``pix_ready`` adds to the latency of the pixels in flight.

Over a line, the cycles from the first delay beat to the last pixel beat are
D(P) x 8/7 plus the latency of the last pixel with its write slots, about 19
cycles. A line of fewer than 256 pixels therefore averages above 74 cycles
per 8 pixels (255 pixels take about 2,367 cycles, 74.3 per 8), and a line of
2,048 pixels takes 18,750 cycles, 73.24 per 8.

Backpressure
------------

The pixel output has room for 16 pixels, counting those still in the lanes,
those in its FIFO and the two in its output stage (the port register and a
skid register behind it). A place is taken when the lanes take the step
with a pixel's channel-63 entry, up to two delay beats after that beat's
transfer, and given back one edge after the pixel beat is transferred. The
lanes take no step while no place is free, so a low ``pix_ready`` stops the
delay stream with no pixel lost. While the delay stream is stopped by
backpressure the echo stream is stopped too. Together with the window rule
this keeps a long low ``pix_ready`` from overwriting beats that the stalled
pixels still need.

Registers
---------

The registers sit on the AHB-Lite slave at word offsets of ``ahb_haddr``.
Every transfer completes with no wait state. Reserved bits read 0 and
ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - CTRL
     - W
     - bit 0 START: writing 1 requests a line. Reads 0.
   * - 0x004
     - PIXELS
     - RW
     - bits 11:0: P - 1. Reset 0.
   * - 0x008
     - BEATS
     - RW
     - bits 8:0: E - 1. Reset 0.
   * - 0x00C
     - STATUS
     - R
     - bit 0 CORE_RESET, bit 1 START_BUSY, bit 2 LINE_ACTIVE, bit 3
       LINE_QUEUED, bit 4 START_DROPPED, bit 5 WINDOW_ERROR
   * - 0x010
     - LINES_DONE
     - R
     - bits 15:0: lines ended since the core reset, wrapping
   * - 0x014
     - WINDOW_ERRORS
     - R
     - bits 23:0: entries with a window error, saturating
   * - 0x018
     - ECHO_WAIT
     - R
     - bits 23:0: cycles, write slots aside, in which the lanes waited for
       echo, saturating. A wait is counted from the cycle in which the
       waiting step is due until the lanes go on, 2 to 9 cycles after the
       awaited echo beat is transferred.
   * - 0x01C
     - OUTPUT_STALL
     - R
     - bits 23:0: cycles with ``pix_valid`` high and ``pix_ready`` low,
       saturating

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Meaning
   * - CORE_RESET
     - the core is in reset, as seen on ``hclk``
   * - START_BUSY
     - a START is crossing to the core. A START written while it is 1 is
       ignored.
   * - LINE_ACTIVE
     - a line runs
   * - LINE_QUEUED
     - a line waits behind the running one
   * - START_DROPPED
     - the core left reset with a START pending and dropped it
   * - WINDOW_ERROR
     - WINDOW_ERRORS is not 0

CORE_RESET and START_BUSY are the fabric's own. The other status bits and
the four counters are a copy of the core's, refreshed continuously. A read
that starts 12 or more ``hclk`` cycles after an event in the core shows it.
The core is in reset from the fourth ``core_clk`` edge after ``core_rst_n``
falls to the third after it rises, and CORE_RESET follows that state within
3 ``hclk`` cycles. The core clears
WINDOW_ERRORS, ECHO_WAIT, OUTPUT_STALL, WINDOW_ERROR and START_DROPPED when a
line starts, so after a line ends they describe that line. A core reset
clears them and LINES_DONE. After a fabric reset they read 0 until the next
refresh.

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]``
are high (NONSEQ or SEQ). IDLE and BUSY transfers get an OKAY response and do
nothing. Reads return data in the data phase. A write takes ``ahb_hwdata``
in its data phase and is seen by a read in the next transfer. ``ahb_hrdata``
is 0 after reset and has no defined value in an ERROR response. A transfer
with ``ahb_hsize`` other than a word, with ``ahb_haddr[1:0]`` not 0, or with
an offset of 0x020 or more gets the two-cycle ERROR response
(``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high) and changes
nothing. Writes to read-only registers complete with OKAY and change nothing.

Clocks and crossings
--------------------

``core_clk`` clocks everything but the register file, which runs on
``hclk``. Two handshakes cross between them, each a request and acknowledge
pair through two-flop synchronizers, with its own data copy that is stable
whenever the other side may sample it.

START carries P and E from the fabric to the core. The fabric copies the
registers and raises its request. The core takes the copy into its queue,
starts the line (at once when idle, else when the running line ends) and
acknowledges. START_BUSY is 1 from the START write until the acknowledge has
been withdrawn. A core that has a line queued does not acknowledge until the
queue is free.

Status goes from the core to the fabric in a handshake that restarts as
soon as it ends, so the fabric copy is always recent and AHB reads never
wait.

Resets
------

Both resets are asserted together at power-up. The core reset
``core_rst_n`` is synchronized to ``core_clk`` for assertion and release. A
core reset alone abandons the line, empties the queue and clears the core's
counters. ``echo_ready``, ``dly_ready`` and ``pix_valid`` change only at
``core_clk`` edges. They are low after the third ``core_clk`` edge after
``core_rst_n`` falls, so a beat may still transfer at that edge and none
transfers at a later one. The rest of the core enters reset one edge later,
so an echo or delay beat transferred before then is taken by logic that is
not yet in reset and is then discarded. A pixel beat transferred before then
is a real pixel of the abandoned line. They stay low until a line starts after the reset.
The core leaves reset at the third ``core_clk`` edge after ``core_rst_n``
rises. ``core_rst_n`` must stay low for at least 6 ``core_clk`` cycles.

After a core reset the echo and delay sources must be flushed and restarted
at a line boundary before the next START, because the streams have no line
or channel marker. A source that kept a beat pending through the reset would
shift every channel of the next line.

The fabric refuses START while CORE_RESET is 1: the write completes with
OKAY and does nothing. A START already crossing when the core enters reset
is not withdrawn. When the core leaves reset with a START request pending,
it acknowledges it without starting a line and sets START_DROPPED. So
neither reset creates a START, and a START that is still crossing is lost
only with that bit set. A line already taken into the queue is abandoned with
the running one, as LINE_QUEUED showed before the reset.

At power-up ``hresetn`` must stay low until at least 4 ``hclk`` cycles after
the core has entered reset, because the fabric clears a START request only
while it sees the core in reset. A shorter overlap can leave a random
request that the core then reports as START_DROPPED.

The fabric reset ``hresetn`` is released synchronously to ``hclk``, and the
register file is ready in the first ``hclk`` cycle after it rises. A fabric
reset alone returns PIXELS and BEATS to 0 and the status copy to 0, while a
running line goes on with the geometry it took at START. A write whose data
phase ends while ``hresetn`` is low has no effect, START included. A START that is crossing when the fabric enters reset completes its
handshake. While
``hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY.

Test mode
---------

With ``test_mode`` high the banks are disabled, ``core_rst_n`` resets the
core directly with no synchronizer, and the clock gates are opened by
``scan_en``. The stream outputs and the rest of the core then enter reset at
the first ``core_clk`` edge after ``core_rst_n`` falls and leave it at the
first edge after it rises. ``test_mode`` may change only while
``core_rst_n`` is low. A line can run in test mode, but reads of the
disabled banks return no defined data. ``scan_out`` is 0 in the RTL and carries the chains once they
are stitched in the layout.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - START while a line runs and the queue is free
     - queued, starts in the cycle after the line ends
   * - START while a line runs and one is queued
     - START_BUSY stays 1 until the queue frees, then it is queued
   * - START while START_BUSY is 1
     - ignored
   * - START while CORE_RESET is 1
     - ignored
   * - START pending when the core leaves reset
     - acknowledged, no line, START_DROPPED set
   * - PIXELS or BEATS written during a line
     - the running and queued lines keep their geometry, the next START
       takes the new values
   * - unmapped offset, unaligned address, non-word size
     - ERROR response, no effect
   * - core reset in mid-traffic
     - streams stop at a ``core_clk`` edge, line abandoned, queue emptied,
       registers kept
   * - fabric reset in mid-traffic
     - registers to reset values, the running line continues, a crossing
       START completes
   * - first AHB transfer after ``hresetn`` rises
     - served normally
   * - first START after the core leaves reset
     - starts a line normally once CORE_RESET reads 0
   * - echo beat offered before its line starts or after its line's 64 x E
     - not taken until the next line starts
   * - delay beat offered beyond the line's D(P)
     - not taken until the next line starts
   * - echo and delay beats in the same cycle
     - independent, both may transfer
   * - entry whose echo has not arrived
     - all lanes wait, counted in ECHO_WAIT
   * - window error
     - counted, sticky bit set, no wait
   * - ``pix_ready`` low
     - ``pix_valid`` and its data hold, delay and echo streams stop once the
       output is full, counted in OUTPUT_STALL
