Floorplan
=========

The block is built as two levels. The tile ``wmf_tile`` is hardened once on
M1 to M6 and placed twelve times. The top ``wmf_top`` holds the eight
line-buffer macros, the input, window and broadcast logic, the collector
and the ring, and routes its signals on M1 to M7 with power on M8 and M9.
This note derives the sizes of both levels and explains where each part of
the top sits. All placement, pin and grid scripts find their objects by
query (macro masters, instance names of the RTL units, port name patterns).

Tile outline
------------

The tile's floorplan sizes its core from the scan-swapped cell area and
the spare cells at 68% utilization and an aspect of 1.0. The width is
rounded up to two sites and the height to four rows. The top mirrors every
other row of tiles, and only a height of four rows lets both orientations
put the tile's pins on the top's 48 nm tracks at one row pitch (see Top
outline). Release 2.0 removed 1,907 pipeline flops from the tile, and
release 2.1 adds 16 spare groups, so the outline was derived again each
time:

.. list-table::
   :header-rows: 1

   * - quantity
     - release 1.1
     - release 2.0
     - release 2.1
   * - synthesized cells
     - 23,239
     - 23,431
     - 23,431
   * - registers
     - 6,217
     - 4,310
     - 4,310
   * - cell area after the scan swap
     - 3,867.4 um2
     - 3,338.1 um2
     - 3,338.1 um2
   * - spare cells
     - none
     - none
     - 86.8 um2 (16 groups, 864 cells)
   * - core
     - 75.492 x 75.600 um (67.8%)
     - 70.092 x 70.200 um (67.8%)
     - 71.064 x 71.280 um (67.6%)
   * - die, with a 0.54 um margin
     - 76.572 x 76.680 um, 5,871.5 um2
     - 71.172 x 71.280 um, 5,073.1 um2
     - 72.144 x 72.360 um, 5,220.3 um2
   * - placed cells and utilization
     - 24,608 cells, 69.6%
     - 24,596 cells, 70.0%
     - 25,178 cells, 69.4%

At 68% the spares alone would need one more row pair, a 71.82 um die. Its
264 core rows of release 2.1 are the next multiple of four.

Column and configuration pins are on the north edge (M5), result pins on
the east edge (M4), and clock, reset and scan pins on the west edge (M4).
Its supply pins are the M6 straps, every 2.7 um.

Top outline
-----------

The top keeps release 1.1's die of 564.192 x 352.620 um (1.6:1) and every
signal pin where release 1.1 has it, so the SoC keeps its floorplan, bump
sites and repeater paths. The pins are placed from a table that
``flow/wmf_top/pin_table.py`` writes from release 1.1's routed top, and
``make top-pins-check`` compares the committed table with that database.
Release 1.1 derived this die from the height of its tile array (four
76.68 um rows at an 88.56 um pitch, 5 um margins, 1.6 times as wide).

The tiles are placed in the same arrangement. Each pitch comes down from
the tile plus a 12 um channel until the tiles' pins meet the top's 48 nm
M4 and M5 tracks in every column and in both row orientations:

- The column pitch must be a whole number of sites and of tracks (0.432
  um), so it is floor((72.144 + 12) / 0.432) x 0.432 = 83.808 um, with
  vertical channels of 11.664 um. In release 2.0 the first pitch on the
  site grid alone put the second column's north pins half a track off,
  and the router found no access to 748 of them.
- A mirrored row puts a pin at the tile's height less its offset, so the
  row pitch plus the tile height must be half a track more than a whole
  number of tracks, and twice the pitch a whole number. The pitch is
  therefore a multiple of four rows (1.08 um), and the tile's core height
  a multiple of four rows too. The row pitch is 84.24 um, with horizontal
  channels of 11.88 um.
- The array is 3 x 84.24 + 72.36 = 325.08 um high and
  2 x 83.808 + 72.144 = 239.76 um wide. It stands against the 15 um
  collector band at the east edge and midway up the die, so that the
  middle channel meets the refined-out pins as before.

The width needed is 5 + 223.13 (macro row) + 20 (least broadcast gap) +
239.76 (tiles) + 15 (collector band) + 5 = 507.9 um. The rest widens the
gap between the macro row and the tiles to 76.3 um (79.0 um in release
2.0, 62.6 um in release 1.1), where the window control and the first
broadcast stage sit.

The router needs the macros' pins on its 48 nm tracks, so every macro
origin is moved up from the placement grid to the next multiple of the
track pitch, and neighbouring SRAM pairs stand one site further apart
than back to back, to keep their obstructions at the M4 spacing. The
table gives the placed positions of the routed top.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
   * - die
     - 0 to 564.192
     - 0 to 352.620
   * - macro row
     - 5.022 to 228.068
     - 181.440 to 348.040
   * - tiles
     - 307.152 to 544.212
     - 17.280 to 338.040
   * - collector band
     - 544.212 to 563.112
     - 1.080 to 351.540

West band
---------

- The eight ``fakeram7_2048x39`` macros (20.33 x 166.6 um, all pins on the
  west edge on M4) stand upright in one row along the north edge. Each line
  buffer's even macro is mirrored (MY) and its odd macro upright (R0), so
  the two face a shared 15.04 um pin channel. This keeps the address, data
  and capture flops of both macros beside their pins, and puts the parity
  multiplexer of each line buffer in its channel, so 132 bits rather than
  264 leave the row. Neighbouring pairs stand back to back, one site apart.
- Macro x positions step by whole sites (20.358 um a macro, 15.012 um a
  channel), so every macro is on the placement and manufacturing grids.
- Line-buffer control and window assembly sit south of the macro row, the
  input port flops in a 40 um strip by the west flow-in pins, and the ring
  in a 30 um strip along the south edge under the macro row.
- ``clk``, ``rst_n`` and ``flow_in_*`` are on the west edge below the
  macro row, and ``refined_out_*`` on the east edge within 40 um of the
  middle. ``ring_*``, ``scan_*``, ``scan_en`` and ``test_mode`` are on the
  south edge under the macro row. Horizontal pins are on M4 and vertical
  pins on M5.

Tiles and channels
------------------

Tile ``t`` is placed in row ``t / 3`` and column ``t % 3``, row 0 at the
south. Rows 0 and 2 are R0 and rows 1 and 3 are MX, so each pair of rows
turns its north pins to one channel:

- Channel A (between rows 0 and 1) carries the ``upper`` broadcast copy to
  tiles 0 to 5.
- Channel C (between rows 2 and 3) carries the ``lower`` copy to tiles 6 to
  11.
- Channel B (between rows 1 and 2) carries results only and has a soft
  placement blockage.

The second broadcast stage and its clock gate are held to their channel
during global placement. The input port flops, the refined-out port flops
and skid buffer, and the ring are held to their strips the same way. Both
placers keep every other cell out of such a region, so the regions are
removed once global placement has put their members in place, and the
repair buffers of the broadcast and the results can then stand in the
channels.

The rows of the vertical channels are kept, each with a tap at both ends,
so that buffers can stand at the tiles' result and scan pins. The macro
halo is 0.5 um.

Channel tracks
~~~~~~~~~~~~~~

Above the tiles the top has only M7, which runs north and south, so every
east-west wire runs in a horizontal channel, on M4 and M6 for long runs.

.. list-table::
   :header-rows: 1

   * - channel
     - M4 tracks
     - M6 tracks, less straps
     - broadcast
     - credits and acks
     - results
     - total
   * - A
     - 247
     - 185 - 11 = 174
     - 216
     - 6 + 2
     - 60 (tiles 0, 1)
     - 284 of 421
   * - B
     - 247
     - 185 - 6 = 179
     - 0
     - 4
     - 120 (tiles 3, 4, 6, 7)
     - 124 of 426
   * - C
     - 247
     - 185 - 6 = 179
     - 216
     - 6 + 2
     - 60 (tiles 9, 10)
     - 284 of 426

Each broadcast copy is 165 column bits, one valid, six last flags, 30 slot
bits (five a tile) and 14 configuration bits. A tile result is 29 data bits
and a valid. Tiles in column 2 face the collector band directly and use no
channel. If all results of rows 0 and 1 went through channel A, it would
carry 346 wires, 82% of its tracks. Global routing of the placed top ended
with no overflow. Its fullest spot (92%) lies at the south edge of the
macro row, where the line buffers' read data leaves the pin channels.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.27
   * - M5
     - straps, also over the line-buffer macros
     - 0.12
     - 10.8
   * - M6
     - straps
     - 0.288
     - 21.6
   * - M7
     - straps, also over the tiles
     - 0.544
     - 21.6
   * - M8
     - straps
     - 1.6
     - 10.8
   * - M9
     - straps, to the die edge, block pins
     - 1.6
     - 10.8

- The M9 straps keep one pitch from the die origin: VSS at x = 3.78 +
  10.8 k um and VDD at x = 9.18 + 10.8 k um. The M8 straps have the same
  positions in y. A bump site on any M9 strap of its net can feed the grid.
- The line-buffer macros' M4 rails are joined by the M5 straps that cross
  them, two of each net per macro. The tiles' M6 rails are joined by the
  M7 straps that cross them, three or four of each net per tile.
- The V6 arrays (M6 to M7) are cut at a 0.078 um pitch and the V8 arrays
  (M8 to M9) at 0.114 um, because the default arrays break the cut spacing
  rules.
- The kit gives M8 and M9 no resistance. The grid step sets them to 8.4 and
  8.9 mohm/um before the grid check.

Spare cells
-----------

The spare groups are placed as fixed cells after the grid and before
global placement, so the logic places and closes around them. Each set
holds 18 cells (1.8 um2), and each group keeps its cells within a few rows
of its site, its tie cells among them.

- Tile: three sets in each of 16 groups, on a 4 x 4 grid of sites at the
  middle of each sixteenth of the core. With 4,310 registers spread evenly
  over a 71 um core, no register is more than about 13 um from the nearest
  site, against a 20 um limit.
- Top: one set a group. Two groups stand in each of the four macro pin
  channels, at one and two thirds of the macro height, for the address,
  data and read-capture flops there. The other groups go where a first,
  timing-driven global placement puts the registers: a greedy cover takes
  the site that brings most registers within 36 um of a group, until all
  are, and then drops any site that the others make redundant. That
  placement is undone and the logic is placed around the fixed groups.
  Registers that the final global placement takes more than 38 um from
  every group get a group of their own before legalization. The margin
  below the 40 um limit leaves room for the registers to move in
  legalization and repair.
- No group stands inside a tile or a macro, because the search for free
  row space counts every fixed cell as taken, tiles and macros included.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - spare cells
     - share of cell area
     - farthest register
   * - tile
     - 16 of 3 sets
     - 864, 86.8 um2
     - 2.37%
     - 12.3 um
   * - top
     - 41 of 1 set (8 in the pin channels, 33 by the registers)
     - 738, 74.1 um2
     - 2.38%
     - 37.8 um

The share counts every core cell but taps, fill and blocks. The figures
are those of the spare check on the routed databases of the release 2.1
run.

Placement results
-----------------

The figures below come from the placed top of release 2.1 with the routed
tile's views, at SS with ideal clocks in functional mode. Slack includes
20 ps of uncertainty and 5% derates.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (tile as a black box)
     - 9,471
   * - placed cells, spares included
     - 18,515 (R 77.3%, L 9.0%, SL 13.7%)
   * - cell area
     - 2,571 um2
   * - utilization (cells, taps and macros over the core)
     - 47.2%
   * - setup WNS, TNS
     - +57.1 ps, 0 ps
