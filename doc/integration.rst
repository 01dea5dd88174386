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
     - frequency
     - source
   * - ``clk``
     - 1.5 GHz in function, 100 MHz in shift
     - SoC core clock
   * - ``ring_clk``
     - 100 MHz, asynchronous to ``clk``
     - the ring master

The flow-in and refined-out budgets count from the clock's arrival at the
port flops, which sit on an early branch of the block's tree. The source
of flow-in has no pipeline stage of its own, so it must be clocked with
the same arrival. The arrivals below come from the routed top of commit
c84fc2f, with the flow's own extraction; the sign-off's extraction of the
same layout, in its whole run, put the mean at 488.0 ps (SS), 375.6 ps
(TT) and 312.4 ps (FF).

.. list-table::
   :header-rows: 1

   * - clock arrival at ``clk``'s sinks
     - SS (ps)
     - FF (ps)
   * - mean of the top's registers, to which the budgets count
     - 486.4
     - 310.2
   * - flow-in and refined-out port flops
     - 460.3 to 489.9
     - 291.8 to 311.3
   * - tiles' inner registers
     - 498 to 517
     - 320 to 328

Resets
------

``rst_n`` may be asserted at any time and must stay low for at least 8
cycles of ``clk``. ``ring_rst_n`` must be driven from a flop on
``ring_clk`` and stay low for at least 4 of its cycles. Either reset can
be applied alone, and what each does to the other domain is given in the
interface note. After a core reset the block applies the reset values of
its configuration before it takes the first pixel.

Configuration sequence
----------------------

1. Release both resets.
2. Write ``LINE_WIDTH`` and both LUTs over the ring.
3. Write 1 to ``CONTROL`` bit 0 and poll ``STATUS`` bit 0 until it reads
   0, or simply start streaming, since flow-in is held off until the
   commit has been applied.

A new configuration can be written at any time. It takes effect at the
next frame boundary after the commit.

Test
----

Scan is full, with four chains at the top. Each top chain passes through
the six chains of three tiles and then through a quarter of the top's own
flops. Shift runs at 100 MHz with ``scan_en`` and ``test_mode`` high.
``test_mode`` bypasses both reset synchronizers, so the tester controls
reset directly.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
   * - shift
     - 1
     - 1
   * - capture
     - 0
     - 1
   * - function
     - 0
     - 0

Chain 0 of the top ends in the ring's flops on ``ring_clk``, behind a
lockup latch, so both clocks must be pulsed in shift. The scan files give
the order of every chain from ``scan_in`` to ``scan_out``.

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
