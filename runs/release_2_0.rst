Release 2.0 run
===============

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` and then
``make handoff THREADS=4``, from a clean clone of commit 9816e59 with an
empty ``HOME``, on a 15-core machine with 47 GB: 92 min for the sign-off
(flow 6 min, release 1.1's reference top 7 min, tile sign-off 5 min, top
sign-off 70 min, the project's own checks the rest) and 1 min for the
hand-off. Both sign-off runs gave SIGNOFF PASS under the release bars,
with the lock check comparing the locked limits and the record check
comparing each one's figures with ``runs/signoff.csv``. The excerpts are
``wmf_tile_signoff.txt`` and ``wmf_top_signoff.txt``, the layout pictures
``wmf_tile.png`` and ``wmf_top.png``.

What changed
------------

Release 2.0 is a power revision of both levels. It keeps the function,
the interface and the top's outline, pins, pin order and bump sites of
release 1.1.

- Tile RTL (8483a80): the pair unit has two register stages (``distance``,
  then ``product``) instead of four; the lane sums its five products into
  ``column_sum`` in one stage; ``cost_candidate``, ``u_keep_gate`` and the
  tile's ``delayed_weights`` are removed; ``lane_weights`` is stage 1; the
  sequencer's flags move to their new stages (the specification's costing
  table). The tile has 4,310 registers against 6,217.
- Tile layout: the outline derived again at 68% utilization,
  71.172 x 71.280 um (5,073.1 um2) against 76.572 x 76.680 um (5,871.5 um2).
- Top floorplan (0cfd67f): release 1.1's die and pins from a generated pin
  table; the twelve tiles at pitches of 82.944 x 83.160 um found by query
  on the routing tracks, channels 11.772 and 11.880 um; the flow-in lead
  of the clock tree 25 ps with SLVT input buffers.
- Top routed-database stage (9816e59): SLVT hold pads on the flow-in paths
  with a 2.8 ps hold margin, and routed repair at top effort.
- Sign-off: the top's configuration has a ``[frozen]`` table against
  release 1.1's routed top, which ``make`` rebuilds from commit 0bbdb95;
  both configurations have a ``power_mw`` goal with its basis.

``power_revision.rst`` records the development runs that decided these
(the three forms of the distance stage, the merged cones against the Vt
mix, the top's tile pitch and port paths).

Whole sign-off lines
--------------------

``build/whole_signoff/summary.txt`` as written (long lines folded):

.. code-block:: text

   PASS  flow                       
   PASS  wmf_tile.final             setup 5.0 ps, hold 5.6 ps 
   PASS  wmf_top.final              setup 0.7 ps, hold 4.0 ps 
   PASS  release-1.1-reference      
   PASS  top-pins                   0 pins differ
   PASS  signoff.wmf_tile           SIGNOFF PASS, setup 7.9 ps, hold 5.9 ps, power 11.087 mW
   PASS  scan.tile                  1 SCAN PASS 1 chain 0: 718 flops 1 chain 1: 718 flops 1 chain 2: 
   719 flops 1 chain 3: 718 flops 1 chain 4: 718 flops 1 chain 5: 719 flops
   PASS  scan.top                   1 SCAN PASS 1 chain 0: 13806 flops 1 chain 1: 13807 flops 1 chain 2
   : 13807 flops 1 chain 3: 13807 flops
   PASS  four-state                 PASS xcheck_top PASS xcheck_tile
   PASS  equiv.tile                 equiv wmf_tile: PASS
   PASS  floorplan.tile             utilization 0.700, aspect 1.002, 0 macros, widest tile channel 0.00
    um, 6 chains with 4310 flops passed
   PASS  vt.tile                     RVT 10438 39.1% 1825.4 um2 51.0% LVT 16258 60.9% 1755.2 um2 49.0% 
   SLVT 0 0.0% 0.0 um2 0.0% TT leakage 12.27 uW in the level's own standard cells RVT 20109 75.3% 2604.
   9 um2 72.8% LVT 6587 24.7% 975.7 um2 27.2% SLVT 0 0.0% 0.0 um2 0.0% TT leakage 8.59 uW in the level'
   s own standard cells PASS
   PASS  equiv.top                  equiv wmf_top: PASS
   PASS  floorplan.top              utilization 0.013, aspect 0.625, 20 macros, widest tile channel 11.
   88 um, 4 chains with 3507 flops passed
   PASS  vt.top                      RVT 19534 76.3% 2579.5 um2 81.6% LVT 3601 14.1% 383.7 um2 12.1% SL
   VT 2470 9.6% 199.0 um2 6.3% TT leakage 28.12 uW in the level's own standard cells TT leakage 103.10 
   uW in 12 x wmf_tile (8.59 uW each, from its view) TT leakage 1031.20 uW in 8 x fakeram7_2048x39 (128
   .90 uW each, from its view) RVT 23832 93.1% 2911.8 um2 92.1% LVT 1377 5.4% 209.4 um2 6.6% SLVT 396 1
   .5% 41.0 um2 1.3% TT leakage 10.63 uW in the level's own standard cells TT leakage 103.10 uW in 12 x 
   wmf_tile (8.59 uW each, from its view) TT leakage 1031.20 uW in 8 x fakeram7_2048x39 (128.90 uW each
   , from its view) PASS
   PASS  signoff.wmf_top            SIGNOFF PASS, setup 1.1 ps, hold 1.5 ps, power 210.5 mW
   PASS  flat-timing                func SS: routed, with parasitics setup WNS 1.4 ps hold WNS 15.1 ps 
   func SS: PASS func FF: routed, with parasitics setup WNS 87.5 ps hold WNS 1.7 ps func FF: PASS shift
    SS: routed, with parasitics setup WNS 4422.6 ps hold WNS 15.1 ps shift SS: PASS shift FF: routed, w
   ith parasitics setup WNS 4688.4 ps hold WNS 1.7 ps shift FF: PASS capture SS: routed, with parasitic
   s setup WNS 4584.1 ps hold WNS 15.1 ps capture SS: PASS capture FF: routed, with parasitics setup WN
   S 4785.2 ps hold WNS 1.7 ps capture FF: PASS
   PASS  wmf_tile.5_place.setup     9.9
   PASS  wmf_tile.final.setup       5
   PASS  wmf_tile.final.hold        5.6
   PASS  wmf_tile.final.router      0
   PASS  wmf_tile.final.antenna     0
   PASS  wmf_tile.final.wiring      0
   PASS  wmf_top.5_place.setup      45.6
   PASS  wmf_top.final.setup        0.7
   PASS  wmf_top.final.hold         4
   PASS  wmf_top.final.router       0
   PASS  wmf_top.final.antenna      0
   PASS  wmf_top.final.wiring       0
   WHOLE SIGN-OFF PASS

``signoff/pending`` is empty, so no line is ``OPEN``. The Vt lines give
each level's routed database before the Vt recovery stage and its final
database. The floorplan check's top utilization counts standard cells
only; the tiles and SRAMs are macros to it.

The top's goals check read 210.5 mW against the goal of 236 mW, the
tile's 11.087 mW against 13.1 mW, and the top's frozen check 0 changes in
ports, pins, pin order and outline against release 1.1's routed top,
with 13,748 cells added, 12,520 removed, 5,468 resized and 11,861 moved
and 32,797 nets rerouted inside it, since every tile and the tree were
placed again.

Power by group
--------------

``python3 flow/power_groups.py build/signoff/NAME/power/instances.tsv
--report build/signoff/NAME/report.json`` on the release run's reports,
TT, activity of the tile's ``stream`` run and the top's ``workload`` run
without cell delays. Release 1.1's figures are from
``power_release_1_1.rst`` (the same totals as the release 1.1 run).

.. list-table:: Tile
   :header-rows: 1

   * - group
     - release 1.1 cells
     - release 1.1 mW
     - release 2.0 cells
     - release 2.0 mW
   * - flops
     - 6,217
     - 8.858
     - 4,310
     - 4.603
   * - clock tree buffers
     - 372
     - 3.821
     - 345
     - 2.875
   * - clock gates
     - 99
     - 0.086
     - 94
     - 0.077
   * - combinational
     - 20,548
     - 2.709
     - 21,947
     - 3.533
   * - total
     -
     - 15.473
     -
     - 11.087

The tile saves 4.386 mW (28.3%). The lanes' flops fell from 3,285
(7.367 mW) to 1,420 (3.205 mW), at 2.26 uW a flop in both. The flops at
the tile's own level fell from 400 to 370 (``delayed_weights``), the
sequencer's from 40 to 28. The tree lost 27 buffers and 0.946 mW; its
settings were not changed for power (``power_revision.rst``, Clock tree:
slew at TT 31.0 ps against 39.1 ps, port registers against the mean at SS
8.6 ps against 6.1 ps). The combinational logic gained 1,399 cells and
0.824 mW, the merged stages' wider cones switching in one cycle.

.. list-table:: Top, ``workload``
   :header-rows: 1

   * - group
     - release 1.1 cells
     - release 1.1 mW
     - release 2.0 cells
     - release 2.0 mW
   * - flops
     - 3,508
     - 3.682
     - 3,508
     - 3.693
   * - clock tree buffers
     - 528
     - 4.456
     - 549
     - 4.988
   * - clock gates
     - 31
     - 0.040
     - 31
     - 0.039
   * - combinational
     - 20,310
     - 3.111
     - 21,517
     - 3.222
   * - SRAMs, their view
     - 8
     - 33.418
     - 8
     - 33.404
   * - tiles, their leakage
     - 12
     - 0.102
     - 12
     - 0.103
   * - not per instance: twelve tiles at their own run, SRAMs at the
       limits' 4 mW estimate
     -
     - 217.679
     -
     - 165.048
   * - run total
     -
     - 262.488
     -
     - 210.496

The block saves 51.99 mW (19.8%): 133.05 mW of tiles (twelve at
11.087 mW) against 185.68 mW, 65.40 mW of SRAMs (an estimate, unchanged)
and 11.94 mW of the top's own cells against 11.29 mW. The top's own tree
gained 21 buffers and 0.53 mW: its settings changed for timing, not
power (the flow-in lead of 25 ps, ``power_revision.rst``, Flow-in port
paths), and its leaves now reach tiles at new places. The split of that
rise between the two was not measured.

The sign-off's figures leave out glitch power. The delay-annotated
estimate of ``glitch.rst`` puts the pair units' glitches at about
0.28 mW a tile in release 1.1 and 0.37 mW in release 2.0 (24.3% of their
transitions by count, 18.8% by capacitance, against 22.0% and 15.1%).
Twelve tiles at 0.37 mW would add about 4.4 mW to the block, within the
goal's 25.5 mW of room; glitches outside the pair units were not
estimated.

Timing, Vt, leakage, area
-------------------------

Release 1.1's figures are its release run's (``release_1_1.rst``): the
tile is release 1.0's, the top the ECO'd top.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
     - from
   * - tile setup at SS, hold at FF
     - +7.7 ps, +6.2 ps
     - +7.9 ps, +5.9 ps
     - sign-off slack check
   * - top setup at SS, hold at FF
     - +1.9 ps, +2.4 ps
     - +1.1 ps, +1.5 ps
     - sign-off slack check
   * - flat timing across both levels, ``func``
     - setup +1.4 ps at SS, hold +2.6 ps at FF
     - setup +1.4 ps at SS, hold +1.7 ps at FF
     - ``make flat-timing``
   * - tile placement setup at SS, ideal clocks
     - -6.0 ps (a pending row)
     - +9.9 ps
     - flow
   * - top port skew at SS
     - 24.1 ps
     - 20.3 ps
     - sign-off clocks check
   * - top clock slew at TT
     - 41.9 ps
     - 31.8 ps
     - sign-off clocks check
   * - tile Vt mix, before and after recovery
     - 66.4% and 80.0% RVT, 0% SLVT
     - 39.1% and 75.3% RVT, 0% SLVT
     - ``make vt``
   * - top Vt mix, final
     - 95.0% RVT, 1.0% SLVT
     - 93.1% RVT, 1.5% SLVT
     - ``make vt``
   * - tile TT leakage, before and after recovery
     - 9.84, 8.53 uW
     - 12.27, 8.59 uW
     - ``make vt``
   * - top TT leakage, own cells, final
     - 8.43 uW
     - 10.63 uW
     - ``make vt``
   * - tile die, cell area
     - 5,871.5 um2, 4,143 um2
     - 5,073.1 um2, 3,581 um2
     - floorplan, sign-off figures
   * - cells, tile: synthesized, routed
     - 23,239, 27,236
     - 23,431, 26,696
     - synthesis, ``make vt``
   * - cells, top: synthesized, routed
     - 9,436, 24,377
     - 9,379, 25,605
     - synthesis, ``make vt``
   * - cells in all, routed
     - 351,209
     - 345,957
     - twelve tiles and the top
   * - static drop at TT, tile (limit 0.5%)
     - 0.309% VDD, 0.292% VSS
     - 0.241% VDD, 0.220% VSS
     - sign-off drop check
   * - static drop at TT, top (limit 2.5%)
     - 1.81% VDD, 1.77% VSS
     - 1.93% VDD, 2.03% VSS
     - sign-off drop check
   * - throughput, camera mix
     - 719.2 Mpx/s
     - 719.2 Mpx/s
     - top bench, ``test=workload``

The tile's leakage after recovery is 0.06 uW above release 1.1's although
the tile is smaller: the merged cones keep more cells in LVT (24.7%
against 20.0%). The top's own cells leak 2.2 uW more, with 396 SLVT
cells against 234; by their instance names, 256 of the 396 are buffers
added by repair (rebuffering 100, wire length 34, slew 18), hold pads
(93) and the input buffers (11). The top's drop rose although its power fell; its worst
points are a clock buffer in the SRAM area (VDD, 13.5 mV) and a leaf
buffer near the north edge (VSS, 14.2 mV), and the cause was not traced.

Hand-off
--------

``make handoff`` wrote the 23 files of the manifest, stamped with commit
9816e59, and its read-back passed every line:

.. code-block:: text

   scan wmf_tile: 6 chains of 718 718 719 718 718 719 flops, commit 9816e5979acfa871896a36d415534c5d71b085b4
   scan wmf_top: 4 chains of 13806 13807 13807 13807 flops, commit 9816e5979acfa871896a36d415534c5d71b085b4
   manifest: 23 files, commit 9816e5979acfa871896a36d415534c5d71b085b4
   handoff-check PASS wmf_tile gds final.gds: top cell wmf_tile, 71.172 x 71.280 um, 240 cells
   handoff-check PASS wmf_top gds final.gds: top cell wmf_top, 564.192 x 352.620 um, 334 cells, wmf_tile placed 12 times with 228764 shapes as in final.gds
   handoff-check PASS wmf_tile lef wmf_tile.lef: BLOCK 71.172 x 71.280 um, 234 signal pins, VDD POWER 39 shapes on M6, VSS GROUND 39 shapes on M6
   handoff-check PASS wmf_top lef wmf_top.lef: BLOCK 564.192 x 352.620 um, 116 signal pins, VDD POWER 156 shapes on M9, VSS GROUND 156 shapes on M9
   handoff-check PASS wmf_tile netlist final.v: linked, 229 masters, 75432 instances
   handoff-check PASS wmf_top netlist final.v: linked, 198 masters, 3535847 instances
   handoff-check: PASS

The top's ``clk`` arrivals that it wrote are in the integration notes.

What failed on the way
----------------------

- Routing of the first top floorplan stopped on 748 tile pins without
  access, half a track off (tile pitch 83.160 um); the pitch is now found
  by query (0cfd67f).
- With release 1.1's clock-tree settings the top missed setup on 33
  flow-in ends by up to 10.1 ps. A 30 ps lead with SLVT input buffers
  (run A) broke 155 other ends by up to 179.2 ps through slew-buffer
  chains; a 22 ps lead without them (run C) missed by 3.0 ps. The 25 ps
  lead with SLVT input buffers (run B) was kept.
- The whole sign-off of the working tree at 0cfd67f failed the top's
  slack check (a tile credit path at -1.2 ps at SS, flow-in hold at
  -0.7 ps at FF) and one crossing (chain 0's end had moved from the
  ring's reply register to its command register, which the crossing
  entry did not name), and its flat-timing step ran before the top's
  parasitics existed. Commit 9816e59 and the commit before it mend all
  three; the tile's sign-off and every other check passed there.
- The global-route stage of the top reads -135.6 ps on collector paths,
  which the routed-database stage recovers; the cause of the pessimism
  was not traced.

Against the development runs
----------------------------

The flow's lines (tile final +5.0 / +5.6 ps, top final +0.7 / +4.0 ps,
placement +9.9 and +45.6 ps) equal those of the development build of
commit 9816e59. The tile's sign-off figures equal those of its record
run in the working tree at 8483a80 (+7.9 / +5.9 ps, 11.087 mW). The
top's record in ``signoff.csv`` that this run compared with was from the
working tree at 0cfd67f (setup -1.2 ps, hold -0.7 ps, 210.48 mW), within
the record check's tolerances. Its slack figures have since been renewed
from the development build of 9816e59 (``signoff run signoff/wmf_top.toml
--only slack --record``), which read setup +1.1 ps and hold +1.5 ps as
the release run did; the rows of release 1.1's ECO'd top, whose
configuration the head no longer holds, were dropped. The README's
Release 2.0 section gives this run's figures.
