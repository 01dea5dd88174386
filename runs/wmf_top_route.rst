Top from placement to GDS
=========================

We took ``wmf_top`` from the placed database to a routed, filled database
and a merged GDS, against the tile's views written from its routed
database. The tile views had not changed since the last placement, so
placement was redone only for the floorplan fixes below. Each stage ran
with four threads and took under a minute, apart from the GDS merge
(35 s).

.. image:: wmf_top.png

Results by stage
----------------

Setup is at SS, hold at FF unless noted. The figures before the final
row come from placement or global-route estimates, and the final row from
extracted parasitics.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, TNS (ps)
     - hold WNS (ps)
     - cells (R / L / SL)
     - cell area (um2)
   * - placement
     - +23.8, 0
     - not timed
     - 17,480
     - 2,426
   * - clock tree and repair
     - -17.3, -339
     - -7.9 (SS +6.5)
     - 17,652 (72 / 17 / 11%)
     - 2,412
   * - global route
     - -12.7, -116
     - -23.2
     - 17,652
     - 2,412
   * - global route, repaired
     - -43.8, -1,073
     - +1.0 (SS +26.5)
     - 24,398 (68 / 11 / 21%)
     - 2,937
   * - final, extracted
     - -41.2, -419
     - +3.1, TNS 0 (SS +24.4)
     - 24,398
     - 2,937

Global routing ended with no overflow (405,658 um of wire, at most 6.3%
of any layer's tracks in use). Detailed routing left no violations, and
the final checks found 0 router violations, 0 antenna violations and 0
wiring faults. Utilization, counting cells, taps and macros over the
core, is 51.3% before fill.

Clock tree
----------

The SRAM clock pins are taken off the clock before the tree is built and
joined afterwards to the nearest leaf buffer that drives register clock
pins on the free clock, with no clock gate above it (3 to 55 um away). The tiles' clock pins stay on the tree, whose
builder balances them against the insertion delay in the tile's Liberty
view. The port flops are given an early branch as skew on purpose, 30 ps
asked for the 35 flow-in flops and 10 ps for the 37 refined-out flops.
The clock wire is estimated on M5. Skew is bounded at 25 ps and the slew
aim is 60 ps.

.. list-table::
   :header-rows: 1

   * - final, extracted
     - SS (ps)
     - FF (ps)
   * - mean arrival at the top's registers
     - 483.6
     - 311.1
   * - port flops, range
     - 451.9 to 495.5
     - 290.9 to 317.1
   * - port flops, mean
     - 476.4
     - 305.2
   * - tile clock pins
     - 317.9 to 328.7
     - 201.6 to 208.8
   * - tile pins plus the tile's own latency (190.7, 112.8)
     - 509 to 519
     - 314 to 322
   * - SRAM clock pins
     - 508.4 to 549.5
     - 316.2 to 337.7

The tiles' inner registers are clocked 25 to 36 ps after the mean of the
top's registers at SS and 3 to 11 ps after it at FF. The SS tile latency
is that of the tile's own sign-off run. The largest setup skew that the
timer reports between the top and a tile pin is 219 ps, which is the
tile's insertion delay seen from outside and not a fault.

What failed and what we changed
-------------------------------

- Detailed routing first stopped with no access to 3,496 macro pins
  (DRT-0073). The floorplan placed the macros exactly on the row and site
  grid, which left their M4 and M5 pins off the 48 nm tracks. Every macro
  origin is now moved up the placement grid to a multiple of the track
  pitch. The tiles moved by 1.35 um in y and 0.216 um in x, the SRAM row
  by 0.54 um in y.
- The next route left three M4 spacing violations between SRAMs standing
  back to back, whose obstructions were 28 nm apart. Neighbouring pairs
  are now one site further apart.
- An SRAM was first hung on a repair buffer that happened to be a clock
  buffer cell, and in the next run five SRAMs were hung on leaves behind
  clock gates, which the equivalence check of the sign-off run caught
  (``fail macros: 5 of 2788 macro inputs differ``). A leaf is now a tree
  buffer that drives register clock pins and reaches the clock port
  through tree buffers alone.

Open items
----------

These were the open items of this run. Later runs closed the first: each
SRAM clock pin now has a buffer of its own, the port flops keep their
early branch, hold repair takes no hold cells, and a stage on the routed
database repairs on extracted wiring; the whole sign-off run of commit
``6b5fdd5`` passes (the top's port-path record).

- Setup fails at SS on the port paths alone: 34 flow-in flops (worst
  -41.2 ps) and 7 refined-out data flops, TNS -419 ps. Hold repair at
  global route closed hold on the same flow-in paths by taking their
  setup. In an earlier run, in which the repair kept setup, setup passed
  at +12.4 ps and hold failed on these 35 flops by up to 19.6 ps at FF.
  So the flow-in budget has no window. The minimum input delay is 0, the
  input counts from a reference register that shares no clock path with
  the port flop, and the 5% derates on a 480 ps tree eat from both
  sides. An early branch can only lead the mean by the 5% of the period
  that sign-off allows between port registers and the mean. A shallower
  tree (a trunk on M7 straight to the tiles, so the top's registers need
  not wait for the tiles' 190 ps) would shrink the derated spread, and so
  would a minimum input delay above 0 in the port budget.
- Global-route hold repair added about 6,400 cells. Most of them are
  hold buffers, and where they sit has not been examined yet.
- The picture, the clock report and the figures above come from direct
  runs of the stage scripts. The make targets for these stages were
  written in the same change and have not yet been run end to end.
