Integration notes
=================

``wmf_top`` is a hard macro with one core supply, two clocks and three
interfaces: the flow-in stream on the west edge, the refined-out stream on
the east edge and the configuration ring on the south edge. The ports,
registers and protocols are given in the interface note, which is the
contract for integration. This note adds what the SoC team needs to place,
clock, feed and test the block.

Hand-off views
--------------

``make handoff`` writes the hand-off set of both levels into
``build/handoff/`` from the released routed databases, and ends with
``make handoff-check``, which reads every view back. Neither target runs
the flow, and both stop if a final database is missing. No view is ever
committed. ``MANIFEST.txt`` lists each file with its level, corner or
mode, size, sha256 and the commit it was written at.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``wmf_tile/`` and ``wmf_top/``
     - contents
   * - layout
     - ``final.gds``
     - the top holds the tile's own layout at each of its twelve places;
       the SRAMs are empty outlines, since the kit has no layout of them
   * - abstract
     - ``LEVEL.lef``
     - outline, pins on their edges, obstructions over every layer in use,
       and ``VDD`` and ``VSS`` on the supply layer (M6 tile, M9 top)
   * - timing
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - one corner a session, from the constraints without port drivers
   * - netlist
     - ``final.v``
     - routed, with fill and tap cells
   * - parasitics
     - ``final.spef``
     - the router's extraction, one RC corner for SS, TT and FF
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - plain SDC in ps and fF, each exception with its reason
   * - scan
     - ``LEVEL.scan``
     - each chain's ports, length, clocks, lockup latches and cells
   * - clock arrival
     - ``wmf_top_clock_ss.txt``, ``_tt``, ``_ff``
     - the top's ``clk`` arrival at its registers, port flops and macro
       pins, one corner a file

We note the following for the SoC team:

- The port budgets count from a reference pin, the register of the block
  nearest the mean arrival of its clock at SS and at FF. Each SDC names
  that pin.
- The SPEF is the only extraction model of the kit's rules, so it serves
  every timing corner.
- The timing views leave out exceptions with ``-to`` or ``-through``. At
  the top these are the bounds between ``clk`` and ``ring_clk``, which act
  inside the block only.
- The line-buffer SRAMs have a typical-only timing view, so the SRAM
  paths in the slow and fast views are derated by 10% and remain
  estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - shift and capture
     - source
   * - ``clk``
     - 1.5 GHz (667 ps)
     - 100 MHz, one pulse a pattern in capture
     - SoC core clock, or the tester
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz, one pulse a pattern in capture
     - the ring master, or the tester

``clk`` and ``ring_clk`` may run at any ratio at or below their rated
frequencies. ``ring_clk`` may stop between commands, and ``clk`` while no
frame is in progress, a ring command then waiting for ``clk``. A ring
reset with ``clk`` slower than ``ring_clk`` has one limit, given in the
interface note (Resets).

The port budgets count from the clock's arrival at the register of the
block nearest the mean arrival of its registers, which each SDC names as
the reference pin. The flow-in and refined-out port flops sit on an early
branch of the block's tree. The source of flow-in has no pipeline stage
of its own, so it must be clocked with the port flops' arrival. The
arrivals below are those that ``make handoff`` writes for each corner
(``wmf_top_clock_CORNER.txt``), with the router's extraction of release
2.2's layout (README, Release 2.2). The flow-in port flops lead the
registers' mean by 18.9 to 22.1 ps at SS.

.. list-table::
   :header-rows: 1

   * - ``clk`` arrival (ps)
     - SS
     - TT
     - FF
   * - mean of the top's registers, to which the budgets count
     - 466.5
     - 366.4
     - 309.8
   * - flow-in port flops
     - 444.4 to 447.6
     - 346.6 to 348.9
     - 290.2 to 292.2
   * - refined-out port flops
     - 460.9 to 462.5
     - 363.8 to 365.3
     - 308.3 to 309.5
   * - tile clock pins (each tile adds its own tree behind the pin)
     - 288.4 to 303.4
     - 227.7 to 243.2
     - 193.4 to 208.6
   * - SRAM clock pins
     - 493.4 to 500.2
     - 384.7 to 390.2
     - 323.3 to 327.7

Port budgets
------------

Every budget counts from the reference pin of its clock. Input delays
give the time outside before the pin, output delays the time outside
after it, and every minimum is 0 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - shift
     - capture
   * - ``flow_in_valid``, ``flow_in_data``, ``flow_in_ready``
     - ``clk``
     - 434 ps
     - 434 ps
     - 434 ps
   * - ``refined_out_ready``, ``refined_out_valid``, ``refined_out_data``
     - ``clk``
     - 300 ps
     - 300 ps
     - 300 ps
   * - ``ring_in``, ``ring_rst_n``, ``ring_out``
     - ``ring_clk``
     - 5 ns
     - 5 ns
     - 5 ns
   * - ``scan_in``, ``scan_out``
     - ``clk``, and ``ring_clk`` for ``scan_out[0]`` in shift
     - 66.7 ps, no data
     - 5 ns
     - 1 ns, no data
   * - ``rst_n``
     - none
     - at most 667 ps to the synchronizer, hold not checked
     - at most 10 ns through the bypass
     - at most 10 ns through the bypass

Sign-off times ``func`` and shift. Capture is timed by the project's flat
timing check only, at 10 ns. Each port is driven by a ``BUFx4`` and loaded
with 4 fF in every mode.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - driven
     - minimum length
   * - ``rst_n``
     - any time, from any source
     - 8 cycles of ``clk``
   * - ``ring_rst_n``
     - from a flop on ``ring_clk``
     - 4 cycles of ``ring_clk``

At power-up ``ring_rst_n`` must have been low for its minimum length
before ``rst_n`` is released for the first time, because the ring's flops
could otherwise hand the core a stray request. After that either reset can
be applied alone, and what each does to the other domain is given in the
interface note (Resets). After a core reset the block copies the reset
values of its configuration to the tiles before it takes the first pixel,
so ``flow_in_ready`` is first high on the 77th ``clk`` edge after the
first edge that samples ``rst_n`` high (the 75th in test mode). In test mode both
synchronizers are bypassed and the pins act directly.

The ring itself (command and reply frames, registers, commit) is given in
the interface note (Ring, Registers, Commit), which is the contract for
the ring master.

Release 1.1 adds one read-only register pair, ``OUT_STALLS`` at 0x0C (low
half) and 0x0D (high half), which the release's interface note gives under
Registers. It counts the cycles with ``refined_out_valid`` high and
``refined_out_ready`` low, is cleared by the core reset and is copied by the
``CONTROL`` bit 1 snapshot with the other four counters. Like them it lags
the pins by one cycle, so a snapshot taken in core cycle ``n`` holds the
events up to cycle ``n - 2``, and ``PIXELS_OUT + OUT_STALLS`` is the number
of cycles with ``refined_out_valid`` high since the core reset. Software
that sees fewer than 691 Mpx/s reads ``STALLS`` and ``OUT_STALLS`` from one
snapshot: the first counts cycles held at flow-in, the second cycles held
by the consumer. Release 1.0 reads 0x0C and 0x0D as 0. The ports, the
timing budgets and the tile are the same in both releases.

Release 2.0 is a power revision and is pin-compatible with release 1.1:
the outline (564.192 x 352.620 um), every pin, the pin order, the bump
sites, the registers and the port budgets are unchanged, and the
sign-off's frozen check compared the first four with release 1.1's routed
top. The tile is smaller, 71.172 x 71.280 um (5,073.1 um2) against
76.572 x 76.680 um (5,871.5 um2), and the twelve tiles stand at pitches
of 82.944 um in x and 83.160 um in y inside the same outline, with
channels of 11.772 and 11.880 um. Each result leaves the block three
core cycles earlier after its window is complete (interface note,
Release notes); the rate is unchanged. The scan chains are shorter
(Test), and the hand-off views of both levels are new.

Release 2.1 is pin-compatible with release 2.0, and the sign-off's frozen
check compared its ports, pins, pin order and outline with release 2.0's
routed top. It is a base for later fixes in metal and via layers only:

- ``REVISION`` at 0x03 reads the base release and the metal revision
  (0x2100 in release 2.1, interface note, Registers). Each bit comes from a tie
  cell, so the value is the same after either reset. A later metal-only
  change raises the low byte, and software can tell the layers of a part
  from it.
- Both levels carry spare cell groups for such changes, 2.4% of the cell
  area at each level (floorplan note, Spare cells). They draw leakage
  only and are in no scan chain. Their inputs are tied low by tie cells
  of their own group.
- The hand-off adds ``wmf_tile_spares.csv`` and ``wmf_top_spares.csv``,
  one row per spare cell: instance, cell, lower-left corner in um,
  orientation and group. ``make handoff-check`` reads them back against
  the final DEF and netlist.
- The tile is 72.144 x 72.360 um (5,220.3 um2) against 71.172 x 71.280 um,
  and the twelve tiles stand at pitches of 83.808 um in x and 84.240 um in
  y, with channels of 11.664 and 11.880 um. The scan chains keep release
  2.0's lengths.

Release 2.2 keeps release 2.1's ports, pins, pin order, outline, tile,
spare groups and hand-off files, and the sign-off's frozen check compared
the first four with release 2.0's routed top. Its top is laid out again
for a changed ring port:

- ``REVISION`` reads 0x2200.
- The ring receiver takes no bits up to the edge that samples the reply's
  last bit, and the master may start the next command on the edge after
  it (interface note, Ring).
- A command that the core executed before a core reset is not executed
  again, and its reply gives what it read (interface note, Resets).
- In shift the tester drives ``clk`` and ``ring_clk`` in phase (Test),
  and ``scan_out[0]`` counts from ``ring_clk`` (Port budgets).

Configuration sequence
----------------------

1. Release both resets.
2. Write ``LINE_WIDTH`` and both LUTs over the ring.
3. Write 1 to ``CONTROL`` bit 0 and poll ``STATUS`` bit 0 until it reads
   0, or simply start streaming, since flow-in is held off until the
   commit has been applied.

A new configuration can be written at any time. It takes effect at the
next frame boundary after the commit, but a LUT entry written while
``STATUS`` bit 0 is set may reach the tiles with the commit being
applied.

Test
----

Scan is full, with four chains at the top. Each top chain passes through
the six chains of three tiles and then through a quarter of the top's own
flops. The scan files give each chain's ports, length, clock and order, and
name the commit they were written at.
Release 1.1 put its 66 new flops into chain 1, which runs on ``clk``
alone. Release 2.0's tile has 4,310 flops against 6,217, in six chains of
718 or 719, so every top chain is shorter:

.. list-table::
   :header-rows: 1

   * - chain
     - release 1.0
     - release 1.1
     - release 2.0
     - release 2.1
   * - 0
     - 19,511
     - 19,511
     - 13,806
     - 13,806
   * - 1
     - 19,511
     - 19,577
     - 13,807
     - 13,807
   * - 2
     - 19,511
     - 19,511
     - 13,807
     - 13,807
   * - 3
     - 19,512
     - 19,512
     - 13,807
     - 13,807

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - shift
     - 1
     - 1
     - ``clk`` and ``ring_clk`` at 100 MHz, in phase
   * - capture
     - 0
     - 1
     - one pulse of ``clk`` or of ``ring_clk``, never both, on the shift
       timing
   * - function
     - 0
     - 0
     - ``clk`` at 1.5 GHz, ``ring_clk`` at 100 MHz

``test_mode`` bypasses both reset synchronizers, so the tester controls
reset directly. It holds ``rst_n`` and ``ring_rst_n`` high through shift
and may pulse them low in capture. Chain 0 of the top ends in the ring's
flops on ``ring_clk``, behind a lockup latch, so both clocks must be
pulsed in shift, and in phase, because sign-off times that hop with the
two clocks' rising edges together. Capture is not at speed: the patterns are stuck-at
patterns, and pulsing one clock a pattern keeps every path between the
two clocks out of capture.

Power
-----

The block has one supply pair (``VDD``, ``VSS``) at 0.63 V at the slow
corner. It is fed at bump sites on M9. The block may drop 2.5% from the
bumps to the tiles' pins and its own rows, and each tile a further 0.5%
inside.

The bumps stand on a regular grid of 43.2 um in both directions, four M9
strap pitches. The VSS grid is offset from the VDD grid by 16.2 um in x,
onto the nearest VSS strap, and by half a pitch (21.6 um) in y. Each bump
is a pad 16 um square, centred on an M9 strap of its own net and joined to
it along the pad's whole width; the other net's straps pass under the pad
without a via. The drop analysis feeds each pad's strap at five points
3.6 um apart along the strap (the pad's width less one strap width), so
520 points a net; ``flow/bump_sources.py`` prints them for the sign-off
configuration, and ``make bump-sources-check`` compares the two.

.. list-table::
   :header-rows: 1

   * - net
     - first site (x, y) in um
     - pitch in x and y
     - sites
   * - ``VDD``
     - 9.18, 9.18
     - 43.2 um
     - 13 x 8
   * - ``VSS``
     - 25.38, 30.78
     - 43.2 um
     - 13 x 8

Current and drop
~~~~~~~~~~~~~~~~

The figures below are the sign-off's power and static drop checks of each
level in release 2.2's run (README, Release 2.2), at TT and 0.7 V, with
switching activity from the workload run of each level's bench (``stream``
for the tile, ``workload`` for the top, 1.5 GHz). The activity comes from
a run without cell delays, so glitch power is left out. The top's power
holds its twelve tiles, each counted with the power of the tile's own
run, and the eight SRAMs from their view.

.. list-table::
   :header-rows: 1

   * - level
     - power at the workload
     - current in ``VDD`` and in ``VSS``
     - static drop, ``VDD`` / ``VSS``
     - limit
   * - ``wmf_tile``, alone, fed at its M6 pins
     - 11.10 mW
     - 15.9 mA
     - 0.258% / 0.247% (1.81 / 1.73 mV)
     - 0.5%
   * - ``wmf_top``, fed at the bumps above, tiles included
     - 209.60 mW, of which 133.2 mW in the tiles and 65.4 mW in the SRAMs
       (release 2.1: 209.95 mW)
     - 299.4 mA, about 2.9 mA a bump
     - 1.82% / 2.05% (12.7 / 14.4 mV)
     - 2.5%

The two drops add: the top's analysis gives the drop from the bumps to
each tile's supply pins, with each tile loaded with its own run's power
at its pins, and the tile's own analysis, fed ideally at those pins, gives
the drop inside it. The worst cell inside a tile therefore sees at most
the sum, 2.08% on ``VDD`` and 2.30% on ``VSS``, within the 3.0% that the
two limits allow together. The top's worst points lie at an SRAM pin
(``VDD``) and at an SRAM's clock buffer by the north edge (``VSS``), not
at a tile, so the sum overstates the drop at any one tile.

What is not signed off
----------------------

Both levels pass their whole sign-off runs and the project's own checks
(see the README, Release 2.0). The following lie outside what those runs
judge, and the SoC team should know them:

- The SRAMs' timing view is typical-only. The SS and FF figures of every
  path that starts or ends at an SRAM pin come from that view derated by
  10%, so they are estimates. The SRAMs have no layout in the kit: the GDS
  holds their outlines, and DRC and LVS see only their pins.
- Scan capture is timed by the project's own flat timing check (SS and
  FF, 10 ns), not by the sign-off, which times ``func`` and shift. No
  test-pattern generation has been run, so the fault coverage of the scan
  chains is not known.
- The clearing of ``refined_out_valid`` by ``rst_n`` in shift mode is
  checked on the RTL only; on the netlist the chains shift in that mode.
- Power leaves out glitch power (activity from a run without cell
  delays). Only static drop is analysed; dynamic drop, electromigration
  (the kit gives no current limits) and crosstalk delay are not.
- The kit has no antenna rules, so no antenna check was made.
