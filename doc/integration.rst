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

The hand-off set is the GDS, the abstract (LEF), timing views at SS, TT
and FF, the netlist with its parasitics, the constraints and the scan
chain definition. They are written from the routed database, which the
flow does not reach yet, so none exists at present. No view is ever
committed. The line-buffer SRAMs have a typical-only timing view, so the
SRAM paths in the slow and fast views are derated by 10% and remain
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
