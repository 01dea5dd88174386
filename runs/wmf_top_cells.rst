Cells that the top's repairs add
================================

The top synthesizes to 9,201 cells and routes to 23,589. The route record
put most of the growth down to hold repair at global route. Counting the
cells of each stage's database by the name that each repair gives its
cells shows otherwise: most of the 6,206 cells added at global route
(17,298 before the repair, 23,504 after) are repeaters that the router's
repair adds against crosstalk, and hold buffers are a third of them.

Cells by stage and class
------------------------

Databases of commit 6b5fdd5, built again at 8028900 with four threads
(the same layout). Logic is synthesis's cells and the cones that repair
rebuilt, repeaters are every buffer that repair puts on a data net
(setup, slew, long wires, ports), hold is hold buffers, clock is the
tree's buffers with the SRAMs' own.

.. list-table::
   :header-rows: 1

   * - stage
     - logic
     - repeaters
     - hold
     - clock
     - total
   * - placement
     - 9,361
     - 8,022
     - 0
     - 0
     - 17,384
   * - clock tree and repair
     - 9,544
     - 5,795
     - 1,463
     - 547
     - 17,350
   * - global route, repaired, and detailed route
     - 9,536
     - 10,229
     - 3,243
     - 547
     - 23,556
   * - repair on the routed database
     - 9,536
     - 10,229
     - 3,276
     - 547
     - 23,589

At global route the repair log reads:

.. code-block:: text

   [INFO RSZ-9972] Found 5459 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 6000 buffers in 5221 nets.
   ...
   [INFO RSZ-9495] 1208 endpoints meet hold too narrowly for coupling and variation.
   [INFO RSZ-0032] Inserted 1623 hold buffers.

Setup repair then took 1,575 buffers back out. The slew repeaters of
that round (``load_slew``, 4,777 added) answer the router's own crosstalk
rule for nets that run into the tiles or over the tiles and SRAMs. No
limit of the specification asks for them, and sign-off does not time
crosstalk. Hold repair added 1,780 buffers, 1,623 of them as padding on
endpoints that met hold by less than the router's allowance for coupling.

Where the hold buffers sit
--------------------------

Each of the 3,276 hold buffers of the routed database, classed by the
start and end points of the paths through it:

.. list-table::
   :header-rows: 1

   * - from, to
     - buffers
     - cause
   * - top flops to SRAM pins
     - 1,684
     - the SRAM view's hold of 50 ps at every corner, against an SRAM
       clock pin that is clocked 16 ps after the registers' mean at FF
   * - top flops to top flops
     - 1,016
     - short paths under 8 ps of uncertainty and 5% derates on a 310 ps
       tree (FF), and the padding above
   * - tile outputs to top flops
     - 417
     - ``u_collect``'s ``held`` registers, on the tiles' result paths
   * - ``flow_in_data`` and ``refined_out_ready`` to flops
     - 118
     - the minimum input delay of 0, which the limits lock, with budgets
       that count from the mean arrival
   * - flops to ``refined_out`` pins
     - 32
     - the minimum output delay of 0

The tile's 190 ps insertion and the broadcast stages do not show as a
cause: the tiles' pins are balanced against that insertion, and the paths
from ``u_bcast`` into the tiles keep 35 ps of hold at FF in flat timing
without buffers.

What was tried
--------------

Both trials ran the top from the clock tree (or from routing) to GDS and
then sign-off's slack, electrical and clock checks on the result.

.. list-table::
   :header-rows: 1

   * - trial
     - cells
     - hold buffers
     - flow setup / hold (ps)
     - sign-off setup / hold (ps)
     - kept
   * - as closed (6b5fdd5)
     - 23,589
     - 3,276
     - +3.5 / +1.9
     - +1.5 / +4.2
     - yes
   * - router's crosstalk repair off at global route
     - 18,910
     - not counted
     - +3.2 / +1.8
     - +1.0 / +1.8
     - no
   * - SRAM clock buffers fed three tree levels above their leaf
     - 22,042
     - 1,991
     - +2.0 / +1.6
     - -2.9 / +2.6
     - no

Without the crosstalk repair the top kept 4,679 fewer cells and passed
the slack checks, but with less margin on both sides, and we keep the
repair's guard on the long nets over the tiles, since nothing else
checks them. Feeding each SRAM's clock buffer three levels higher clocked
the SRAMs 18 ps ahead of the registers' mean at FF (290 to 294 ps against
310.3 ps) and took the hold buffers into the SRAMs from 1,684 to 519;
the paths into the SRAMs had 229 ps of setup in hand and those out of
them gain. That is the cause-level fix for the largest class. It is not
kept because the rebuilt layout missed setup at sign-off on three flow-in
pins (-2.9 ps at ``flow_in_data[21]``), which this change does not touch
but which move by a few ps with any new tree and route. The flow-in
paths' window is the limit, and the clock depth record gives its parts.
