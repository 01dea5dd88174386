Gopak-WMF specification
=======================

Gopak-WMF refines a dense optical-flow field. Each vector is replaced by
the weighted median of its 5x5 neighbourhood, where the weights come from
the luma guide and occluded neighbours weigh nothing. The block runs at
1.5 GHz on ASAP7 and is built as two levels: the top ``wmf_top``, which
holds the input, the line buffers, window assembly, the column broadcast,
the in-order output and the configuration ring, and the tile
``wmf_tile``, hardened once and placed twelve times.

The ports, registers, function and reset behaviour are given in the
interface note. This note covers how the design meets them.

Throughput
----------

A tile costs five candidates at a time, one in each of its ``LANES = 5``
lanes, so a pixel takes five rounds of five cycles. Twelve tiles finish
12/25 pixels a cycle, 720 Mpx/s at 1.5 GHz.

The cameras need one 3840x2160 frame and six 1920x1280 frames every 33.3
ms, which is 23.04 Mpx a frame set and 691.2 Mpx/s. At 25/12 cycles a
pixel that is 48.00 M cycles, and the two fill lines of each frame add
2 x 3840 + 6 x 2 x 1920 = 30,720 cycles. The frame set then needs 1.441
GHz, 3.9% below the clock. Line and frame turnaround must therefore cost
no bubble per pixel, and the tile pipeline's drain at each frame end
(about 60 cycles) is negligible.

Pixels go to tiles round-robin by their index in the frame, starting at
tile 0 for each frame. Each tile finishes its own pixels in order, so the
collector takes results from tile 0, 1, 2 and so on, and needs only one
result register per tile.

Top pipeline
------------

.. list-table::
   :header-rows: 1

   * - edge
     - unit
     - work
   * - I
     - ``wmf_input``, ``wmf_window``
     - a column is issued: the skid buffer gives the pixel, the window
       unit checks the tile credits and loads the line buffers' address
       flops
   * - I + 1
     - ``wmf_linebuf``
     - the four macros of the column's parity are read
   * - I + 2
     - ``wmf_linebuf``
     - read data lands in the capture flops; the oldest row's macro is
       written with the new pixel
   * - I + 3
     - ``wmf_window``
     - vertical replication and column assembly (165 bits), slot masks
   * - I + 4, I + 5
     - ``wmf_bcast``
     - two broadcast stages in the horizontal channels
   * - I + 6
     - ``wmf_tile``
     - the tile's input flops

A column can be issued every cycle. The issue decision is the only place
where the column stream waits, so everything after it is a fixed-latency
pipeline with no stall.

Columns and windows
~~~~~~~~~~~~~~~~~~~

Input pixel ``(x, y)`` issues column ``x`` of output row ``r = y - 2``.
The four line buffers give rows ``y - 4`` to ``y - 1`` of that column,
and the fifth row is the pixel itself. Window row ``k`` (0 at the top)
takes row ``clamp(r - 2 + k, 0, H - 1)``. During input, rows below 0 are
replaced by row 0. During the flush, rows past ``H - 1`` are replaced by
row ``H - 1``. Row ``s`` is stored in line buffer ``s mod 4``.

Column ``c`` serves output pixels ``c - 2`` to ``c + 2`` of its row. For
output pixel ``p``, window column ``j`` takes input column ``clamp(p - 2
+ j, 0, W - 1)``, so the top sends each tile a slot mask that names the
window columns that the beat fills. The beat that fills window column 4
carries the last flag. At ``x = 0`` the beat opens three windows (pixels
0, 1 and 2), and elsewhere it opens at most one (pixel ``x + 2``).

Each tile holds one credit. A column is issued only when every tile in
which it opens a window holds its credit, and it takes those credits.

Credit round trip
~~~~~~~~~~~~~~~~~

At full rate a column leaves every 25/12 cycles, and the window that a
tile opens next lies twelve pixels on, eight columns after the last
column of its current window. The credit must therefore return within
16 cycles of that last column's issue.

.. list-table::
   :header-rows: 1

   * - cycles after issue
     - step
   * - 5
     - last beat at the tile's ports
   * - 6
     - last beat in the tile's input flops
   * - 7
     - weight stage one, reading the input flops for the last column
   * - 8
     - last weights in the capture bank
   * - 9
     - banks swap and the ``col_credit`` flop is loaded, when the
       compute bank is free
   * - 10
     - return flop in the top
   * - 11
     - the credit can be taken by the next issue

This is the case of beats spaced at the full rate. When the window's
beats arrive one a cycle, the weight unit is up to two columns behind and
the credit can be taken at cycle 13. At the right border the last beat
carries window columns 2 to 4 and the centre arrives with it, so three
columns remain and the credit can be taken at cycle 15, still within 16.

The weight unit works a column at a time as the beats arrive, once the
centre's column has been captured. The tile bench asserts the bound at
the tile's ports, and the top bench's sustained rate shows the whole
loop.

Line buffers
------------

Each of the four line buffers holds 3,840 pixels split by column parity
over two ``fakeram7_2048x39`` macros, at address ``x >> 1``. Bits 32:0
hold the pixel, and 38:33 are written as 0 and never read. The eight
macros are named by line buffer and parity (``u_lb0_even`` to
``u_lb3_odd``) and sit behind the wrapper ``wmf_sram_2048x39``.

A column reads its parity's four macros in one cycle, and writes the
oldest of them with the new pixel in the next cycle, while the other
parity's macros serve the next column. The line width counts pixel pairs,
so every line has an even number of pixels, and parity alternates across
line ends, into the flush and into the next frame. No macro is ever read
and written in one cycle. The wrapper asserts this in simulation.

Every read data bit lands in a flop beside the macro's pins with no logic
between, and address, data and enables come from flops in the same pin
channel. The macro's clock-to-output of 218 ps comes from a typical-only
view, so it is timed with 10% derate (240 ps), and its 50 ps setup and
hold hold at every corner.

Tile
----

The tile has a capture bank, a compute bank, a weight unit, five lanes
and a running argmin.

.. list-table::
   :header-rows: 1

   * - unit
     - holds
   * - ``wmf_window_store``
     - capture bank (5 columns x 165 bits, 25 weights), compute bank (25
       vectors of 24 bits, 25 weights of 6 bits, the all-zero flag)
   * - ``wmf_weight``
     - working copies of both LUTs, five weights a cycle
   * - ``wmf_lane``
     - five ``wmf_pair`` units, the column sum and a 24-bit accumulator
   * - ``wmf_argmin``
     - the least cost so far and its index, the result register

Weights are computed per capture-bank column, five a cycle, in column
order, from the moment the centre column is present. Stage one takes
``|dY|``, saturates it to 63 and reads the range LUT. Stage two
multiplies by the spatial entry, rounds, saturates and masks. The
all-zero flag is the OR of the 25 weights, inverted.

Costing
~~~~~~~

In round ``r`` (0 to 4), lane ``l`` costs candidate ``5 r + l``. In cycle
``j`` of the round every lane takes window column ``j``: pair unit ``i``
forms ``w(i, j) * (|cx - nx| + |cy - ny|)`` for the neighbour in row
``i``, the lane adds the five products, and the accumulator adds the sum
(or starts from it in cycle 0). After five cycles the accumulator holds
the candidate's cost.

.. list-table::
   :header-rows: 1

   * - stage
     - pair unit and lane
     - width
     - sequencer flag in the cycle that the stage holds
   * - 0
     - candidate, neighbours and weights of column ``j``
     - 24, 120, 30 bits
     - ``hold_enable`` when ``j`` = 4
   * - 1
     - ``distance = |cx - nx| + |cy - ny|``, and each lane's copy of the
       weights
     - 13 bits
     -
   * - 2
     - ``product = distance * weight``
     - 19 bits
     -
   * - 3
     - ``column_sum``, the sum of the five products
     - 22 bits
     - ``start`` when ``j`` = 0
   * - 4
     - ``cost``, accumulated in a one-cycle loop
     - 24 bits
     - ``capture`` when ``j`` = 4, and ``first_round`` in round 0

The accumulator loop is one 24-bit addition and the start-or-add mux. It
starts from ``column_sum`` when stage 3 holds column 0 and adds to it
otherwise, so ``cost`` holds the round's total in the cycle when stage 4
holds column 4. In that cycle the argmin captures the five costs together
with ``candidate_held``, which each lane loads from its stage 0 candidate
when stage 0 holds column 4 and keeps until the next round's column 4.
The lanes and the operand flops are clocked while the issue counter runs
and for four cycles after, until the last column has reached ``cost``.
Synthesis may retime the pair units' stages, never across that loop or a
port flop.

The argmin takes the five costs of each round and compares them in
raster order against the least so far, replacing it only on a strictly
smaller cost, so ties keep the lowest index. After round 4 the result is
the winning vector and index, or the centre and 12 when the all-zero flag
is set.

The sequencer starts a pixel (swaps the banks) only when a complete
window has its weights, the previous pixel's last round has been issued,
and at most one earlier result is still waiting for the result token.
Back to back, pixels start 25 cycles apart.

Clock gating
------------

Every clock gate is ``wmf_clock_gate``, a wrapper of the kit's ICG cell
with its test enable on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - gated registers
     - enable
   * - tile LUT copies
     - a configuration write
   * - capture bank columns
     - a beat for that column
   * - compute bank
     - the swap
   * - lanes and argmin
     - a pixel in the costing pipeline
   * - registers of record
     - a ring write
   * - counter snapshots
     - the snapshot bit

Counters
--------

The five counters of the register block (``PIXELS_IN``, ``PIXELS_OUT``,
``FRAMES``, ``STALLS`` and, from release 1.1, ``OUT_STALLS``) are each a
``wmf_counter``. Each counts an event made from flops, one cycle after the
pins show it, so no counter adds a path from a port. The lower half steps
on the event and the upper half on the event with a registered flag that
the lower half is all ones, which keeps each carry chain to 16 bits.

``OUT_STALLS`` counts ``valid_delayed & !result_sent`` in the collector.
``valid_delayed`` is ``refined_out_valid`` a cycle late, and
``result_sent`` is ``refined_out_valid & refined_out_ready`` a cycle late,
so the event is ``refined_out_valid & !refined_out_ready`` of the cycle
before, with the same lag as ``PIXELS_OUT``. Both therefore add up to the
cycles with ``refined_out_valid`` high, up to the same snapshot. The
snapshot registers of all five sit behind ``u_snapshot_gate`` and the
counters on the ungated clock. Release 1.1 added ``OUT_STALLS`` as a
functional change on the routed release 1.0 top (README, Release 1.1),
and release 2.0 builds it with the rest of the RTL.

Revision
--------

``REVISION`` (0x03) reads 0x2200 in release 2.2. ``wmf_revision``, beside
the register block, holds one pair of kit tie cells for each of its 16
bits, a tie-high and a tie-low, and draws the bit's net from the one that
gives its value. The read multiplexer takes the 16 nets like any other
read term, two cycles after the address, as for the other registers.

Both cells of every pair are kept through synthesis and layout, and
synthesis must not fold the constant into the read logic. A later change
made in metal only can then move any bit's net to the other cell of its
pair. The base release byte is 0x22 for release 2.2, and the metal
revision byte starts at 0x00 and counts up with each metal-only change.

Spare cells
-----------

Both levels carry groups of spare cells for changes made in metal only.
The layout adds them, so the RTL has none. A group holds, for each of its
sets, two inverters, two buffers, two NAND2, two NOR2, one AOI22, one
OAI22, one XOR2, one XNOR2 and two flops of the scan flop type (SDFHx1),
all RVT, and tie-low cells of its own, one for every eight inputs. Every
spare input is tied low, the outputs are open, and the flops' clock, data,
scan enable and scan input are tied, so the spares take leakage only.
They belong to no scan chain and to no clock gate's branch.

Spare instances are named ``spare_GROUP_MEMBER`` (``spare_r1c2_xor0``).
The floorplan note gives the groups' places and their share of the cell
area.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
     - capture
   * - ``clk``
     - ``clk``
     - 0.667 ns
     - 10 ns
     - 10 ns, one pulse
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns, in phase with ``clk``
     - 10 ns, one pulse

The modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and
``shift`` (both 1). Timing is closed at SS 0.63 V 100 C for setup and at
SS and FF for hold, with 20 ps setup and 8 ps hold uncertainty and 5%
OCV.

Scan capture is the state between loads, with ``test_mode`` = 1 and
``scan_en`` = 0. The patterns are stuck-at patterns, so capture is not at
speed:

- The tester gives one capture pulse on the shift clocks' 10 ns timing.
  A pattern pulses ``clk`` or ``ring_clk``, never both, so that no path
  between the two domains launches and captures on the same pulse. The
  ring crossing's hold, which neither ``func`` nor capture checks, is
  then never relied on.
- The reset synchronizers stay bypassed, so ``rst_n`` and ``ring_rst_n``
  act on the registers behind them in the capture cycle. The tester holds
  both high through shift and may pulse them low in capture to test the
  reset logic.
- The clock gates follow their enables, as in ``func``.

Capture is therefore timed as its own case in the project's flat timing
check, at 10 ns with the ``func`` budgets, for setup at SS and hold at SS
and FF. It adds to ``func`` only the paths from the reset pins through
the bypass, and sign-off's two modes do not time those.

The two clocks meet only in the ring's command crossing. The ring side
holds the command in flops and raises a request level. The core
synchronizes it with ``wmf_sync``, executes the access in one cycle,
holds the reply in flops and raises an acknowledge level, which the ring
side synchronizes back. Each side lowers its level after seeing the
other's, and the ring side raises a new request only once the
acknowledge is low. A core reset keeps a raised acknowledge until the
synchronized request falls, so the reply stays held until the ring side
has loaded it and the command is not executed again. The data crossing is
qualified by the synchronized levels and is bounded by ``set_max_delay``
with a written reason, never by a clock group. Shift does not run the
handshake, so there the bound and the hold exception are left out, and
chain 0's hop from ``clk`` into ``ring_clk`` and its output
``scan_out[0]`` are timed against ``ring_clk`` with the two clocks in
phase. The crossing's ``clk`` flops take their scan input in shift, so
only the hold of their functional inputs from ``ring_clk`` stays
excepted there.

Each reset passes through ``wmf_reset_sync`` (two flops, bypassed from
the pin in test mode). The bypass term, ``test_mode`` AND the pin, is one
kit cell instantiated in the RTL, so that synthesis cannot fold it into the
logic behind the synchronizer: with ``test_mode`` held at 0 the pin then
reaches only the first flop, which the crossing check requires. No ASAP7
scan flop has an asynchronous reset, so every other register resets
synchronously.

Scan
----

Scan is full. The tile has six chains, and the top four. Top chain ``k``
runs through the six chains of each of tiles ``3k``, ``3k + 1`` and
``3k + 2`` in series, which the top's RTL wires, and then through a
quarter of the top's own flops, which scan insertion adds. A chain that
changes clock passes a lockup latch.

Clock tree
----------

The top's tree reaches three kinds of sink: its own registers, the
SRAMs' clock pins and the tiles' clock pins, behind which each tile has
its own tree. The SRAMs hang on the register tree, and the tiles' pins
are balanced with the tile's own insertion delay, so that flat timing
across both levels sees registers on both sides of a boundary clocked
together.

The flow-in and refined-out port flops are the exception. Their budgets
count from the mean clock arrival at the top's registers, and the
minimum input delay is 0, so hold at the fast corner needs margin at
these flops. They are built as an early branch, 30 ps ahead for flow-in
and 10 ps for refined-out, which stays inside the 5% of the period that
port registers may lie from the mean. The integration notes give the
arrival at the port flops for each corner, which the flow-in source must
match, since it has no pipeline stage of its own.

Power
-----

The tile is fed at its M6 pins and may drop 0.5% inside. The top carries
the supply from M9 bumps down to the tiles' M6 pins, the SRAMs and its
own rows, and may drop 2.5%. The two add up to the 3% that each rail is
allowed. The top's analysis loads every tile instance with the power of
the tile's own workload and every SRAM with 4 mW, the estimate that the
SRAM's abstract model allows, so a figure that rests on it is an
estimate.
