Release 1.1 run
===============

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` and then
``make handoff THREADS=4``, from a clean clone of commit 0bbdb95 with an
empty ``HOME``, on a 15-core machine with 47 GB: 104 min for the
sign-off (flow 5 min, ECO 1 min, tile sign-off 6 min, the top's and the
ECO'd top's sign-off side by side, 74 and 78 min, own checks the rest)
and 1 min for the hand-off. The three sign-off runs gave SIGNOFF PASS
under the release bars, with the lock check comparing the locked limits
and the record check comparing each one's figures with
``runs/signoff.csv``. The ECO's sign-off excerpt is
``wmf_top_eco_signoff.txt``; the tile's and the release 1.0 top's gave
the same lines as in ``wmf_tile_signoff.txt`` and
``wmf_top_signoff.txt``.

The ECO's bench check notes that its twelve runs took 43 s in all,
against the 40 s beyond which the sign-off calls gatesim and mutants
slow; the aimed carry snapshot added one wrap of the counter (about
46 us of simulated time) to the ``ring`` run. The check passed, and
gatesim and mutants passed, ending 585 s and 1,106 s into the run.

Earlier release 1.1 run
-----------------------

A first release run of the same flow, from a clean clone of commit
53b220a, gave every line below with the same figures. Two things were
then mended before this run, neither of which touches the RTL, the
scripts of the layout or the constraints:

- The hand-off's scan files gave each chain's length but not the commit
  they were written at (only the manifest named it). They now carry a
  ``commit`` line, which the manifest check holds to the manifest's
  commit (4b10441, ``handoff.rst``).
- A counter whose carry into bit 16 lands one edge late passed the ECO's
  bench. The ``ring`` run's carry phase now ends with a snapshot aimed at
  the edge on which the lower half wraps, and that counter fails it
  (0bbdb95, ``eco/README.rst``).

A start of the first run from a clone in a folder where the locked limits
cannot be found was stopped after 43 minutes once its lock check read
N/A, and restarted from a clone where the lock check runs.

Whole sign-off lines
--------------------

``build/whole_signoff/summary.txt`` as written (long lines folded):

.. code-block:: text

   PASS  flow                       
   PASS  wmf_tile.final             setup 5.0 ps, hold 6.6 ps 
   PASS  wmf_top.final              setup 0.8 ps, hold 1.5 ps 
   PASS  eco                        cells added 399, moved 0, resized 24, removed 0 nets rerouted: 44 r
   eleased nets with changed pins, 399 new nets
   PASS  wmf_top_eco.final          setup 3.0 ps, hold 3.9 ps 
   PASS  signoff.wmf_tile           SIGNOFF PASS, setup 7.7 ps, hold 6.2 ps, power 15.473 mW
   PASS  signoff.wmf_top            SIGNOFF PASS, setup 3.7 ps, hold 2.4 ps, power 262.39 mW
   PASS  signoff.wmf_top_eco        SIGNOFF PASS, setup 1.9 ps, hold 2.4 ps, power 262.49 mW
   PASS  flat-timing                func SS: routed, with parasitics setup WNS 2.3 ps hold WNS 9.8 ps f
   unc SS: PASS func FF: routed, with parasitics setup WNS 90.7 ps hold WNS 2.4 ps func FF: PASS shift 
   SS: routed, with parasitics setup WNS 4440.0 ps hold WNS 9.8 ps shift SS: PASS shift FF: routed, wit
   h parasitics setup WNS 4709.7 ps hold WNS 2.4 ps shift FF: PASS capture SS: routed, with parasitics 
   setup WNS 4556.9 ps hold WNS 9.8 ps capture SS: PASS capture FF: routed, with parasitics setup WNS 4
   779.3 ps hold WNS 2.4 ps capture FF: PASS
   PASS  scan.tile                  1 SCAN PASS 1 chain 0: 1036 flops 1 chain 1: 1036 flops 1 chain 2: 
   1036 flops 1 chain 3: 1036 flops 1 chain 4: 1036 flops 1 chain 5: 1037 flops
   PASS  scan.top                   1 SCAN PASS 1 chain 0: 19511 flops 1 chain 1: 19511 flops 1 chain 2
   : 19511 flops 1 chain 3: 19512 flops
   PASS  four-state                 PASS xcheck_top PASS xcheck_tile
   PASS  equiv.tile                 equiv wmf_tile: PASS
   PASS  floorplan.tile             utilization 0.696, aspect 1.001, 0 macros, widest tile channel 0.00
    um, 6 chains with 6217 flops passed
   PASS  vt.tile                     RVT 18098 66.4% 2921.0 um2 70.5% LVT 9138 33.6% 1221.8 um2 29.5% S
   LVT 0 0.0% 0.0 um2 0.0% TT leakage 9.84 uW in the level's own standard cells RVT 21776 80.0% 3227.5 
   um2 77.9% LVT 5460 20.0% 915.2 um2 22.1% SLVT 0 0.0% 0.0 um2 0.0% TT leakage 8.53 uW in the level's 
   own standard cells PASS
   PASS  equiv.top                  equiv wmf_top: PASS
   PASS  floorplan.top              utilization 0.012, aspect 0.625, 20 macros, widest tile channel 11.
   99 um, 4 chains with 3441 flops passed
   PASS  vt.top                      RVT 17353 72.4% 2345.2 um2 78.2% LVT 2570 10.7% 292.2 um2 9.7% SLV
   T 4055 16.9% 363.5 um2 12.1% TT leakage 49.16 uW in the level's own standard cells TT leakage 102.25
    uW in 12 x wmf_tile (8.52 uW each, from its view) TT leakage 1031.20 uW in 8 x fakeram7_2048x39 (12
   8.90 uW each, from its view) RVT 22895 95.5% 2815.4 um2 93.8% LVT 939 3.9% 164.4 um2 5.5% SLVT 144 0
   .6% 21.0 um2 0.7% TT leakage 7.69 uW in the level's own standard cells TT leakage 102.25 uW in 12 x 
   wmf_tile (8.52 uW each, from its view) TT leakage 1031.20 uW in 8 x fakeram7_2048x39 (128.90 uW each
   , from its view) PASS
   PASS  eco.flat-timing            func SS: routed, with parasitics setup WNS 1.4 ps hold WNS 9.6 ps f
   unc SS: PASS func FF: routed, with parasitics setup WNS 90.5 ps hold WNS 2.6 ps func FF: PASS shift 
   SS: routed, with parasitics setup WNS 4446.9 ps hold WNS 9.6 ps shift SS: PASS shift FF: routed, wit
   h parasitics setup WNS 4710.0 ps hold WNS 2.6 ps shift FF: PASS capture SS: routed, with parasitics 
   setup WNS 4556.9 ps hold WNS 9.6 ps capture SS: PASS capture FF: routed, with parasitics setup WNS 4
   779.3 ps hold WNS 2.6 ps capture FF: PASS
   PASS  eco.scan                   1 SCAN PASS 1 chain 0: 19511 flops 1 chain 1: 19577 flops 1 chain 2
   : 19511 flops 1 chain 3: 19512 flops
   PASS  eco.four-state             PASS xcheck_wmf_top_eco PASS xcheck_wmf_top_eco_backpressure
   PASS  eco.equiv                  equiv wmf_top_eco: PASS
   PASS  eco.floorplan              utilization 0.015, aspect 0.625, 20 macros, widest tile channel 11.
   99 um, 4 chains with 3507 flops chain 0 shifts on clk, then ring_clk chain 1 shifts on clk chain 2 s
   hifts on clk chain 3 shifts on clk passed
   PASS  eco.vt                      RVT 23158 95.0% 2855.4 um2 93.6% LVT 985 4.0% 167.8 um2 5.5% SLVT 
   234 1.0% 28.5 um2 0.9% TT leakage 8.43 uW in the level's own standard cells TT leakage 102.25 uW in 
   12 x wmf_tile (8.52 uW each, from its view) TT leakage 1031.20 uW in 8 x fakeram7_2048x39 (128.90 uW
    each, from its view) PASS
   OPEN  wmf_tile.5_place.setup     -6, listed in signoff/pending
   PASS  wmf_tile.final.setup       5
   PASS  wmf_tile.final.hold        6.6
   PASS  wmf_tile.final.router      0
   PASS  wmf_tile.final.antenna     0
   PASS  wmf_tile.final.wiring      0
   PASS  wmf_top.5_place.setup      58.9
   PASS  wmf_top.final.setup        0.8
   PASS  wmf_top.final.hold         1.5
   PASS  wmf_top.final.router       0
   PASS  wmf_top.final.antenna      0
   PASS  wmf_top.final.wiring       0
   PASS  wmf_top_eco.final.setup    3
   PASS  wmf_top_eco.final.hold     3.9
   PASS  wmf_top_eco.final.router   0
   PASS  wmf_top_eco.final.antenna  0
   PASS  wmf_top_eco.final.wiring   0
   WHOLE SIGN-OFF PASS

The one ``OPEN`` line is the row of ``signoff/pending``: the tile's
placement misses setup by 6.0 ps with ideal clocks, and the routed tile
meets it.

Hand-off
--------

``make handoff`` wrote the 23 files of the manifest, stamped with commit
0bbdb95, with the top's views, netlist, parasitics and GDS from the ECO'd
top and the tile's from release 1.0's tile, and its read-back passed
every line. Its lines that differ from release 1.0's hand-off
(``handoff.rst``: 322 cells in the top's GDS, chain 1 of 19,511 flops, 190
masters and 3,206,185 instances in the top's netlist; the instances
count fill, which the ECO stage removes before placing its cells and
inserts again at the end):

.. code-block:: text

   scan wmf_top: 4 chains of 19511 19577 19511 19512 flops, commit 0bbdb95f137b8ff4f6eee98d660e1819fc651bc1
   manifest: 23 files, commit 0bbdb95f137b8ff4f6eee98d660e1819fc651bc1
   handoff-check PASS manifest MANIFEST.txt: 23 files listed, commit 0bbdb95f137b8ff4f6eee98d660e1819fc651bc1
   handoff-check PASS wmf_top gds final.gds: top cell wmf_top, 564.192 x 352.620 um, 330 cells, wmf_tile placed 12 times with 228055 shapes as in final.gds
   handoff-check PASS wmf_tile scan wmf_tile.scan: 6 chains of 1036 1036 1036 1036 1036 1037 flops, commit 0bbdb95f137b8ff4f6eee98d660e1819fc651bc1
   handoff-check PASS wmf_top scan wmf_top.scan: 4 chains of 19511 19577 19511 19512 flops, commit 0bbdb95f137b8ff4f6eee98d660e1819fc651bc1
   handoff-check PASS wmf_top netlist final.v: linked, 202 masters, 3204861 instances
   handoff-check: PASS

Against the development runs and the README
-------------------------------------------

The flow's and the ECO stage's lines equal those of the development
build, of CI's build at commit 68646cd and of the first release run at
53b220a (top final +0.8 / +1.5 ps, ECO final +3.0 / +3.9 ps, cells added
399). The whole sign-off's lines are those of the first release run,
word for word, and the ECO's sign-off figures equal those of its record
run on the development build (setup +1.9 ps, hold +2.4 ps, 262.49 mW).
The README's Release 1.1 section gives this run's figures.
