Vt recovery
===========

Both levels met the Vt mix as closed, but many of their LVT and SLVT cells
sat on paths with room at SS, and each costs leakage. We added a stage at
each level between the last repair and the final database: the tile goes
from ``7_route.odb`` to ``8_vt.odb``, the top from ``7_eco.odb`` to
``8_vt.odb``, and the final stage reads ``8_vt.odb``.

Method
------

The stage extracts the routed wiring once, as the final stage does, and
moves cells one threshold up in place (SLVT to LVT, LVT to RVT). The other
flavour of a cell has the same footprint and pins, so nothing is placed or
routed again. A cell with a pin on a clock net keeps its threshold, which
leaves the clock buffers, clock gates and registers as built.

- Candidates are taken by their worst setup slack at SS, most room first,
  in passes with batches of 200, 20 and single cells (the top adds a second
  single pass for cells that went from SLVT to LVT).
- After each batch, every end under a margin has the batch's swaps on its
  worst path taken back, then those on the path's nets, then the whole
  batch, until no end is left under.
- Setup keeps 5 ps in the tile and 20 ps at the top, and hold at FF keeps
  the last repair's margin (5 ps in the tile, 1.5 ps at the top). The top's
  setup margin comes from the first round below. An end that was already
  under a margin may not lose slack. There were none in the tile and 41 at
  the top.
- The stage fails if the worst setup or hold slack ends under its margin,
  or under its figure before the stage where that was already lower. Its
  swap list is ``reports/8_vt_swaps.txt``.

The top's synthesis reads the tile's SS view, so the top was rebuilt from
synthesis on the recovered tile. Each tile view now also carries the
tile's leakage at its corner, which the top's report counts for the
twelve tiles.

Results
-------

``make flow THREADS=4`` and ``make vt`` at commit ab052c3 (the tile's
stages were already built from commit 6c1ad03 and kept their stamps).
Setup and hold are the flow's own figures with extracted wiring. The
top's "before" column is the rebuilt top at its ECO stage, not the layout
of commit 6b5fdd5 (70.5% RVT, 18.0% SLVT, 51.8 uW, setup +3.5 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - tile before
     - tile after
     - top before
     - top after
   * - RVT by count
     - 66.4%
     - 80.0%
     - 72.4%
     - 95.5%
   * - LVT by count
     - 33.6%
     - 20.0%
     - 10.7%
     - 3.9%
   * - SLVT by count
     - 0%
     - 0%
     - 16.9%
     - 0.6%
   * - RVT by cell area
     - 70.5%
     - 77.9%
     - 78.2%
     - 93.8%
   * - TT leakage of the level's own cells
     - 9.84 uW
     - 8.53 uW
     - 49.16 uW
     - 7.69 uW
   * - setup WNS at SS
     - +9.4 ps
     - +5.0 ps
     - +0.8 ps
     - +0.8 ps
   * - hold WNS at FF
     - +6.6 ps
     - +6.6 ps
     - +1.5 ps
     - +1.5 ps
   * - cells swapped
     -
     - 3,678
     -
     - 5,876

At the top, the twelve tiles read 102.25 uW from their TT view (8.52 uW
each, 9.83 uW before the recovery) and the eight SRAMs 1,031.20 uW from
theirs. The stage logs end:

::

    vt before: setup WNS 9.4 ps at SS; hold WNS 6.6 ps at FF
    vt after: setup WNS 5.0 ps at SS; hold WNS 6.6 ps at FF
    vt swaps: 3678 cells in build/wmf_tile/reports/8_vt_swaps.txt

    vt before: RVT 17301, LVT 2570, SLVT 4055
    vt after: RVT 22843, LVT 939, SLVT 144
    vt swaps: 5876 cells in build/wmf_top/reports/8_vt_swaps.txt

The tile stage took 24 s and the top stage 7 s on four threads. The whole
flow, both levels from synthesis, took 5 min 51 s at commit 6c1ad03, and
the top alone 2 min 47 s at ab052c3.

The sign-off's slack check alone read setup +7.7 ps and hold +6.2 ps on
the recovered tile (+15.3 ps and +6.2 ps at commit 6b5fdd5). On the top,
with its setup margin of 20 ps, it read setup +3.7 ps at SS
(``u_input.pin_data[5]``, a flow-in port path that the stage left alone)
and hold +2.4 ps at FF, in both modes. The three ends of the first round
below read +10.2, +9.9 and +16.3 ps there.

First round at the top
----------------------

With the ECO stage's setup margin of 5 ps, the top stage swapped 5,944
cells and ended at 96.0% RVT and 7.08 uW (commit 6c1ad03). The sign-off's
slack check then failed at SS in functional mode, with hold at FF met
(+2.5 ps). Every failing path ran through swapped SLVT buffers on long
wires:

.. list-table::
   :header-rows: 1

   * - end
     - flow (ps)
     - sign-off (ps)
   * - ``tile[11].u_tile/col_data[83]``, from ``u_bcast.lower_data[83]``
     - +5.2
     - -7.0
   * - ``u_collect.refined_out_data[27]``
     - +9.5
     - -2.9
   * - ``u_linebuf.u_lb0_odd.enable`` (and lb1, lb2)
     - +6.4
     - -0.2

Over the 345 ends of the flow's own setup report the sign-off read a
median of 2 ps better than the flow, but on these wire-heavy paths 7 to
12 ps worse. We raised the top stage's setup margin to 20 ps, which kept
68 fewer swaps and left 0.6 uW more leakage.

What limited the gain
---------------------

- Tile paths have little room. Of the tile's 7,963 candidates, 1,385 had
  under 20 ps of setup slack at SS and 4,586 had 20 to 40 ps, while one
  swap on the worst path (an AND4x1) cost 14 ps. Setup then stops at the
  5 ps margin, and 4,285 LVT logic cells stay, with 2.77 uW.
- Cells on clock nets keep their threshold. In the tile these are 1,175
  LVT cells (709 scan flops, 94 clock gates and 372 clock buffers) with
  3.63 uW, 43% of what remains. At the top there are 574 LVT and SLVT
  cells on clock nets, 514 of them clock buffers. Note that a register's
  clock pin loads its leaf differently in each flavour (SDFHx1 at SS:
  0.448 fF in RVT, 0.462 fF in LVT), so swapping the registers would move
  the tree's insertion and balance a little.
- At the top, setup stops at 20 ps to cover the sign-off's slower
  reading of long wires. Against 5 ps this costs 68 swaps and 0.6 uW.
- The rebuilt top closed its ECO stage at +0.8 ps on the flow-in port
  paths (``u_input.pin_data[5]``), against +3.5 ps for the layout of
  commit 6b5fdd5. Those ends were under the margin before the stage, and
  kept their slack.

Flat timing
-----------

``make flat-timing`` on both final netlists of commit ab052c3, with the
parasitics of the two slack checks above (``FLAT_SPEF_TILE`` and
``FLAT_SPEF_TOP`` pointed at their folders), gave:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ps)
     - hold WNS / TNS (ps)
   * - func SS
     - +1.9
     - +6.7 / 0
   * - func FF
     - +93.5
     - -2.5 / -37.0
   * - shift SS
     - +4,436.8
     - +6.7 / 0
   * - shift FF
     - +4,691.9
     - -2.5 / -37.0

The hold misses at FF are all on the flow-in pins into
``u_input.pin_data`` (worst ``pin_data[18]``), which the top stage did
not swap, and which the top's own slack check reads at +2.4 ps. This is
the flat run's reference register for the port budgets, as in the
pending entry for flat timing at SS, now showing at FF. Paths across the
tile ports meet by 10.9 ps (setup, into the tiles) and 19.5 ps (hold) or
more.

Not run
-------

``make scan`` and ``make equiv`` passed on both final netlists of commit
ab052c3 (SCAN PASS and equiv PASS at each level). The whole sign-off has not been run on these layouts, so
the figures in ``runs/signoff.csv`` (slack and power among them) will
differ at the next whole run.
