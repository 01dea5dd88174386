Interface
=========

This note gives what is seen at the ports and registers of ``wmf_top`` and
of the hardened tile ``wmf_tile``, fully enough to build a testbench from.
Every handshake transfers on a rising edge of its clock where valid and
ready (or valid alone, for the tile's pulse ports) are high.

Pixel and result formats
------------------------

A pixel is 33 bits and keeps the same layout wherever it appears.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 11:0
     - ``vx``
     - two's complement S7.4
   * - 23:12
     - ``vy``
     - two's complement S7.4
   * - 31:24
     - ``luma``
     - unsigned
   * - 32
     - ``occluded``
     - 1 masks the pixel as a neighbour

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - clock
     - description
   * - ``clk``
     - in
     - west
     -
     - core clock, 1.5 GHz
   * - ``rst_n``
     - in
     - west
     - async
     - core reset, active low
   * - ``flow_in_valid``
     - in
     - west
     - ``clk``
     - a pixel is offered
   * - ``flow_in_ready``
     - out
     - west
     - ``clk``
     - registered, the top takes the pixel
   * - ``flow_in_data[63:0]``
     - in
     - west
     - ``clk``
     - pixel in 32:0, end of frame in 33, 63:34 reserved and ignored
   * - ``refined_out_valid``
     - out
     - east
     - ``clk``
     - a result is offered, registered
   * - ``refined_out_ready``
     - in
     - east
     - ``clk``
     - the sink takes the result
   * - ``refined_out_data[31:0]``
     - out
     - east
     - ``clk``
     - ``vx`` 11:0, ``vy`` 23:12, start of frame 24, end of line 25,
       end of frame 26, winning index 31:27
   * - ``ring_clk``
     - in
     - south
     -
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - south
     - ``ring_clk``
     - ring reset, active low, driven on ``ring_clk``
   * - ``ring_in``
     - in
     - south
     - ``ring_clk``
     - serial commands
   * - ``ring_out``
     - out
     - south
     - ``ring_clk``
     - serial replies
   * - ``scan_en``
     - in
     - south
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - south
     -
     - bypasses the reset synchronizers from the pins
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - south
     - ``clk``
     - four scan chains

Both streaming ports follow the same rules. The source never waits for
ready before raising valid, and holds valid and data while valid is high
and ready is low. The top's ready and valid outputs come straight from
flops.

Flow-in
-------

One pixel is taken per transfer, in raster order. Pixel ``x`` of a line
is the ``x``-th transfer after the previous line end, counting from 0. A
line holds exactly ``W`` pixels, where ``W`` is twice the working line
width in pixel pairs. A frame ends at the pixel whose end-of-frame bit is
set, if that pixel is the last of its line (``x = W - 1``). An
end-of-frame bit on any other pixel is ignored, the frame goes on, and
status bit 2 is set.

The top may hold ``flow_in_ready`` low for any number of cycles. It is low
in every cycle in which the core logic is in reset, while a commit is
applied, while the previous frame's last two lines are flushed, and until
the previous frame's last result has left on refined-out.

Refined-out
-----------

Every pixel taken on flow-in gives exactly one result, in the same order.
A result holds the winning vector and the raster index (0 to 24) of the
window position that it came from. The flags describe the output pixel's
place in its frame.

.. list-table::
   :header-rows: 1

   * - flag
     - set on
   * - start of frame
     - the first result of a frame
   * - end of line
     - the result with ``x = W - 1``
   * - end of frame
     - the last result of a frame

Function
--------

For the pixel at ``(x, y)`` the window holds the 25 pixels at ``(x + dx,
y + dy)`` for ``dx, dy`` in -2 to 2, with coordinates clamped into the
frame (borders replicate). Window position ``k = 5 (dy + 2) + (dx + 2)``
is the raster index, and 12 is the centre.

The weight of position ``n`` against the centre ``c`` is::

    d      = min(|luma(n) - luma(c)|, 63)
    w(n)   = min(63, (range_lut[d] * spatial_lut[class(n)] + 8) >> 4)
    w(n)   = 0 when occluded(n)

where ``class`` numbers the squared distances ``dx*dx + dy*dy`` of 0, 1,
2, 4, 5 and 8 as 0 to 5. The centre's own weight is computed the same
way, with ``d = 0`` and class 0.

Each of the 25 positions is a candidate, occluded or not. Its cost is::

    cost(k) = sum over n of w(n) * (|vx(k) - vx(n)| + |vy(k) - vy(n)|)

The result is the candidate of least cost, and of those the lowest raster
index. When all 25 weights are zero the result is the centre, index 12.
Costs fit 24 bits and are exact.

Frame format and short frames
-----------------------------

Output row ``r`` needs input rows ``r - 2`` to ``r + 2``, clamped into
the frame, so it can be computed once input row ``r + 2`` arrives, or at
the end of the frame. Rows 0 and 1 of a frame give no result while they
arrive. When the frame ends, the top flushes the rows that are still
owed from the line buffers alone, replicating the last row: rows ``H -
2`` and ``H - 1`` for a frame of ``H`` lines, or row 0 alone for a frame
of one line.

.. list-table::
   :header-rows: 1

   * - lines ``H``
     - rows computed while input arrives
     - rows flushed
   * - 1
     - none
     - 0
   * - 2
     - none
     - 0, 1
   * - 3
     - 0
     - 1, 2
   * - 4 and more
     - 0 to ``H - 3``
     - ``H - 2``, ``H - 1``

The first pixel of the next frame is taken only after the previous
frame's last result has left.

Ring
----

The ring is a serial port on ``ring_clk``. ``ring_in`` and ``ring_out``
are sampled and driven on the rising edge, and both rest at 0.

A command is 26 bits, most significant bit first within each field.

.. list-table::
   :header-rows: 1

   * - bit
     - field
   * - 0
     - start, always 1
   * - 1
     - 1 for a write, 0 for a read
   * - 2 to 9
     - register address, bit 7 first
   * - 10 to 25
     - write data, bit 15 first (ignored for a read)

Every command gets a reply of 17 bits on ``ring_out``: a start bit of 1,
then 16 data bits, bit 15 first. A read returns the register's value,
with unused bits as 0. A write returns 0. The command crosses into the
core clock and back, so the reply's start bit is sampled at most 10
``ring_clk`` cycles plus 8 ``clk`` cycles after the command's last bit,
while the core is out of reset. The master waits for the reply's last bit before it sends
the next command. The receiver takes no bits from the command's last bit
to the edge that samples the reply's last bit, so a command that starts
earlier is lost, and any of its bits after that edge are taken as a new
command.

After ``ring_rst_n`` is released, the receiver is live for a command
whose start bit is sampled on the first rising edge of ``ring_clk`` at
which ``ring_rst_n`` is sampled high, or later. The release takes two
cycles, and ``ring_in`` passes through the same number of flops, so such
a command is received whole. A command that starts before that edge is
lost, and any of its bits from that edge on are taken as a new command.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``CONTROL``
     - W
     - 0
     - bit 0 asks for a commit, bit 1 takes a counter snapshot, bit 2
       clears status bit 2, bits 15:3 are ignored; reads as 0
   * - 0x01
     - ``STATUS``
     - R
     - 0x1
     - bit 0 a commit is pending or being applied, bit 1 a frame is in
       progress, from its first pixel until its last result has left,
       bit 2 an end-of-frame bit off a line end was seen
   * - 0x02
     - ``LINE_WIDTH``
     - RW
     - 1920
     - line width in pixel pairs, 11 bits; a write below 4 stores 4, and
       one above 1920, taken as 16 bits, stores 1920
   * - 0x03
     - ``REVISION``
     - R
     - 0x2200
     - bits 15:8 the base release (0x22), bits 7:0 the metal revision
       (0x00); from release 2.1, read-only and fixed by the layout
   * - 0x04, 0x05
     - ``PIXELS_IN``
     - R
     - 0
     - snapshot of pixels taken on flow-in, low and high halves
   * - 0x06, 0x07
     - ``PIXELS_OUT``
     - R
     - 0
     - snapshot of results sent on refined-out
   * - 0x08, 0x09
     - ``FRAMES``
     - R
     - 0
     - snapshot of frames completed on refined-out
   * - 0x0A, 0x0B
     - ``STALLS``
     - R
     - 0
     - snapshot of cycles with ``flow_in_valid`` high and
       ``flow_in_ready`` low
   * - 0x0C, 0x0D
     - ``OUT_STALLS``
     - R
     - 0
     - snapshot of cycles with ``refined_out_valid`` high and
       ``refined_out_ready`` low (from release 1.1)
   * - 0x40 to 0x7F
     - ``RANGE_LUT[d]``
     - RW
     - ``63 - d``
     - range weight for ``d`` = address - 0x40, 6 bits; a write keeps the
       low 6 bits
   * - 0x80 to 0x85
     - ``SPATIAL_LUT[c]``
     - RW
     - 15, 12, 10, 7, 6, 4
     - spatial weight for class ``c`` = address - 0x80, 4 bits; a write
       keeps the low 4 bits

Other addresses read as 0 and ignore writes. The five counters are 32
bits, wrap, and are cleared by the core reset. A snapshot copies all five
into the registers that the ring reads, in one core cycle. Release 1.0
has no ``OUT_STALLS``, and reads 0x0C and 0x0D as 0. Releases before 2.1
read 0x03 as 0.

``REVISION`` holds no flops. Each of its bits comes from a tie cell, so a
read returns the same value in every state, also straight after either
reset, and a write to 0x03 changes nothing. Its high byte names the base
layers (0x21 for release 2.1, 0x22 for release 2.2) and its low byte
counts the metal-only changes made on them (0x00 for the base itself).
Software should compare the whole 16 bits.

Every counter counts its event one cycle after the event is seen at the
pins, so a snapshot taken in core cycle ``n`` holds the events of cycles
up to ``n - 2``. After a core reset the counters count the events seen
at the pins from the second ``clk`` edge after the first edge that
samples ``rst_n`` high. ``PIXELS_OUT`` counts cycles with ``refined_out_valid``
and ``refined_out_ready`` both high, and ``OUT_STALLS`` those with
``refined_out_valid`` high and ``refined_out_ready`` low, so
``PIXELS_OUT + OUT_STALLS`` equals the number of cycles with
``refined_out_valid`` high since the core reset, up to the same snapshot.
``STALLS`` and ``OUT_STALLS`` tell a refiner held at flow-in from one held
by its consumer on refined-out.

Commit
------

Writes land in the registers of record at once, but the logic works from
working copies: the line width in the top, and both LUTs in each tile.
Writing 1 to ``CONTROL`` bit 0 asks for a commit. The commit is applied at
the next frame boundary, which is the time after the last result of a
frame has left on refined-out and before the first pixel of the next
frame is taken. When no frame is in progress the commit starts at once.

Applying a commit copies ``LINE_WIDTH`` into the working width at its
start, then sends the 70 LUT entries to every tile, one a cycle, reading
each register of record as it is sent. A LUT entry written while a copy
runs may or may not reach that copy, since the order of the 70 entries is
free. The next commit always carries it. Flow-in is held off until the
copy has ended. The pending bit clears when the copy starts. A commit asked for
during a copy is applied after it, at the same boundary, so the last
values written always reach the tiles. A core reset asks for a commit,
so the reset values reach the tiles before the first frame.

A commit therefore reaches whole frames only. A commit asked for while a
frame's last results wait on refined-out back-pressure waits for those
results, and the next frame cannot start before it.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 8 cycles of ``clk``
     - the whole core domain, the tiles included
   * - ``ring_rst_n``
     - 4 cycles of ``ring_clk``
     - the ring receiver, the reply shifter and the ring side of the
       command crossing

Each reset passes through a two-flop synchronizer of its own clock, and
every register behind it resets synchronously, on entry as on release.
The flops of the port handshakes (``flow_in_ready``,
``refined_out_valid``) take the synchronized reset directly, and the
logic behind them one cycle later, so a transfer that the pins show as
taken always lands in logic that is out of reset. The tiles take the core
reset two cycles after the top's logic.

A core reset drops every pixel of the frame in progress, every result not
yet sent and every pending transfer to the tiles, and returns the
registers of record to their reset values. Transfers taken on flow-in
before ``flow_in_ready`` falls are dropped with the frame. No transfer is
taken on either port while the core logic is in reset. On refined-out
the first transfer can be taken in the second cycle after the release
reaches the port flops. A core reset also asks for a commit, so
``flow_in_ready`` stays low until the commit's copy to the tiles has
ended. It is first high on the 77th ``clk`` edge after the first edge that
samples ``rst_n`` high (the 75th in test mode), unless a commit asked for
during the copy adds its own copy, and the first flow-in transfer is
taken in the first cycle in which it is high. The first pixel taken after
a core reset is pixel 0 of a new frame, so the source restarts its frame.
The ring domain goes on. A ring command that the core executed before the reset is not
executed again, and its reply gives what it read. One that the reset
interrupted, or that was waiting for the core, is executed after the
reset ends, against the reset values, unless a ring reset drops it
first.

With ``test_mode`` at 1 the synchronizers are bypassed, so the port flops
and the logic behind them take a reset from the pin two ``clk`` edges
sooner than in ``func``. With ``scan_en`` at 1 the scan flops of the
routed netlist shift instead, so no reset acts there and the ports carry
scan data only (the RTL has no chains and still resets). The reset
behaviour of this section holds with ``scan_en`` at 0.

At power-up the ring's flops hold no defined value until ``ring_rst_n``
has acted, and the core could take a stray request from them. The ring
reset must therefore have been low for its minimum length before
``rst_n`` is released for the first time. Later, either reset can be
applied alone.

A ring reset drops a command being received and a reply being sent. A
command whose last bit was sampled at least three ``ring_clk`` edges before
the first edge that samples ``ring_rst_n`` low is still executed in the
core, without a reply, if the core is out of reset and ``clk`` is at least
as fast as ``ring_clk``. Closer to the reset it may or may not be
executed, and a command still waiting for the end of a core reset is
dropped. With ``clk`` slower than ``ring_clk``, the first command after a
ring reset must start at least eight ``clk`` cycles after the first edge
that samples ``ring_rst_n`` low, so that the core has let go of the
dropped one. The core domain goes on.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - description
   * - ``clk``, ``rst_n``
     - in
     - west
     - core clock, registered core reset from the top
   * - ``scan_en``, ``test_mode``
     - in
     - west
     - as at the top
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, out
     - west
     - six scan chains
   * - ``col_valid``
     - in
     - north
     - a column beat
   * - ``col_data[164:0]``
     - in
     - north
     - five pixels, window row ``i`` in bits ``33 i + 32`` to ``33 i``
   * - ``col_slots[4:0]``
     - in
     - north
     - window columns of this tile's open window that take the beat
   * - ``col_last``
     - in
     - north
     - the beat completes the window
   * - ``col_credit``
     - out
     - north
     - one-cycle pulse: the capture bank is free again
   * - ``cfg_valid``
     - in
     - north
     - a LUT write
   * - ``cfg_addr[6:0]``
     - in
     - north
     - 0 to 63 the range LUT, 64 to 69 the spatial LUT, others ignored
   * - ``cfg_data[5:0]``
     - in
     - north
     - the entry, bits 3:0 for the spatial LUT
   * - ``res_valid``
     - out
     - east
     - one-cycle pulse with a result
   * - ``res_data[28:0]``
     - out
     - east
     - ``vx`` 11:0, ``vy`` 23:12, winning index 28:24
   * - ``res_ack``
     - in
     - east
     - one-cycle pulse: the top has taken the last result out of its
       register

Every tile input and output passes through a flop on the tile's side.

Columns
~~~~~~~

A window is filled by column beats. A beat whose ``col_slots`` has bit
``j`` set writes its five pixels into column ``j`` of the capture bank. A
beat with no bit set is ignored. Over one window the beats set each of
the five bits exactly once, in increasing order of ``j``, and the beat
that sets bit 4 has ``col_last``. At the left border one beat can set
bits 0 to 2, and at the right border bits 2 to 4.

The tile holds one credit, which the top owns after reset. The beat that
opens a window takes the credit. When the window has its 25 weights and
the compute bank is free, the window moves to the compute bank and the
tile pulses ``col_credit``. The top sends no beat that opens a window in
a tile without the credit.

While the result token is held, ``col_credit`` pulses no later than
cycle ``max(b + 8, s + 25)``, where ``b`` is the cycle of the window's
last beat at the tile's ports and ``s`` that of the previous
``col_credit`` pulse. With the top's five cycles from issue to the tile's
ports and two back, the credit returns within 16 cycles of issue, which
the twelve tiles need to keep full rate.

Configuration
~~~~~~~~~~~~~

A ``cfg_valid`` beat writes one entry of the tile's working LUTs. The top
sends them only while no window is open or being costed in any tile, so
the tile does not check.

Results
~~~~~~~

A tile finishes its windows in the order in which they were filled, 25
cycles apart at full rate. It may pulse ``res_valid`` when it holds the
result token, which it has after reset and gets back with each
``res_ack``. The token is taken by each ``res_valid``. A result that
waits for the token holds the tile's costing back, so the tile never
loses a result.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - port group
     - outside
     - inside
   * - flow-in
     - 434 ps of 667
     - 213 ps after 20 ps uncertainty: one buffer and the port flop
   * - refined-out
     - 300 ps
     - 347 ps after uncertainty, from the port flops
   * - ring
     - 5 ns of 10 ns
     - 5 ns less uncertainty
   * - tile inputs and outputs
     - 400 ps at the top
     - 247 ps in the tile after uncertainty, one flop at the pin

Release notes
-------------

Release 1.1 added ``OUT_STALLS`` (Registers), and release 2.1 added
``REVISION`` at 0x03. In release 2.2 the ring receiver takes no bits up
to the edge that samples the reply's last bit (Ring), a command that the
core executed before a core reset is not executed again (Resets), and
``REVISION`` reads 0x2200. Release 2.0 changes no
port, register, transfer rule or budget in this note. Its tiles have a
shorter costing pipeline, so each result leaves the tile, and the top,
three core cycles earlier after its window is complete; no rule here
depends on that time. The rate of one pixel every 25/12 cycles is
unchanged.
