Release 2.1 run
===============

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` and then
``make handoff THREADS=4``, from a clean clone of commit e1cd005 with an
empty ``HOME``, on a 15-core machine with 47 GB: 101 min for the sign-off
(flow 6 min, release 2.0's reference top 6 min, tile sign-off 6 min, top
sign-off 80 min, the project's own checks the rest) and 2 min for the
hand-off. Both sign-off runs gave SIGNOFF PASS under the release bars,
with the lock check comparing the locked limits and the record check
comparing each one's figures with ``runs/signoff.csv``. The excerpts are
``wmf_tile_signoff.txt`` and ``wmf_top_signoff.txt``, the layout pictures
``wmf_tile.png`` and ``wmf_top.png``, with the spare groups framed in
white.

What changed
------------

Release 2.1 is an ECO-ready base on release 2.0. It keeps the function,
the interface (but for one read-only register), the power goals and the
top's outline, pins, pin order and bump sites.

- ``REVISION`` at 0x03 (b90eb34): 16 pairs of kit tie cells in
  ``wmf_revision``, each bit's net on the cell of its value. The top
  bench reads it; the tile's bench is unchanged.
- Spare cell groups at both levels (fc3b7ea), fixed before global
  placement: 16 groups of three sets on a 4 x 4 grid in the tile, 41
  groups of one set at the top, eight of them in the macro pin channels.
  The tile's outline is derived again with them, and its core height is a
  multiple of four rows.
- The top's frozen check compares with release 2.0's routed top, rebuilt
  from 9816e59 (``make release-2-0-reference``).
- The top's flow (4814ee1): hold is repaired before setup on global
  routes, and the flow-in port flops take the SLVT cell in the
  routed-database stage (``wmf_top_traces.rst``).
- A metal-only change stage and its rehearsal (86429e3,
  ``metal_rehearsal.rst``).

Whole sign-off lines
--------------------

``build/whole_signoff/summary.txt`` as written (long lines folded):

.. code-block:: text

   PASS  flow                       
   PASS  wmf_tile.final             setup 5.0 ps, hold 5.9 ps 
   PASS  wmf_top.final              setup 13.0 ps, hold 4.2 ps 
   PASS  release-2.0-reference      
   PASS  top-pins                   0 pins differ
   PASS  signoff.wmf_tile           SIGNOFF PASS, setup 7.6 ps, hold 4.3 ps, power 11.1 mW
   PASS  scan.tile                  1 SCAN PASS 1 chain 0: 718 flops 1 chain 1: 718 flops 1 chain 2: 71
   9 flops 1 chain 3: 718 flops 1 chain 4: 718 flops 1 chain 5: 719 flops
   PASS  scan.top                   1 SCAN PASS 1 chain 0: 13806 flops 1 chain 1: 13807 flops 1 chain 2
   : 13807 flops 1 chain 3: 13807 flops
   PASS  four-state                 PASS xcheck_top PASS xcheck_tile
   PASS  equiv.tile                 equiv wmf_tile: PASS
   PASS  floorplan.tile             utilization 0.694, aspect 1.003, 0 macros, widest tile channel 0.00
    um, 6 chains with 4310 flops, 96 spare flops passed
   PASS  vt.tile                     RVT 11678 42.1% 1952.0 um2 53.2% LVT 16039 57.9% 1717.1 um2 46.8% 
   SLVT 0 0.0% 0.0 um2 0.0% TT leakage 12.18 uW in the level's own standard cells TT leakage 0.07 uW in
    864 spare cells, 0.6% of the level's own RVT 19369 69.9% 2541.3 um2 69.3% LVT 8348 30.1% 1127.8 um2
    30.7% SLVT 0 0.0% 0.0 um2 0.0% TT leakage 9.42 uW in the level's own standard cells TT leakage 0.07
    uW in 864 spare cells, 0.7% of the level's own PASS
   PASS  equiv.top                  equiv wmf_top: PASS
   PASS  floorplan.top              utilization 0.013, aspect 0.625, 20 macros, widest tile channel 11.
   88 um, 4 chains with 3507 flops, 82 spare flops passed
   PASS  vt.top                      RVT 19171 76.6% 2533.6 um2 81.3% LVT 2705 10.8% 294.1 um2 9.4% SLV
   T 3162 12.6% 290.1 um2 9.3% TT leakage 38.47 uW in the level's own standard cells TT leakage 113.01 
   uW in 12 x wmf_tile (9.42 uW each, from its view) TT leakage 1031.20 uW in 8 x fakeram7_2048x39 (128
   .90 uW each, from its view) TT leakage 0.06 uW in 738 spare cells, 0.2% of the level's own RVT 23891
    95.4% 2919.6 um2 93.6% LVT 867 3.5% 155.8 um2 5.0% SLVT 280 1.1% 42.4 um2 1.4% TT leakage 9.26 uW i
   n the level's own standard cells TT leakage 113.01 uW in 12 x wmf_tile (9.42 uW each, from its view)
    TT leakage 1031.20 uW in 8 x fakeram7_2048x39 (128.90 uW each, from its view) TT leakage 0.06 uW in
    738 spare cells, 0.6% of the level's own PASS
   PASS  spares                     wmf_tile: PASS 16 of 16 groups complete, area 2.37%, maximum distan
   ce 12.34 um of 20 um wmf_top: PASS 41 of 41 groups complete, area 2.38%, maximum distance 37.79 um o
   f 40 um
   PASS  revision-ties              PASS value 0x2100 as expected, 32 tie cells, each bit on one cell o
   f its pair and reaching its read data flop through logic only
   PASS  signoff.wmf_top            SIGNOFF PASS, setup 6.7 ps, hold 5.3 ps, power 209.95 mW
   PASS  flat-timing                func SS: routed, with parasitics setup WNS 6.6 ps hold WNS 20.3 ps 
   func SS: PASS func FF: routed, with parasitics setup WNS 84.9 ps hold WNS 5.5 ps func FF: PASS shift
    SS: routed, with parasitics setup WNS 4481.9 ps hold WNS 20.3 ps shift SS: PASS shift FF: routed, w
   ith parasitics setup WNS 4708.2 ps hold WNS 5.5 ps shift FF: PASS capture SS: routed, with parasitic
   s setup WNS 4546.1 ps hold WNS 20.3 ps capture SS: PASS capture FF: routed, with parasitics setup WN
   S 4767.4 ps hold WNS 5.5 ps capture FF: PASS
   PASS  wmf_tile.5_place.setup     8.5
   PASS  wmf_tile.final.setup       5
   PASS  wmf_tile.final.hold        5.9
   PASS  wmf_tile.final.router      0
   PASS  wmf_tile.final.antenna     0
   PASS  wmf_tile.final.wiring      0
   PASS  wmf_top.5_place.setup      57.1
   PASS  wmf_top.final.setup        13
   PASS  wmf_top.final.hold         4.2
   PASS  wmf_top.final.router       0
   PASS  wmf_top.final.antenna      0
   PASS  wmf_top.final.wiring       0
   WHOLE SIGN-OFF PASS

``signoff/pending`` is empty, so no line is ``OPEN``. The Vt lines give
each level's database before the Vt recovery stage and its final
database. The floorplan check's top utilization counts standard cells
only; the tiles and SRAMs are macros to it.

The top's goals check read 209.95 mW against the goal of 236 mW, the
tile's 11.100 mW against 13.1 mW, and the top's frozen check 0 changes in
ports, pins, pin order and outline against release 2.0's routed top.
Inside it, 15,696 cells were added, 16,263 removed, 3,975 resized and
9,345 moved, and 37,225 nets rerouted, since every tile was placed again
and both levels gained spares.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - level
     - groups, complete
     - spare cells
     - share of cell area
     - farthest register (limit)
     - TT leakage of the spares
   * - tile
     - 16, 16 (3 sets each)
     - 864, 86.78 um2
     - 2.37% of 3,669.12 um2
     - 12.34 um (20 um)
     - 0.07 uW, 0.7% of the tile's own
   * - top
     - 41, 41 (1 set each)
     - 738, 74.12 um2
     - 2.38% of 3,117.76 um2
     - 37.79 um (40 um)
     - 0.06 uW, 0.6% of the top's own

The farthest registers of the top are the input stage's write pointer
(``u_input.write_pointer[0]``, 37.79 um from group r17), a broadcast
register (``u_bcast.upper_data[113]``, 37.16 um) and the window's beat
slots (36.87 um). The spares draw no switching or internal power in the
sign-off's power report (0.068 uW in the tile and 0.058 uW at the top,
all leakage). Every spare is RVT, and no region needed LVT. The hand-off's
inventories list 864 and 738 cells, read back against the final DEF and
netlist.

Power by group
--------------

``python3 flow/power_groups.py build/signoff/NAME/power/instances.tsv
--report build/signoff/NAME/report.json`` on the release run's reports,
TT, activity of the tile's ``stream`` run and the top's ``workload`` run
without cell delays. Release 2.0's figures are from ``release_2_0.rst``.
Spare flops count with the flops and the other spares with the
combinational cells.

.. list-table:: Tile
   :header-rows: 1

   * - group
     - release 2.0 cells
     - release 2.0 mW
     - release 2.1 cells
     - release 2.1 mW
   * - flops
     - 4,310
     - 4.603
     - 4,406
     - 4.596
   * - clock tree buffers
     - 345
     - 2.875
     - 393
     - 2.937
   * - clock gates
     - 94
     - 0.077
     - 94
     - 0.080
   * - combinational
     - 21,947
     - 3.533
     - 22,824
     - 3.487
   * - total
     -
     - 11.087
     -
     - 11.100

.. list-table:: Top, ``workload``
   :header-rows: 1

   * - group
     - release 2.0 cells
     - release 2.0 mW
     - release 2.1 cells
     - release 2.1 mW
   * - flops
     - 3,508
     - 3.693
     - 3,590
     - 3.708
   * - clock tree buffers
     - 549
     - 4.988
     - 484
     - 4.451
   * - clock gates
     - 31
     - 0.039
     - 31
     - 0.043
   * - combinational
     - 21,517
     - 3.222
     - 20,933
     - 3.018
   * - SRAMs, their view
     - 8
     - 33.404
     - 8
     - 33.419
   * - tiles, their leakage
     - 12
     - 0.103
     - 12
     - 0.113
   * - not per instance: twelve tiles at their own run, SRAMs at the
       limits' 4 mW estimate
     -
     - 165.048
     -
     - 165.196
   * - run total
     -
     - 210.496
     -
     - 209.948

The tile's power rose by 0.013 mW. Its tree has 48 more buffers and
0.062 mW more, since the larger core spreads the registers a little
further; its combinational power fell by 0.046 mW. The top's own cells
fell from 11.94 to 11.22 mW: the tree has 65 fewer buffers (0.537 mW
less) and repair on global routes now keeps its setup moves, so fewer
slew buffers stand on the collector paths (584 fewer combinational
cells).

Timing, Vt, leakage, area
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - tile setup at SS, hold at FF (sign-off)
     - +7.9 ps, +5.9 ps
     - +7.6 ps, +4.3 ps
   * - top setup at SS, hold at FF (sign-off)
     - +1.1 ps, +1.5 ps
     - +6.7 ps, +5.3 ps
   * - flat timing, ``func``: setup at SS, hold at FF
     - +1.4 ps, +1.7 ps
     - +6.6 ps, +5.5 ps
   * - top port skew at SS (limit 33.35 ps)
     - 20.3 ps
     - 29.4 ps
   * - flow's final lines, tile and top
     - +5.0 / +5.6 ps, +0.7 / +4.0 ps
     - +5.0 / +5.9 ps, +13.0 / +4.2 ps
   * - static drop at TT, tile (limit 0.5%)
     - 0.241% VDD, 0.220% VSS
     - 0.258% VDD, 0.247% VSS
   * - static drop at TT, top (limit 2.5%)
     - 1.93% VDD, 2.03% VSS
     - 1.81% VDD, 1.86% VSS
   * - Vt mix, tile, before and after recovery
     - 39.1% RVT, 0% SLVT; 75.3% RVT, 0% SLVT
     - 42.1% RVT, 0% SLVT; 69.9% RVT, 0% SLVT
   * - Vt mix, top, before and after recovery
     - 76.3% RVT, 9.6% SLVT; 93.1% RVT, 1.5% SLVT
     - 76.6% RVT, 12.6% SLVT; 95.4% RVT, 1.1% SLVT
   * - TT leakage, tile, before and after recovery
     - 12.27 uW, 8.59 uW
     - 12.18 uW, 9.42 uW
   * - TT leakage, top's own cells, before and after recovery
     - 28.12 uW, 10.63 uW
     - 38.47 uW, 9.26 uW
   * - tile outline
     - 71.172 x 71.280 um, 5,073.1 um2
     - 72.144 x 72.360 um, 5,220.3 um2
   * - cells, tile: synthesized, routed
     - 23,431, 26,696
     - 23,431, 27,717
   * - cells, top: synthesized, routed
     - 9,379, 25,605
     - 9,451, 25,038
   * - cells in all, routed
     - 345,957
     - 357,642
   * - throughput, camera mix
     - 719.2 Mpx/s
     - 719.2 Mpx/s

The top's margins are set by the flow-in ports on both sides: setup at
``u_input.pin_data[6]`` (+6.7 ps) and hold at ``u_input.pin_data[4]``
(+5.3 ps), both above the +3 ps aimed at. These ends carry four SLVT
hold pads after an SLVT input buffer, so the room between the two checks
is fixed by the port budget and the derates on the tree, and the SLVT
flops (which need less setup time) widened it. The port skew rose to
29.4 ps, within 33.35 ps, with the eleven flow-in leaves in RVT as
before.

The tile's hold fell from +5.9 to +4.3 ps at sign-off with the flow's
line unchanged (+5.9 ps); the worst end moved with the new placement.
The tile's leakage rose by 0.83 uW with more cells in LVT (30.1% against
24.7%): the larger core spreads the logic, and recovery swaps back fewer
cells at its margins. The spares' own leakage is 0.07 uW of it.

The top's drop fell to 1.81% / 1.86% without a grid change. Its worst
points are an SRAM's own pin (VDD, 12.7 mV at
``u_linebuf.u_lb1_even.u_macro``, as in release 1.1) and a cell at the
north edge (VSS, 13.0 mV), no longer row-end clock buffers: the tree has
65 fewer buffers. The check loaded each tile with its own run's power
(11.11 mW, 210 mW analysed in all).

Hand-off
--------

``make handoff`` wrote the 25 files of the manifest, stamped with commit
e1cd005, and its read-back passed every line:

.. code-block:: text

   scan wmf_tile: 6 chains of 718 718 719 718 718 719 flops, commit e1cd0054bc43591c62a55ee01e37cddf97479477
   scan wmf_top: 4 chains of 13806 13807 13807 13807 flops, commit e1cd0054bc43591c62a55ee01e37cddf97479477
   manifest: 25 files, commit e1cd0054bc43591c62a55ee01e37cddf97479477
   handoff-check PASS manifest MANIFEST.txt: 25 files listed, commit e1cd0054bc43591c62a55ee01e37cddf97479477
   handoff-check PASS wmf_tile gds final.gds: top cell wmf_tile, 72.144 x 72.360 um, 246 cells
   handoff-check PASS wmf_top gds final.gds: top cell wmf_top, 564.192 x 352.620 um, 323 cells, wmf_tile placed 12 times with 233975 shapes as in final.gds
   handoff-check PASS wmf_tile lef wmf_tile.lef: BLOCK 72.144 x 72.360 um, 234 signal pins, VDD POWER 39 shapes on M6, VSS GROUND 39 shapes on M6
   handoff-check PASS wmf_top lef wmf_top.lef: BLOCK 564.192 x 352.620 um, 116 signal pins, VDD POWER 156 shapes on M9, VSS GROUND 156 shapes on M9
   handoff-check PASS wmf_tile lib wmf_tile_ss.lib: cell wmf_tile, 236 pins
   handoff-check PASS wmf_tile lib wmf_tile_tt.lib: cell wmf_tile, 236 pins
   handoff-check PASS wmf_tile lib wmf_tile_ff.lib: cell wmf_tile, 236 pins
   handoff-check PASS wmf_top lib wmf_top_ss.lib: cell wmf_top, 118 pins
   handoff-check PASS wmf_top lib wmf_top_tt.lib: cell wmf_top, 118 pins
   handoff-check PASS wmf_top lib wmf_top_ff.lib: cell wmf_top, 118 pins
   handoff-check PASS wmf_tile scan wmf_tile.scan: 6 chains of 718 718 719 718 718 719 flops, commit e1cd0054bc43591c62a55ee01e37cddf97479477
   handoff-check PASS wmf_top scan wmf_top.scan: 4 chains of 13806 13807 13807 13807 flops, commit e1cd0054bc43591c62a55ee01e37cddf97479477
   handoff-check PASS wmf_tile spares wmf_tile_spares.csv: 864 cells in 16 groups, compared with final.def and final.v
   handoff-check PASS wmf_top spares wmf_top_spares.csv: 738 cells in 41 groups, compared with final.def and final.v
   handoff-check PASS wmf_tile netlist final.v: linked, 235 masters, 78459 instances
   handoff-check PASS wmf_tile spef final.spef: read onto the linked netlist
   handoff-check PASS wmf_tile sdc wmf_tile_func.sdc: 1 clocks, 197 inputs, 37 outputs
   handoff-check PASS wmf_tile sdc wmf_tile_shift.sdc: 1 clocks, 197 inputs, 37 outputs
   handoff-check PASS wmf_top netlist final.v: linked, 190 masters, 3475049 instances
   handoff-check PASS wmf_top spef final.spef: read onto the linked netlist
   handoff-check PASS wmf_top sdc wmf_top_func.sdc: 2 clocks, 77 inputs, 39 outputs
   handoff-check PASS wmf_top sdc wmf_top_shift.sdc: 2 clocks, 77 inputs, 39 outputs
   handoff-check: PASS

What failed on the way
----------------------

- The top's first placements with spares had 73 and then 54 groups (4.93%
  and 3.70% of the cell area), and design repair removed six of the
  revision tie-low cells (``spares.rst``). The revision cells and nets
  are now kept out of repair, and the top's sites come from a greedy
  cover with a pruning pass.
- The whole sign-off of the development build of fc3b7ea failed three
  ways: the tile's record check (its area had moved; the tile's figures
  were recorded again, e1cd005), the floorplan check, which counted the
  spare flops as scan flops off the chains (mended in 6d3d19a), and
  the top's slack check, setup -2.7 ps at SS on the flow-in ends where
  the flow had read +2.9 ps. The sign-off's extraction put the mean clock
  arrival, which the input budget counts from, 9 ps after the flow's.
  With SLVT flow-in flops and hold repaired first on global routes the
  sign-off's slack check read +6.7 ps and +5.3 ps (4814ee1).
- In that run the flat-timing step read -90.2 ps, because the top had
  been rebuilt under it and the netlist no longer matched the parasitics.
  Run again on matching files it read +6.6 ps and +5.5 ps, as in the
  release run.
- The rehearsal's first sign-off, run beside the release run's top
  sign-off, was stopped by the kernel for want of memory after its
  frozen check had passed. It was run again alone
  (``metal_rehearsal.rst``).
- The spare check's DEF reader and the inventory's read-back each gave a
  wrong detail on one bad copy (``spares.rst``), and were mended.

Against the development runs
----------------------------

The release run's final DEF files equal those of the development build
of e1cd005 byte for byte at both levels (sha256), so the rehearsal, made
on the development build, starts from release 2.1's routed top. The
tile's sign-off figures equal its record run in the development build,
recorded in e1cd005 (+7.6 / +4.3 ps, 11.100 mW). The top's slack equals the development
build's slack check (+6.7 / +5.3 ps).
