Spare cells and revision ties
=============================

Release 2.1 prepares both levels for changes made in metal only. The
layout adds groups of tied-off spare cells to the tile and to the top, and
``REVISION`` (0x03) reads 16 bits that come from 16 pairs of tie cells in
``u_revision``. We check both on the routed DEF of each level, with the
kit's LEF files, so the checks need no layout tool. The tile's DEF is read
in a few seconds and the top's (339 MB) in about half a minute.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - reads
     - passes when
   * - spares
     - ``make spares``
     - ``build/wmf_tile/final.def``, ``build/wmf_top/final.def``
     - every group complete, every spare input tied by its own group,
       no spare output loaded, no group's tie cell loading another group,
       share 1.5% to 3.0%, every register within 20 um (tile) or 40 um
       (top) of a complete group
   * - revision ties
     - ``make revision-ties``
     - ``build/wmf_top/final.def``
     - 32 tie cells with the right masters and no other cell under
       ``u_revision``, each bit on exactly one cell of its pair, each
       bit's net reaching ``u_regs.read_data[i]`` at D through logic only,
       value equal to ``REVISION_VALUE`` (0x2100)
   * - scan chains
     - ``make scan-tile``, ``make scan-top``
     - the routed netlists
     - no spare on any chain, and CLK, SE, SI and D of every spare flop
       driven by a tie cell
   * - spare inventory
     - ``make handoff``, ``make handoff-check``
     - the routed DEF and the hand-off netlist
     - ``LEVEL_spares.csv`` lists exactly the DEF's spare cells, with the
       same cell and place, and the netlist holds the same instances

Both ``make spares`` and ``make revision-ties`` also run in the whole
sign-off, beside the other own checks. ``SPARES_TOP_DEF`` and
``REVISION_VALUE`` point them at another database, such as the metal-only
rehearsal (``make revision-ties SPARES_TOP_DEF=build/wmf_top_metal/final.def
REVISION_VALUE=0x2101``).

Definitions
-----------

The scripts are in ``flow/spares/``. They read names as the placement
writes them (``spare_GROUP_MEMBER``). The member is the text after the
last underscore and must be a kind followed by a number (``nand0``), so
both the tile's grid names (``r1c2``) and the top's channel names
(``lb0_low``) work as groups. Any other ``spare_*`` name is a fault.

* A cell counts towards its group when its name matches its master (a
  ``nand`` member is a NAND2), each of its signal and clock inputs is on a
  net whose only driver is a tie cell of the same group, none of its
  outputs has a load, and its centre lies within 10 um of the group's
  middle. The middle is the median x and the median y of the centres of
  all the group's placed cells, tie cells included. As placed, every cell
  centre lies within 2.9 um of its group's middle in the tile and within
  1.7 um in the top.
* A group is complete when its counted cells hold, for each set, 2
  inverters, 2 buffers, 2 NAND2, 2 NOR2, 1 AOI22, 1 OAI22, 1 XOR2, 1 XNOR2
  and 2 scan flops (SDFH). The tile's groups have three sets and the top's
  one, so ``make spares`` passes ``--sets 3`` and ``--sets 1``. A tile
  group that lost one cell is therefore incomplete.
* A group's tie cell that drives a cell outside its group is a fault of
  its own (tie load), beside the other-tie fault of the cell it drives.
* The spare area is that of every ``spare_*`` cell, tie cells included.
  The standard-cell area is that of every component of LEF class CORE,
  tie cells and spares included, less taps and end caps, fill, decap and
  blocks (SRAMs, tiles). The share is the first over the second.
* Registers are the non-spare instances whose master begins with DFF,
  SDF, DHL or DLL, so lockup latches count and clock gates (ICG*) do not.
  Each register's distance is the Euclidean distance from its centre to
  the middle of the nearest complete group. The check prints the largest
  and the worst five.
* The revision check follows each bit's loaded net forward through
  combinational standard cells for up to 24 levels and 400 cells. It
  fails if the net reaches the bit's read data flop other than at D or not
  at all, reaches any other register, clock gate, block or port, or is
  still open when the search ends.

A DEF check that cannot read its input (a missing file, an unreadable line
in COMPONENTS or in a net's connections, a COMPONENTS or NETS count that
differs from the section's header, or a master without LEF) fails with
``FAIL cannot read`` and exit code 2. The spare check fails the same way
on a DEF with no spare cell at all. A connection group must hold
exactly an instance and a pin, with options only after a plus sign.
Through make, every fault ends as a failed target and make exits with 2.
The inventory's read-back exits with 1 on any fault, unreadable input
included.

Figures
-------

The figures are from the development build of the working tree on top of
commit d299888 with the release 2.1 changes, 24 Dec 2026. They are those
of ``make spares`` and ``make revision-ties`` on the routed databases, and
of the scripts run directly on the metal-only rehearsal.

.. list-table::
   :header-rows: 1

   * - database
     - groups, complete
     - spare area (um2)
     - share
     - registers
     - largest distance (um)
     - verdict
   * - tile, routed
     - 16, 16
     - 86.78 of 3,669.12
     - 2.37%
     - 4,310
     - 12.34 (limit 20)
     - PASS
   * - top, routed
     - 41, 41
     - 74.12 of 3,111.68
     - 2.38%
     - 3,508
     - 37.79 (limit 40)
     - PASS
   * - top, metal-only rehearsal
     - 41, 41
     - 74.12 of 3,111.68
     - 2.38%
     - 3,508
     - 37.79 (limit 40)
     - PASS

The release run of e1cd005 (``release_2_1.rst``), made after the top's
flow change of 4814ee1, read the same figures but for the top's
standard-cell area, 3,117.76 um2 (2.38%).

The top's farthest register is ``u_input.write_pointer[0]``, 37.79 um from
group r17. The placement put 38 groups first (8 in the line buffers' pin
channels and 30 from the cover of the registers at 36 um) and 3 more (p0
to p2) where registers lay beyond 38 um after global placement.

The top's own cell area is small, because most logic sits in the tiles, so
one set (18 cells, 1.81 um2) is 0.06% of it. With the rest of the top as
placed (3,037.56 um2), 26 to 51 groups keep the share within 1.5% to 3.0%.

.. list-table::
   :header-rows: 1

   * - check
     - database
     - result
   * - revision ties
     - top, routed
     - PASS, 32 tie cells, value 0x2100, 4 to 7 cells from each tie cell
       to its read data flop
   * - revision ties
     - top, metal-only rehearsal
     - PASS against 0x2101 (bit 0 from ``u_high``)
   * - chain trace
     - tile, routed netlist
     - 96 spare flops tied and on no chain, 6 chains of 718 or 719 flops
   * - chain trace
     - top, routed netlist with the tile's
     - 82 spare flops tied and on no chain, 4 chains of 13,806 or 13,807
       flops
   * - inventory, written and read back
     - tile and top
     - PASS, 864 cells in 16 groups and 738 cells in 41 groups, against
       ``final.def`` and ``final.v``

On the way to these figures, the top's placed databases of the same day
failed. The first had 73 groups and a share of 4.93%, with a register
44.15 um from its nearest group. The second, with a new choice of sites,
had 54 groups and 3.70%. The placement's design repair had also removed
six tie-low cells of ``u_revision`` and moved their loads onto two other
revision tie-low cells, which then drove four read bits each. The value
still read 0x2100, but a metal change could no longer move those bits
alone, and the revision check failed on both. The flow now keeps the
revision cells and their nets out of the repair with a do-not-touch flag,
and chooses the top's sites by a greedy cover with a pruning pass at
36 um, re-checked at 38 um after global placement.

Seen to fail
------------

We made bad copies of the current routed DEF files and netlists and ran
the scripts on them directly, so that each exit code is the script's own.
The copies are made by small scripts kept outside the repository, in
``/var/cache/gopak-checks/``: ``edit_def.py`` (removes, moves and
reconnects cells, and keeps the section counts right), ``make/run.sh``,
``tile/run.sh``, ``read/run.sh``, ``top/run.sh``, ``metal/run.sh``,
``scan/run.sh`` with ``scan/chain_edit.py``, and ``inventory/run.sh``,
each with its ``run.out``. The top's copies are deleted after each check,
because each is 339 MB, and ``top/run.sh`` makes them again. A copy of the
tile's DEF passed through ``edit_def.py`` with no change passed with the
same figures as the original.

.. list-table::
   :header-rows: 1

   * - input
     - change
     - result
   * - tile DEF
     - none
     - PASS, exit 0
   * - tile DEF
     - ``spare_r1c2_nand0`` removed
     - FAIL incomplete (group r1c2), exit 1
   * - tile DEF
     - ``spare_r0c0_flop0`` moved 60 um in x
     - FAIL strayed, incomplete r0c0, distance (19 registers beyond
       20 um), exit 1
   * - tile DEF
     - ``spare_r2c1_nand1`` B on logic net ``_00002_``
     - FAIL untied, incomplete r2c1, exit 1
   * - tile DEF
     - ``spare_r3c3_xor0`` A on the tie net of group r3c2
     - FAIL tie load, other tie, incomplete r3c3, distance (63 registers),
       exit 1
   * - tile DEF
     - ``_25623_`` A1 moved to a new net driven by ``spare_r1c1_inv0`` Y
     - FAIL loaded, incomplete r1c1, exit 1
   * - missing DEF (both checks), COMPONENTS line without its y,
       COMPONENTS count one too high, master without LEF, tile DEF without
       spares, release 2.0's routed top, connection without its pin
     - as named
     - FAIL cannot read, exit 2
   * - tile DEF
     - closing bracket of ``( spare_r0c0_inv0 A )`` left out
     - first FAIL untied (``spare_r0c0_inv1`` A on no net), exit 1, not
       ``cannot read``; after the reader's fix FAIL cannot read, exit 2
   * - top DEF
     - none
     - spares PASS, revision PASS 0x2100, exit 0
   * - top DEF
     - ``u_revision.gen_bit[5].u_low`` removed
     - revision FAIL, exit 1
   * - top DEF
     - bit 0's load (``_14955_`` A) moved to the net of ``u_high``
     - revision FAIL against 0x2100 (exit 1), PASS against 0x2101 (exit 0)
   * - metal-only rehearsal DEF
     - bit 0 on ``u_high``, as built
     - revision FAIL against 0x2100 (exit 1), PASS against 0x2101
       (exit 0), spares PASS
   * - top DEF
     - group r17 removed
     - spares FAIL distance (207 registers beyond 40 um), exit 1
   * - top DEF
     - ``spare_r8_flop0`` moved 60 um in x
     - spares FAIL strayed, incomplete r8, distance (102 registers beyond
       40 um), exit 1
   * - routed tile netlist
     - ``spare_r0c0_flop0`` put on chain 2, ahead of
       ``u_store.compute_vectors[480]``
     - chain trace stops with a message, exit 1, alone and as the top's
       macro
   * - inventory of the routed tile
     - one row dropped, one row's x changed by 0.054 um
     - read-back FAIL, exit 1
   * - inventory of the routed tile
     - the row dropped, or the x changed, alone
     - read-back FAIL, exit 1

The lines that name the faults:

.. code-block:: text

   spares wmf_tile: FAIL incomplete 1 (group r1c2)
   spares wmf_tile: FAIL strayed 1 (spare_r0c0_flop0 lies 61.3 um from the middle of group r0c0 (limit 10 um)); incomplete 1 (group r0c0); distance 1 (19 registers beyond 20 um, the farthest lanes[2].u_lane.pair[3].u_pair.product[12]$_DFF_P_ at 26.48 um)
   spares wmf_tile: FAIL untied 1 (spare_r2c1_nand1 B is on net _00002_, driven by result_data[1]$_DFFE_PP_ QN); incomplete 1 (group r2c1)
   spares wmf_tile: FAIL tie load 1 (spare_r3c2_tie2 L drives spare_r3c3_xor0 A, outside its group); other tie 1 (spare_r3c3_xor0 A is tied by spare_r3c2_tie2, not by group r3c3); incomplete 1 (group r3c3); distance 1 (63 registers beyond 20 um, the farthest config_data[4]$_DFF_P_ at 25.64 um)
   spares wmf_tile: FAIL loaded 1 (spare_r1c1_inv0 Y drives 1 loads (_25623_ A1)); incomplete 1 (group r1c1)
   spares wmf_tile: FAIL cannot read: /var/cache/gopak-checks/read/unparsed.def:75309: cannot read the place in '- spare_r0c0_aoi0 AOI22xp5_ASAP7_75t_R + FIXED ( 8802 ) N ;'
   spares wmf_tile: FAIL cannot read: /var/cache/gopak-checks/read/count.def: COMPONENTS announces 78460, 78459 read
   spares wmf_tile: FAIL cannot read: /var/cache/gopak-checks/read/net_pin.def:591901: cannot read the connections of net spare_r0c0_tie0_low
   spares wmf_tile: FAIL untied 1 (spare_r0c0_inv1 A is on no net); incomplete 1 (group r0c0); distance 1 (19 registers beyond 20 um, the farthest lanes[2].u_lane.pair[3].u_pair.product[12]$_DFF_P_ at 26.48 um)
   spares wmf_tile: FAIL cannot read: /var/cache/gopak-checks/read/net_bracket.def:591901: cannot read the connections of net spare_r0c0_tie0_low
   spares wmf_top: FAIL cannot read: no spare_* instances in build/release_2_0/final.def
   revision wmf_top: FAIL bit 5: u_revision.gen_bit[5].u_low is missing
   revision wmf_top: FAIL value 0x2101, expected 0x2100
   spares wmf_top: FAIL distance 1 (207 registers beyond 40 um, the farthest u_input.write_pointer[1]$_DFFE_PP_ at 62.45 um)
   spares wmf_top: FAIL strayed 1 (spare_r8_flop0 lies 58.7 um from the middle of group r8 (limit 10 um)); incomplete 1 (group r8); distance 1 (102 registers beyond 40 um, the farthest u_bcast.slots[37]$_DFF_P_ at 67.06 um)
   chains: wmf_tile: chain 2 passes through spare spare_r0c0_flop0 (SDFHx1_ASAP7_75t_R); spare flop spare_r0c0_flop0 SI is driven by \u_store.compute_vectors[264]$_DFF_P_ (SDFHx1_ASAP7_75t_R), not by a tie cell
   handoff-check FAIL wmf_tile spares wmf_tile_spares_short.csv: 863 cells in 16 groups, compared with final.def and final.v
     0 rows not in final.def, 1 cells not listed, 1 rows with another cell or place
     1 instance or cell entries differ from final.v, such as spare_r1c2_nand0

Two results did not match the definitions at first, although every bad
copy failed. The DEF reader took a connection without its closing
bracket together with the next connection on the line, so the check
failed on an untied spare instead of on an unreadable line. The
read-back's detail line undercounted changed rows when rows were also
missing, and reported ``0 rows with another cell or place`` for one row
dropped and one x changed. Both scripts were mended, the reader to refuse
any group that is not an instance and a pin, the read-back to compare
rows by instance, and the two cases were run again with the lines above
(``read/run_after_fix.out``, ``inventory/run_after_fix.out``).

Not yet checked
---------------

* The shift simulations of ``make scan-tile`` and ``make scan-top`` ran
  in the whole sign-off of the development build and passed (tile chains
  of 718 and 719 flops, top chains of 13,806 and 13,807), but were not
  run on the bad copies.
* A whole ``make handoff``, with the manifest's row for the ``spares``
  view and ``make handoff-check`` on the hand-off's own copies. The
  inventory was written and read back outside the hand-off.
* The chain trace and the inventory on the metal-only rehearsal.
