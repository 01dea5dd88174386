Hand-off views and their read-back
==================================

``make handoff THREADS=4`` on the layouts of commit 039fae6 (the release
commit; the build was made by ``make signoff`` in the development tree,
whose whole sign-off passed at both levels) wrote 23 files into
``build/handoff/`` and ``make handoff-check`` read each back:

.. code-block:: text

   handoff-check PASS manifest MANIFEST.txt: 23 files listed
   handoff-check PASS wmf_tile gds final.gds: top cell wmf_tile, 76.572 x 76.680 um, 232 cells
   handoff-check PASS wmf_top gds final.gds: top cell wmf_top, 564.192 x 352.620 um, 322 cells, wmf_tile placed 12 times with 228055 shapes as in final.gds
   handoff-check PASS wmf_tile lef wmf_tile.lef: BLOCK 76.572 x 76.680 um, 234 signal pins, VDD POWER 42 shapes on M6, VSS GROUND 42 shapes on M6
   handoff-check PASS wmf_top lef wmf_top.lef: BLOCK 564.192 x 352.620 um, 116 signal pins, VDD POWER 156 shapes on M9, VSS GROUND 156 shapes on M9
   handoff-check PASS wmf_tile lib wmf_tile_ss.lib: cell wmf_tile, 236 pins
   handoff-check PASS wmf_tile lib wmf_tile_tt.lib: cell wmf_tile, 236 pins
   handoff-check PASS wmf_tile lib wmf_tile_ff.lib: cell wmf_tile, 236 pins
   handoff-check PASS wmf_top lib wmf_top_ss.lib: cell wmf_top, 118 pins
   handoff-check PASS wmf_top lib wmf_top_tt.lib: cell wmf_top, 118 pins
   handoff-check PASS wmf_top lib wmf_top_ff.lib: cell wmf_top, 118 pins
   handoff-check PASS wmf_tile scan wmf_tile.scan: 6 chains of 1036 1036 1036 1036 1036 1037 flops
   handoff-check PASS wmf_top scan wmf_top.scan: 4 chains of 19511 19511 19511 19512 flops
   handoff-check PASS wmf_tile netlist final.v: linked, 221 masters, 83990 instances
   handoff-check PASS wmf_tile spef final.spef: read onto the linked netlist
   handoff-check PASS wmf_tile sdc wmf_tile_func.sdc: 1 clocks, 197 inputs, 37 outputs
   handoff-check PASS wmf_tile sdc wmf_tile_shift.sdc: 1 clocks, 197 inputs, 37 outputs
   handoff-check PASS wmf_top netlist final.v: linked, 190 masters, 3206185 instances
   handoff-check PASS wmf_top spef final.spef: read onto the linked netlist
   handoff-check PASS wmf_top sdc wmf_top_func.sdc: 2 clocks, 77 inputs, 39 outputs
   handoff-check PASS wmf_top sdc wmf_top_shift.sdc: 2 clocks, 77 inputs, 39 outputs
   handoff-check: PASS

The top's netlist is linked with the tile's netlist below each of the
twelve instances, so its instance count holds the tiles' cells. The
top's ``clk`` arrival files match the table of the integration notes
(Clocks) to the tenth of a picosecond.

A bad input
-----------

To see the read-back fail, the views were copied to
``build/handoff_bad/`` and ``flow_in_valid`` was misspelt
``flow_in_vaild`` in the three lines of ``wmf_top_func.sdc`` that name
it; then ``make handoff-check HANDOFF_DIR=build/handoff_bad
HANDOFF_WORK=build/handoff_bad_work`` ran. It exited non-zero, and both
the manifest and the constraints read-back failed:

.. code-block:: text

   handoff-check FAIL manifest MANIFEST.txt: 23 files listed
     wmf_top/wmf_top_func.sdc differs from its entry
   handoff-check FAIL wmf_top sdc wmf_top_func.sdc: 2 clocks, 77 inputs, 39 outputs
     [WARNING STA-0366] port 'flow_in_vaild' not found. Near it: flow_in_valid.
   handoff-check FAIL session netlist_wmf_top_func: exit 1 (build/handoff_bad_work/check/netlist_wmf_top_func.log)
   handoff-check: FAIL

The release run's own ``make handoff`` from a clean clone is recorded in
``release.rst``.

Commit in the scan files
------------------------

From release 1.1 on, each ``LEVEL.scan`` names the commit it was written
at, and the manifest check holds it to the commit of ``MANIFEST.txt``.
The scan read-back regenerates the file with the commit that the file
names, so that only the chains are compared there. ``make handoff
THREADS=4`` on the build of release 1.1 (the work tree then held this
change uncommitted, hence ``-dirty``) gave:

.. code-block:: text

   handoff-check PASS manifest MANIFEST.txt: 23 files listed, commit 6b6c7b379853e3ee17d78268eaffa9df81b2e0e9-dirty
   handoff-check PASS wmf_tile scan wmf_tile.scan: 6 chains of 1036 1036 1036 1036 1036 1037 flops, commit 6b6c7b379853e3ee17d78268eaffa9df81b2e0e9-dirty
   handoff-check PASS wmf_top scan wmf_top.scan: 4 chains of 19511 19577 19511 19512 flops, commit 6b6c7b379853e3ee17d78268eaffa9df81b2e0e9-dirty

To see the new check fail, the views were copied, the commit line of
``wmf_top.scan`` was set to forty zeros and its manifest entry was given
the edited file's size and sum, so that only the commit was wrong. The
manifest check then failed on it. With the commit line also deleted
from ``wmf_tile.scan``, both the manifest check and that file's scan
read-back failed:

.. code-block:: text

   handoff-check FAIL manifest MANIFEST.txt: 23 files listed, commit 6b6c7b379853e3ee17d78268eaffa9df81b2e0e9-dirty
     wmf_top.scan names commit 0000000000000000000000000000000000000000, the manifest 6b6c7b379853e3ee17d78268eaffa9df81b2e0e9-dirty
   handoff-check FAIL manifest MANIFEST.txt: 23 files listed, commit 6b6c7b379853e3ee17d78268eaffa9df81b2e0e9-dirty
     wmf_tile/wmf_tile.scan differs from its entry
     manifest: /tmp/hf/wmf_tile/wmf_tile.scan names no commit
     wmf_top.scan names commit 0000000000000000000000000000000000000000, the manifest 6b6c7b379853e3ee17d78268eaffa9df81b2e0e9-dirty
   handoff-check FAIL wmf_tile scan wmf_tile.scan: differs from the chains traced in the netlist
