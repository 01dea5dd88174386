Release 1.0 run
===============

``make signoff THREADS=4 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--release`` and then
``make handoff THREADS=4``, from a clean clone of commit 039fae6 with an
empty ``HOME``, on a 15-core machine: 138 min for the sign-off (flow 12
min, tile sign-off 9 min, top sign-off 112 min, own checks the rest) and
2 min for the hand-off. Both sign-off runs gave SIGNOFF PASS under the
release bars, with the record check comparing each level's figures with
``runs/signoff.csv``. The sign-off excerpts are ``wmf_tile_signoff.txt``
and ``wmf_top_signoff.txt``; the picture is ``wmf_top.png``.

Whole sign-off lines
--------------------

``build/whole_signoff/summary.txt`` as written (long lines folded):

.. code-block:: text

   PASS  flow                       
   PASS  wmf_tile.final             setup 5.0 ps, hold 6.6 ps 
   PASS  wmf_top.final              setup 0.8 ps, hold 1.5 ps 
   PASS  signoff.wmf_tile           SIGNOFF PASS, setup 7.7 ps, hold 6.2 ps, power 15.473 mW
   PASS  signoff.wmf_top            SIGNOFF PASS, setup 3.7 ps, hold 2.4 ps, power 262.39 mW
   PASS  flat-timing                func SS: routed, with parasitics setup WNS 2.3 ps hold WNS 9.8 ps 
   func SS: PASS func FF: routed, with parasitics setup WNS 90.7 ps hold WNS 2.4 ps func FF: PASS 
   shift SS: routed, with parasitics setup WNS 4440.0 ps hold WNS 9.8 ps shift SS: PASS shift FF: 
   routed, with parasitics setup WNS 4709.7 ps hold WNS 2.4 ps shift FF: PASS capture SS: routed, with 
   parasitics setup WNS 4556.9 ps hold WNS 9.8 ps capture SS: PASS capture FF: routed, with parasitics 
   setup WNS 4779.3 ps hold WNS 2.4 ps capture FF: PASS
   PASS  scan.tile                  1 SCAN PASS 1 chain 0: 1036 flops 1 chain 1: 1036 flops 1 chain 2: 
   1036 flops 1 chain 3: 1036 flops 1 chain 4: 1036 flops 1 chain 5: 1037 flops
   PASS  scan.top                   1 SCAN PASS 1 chain 0: 19511 flops 1 chain 1: 19511 flops 1 chain 
   2: 19511 flops 1 chain 3: 19512 flops
   PASS  four-state                 PASS xcheck_top PASS xcheck_tile
   PASS  equiv.tile                 equiv wmf_tile: PASS
   PASS  floorplan.tile             utilization 0.696, aspect 1.001, 0 macros, widest tile channel 
   0.00 um, 6 chains with 6217 flops passed
   PASS  vt.tile                     RVT 18098 66.4% 2921.0 um2 70.5% LVT 9138 33.6% 1221.8 um2 29.5% 
   SLVT 0 0.0% 0.0 um2 0.0% TT leakage 9.84 uW in the level's own standard cells RVT 21776 80.0% 
   3227.5 um2 77.9% LVT 5460 20.0% 915.2 um2 22.1% SLVT 0 0.0% 0.0 um2 0.0% TT leakage 8.53 uW in the 
   level's own standard cells PASS
   PASS  equiv.top                  equiv wmf_top: PASS
   PASS  floorplan.top              utilization 0.012, aspect 0.625, 20 macros, widest tile channel 
   11.99 um, 4 chains with 3441 flops passed
   PASS  vt.top                      RVT 17353 72.4% 2345.2 um2 78.2% LVT 2570 10.7% 292.2 um2 9.7% 
   SLVT 4055 16.9% 363.5 um2 12.1% TT leakage 49.16 uW in the level's own standard cells TT leakage 
   102.25 uW in 12 x wmf_tile (8.52 uW each, from its view) TT leakage 1031.20 uW in 8 x 
   fakeram7_2048x39 (128.90 uW each, from its view) RVT 22895 95.5% 2815.4 um2 93.8% LVT 939 3.9% 
   164.4 um2 5.5% SLVT 144 0.6% 21.0 um2 0.7% TT leakage 7.69 uW in the level's own standard cells TT 
   leakage 102.25 uW in 12 x wmf_tile (8.52 uW each, from its view) TT leakage 1031.20 uW in 8 x 
   fakeram7_2048x39 (128.90 uW each, from its view) PASS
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
   WHOLE SIGN-OFF PASS

The one ``OPEN`` line is the row of ``signoff/pending``: the tile's
placement misses setup by 6.0 ps with ideal clocks, and the routed tile
meets it.

Hand-off
--------

``make handoff`` wrote the 23 files of the manifest, all stamped with
commit 039fae6, and its read-back passed every line, as in
``handoff.rst`` (the same counts). The top's clock arrival files equal
those of the development build byte for byte.

Against the development run and the README
------------------------------------------

Every figure of this run equals that of the whole sign-off run made in
the development tree on the same build inputs (commit 9012631, whose
files under ``flow/``, ``constraints/``, ``rtl/`` and ``tools/`` are
those of 039fae6): the flow's final slack (tile +5.0 / +6.6 ps, top +0.8 /
+1.5 ps), both sign-off verdicts and figures (tile setup +7.7 ps, hold
+6.2 ps, 15.47 mW; top setup +3.7 ps, hold +2.4 ps, 262.39 mW, drop
1.81% / 1.77%), flat timing, scan, four-state, equivalence, floorplan and
Vt lines. The README's targets table and Release 1.0 section give these
figures. The flow pins four threads, and a rebuild of the top from
synthesis had given a byte-identical final DEF, so no difference was
expected and none was seen.
