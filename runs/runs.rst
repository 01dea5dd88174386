Runs
====

One row for each run that decided something. Setup is at SS and hold at
FF, both with 5% derates and the SDC's uncertainties. Placement rows use
ideal clocks. Area is standard-cell area without fill, taps or macros.
Each level's own record in this folder gives the paths and the causes.

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - stage reached
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - global-route overflow
     - router DRC
     - area (um2)
     - record
   * - tile
     - 2cb281f
     - placement
     - -6.0 / -15.3
     - not timed
     - not run
     - not run
     - 3,975
     - ``wmf_tile_route.rst``
   * - tile
     - 1a36c65
     - detailed route, GDS
     - +9.4 / 0
     - +6.6
     - 7 edges over the adjusted capacity only
     - 0
     - 4,143
     - ``wmf_tile_route.rst``
   * - tile
     - b219ab3
     - whole sign-off, SIGNOFF PASS
     - +15.3 / 0
     - +6.2
     - none
     - 0
     - 4,143
     - ``wmf_tile_signoff.txt``
   * - top
     - scripts before 864cd80, not committed
     - placement, regions as fences
     - down to -1,800 / not recorded
     - not timed
     - not run
     - not run
     - not recorded
     - ``wmf_top_place.rst``
   * - top
     - fc8975a
     - placement
     - +23.8 / 0
     - not timed
     - none
     - not run
     - 2,426
     - ``wmf_top_place.rst``
   * - top
     - e8fc87c
     - detailed route, GDS
     - -41.2 / -419
     - +3.1
     - none
     - 0
     - 2,937
     - ``wmf_top_route.rst``
   * - top
     - e8fc87c, scratch settings
     - detailed route, no port-flop lead
     - -113.9 / -7,963
     - +5.4
     - none
     - 0
     - not recorded
     - ``wmf_top_ports.rst``
   * - top
     - 04c91cc
     - whole sign-off, not complete when recorded
     - -45.1 / -567
     - met
     - none
     - 0
     - 2,937
     - ``wmf_top_signoff.txt``
   * - top
     - ee3ac67
     - detailed route, port flops on leaves of their own beside their
       neighbours
     - -34.3 / -1,205
     - -10.5
     - none
     - 0
     - 2,785
     - ``wmf_top_ports.rst``
   * - top
     - a2a8bab
     - detailed route, GDS; early branch again, no hold cells in hold
       repair
     - +0.7 / 0
     - +4.1
     - none
     - 0
     - 3,006
     - ``wmf_top_ports.rst``
   * - top
     - a2a8bab
     - sign-off run of slack, clocks and electrical checks
     - -3.9 / -12
     - +5.7
     - none
     - 0
     - 3,006
     - ``wmf_top_ports.rst``
   * - top
     - 3f2192d
     - sign-off run of slack
     - -2.7 / -5
     - +3.6
     - none
     - 0
     - 3,006
     - ``wmf_top_ports.rst``
   * - top
     - c84fc2f
     - detailed route, GDS; flow-in leaves in RVT
     - +3.5 / 0
     - +1.9
     - none
     - 0
     - 3,006
     - ``wmf_top_ports.rst``
   * - tile
     - 6b5fdd5
     - whole sign-off, SIGNOFF PASS
     - +15.3 / 0
     - +6.2
     - none
     - 0
     - 4,143
     - ``wmf_tile_signoff.txt``
   * - top
     - 6b5fdd5
     - whole sign-off, SIGNOFF PASS
     - +1.5 / 0
     - +4.2
     - none
     - 0
     - 3,008
     - ``wmf_top_signoff.txt``
   * - top
     - 8028900, scratch settings
     - router's crosstalk repair off at global route, sign-off run of
       slack, clocks and electrical checks
     - +1.0 / 0
     - +1.8
     - none
     - 0
     - 2,614
     - ``wmf_top_cells.rst``
   * - top
     - 8028900, scratch settings
     - SRAM clock buffers fed three tree levels higher, sign-off run of
       slack, clocks and electrical checks
     - -2.9 / -5.2
     - +2.6
     - none
     - 0
     - 2,863
     - ``wmf_top_cells.rst``
   * - tile
     - 6c1ad03
     - Vt recovery, sign-off run of slack
     - +7.7 / 0
     - +6.2
     - 5 tracks on 5 edges
     - 0
     - 4,143
     - ``vt_recovery.rst``
   * - top
     - 6c1ad03
     - rebuilt on the recovered tile, Vt recovery at a 5 ps setup
       margin, sign-off run of slack
     - -7.0 / -10.5
     - +2.5
     - 8 tracks on 4 edges
     - 0
     - 3,001
     - ``vt_recovery.rst``
   * - top
     - ab052c3
     - Vt recovery at a 20 ps setup margin, sign-off run of slack
     - +3.7 / 0
     - +2.4
     - 8 tracks on 4 edges
     - 0
     - 3,001
     - ``vt_recovery.rst``
   * - both
     - da004a8
     - whole ``make signoff``, development tree: every check passed but
       the top's gatesim, whose ``reset_test_mode`` run on the scanned
       netlist shifted scan data into the tiles (fixed in the bench,
       commit 85154b2)
     - tile +7.7 / 0, top +3.7 / 0
     - tile +6.2, top +2.4
     - tile 5 tracks on 5 edges, top 8 tracks on 4 edges
     - 0
     - tile 4,143, top 3,001
     - ``release.rst``
   * - both
     - 9012631
     - whole ``make signoff``, development tree: SIGNOFF PASS at both
       levels, every project check passing (140 min)
     - tile +7.7 / 0, top +3.7 / 0
     - tile +6.2, top +2.4
     - tile 5 tracks on 5 edges, top 8 tracks on 4 edges
     - 0
     - tile 4,143, top 3,001
     - ``release.rst``
   * - both
     - 039fae6
     - ``make handoff`` in the development tree, read-back passing, and
       once on a bad constraints file, failing
     - as above
     - as above
     - as above
     - 0
     - as above
     - ``handoff.rst``
   * - both
     - 039fae6
     - release run: ``make signoff`` with ``--release`` and ``make
       handoff`` from a clean clone; SIGNOFF PASS at both levels, every
       project check passing, views read back (140 min)
     - tile +7.7 / 0, top +3.7 / 0
     - tile +6.2, top +2.4
     - tile 5 tracks on 5 edges, top 8 tracks on 4 edges
     - 0
     - tile 4,143, top 3,001
     - ``release.rst``
   * - top, ECO
     - development tree before 7cfadde
     - release 1.1 ECO stage on release 1.0's final top, six variants of
       cone source, anchor and locking, judged by the stage's extracted
       slack; none closed (-201.7 to +0.5 ps)
     - -201.7 to +0.5
     - not recorded
     - incremental, not recorded
     - not recorded
     - not recorded
     - ``wmf_top_eco.rst``
   * - top, ECO
     - 7cfadde
     - first sign-off run of the ECO'd top: new cells named with plain
       brackets, read as bus bits in the written DEF and netlist; 148
       nets without parasitics, power stopped
     - +2.3 / 0
     - -2.5
     - incremental, no congestion markers
     - 0
     - 3,049
     - ``wmf_top_eco.rst``
   * - top, ECO
     - 68646cd
     - ECO stage and final stage with the counter built with its event
       entering last, released cells locked throughout and the new flops
       inside chain 1: cells added 399, moved 0, resized 24, removed 0
     - +3.0 / 0
     - +3.9
     - incremental, no congestion markers
     - 0
     - 3,049
     - ``wmf_top_eco.rst``
   * - top, ECO
     - 68646cd
     - record run of the ECO's sign-off with ``--only``: every check but
       coverage, mutants, gatesim, equiv, rtl, crossings, macros, DRC,
       LVS, rebuilt, levels and faults; all passed, and its main figures
       went into ``signoff.csv`` (commit 86e4713)
     - +1.9 / 0
     - +2.4
     - incremental, no congestion markers
     - 0
     - 3,052
     - ``wmf_top_eco.rst``
   * - both, ECO
     - 53b220a
     - first release 1.1 run: ``make signoff`` with ``--release`` and
       ``make handoff`` from a clean clone; SIGNOFF PASS for the tile, the
       top and the ECO'd top, every project check passing on both tops,
       views of the ECO'd top read back (100 min); its scan files named no
       commit and its bench passed a late carry into bit 16
     - tile +7.7 / 0, top +3.7 / 0, ECO'd top +1.9 / 0
     - tile +6.2, top +2.4, ECO'd top +2.4
     - as release 1.0; ECO incremental
     - 0
     - tile 4,143, top 3,001, ECO'd top 3,052
     - ``release_1_1.rst``
   * - both, ECO
     - 0bbdb95
     - release 1.1 run: as at 53b220a, with the scan files' commit line and
       the aimed carry snapshot in the ``ring`` run; the same lines and
       figures, the bench's runs 43 s in all (104 min)
     - tile +7.7 / 0, top +3.7 / 0, ECO'd top +1.9 / 0
     - tile +6.2, top +2.4, ECO'd top +2.4
     - as release 1.0; ECO incremental
     - 0
     - tile 4,143, top 3,001, ECO'd top 3,052
     - ``release_1_1.rst``
   * - tile
     - 8483a80
     - placement, three forms of the distance stage
     - -0.4 (four signed sums), +9.9 / 0 (kept)
     - not timed
     - not run
     - not run
     - 3,725 and 3,443
     - ``power_revision.rst``
   * - tile
     - 8483a80
     - final; sign-off in the working tree
     - flow +5.0 / 0; sign-off +7.9 / 0
     - flow +5.6; sign-off +5.9
     - 0
     - 0
     - 3,581
     - ``power_revision.rst``
   * - top
     - 0cfd67f, before it
     - routing stopped: tile pins of column 1 half a track off
     - 
     - 
     - 0
     - DRT-0073, 748 pins
     - 
     - ``power_revision.rst``
   * - top
     - 0cfd67f, before it
     - final, release 1.1's tree settings (lead 30 ps)
     - -10.1 / -170.6
     - +2.0
     - 0
     - 0
     - 2,998
     - ``power_revision.rst``
   * - top
     - 0cfd67f, runs A, B, C
     - final, lead 30 ps with SLVT input buffers, 25 ps with them (kept),
       22 ps without
     - -179.2, +1.5 / 0, -3.0
     - +2.5, +1.7, +1.5
     - 0
     - 0
     - 3,156 (B)
     - ``power_revision.rst``
   * - both
     - 0cfd67f
     - whole sign-off in the working tree (``--record``): tile PASS,
       top FAIL on slack and one crossing entry
     - tile +7.9 / 0, top -1.2 (credit path)
     - tile +5.9, top -0.7 (flow-in)
     - 0
     - 0
     - tile 3,581, top 3,158
     - ``power_revision.rst``
   * - top
     - 9816e59
     - final, SLVT flow-in hold pads at 4 ps and then 2.8 ps margin
     - +0.7 / 0 (both)
     - +4.2, +4.0
     - 0
     - 0
     - 3,163
     - ``power_revision.rst``
   * - tile
     - 9816e59
     - release run, sign-off with ``--release``
     - +7.9 / 0
     - +5.9
     - 0
     - 0
     - 3,581
     - ``release_2_0.rst``
   * - top
     - 9816e59
     - release run, sign-off with ``--release``
     - +1.1 / 0
     - +1.5
     - 0
     - 0
     - 3,162
     - ``release_2_0.rst``
   * - top
     - fc3b7ea
     - development build, whole sign-off, spares and ``REVISION``
     - -2.7 / -15.1 (flow +2.9 / 0)
     - +6.6 (flow +5.1)
     - not read
     - 0
     - 3,112
     - ``release_2_1.rst``
   * - top
     - 4814ee1
     - development build, hold first on global routes, SLVT flow-in flops,
       sign-off slack check
     - +6.7 / 0 (flow +13.0 / 0)
     - +5.3 (flow +4.2)
     - 0
     - 0
     - 3,118
     - ``wmf_top_traces.rst``
   * - tile
     - e1cd005
     - release run, sign-off with ``--release``
     - +7.6 / 0
     - +4.3
     - 21 tracks
     - 0
     - 3,669
     - ``release_2_1.rst``
   * - top
     - e1cd005
     - release run, sign-off with ``--release``
     - +6.7 / 0
     - +5.3
     - 0
     - 0
     - 3,118
     - ``release_2_1.rst``
   * - top
     - 02ee200
     - development build, ring repairs, sign-off slack check with the
       shift-mode constraints of 9a22373
     - +9.9 / 0 (flow +20.1 / 0)
     - +5.8 (flow +5.1)
     - 0
     - 0
     - 3,164 (flow)
     - ``ring_repairs.rst``
   * - top
     - 0ed2b0e
     - release run, stopped after the spare check failed (two registers at 41.1 um
       after legalization); spare cover checked again in 6667d22
     - flow +20.1 / 0
     - flow +5.1
     - 0
     - 0
     - 3,164 (flow)
     - ``release_2_2.rst``
   * - top
     - d469a93
     - development build, spare cover checked after both legalizations,
       sign-off placement and routing checks with ``--record``
     - flow +20.1 / 0
     - flow +5.5
     - 0
     - 0
     - 2,999
     - ``release_2_2.rst``
   * - tile
     - a4581de
     - release run, sign-off with ``--release``
     - +7.6 / 0
     - +4.3
     - 21 tracks
     - 0
     - 3,669
     - ``release_2_2.rst``
   * - top
     - a4581de
     - release run, sign-off with ``--release``
     - +3.5 / 0
     - +5.6
     - 0
     - 0
     - 2,999
     - ``release_2_2.rst``
