Release 1.1 ECO on the routed top
=================================

Release 1.1 adds ``OUT_STALLS`` (``eco/README.rst``) as a functional ECO
on release 1.0's Vt-recovered final top database. ``make eco`` applies the
patches to a copy of the sources, synthesizes the copy with the release's
script (9,436 cells against the release's 9,339, as the sign-off's size
check counts them), lists the new flops and
their cones (``cone_patch.py``), and runs the ECO stage and its final
stage on ``build/wmf_top/final.odb``. The figures below are from the run
at commit ``68646cd`` unless a row says otherwise, with ``THREADS=4``.

What the stage does
-------------------

- 66 new flops: ``valid_delayed``, the 33 of the counter and the 32
  snapshot flops, created as the scan twins that the release's scan swap
  uses.
- 36 gates from the patched netlist (the snapshot flops' reset terms),
  182 gates that the stage builds for the counter and its event, and 38
  read data gates: six for the address decode, and for each read data bit
  an OAI22 of the two snapshot halves and an OR2 after the old cone, whose
  output now feeds the read data flop. No released cell is removed.
- Released sources (``result_sent``, ``refined_out_valid``,
  ``logic_rst_n``, the ring command and ``range_selected``) reach the new
  gates through tap buffers of their own, on the net of the source's
  buffer tree nearest the new cells, so no released path takes their
  load.
- Every released cell stays locked from the first legalization to the
  end. New cells go beside the released ``PIXELS_OUT`` counter and the
  register block.
- Counter and event flops take ungated ``clk`` leaves (34 flops on 6
  leaves) and the snapshot flops ``u_snapshot_gate``'s leaves (32 on 6),
  at most six new flops a leaf.
- The new flops go into chain 1, ahead of
  ``u_window.width_last_pair[8]``, its flop nearest to them.
- Repair of the new and touched nets only, between incremental global
  route start and end; detailed routing of the changed nets; extraction;
  released cells on a failing path one threshold lower, same footprint;
  antenna repair; fill.

Changes and slack
-----------------

From the stage's summary (``build/wmf_top_eco/reports``)::

   cells added 399, moved 0, resized 24, removed 0
   nets rerouted: 44 released nets with changed pins, 399 new nets

The 24 resized cells are released cells that took the next lower
threshold, in place, on the event's path from ``result_sent``.

.. list-table::
   :header-rows: 1

   * - mode, check
     - before (release 1.0)
     - after the ECO (flow)
     - after the ECO (sign-off)
   * - func setup, SS
     - +0.8 ps
     - +3.0 ps
     - +1.9 ps
   * - func setup, FF
     - +93.8 ps
     - +92.1 ps
     - +90.4 ps
   * - func hold, SS
     - +8.5 ps
     - +8.4 ps
     - +10.2 ps
   * - func hold, FF
     - +1.5 ps
     - +3.9 ps
     - +2.4 ps
   * - shift setup, SS
     - +4,457.7 ps
     - +4,447.3 ps
     - +4,476.5 ps
   * - shift setup, FF
     - +4,712.6 ps
     - +4,707.8 ps
     - +4,718.8 ps
   * - shift hold, SS
     - +8.5 ps
     - +8.4 ps
     - +10.2 ps
   * - shift hold, FF
     - +1.5 ps
     - +3.9 ps
     - +2.4 ps

The sign-off column is the ECO's sign-off run in the release 1.1 run
(``make signoff`` with ``--release`` from a clean clone of commit
``0bbdb95``, and the same in the first release run at ``53b220a``); its
record run on the same layout gave the same figures.
Release 1.0's own sign-off gave +3.7 ps setup and +2.4 ps hold on the
database before the ECO (``release.rst``), and did so again in the same
release 1.1 run.

The worst setup path at SS is the same released path in both, from
``flow_in_data[5]`` into ``u_input.pin_data[5]``, and it lost 1.8 ps
(the sign-off's func SS setup reports of both tops in that run). Its
cells, wires and capture clock are unchanged: the capture flop's clock
pin is at 1,115.7 ps in both. The input budget of 434.0 ps counts from
the clock arrival of a reference register, and with the 66 new flops on
the tree the reference changed from a release register on
``clkbuf_leaf_109_clk`` to ``u_linebuf.u_lb3_odd.data_pin[3]``: the
budget now ends at 967.6 ps, not 965.7 ps, and the data arrives 1.9 ps
later with it. The clock's mean arrival at SS moved from 498.8 ps to
499.1 ps, and the port skew from 23.7 ps to 24.1 ps (limit 33.35 ps).

Frozen check
------------

The sign-off's frozen check compares the ECO'd layout with release 1.0's
``final.def``: ports, pins, pin order, outline, placement and clock tree.
In the release 1.1 run it passed with 0 changes in each of the six kept
items and no ``except`` name left unmatched; the except list allowed 66
clock tree changes, the 66 new flops on their leaves. Its figures:
cells added 399, moved 0, resized 24, removed 0, nets rerouted 445 (the
goals allow 480 and 550). The stage's own count of 443 nets (44 released
nets with changed pins and 399 new) differs from the check's 445 by two.
The stage's log reports two nets whose detailed wires the repair removed
and the router wired again; that these are the two was not traced net by
net.

What failed on the way
----------------------

Each row is a run of the ECO stage on the same start database, judged by
the stage's extracted slack at SS.

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS
     - what it showed
   * - cones as synthesized, new gates on released nets directly
     - -43.1 ps
     - ``read_data[9]``: the ring command flop drove the new gates
       itself (+27 ps) and the OR2 sat after three release hold buffers.
       Tap buffers fixed the load.
   * - with taps, Vt lowering and one repair round
     - -53.5 ps
     - ``result_sent``'s buffer tree reaches the register block at about
       830 ps, and synthesis put the event at the start of the counter's
       carry chain, eleven gates to ``u_out_stalls.lower[13]``. The
       released ``PIXELS_OUT`` counter takes five after the same tree.
       Two released cells moved by a site.
   * - counter placed by the collector
     - -201.7 ps
     - No free rows near ``result_sent``: the legalizer spread the
       counter over 40 um, and its 32 outputs and the scan chain crossed
       the die.
   * - counter cone copied from the release's synthesized netlist
     - -180.7 ps
     - The same deep structure as the patched netlist's.
   * - counter cone copied from the released layout
     - -46.1 ps
     - The release's repair had cut it to five gates, but the event's
       NAND and its fan-out added 35 ps to a path with no room.
   * - counter built with the event entering last
     - +0.5 ps
     - Two gates from the event to D. The repair shifted four released
       cells by a site, since they were locked only around legalization;
       locking them to the end of the stage stopped that.
   * - new flops appended at the end of chain 1
     - +0.5 ps
     - The chain went back to its port through more than twelve repair
       buffers, and the floorplan check could not follow it. The flops now
       go ahead of the chain's nearest flop, and ``valid_delayed`` beside
       the counter, which gave +3.0 ps.
   * - first sign-off run
     - +2.3 ps
     - New cells had been named with plain brackets, so the written DEF
       and netlist read them as bus bits: 148 nets, clock leaves among
       them, lacked parasitics, the power run stopped, and hold read
       -2.5 ps on a new scan path. With the database's escaped names the
       timing check gave setup +1.9 ps and hold +2.4 ps.

The frozen table's first ``except`` also listed ``eco_*`` and the fillers;
the check fails on names that match no change, since new cells and fill
are no change to the kept items, so it lists the new flops alone.

Checks on the ECO'd top
-----------------------

From the release 1.1 run (``release_1_1.rst``), on the ECO'd top and the
patched copy of the sources:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing across both levels (``make eco-flat-timing``)
     - func: setup +1.4 ps at SS, +90.5 ps at FF; hold +9.6 ps at SS,
       +2.6 ps at FF. Shift: setup +4,446.9 / +4,710.0 ps, hold +9.6 /
       +2.6 ps. Capture: setup +4,556.9 / +4,779.3 ps, hold +9.6 / +2.6 ps.
       Release 1.0 in the same run: func setup +2.3 ps at SS, hold
       +2.4 ps at FF.
   * - scan shift simulation through every chain (``make eco-scan``)
     - SCAN PASS; chains of 19,511, 19,577, 19,511 and 19,512 flops
   * - chain order against each cell's clock (``make eco-floorplan``)
     - chain 0 shifts on ``clk``, then ``ring_clk``; chains 1 to 3 on
       ``clk`` alone; 4 chains with 3,507 flops; floorplan check passed.
       Its fault case (``make eco-floorplan-fault``, a chain 0 that ends
       on a ``clk`` flop) fails as it must, run in the development tree.
   * - four-state run (``make eco-xcheck``)
     - PASS for the workload and the back-pressure run with its
       ``OUT_STALLS`` phase
   * - equivalence of the ECO'd netlist with the patched RTL
       (``make eco-equiv``)
     - PASS
   * - Vt mix and TT leakage (``make eco-vt``)
     - RVT 95.0%, LVT 4.0%, SLVT 1.0% of 24,377 cells; 8.43 uW in the
       top's own cells (7.69 uW before the ECO)

Sign-off
--------

In the release 1.1 run, ``signoff run signoff/wmf_top_eco.toml
--release`` gave SIGNOFF PASS with 31 checks passing and antenna,
rebuilt and faults not applicable (``wmf_top_eco_signoff.txt``): lock,
bench (12 runs on the patched RTL), coverage (99.7% of lines and
branches), mutants (30 of 30 and 17 of 20; the survivors are release
1.0's #91, #97 and #109, none in the changed logic), gatesim, the rtl
proof (3,507 of 3,507 registers), equivalence, frozen, DRC, LVS, slack,
clocks (port skew 24.1 ps, clock slew 41.9 ps at a new counter flop),
drop (1.81% VDD, 1.77% VSS), power (262.49 mW), goals and record among
them. The release 1.0 top and the tile gave SIGNOFF PASS in the same
run with their release figures.

Picture
-------

``wmf_top_eco.png`` is the final stage's small picture
(``build/wmf_top_eco/final_small.png``, drawn by
``flow/common/picture.tcl``) from the release 1.1 run.
