Release 2.2 run
===============

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``, from a
clean clone of commit a4581de with an empty ``HOME``, on a 15-core machine
with 47 GB: 92 min (flow 7 min, release 2.0's reference top 6 min, tile
sign-off 6 min, top sign-off 71 min, the project's own checks the rest),
beside a CI run of the same commit for its first 30 min. Both sign-off
runs gave SIGNOFF PASS under the release bars, with the lock check
comparing the locked limits and the record check comparing each one's
figures with ``runs/signoff.csv``. The excerpts are
``wmf_tile_signoff.txt`` and ``wmf_top_signoff.txt``, the top's layout
picture ``wmf_top.png``. The flow's final DEF of both levels has the same
sha256 as the development build's (tile 1e999b0c, top 4bbc4d52). The
tile's RTL, constraints and flow are release 2.1's, and its sign-off
figures are release 2.1's to the last digit.

``make handoff THREADS=4`` then ran on the same databases after the clone
was moved to commit 5d50c03 (2 min, every view read back). At a4581de it
had stopped on the top's ``func`` SDC with "no single reason in
constraints/wmf_top.sdc" for the four ring crossing exceptions, which the
mode test had left under one comment. 5d50c03 gives each its own reason
again and changes nothing else. ``make flow THREADS=4`` at 5d50c03 gave
the same final DEF and GDS of both levels, byte for byte, as the release
run, and ``signoff run --only exceptions,constrained,sdc`` on those
databases at 5d50c03 passed with the same 11 exceptions over 128
endpoints.

What changed
------------

- ``wmf_ring``: the reply state ends three edges later, so the receiver
  takes no bits up to the edge that samples the reply's last bit, and a
  core reset keeps a raised acknowledge while the synchronized request is
  high (02ee200, ``ring_repairs.rst``).
- ``REVISION`` reads 0x2200 (02ee200, 1934c6a).
- The top's cross-clock bounds and hold exceptions apply outside shift;
  in shift ``scan_out[0]`` counts from ``ring_clk`` and the crossing's
  ``clk`` flops keep a hold-only exception on their functional inputs
  (9a22373).
- The top's flow checks the spare cover after the placement's and the
  tree's legalization (6667d22, d469a93).
- The metal-only rehearsal left the build (d804a60). It runs at commit
  26821bb, on release 2.1's base layers.

Whole sign-off lines
--------------------

``build/whole_signoff/summary.txt`` as written (long lines folded):

.. code-block:: text

   PASS  flow
   PASS  wmf_tile.final             setup 5.0 ps, hold 5.9 ps
   PASS  wmf_top.final              setup 20.1 ps, hold 5.5 ps
   PASS  release-2.0-reference
   PASS  top-pins                   0 pins differ
   PASS  signoff.wmf_tile           SIGNOFF PASS, setup 7.6 ps, hold 4.3 ps, power 11.1 mW
   PASS  scan.tile                  1 SCAN PASS 1 chain 0: 718 flops 1 chain 1: 718 flops 1 chain 2:
   719 flops 1 chain 3: 718 flops 1 chain 4: 718 flops 1 chain 5: 719 flops
   PASS  scan.top                   1 SCAN PASS 1 chain 0: 13806 flops 1 chain 1: 13807 flops 1 chain
   2: 13807 flops 1 chain 3: 13807 flops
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
   PASS  floorplan.top              utilization 0.013, aspect 0.625, 20 macros, widest tile channel
   11.88 um, 4 chains with 3507 flops, 84 spare flops passed
   PASS  vt.top                      RVT 17764 74.9% 2414.3 um2 80.5% LVT 2441 10.3% 261.5 um2 8.7%
   SLVT 3524 14.9% 323.3 um2 10.8% TT leakage 41.76 uW in the level's own standard cells TT leakage
   113.01 uW in 12 x wmf_tile (9.42 uW each, from its view) TT leakage 1031.20 uW in 8 x
   fakeram7_2048x39 (128.90 uW each, from its view) TT leakage 0.06 uW in 792 spare cells, 0.2% of the
   level's own RVT 22703 95.7% 2829.4 um2 94.3% LVT 832 3.5% 137.1 um2 4.6% SLVT 194 0.8% 32.6 um2 1.1%
    TT leakage 7.77 uW in the level's own standard cells TT leakage 113.01 uW in 12 x wmf_tile (9.42 uW
    each, from its view) TT leakage 1031.20 uW in 8 x fakeram7_2048x39 (128.90 uW each, from its view)
   TT leakage 0.06 uW in 792 spare cells, 0.8% of the level's own PASS
   PASS  spares                     wmf_tile: PASS 16 of 16 groups complete, area 2.37%, maximum
   distance 12.34 um of 20 um wmf_top: PASS 44 of 44 groups complete, area 2.65%, maximum distance
   37.76 um of 40 um
   PASS  revision-ties              PASS value 0x2200 as expected, 32 tie cells, each bit on one cell
   of its pair and reaching its read data flop through logic only
   PASS  signoff.wmf_top            SIGNOFF PASS, setup 3.5 ps, hold 5.6 ps, power 209.6 mW
   PASS  flat-timing                func SS: routed, with parasitics setup WNS 3.7 ps hold WNS 20.7 ps
   func SS: PASS func FF: routed, with parasitics setup WNS 93.3 ps hold WNS 6.4 ps func FF: PASS shift
    SS: routed, with parasitics setup WNS 4372.6 ps hold WNS 20.7 ps shift SS: PASS shift FF: routed,
   with parasitics setup WNS 4601.3 ps hold WNS 6.4 ps shift FF: PASS capture SS: routed, with
   parasitics setup WNS 4520.3 ps hold WNS 20.7 ps capture SS: PASS capture FF: routed, with parasitics
    setup WNS 4758.3 ps hold WNS 6.4 ps capture FF: PASS
   PASS  wmf_tile.5_place.setup     8.5
   PASS  wmf_tile.final.setup       5
   PASS  wmf_tile.final.hold        5.9
   PASS  wmf_tile.final.router      0
   PASS  wmf_tile.final.antenna     0
   PASS  wmf_tile.final.wiring      0
   PASS  wmf_top.5_place.setup      48.7
   PASS  wmf_top.final.setup        20.1
   PASS  wmf_top.final.hold         5.5
   PASS  wmf_top.final.router       0
   PASS  wmf_top.final.antenna      0
   PASS  wmf_top.final.wiring       0
   WHOLE SIGN-OFF PASS

``signoff/pending`` is empty. The top's goals check read 209.60 mW
against the goal of 236 mW, the tile's 11.100 mW against 13.1 mW, and the
top's frozen check 0 changes in ports, pins, pin order and outline against
release 2.0's routed top (inside it, 14,824 cells added, 16,700 removed,
3,608 resized and 8,904 moved, 35,479 nets rerouted).

Figures against release 2.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - top setup at SS, hold at FF (sign-off)
     - +6.7 ps, +5.3 ps
     - +3.5 ps, +5.6 ps
   * - top shift mode, setup at SS, hold at FF
     - cross-clock hop bounded, hold not checked
     - +4,372.7 ps, +5.6 ps, the hop timed
   * - flat timing, ``func``
     - +6.6 ps, +5.5 ps
     - +3.7 ps, +6.4 ps
   * - top flow, setup and hold
     - +13.0 ps, +4.2 ps
     - +20.1 ps, +5.5 ps
   * - port skew at SS
     - 29.4 ps
     - 23.8 ps
   * - top power at the workload, TT
     - 209.95 mW
     - 209.60 mW
   * - top static drop, ``VDD`` / ``VSS``
     - 1.81% / 1.86%
     - 1.82% / 2.05%
   * - top cell area (sign-off), spare groups
     - 3,117.8 um2, 41 groups (2.38%)
     - 2,999.1 um2, 44 groups (2.65%)
   * - top's own TT leakage after recovery
     - 9.26 uW
     - 7.77 uW
   * - top cells, synthesized and routed
     - 9,451 and 25,038
     - 9,456 and 23,729

The top's worst setup at SS is a collector path,
``u_collect.next_tile[6]`` to ``u_collect.line_count[7]``, at +3.5 ps
against the flow's +20.1 ps for the whole top; the gap was not traced. The drop's worst ``VSS`` point is the clock buffer at
``u_lb3_odd``'s clock pin by the north edge (206.7, 346.1 um), the
pin-channel row ends that release 2.0's trace named; at 2.05% it stays
within the 2.5% limit.

What failed on the way
----------------------

- The first release run, of commit 0ed2b0e, failed the spare check on the
  top: ``u_linebuf.u_lb2_even.enable`` and ``u_lb3_even.enable`` at 41.1
  and 40.4 um from group r14. Global placement had left them 32 um from
  it, and legalization beside the macro row moved them 11 um east. A
  check after legalization then showed ``u_bcast.lower_slots[13]`` moved
  12 um by the tree's legalization (41.5 um). The cover is now checked
  after both, and groups added there are legalized around (6667d22). The
  run was stopped during its top sign-off, and CI of the same commit
  failed on the same check.
- A power check run alone (``--only power``) counts the tiles by their
  views' leakage (76.4 mW for the block); the record keeps the whole
  run's figure.
- The hand-off's SDC step, above.
