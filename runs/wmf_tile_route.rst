Tile from placement to GDS
==========================

We took ``wmf_tile`` from the placed, scan-stitched database through the
clock tree, global and detailed routing, fill, extraction and the GDS
merge, and wrote the top's views from the final database. The stages are
``make -f tools/flow_tile.mk tile-cts tile-route tile-final tile-views``.
From placement to the three views they take about two minutes on four
threads, of which setup repair after the tree is one.

Figures by stage
----------------

Setup is at SS and hold at FF, both with the SDC's uncertainties (20 ps
and 8 ps) and 5% derates. Placement is timed with ideal clocks, so it has
no hold figure. The final row is the router's own extraction, and sign-off
is its fresh extraction in OpenSTA.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ps)
     - hold WNS (ps)
     - cell area (um2)
     - utilization
     - cells (RVT / LVT)
     - other
   * - placement
     - -6.0 / -15.3
     -
     - 3975
     - 70.1%
     - 24,608 (55% / 45%)
     -
   * - clock tree
     - +8.2 / 0
     - +6.7
     - 4113
     - 72.6%
     - 26,782 (66% / 34%)
     - skew 10.6 ps, latency 208 to 219 ps
   * - global route
     - -8.0 / -49.0
     - +1.7
     - 4113
     - 72.6%
     - 26,782
     - overflow 5 edges (adjusted capacity only)
   * - global route, repaired
     - +6.6 / 0
     - +7.6
     - 4143
     - 73.1%
     - 27,236 (66% / 34%)
     - overflow 7 edges (adjusted capacity only)
   * - detailed route
     - +9.4 / 0
     - +6.6
     - 4143
     - 73.1%
     - 27,236
     - 0 router violations
   * - sign-off
     - +15.3
     - +6.2
     - 4143
     - 73.1%
     -
     - skew 14.6 ps, port skew 6.9 ps, clock slew 39 ps at TT

No SLVT cell is used. Both global-route overflows are against the 25%
layer adjustment alone, and every edge still had free tracks, so we went
on to detailed routing. The router reached zero violations in its sixth
pass. Routed signal wire is 108,600 um, over half of it on M3 and M4.
Sign-off reads 15.5 mW and 0.31% static drop.

Clock tree
----------

The first tree, built from the library's choice of RVT buffers, had 272 to
290 ps of insertion at SS in five levels for a 77 um die. With 5% late and
early derates on some 250 ps of unshared clock path, the weight stage's
paths (``beat_valid`` to ``u_weight.range_weight``) lost about 30 ps
against placement, and repair ended at -36.5 ps. We judged each change
after the tree at placement wires:

.. list-table::
   :header-rows: 1

   * - tree and repair
     - insertion at SS (ps)
     - setup WNS (ps)
     - utilization
   * - RVT buffers, slew aim 45 ps, normal effort
     - 272 to 290
     - -36.5
     - 72.1%
   * - LVT buffers
     - 229 to 236
     - -27.7
     - 72.5%
   * - LVT buffers, slew aim 60 ps
     - 208 to 219
     - -16.8
     - 72.2%
   * - as above, high effort
     - 208 to 219
     - -3.4
     - 72.5%
   * - as above, top effort (kept)
     - 208 to 219
     - +8.2
     - 72.6%

The 60 ps slew aim at SS gives 39 ps at the registers at TT in sign-off,
against its 60 ps limit. Skew stays bounded at 20 ps, because sign-off
wants the port registers within 30 ps of the mean arrival. Top effort
rebuilds more logic, which makes equivalence slower, but the rtl and equiv
checks still passed in under five minutes.

Hold repair sees the scan paths too. The flow leaves ``scan_en`` and
``test_mode`` free and takes the setup check off ``scan_en``, since
sign-off holds both constant in each mode. About 1,050 hold buffers went
in, nearly all on ``QN`` to ``SI`` links of the chains.

What failed and what is left
----------------------------

The first whole sign-off run failed on two checks, and neither is in the
layout. ``record`` had no row for the tile in ``runs/signoff.csv``, so we
ran it again with ``--record``, on a GDS that now carries no date. The
second run failed on ``structure`` alone:

- ``col_last`` and ``test_mode`` are unread. ``col_last`` only feeds an
  assertion against ``col_slots[4]``, and the tile has no synchronizer for
  ``test_mode`` to bypass. Both need an ``[[allow]]`` entry in the sign-off
  configuration, or a change in the RTL.

No ECO stage was needed, since slack, clocks and electrical passed in both
modes at every corner. The setup margin at SS is 15 ps and the hold margin
at FF is 6 ps. The views are written in func mode, so the top's shift-mode
timing sees no scan arcs through the tile.
