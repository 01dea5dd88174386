Top port paths
==============

After routing, the top misses setup at SS only on its port paths: from
``flow_in_data`` into the pin flops ``u_input.pin_data`` and from
``refined_out_ready`` into ``u_collect.refined_out_data``. The worst path
is ``refined_out_ready`` to ``refined_out_data[15]``, -41.2 ps. Every
internal path meets setup, and hold meets at FF (+3.1 ps).

Diagnosis
---------

The budgets count from the mean clock arrival at the top's registers,
which is 483.6 ps at SS and 311.1 ps at FF, because the tree is balanced
against the tiles' own insertion delay (190.7 ps at SS). The 5% derates
then take about 24 ps from each side of a port path at SS, and about 15
ps at FF. The minimum input delay is 0, so hold at FF needs some delay
between each input pin and its flops.

The path report shows where the time goes on the worst path:

::

    300.0  815.6 v input external delay
     22.4  845.3 v input36/Y (BUFx6f_ASAP7_75t_SL)
     18.7  864.3 v hold16306/Y (BUFx3_ASAP7_75t_SL)
     58.6  939.5 v hold26092/Y (HB2xp67_ASAP7_75t_R)
     56.3 1060.1 v hold26083/Y (HB2xp67_ASAP7_75t_R)
    ...
                            1069.0   data required time
                            1110.2   data arrival time
                             -41.2   slack (VIOLATED)

Three hold buffers, 134 ps in all, sit on the shared stem of
``refined_out_ready`` and serve its shortest endpoints, while the 33
data flops behind the same stem lose setup. Without them the path has
about 90 ps to spare.

Experiment
----------

We took the port flops off their early branch and asked the hold repair
at global route to keep 20 ps of setup margin, in a scratch build.

.. list-table::
   :header-rows: 1

   * - run
     - port flop lead (flow-in, refined-out)
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
   * - routed top, commit 6953135 and again at e8fc87c
     - 30 ps, 10 ps
     - -41.2 / -419
     - +3.1
   * - scratch build, not committed
     - 0, 0
     - -113.9 / -7,963
     - +5.4

Without the lead, hold at FF needed far more padding, and the repair put
it on the same stems. The setup margin did not stop it. We kept the
committed settings.

What would fix it
-----------------

- A shallower top tree. The port budgets lose about twice 5% of the
  insertion delay, so a tree of 300 ps in place of 480 ps would give back
  about 18 ps at SS. This needs a trunk on M7 to the tile columns.
- Hold delay at each endpoint's D pin in place of the shared stem, for
  example by an ECO stage that removes the stem buffers on the port
  inputs and inserts delay cells at the short endpoints.

Not run: the ECO stage and a new tree. The top is listed in the pending
list with this miss.

Flat timing across both levels
------------------------------

``make flat-timing`` on both routed netlists with the sign-off's
parasitics of commit 04c91cc (each tile instance read with its own
path) gave:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS / TNS (ps)
     - hold WNS (ps)
   * - func SS
     - -56.3 / -1,094
     - +24.1
   * - func FF
     - +84.3 / 0
     - +3.4
   * - shift SS
     - +4,502 / 0
     - +24.1
   * - shift FF
     - +4,702 / 0
     - +3.4

The misses at SS are on the boundary: the second broadcast stage into the
tiles' input flops and the tiles' result outputs into the collector. The
top, timed against the tile's Liberty view, does not see them. The clock
at the tile ports lies within -120 to +25 ps of the launching or
capturing register in the top at SS.

Second round: the tree and the pads
-----------------------------------

Three changes landed between the rounds: a clock buffer of its own at
each SRAM clock pin (for the clock slew miss), the constraints read again
once the wires have extracted values (so that the budgets' reference pin
is chosen on the tree as routed), and an ECO stage on the routed database
that takes out hold buffers whose delay no path needs and repairs again on
extracted wiring.

The clock tree was also changed so that each side's port flops shared one
leaf of their own, fed from the same net as the builder's leaf that
clocked most of them, with no lead. Each run below is the whole top from
the floorplan on, against the tile's views of the same routed tile, built
with eight threads on commit ``ee3ac67`` with the stated change
uncommitted, except the last row.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF (ps)
   * - port leaves beside their neighbours (``ee3ac67``)
     - -34.3 / -1,205
     - -10.5
   * - the same, hold padded first on the routed database
     - -70.7 / -2,209
     - +3.8
   * - port leaves fed through a chain of clock buffers from an earlier
       tree net within 120 um, chosen by the estimated lead
     - -90.1 / -6,383
     - +6.8
   * - the same within 300 um
     - -197.0 / -11,287
     - +1.1
   * - early branch again (30 ps flow-in, 10 ps refined-out), hold
       padded first
     - -11.5 / -77
     - +5.5
   * - the same, hold repair without hold cells (``a2a8bab``)
     - +0.7 / 0
     - +4.1
   * - ``a2a8bab``, sign-off run of slack and clocks
     - -3.9 / -12 (5 endpoints)
     - +5.7
   * - ``a2a8bab`` with setup margin 5 ps and hold margin 1.5 ps on the
       routed database
     - +2.0 / 0
     - +1.7
   * - the same with all port flops in LVT
     - -8.2 / -9
     - +1.8
   * - the same with RVT port flops and 20 ps asked for flow-in
     - -12.5 / -122
     - +2.0
   * - the same with 25 ps asked
     - +1.0 / 0
     - +1.8

Diagnosis
~~~~~~~~~

With the port leaves beside their neighbours, the worst flow-in flop was
clocked at the reference pin's time at FF but about 49 ps before it at SS,
and ten flow-in flops missed both checks at once (``pin_data[0]``: setup
-9.7 ps at SS, hold -10.5 ps at FF). For such a path padding cannot help:
a pad that adds d at FF adds about r times d at SS, so setup slack plus r
times hold slack stays the same whatever is added, and it was below zero.
Padding hold first showed it: hold met and setup fell to -70.7 ps.

Two things move that sum. The clock of the port flops, relative to the
reference pin, at SS against FF; and r itself. The early branch from the
tree builder gave both a smaller spread between corners and a shallower
tree (mean arrival 486.9 ps at SS against 553.5 ps), and the sum rose to
about -11 ps. The pads were hold cells (``HB1xp67`` twice on the worst
path, 42.4 ps and 38.4 ps at SS). With hold cells barred from hold repair
from the tree on, the pads are buffers, mostly LVT and SLVT, whose delay
grows 1.67 to 1.76 times from FF to SS at the Liberty tables' second
slew and load point, against 1.91 for ``HB1xp67``, and both checks met.

The chains of clock buffers were meant to give the port leaves a lead at
SS equal to the one at FF. The estimated leads at placement did not hold
once routed, and the chain's buffers, placed on the leaf and spread by
legalisation, took internal paths down with them (``u_collect`` and
``u_window`` endpoints at -197 ps). The script was not kept.

Sign-off of ``a2a8bab``
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --only slack,clocks,electrical`` on the routed top of
``a2a8bab``: electrical passes; setup at SS in functional mode fails by
3.9 ps on five flow-in paths (``flow_in_data[10]`` into
``u_input.pin_data[10]``, -11.9 ps in all), and hold passes at +5.7 ps.
The sign-off's extraction read the worst path 4.6 ps slower than the
flow's (2.3 ps later at the reference pin, 1.9 ps earlier at the capture
flop) and hold 1.6 ps better. The clocks check fails on port skew:
``u_input.pin_data[8]`` is clocked at 453.7 ps at SS against a mean of
487.9 ps, 34.2 ps ahead where 33.35 ps (5% of the period) is allowed, and
20 of 75 port registers are over.

What followed
~~~~~~~~~~~~~

- The routed-database stage now aims at 5 ps of setup and 1.5 ps of hold,
  from the offsets between the two extractions above.
- LVT port flops have a shorter setup time at SS (25.1 ps against 36.4
  ps) but left hold at FF 14.8 ps short before the routed stage, and the
  padding then cost more setup than the shorter setup time gave. Not
  kept.
- The early branch stays at 30 ps asked: with 25 ps the earliest port
  flop came out further ahead by the flow's own report (36.0 ps), and with
  20 ps the flow-in paths fell 12.5 ps short. The port flops spread by
  about 35 ps at SS on the routed tree, so some lead the mean by more than
  is asked. A tree that holds the port flops of each side within a few
  picoseconds of each other is the open fix for both the port skew and
  the last picoseconds of setup.


Port skew and the last picoseconds
----------------------------------

On ``3f2192d`` the flow-in port flops sat on eleven leaves of the tree,
clocked within 6 ps of each other (455.6 to 461.9 ps at SS by the flow's
extraction), and led the mean by 30.7 ps at SS and 20 ps at FF; the
refined-out flops led by 0 to 4 ps. The sign-off run of slack on that
layout read setup -2.7 ps on three flow-in paths and hold +3.6 ps.

The routed-database stage now measures each port flop's lead on the mean
at SS and swaps the leaf buffers of those that lead by more than a limit
to the RVT cell of the same footprint, with no new wiring.

.. list-table::
   :header-rows: 1

   * - limit (ps)
     - leaves swapped
     - largest lead after, flow (ps)
     - sign-off setup at SS / hold at FF (ps)
     - sign-off port skew at SS (ps)
   * - none (``3f2192d``)
     - 0
     - 30.7
     - -2.7 / +3.6
     - 34.2 (run of ``a2a8bab``, same tree)
   * - 28
     - 9
     - 26.0
     - -1.1 / +3.6
     - passes
   * - 22 (``c84fc2f``)
     - 11
     - 26.1
     - +1.5 / +4.2
     - 29.5

With the limit at 28 ps the two leaves just under it kept their LVT cell,
and the worst path moved to a flop on one of them (``pin_data[21]`` on
``clkbuf_leaf_27_clk``). A further run barred RVT buffers from hold repair
too (pads in LVT and SLVT only): the flow read +2.6 ps setup and +2.9 ps
hold, no better than with the limit alone, with RVT down from 70.5% to
56.5% of the cells. Not kept.

Flat timing of the layout before the last change (limit 28), with the
sign-off's parasitics of both levels, passed every boundary path with at
least 77 ps and missed setup only on the flow-in port flops (-9.9 ps).
In the flat netlist the port budgets count from a reference register
chosen among all registers, the tiles' inner registers included, which
are clocked later than the top's: the path report names
``tile[10].u_tile/u_store.capture[0].pixels[152]``, clocked at 531.6 ps
(late, SS) against 522.8 ps for the top-level run's reference, which is
the 8.8 ps between the two results.

Whole sign-off
~~~~~~~~~~~~~~

The whole ``signoff run signoff/wmf_top.toml -j 12 --record`` at commit
``6b5fdd5`` (layout of ``c84fc2f``) ended SIGNOFF PASS: setup +1.5 ps at
SS (``flow_in_data[0]`` into ``u_input.pin_data[0]``), hold +4.2 ps at FF
(``flow_in_data[18]``), port skew 29.5 ps at SS, clock slew 28.0 ps at
TT, drop 1.82% on VDD and 2.00% on VSS. ``make flat-timing`` with that
run's parasitics and the tile's of the same commit: func SS -7.5 ps (TNS
-54.3 ps) on the flow-in port flops only, for the reason above (the
reference register is ``tile[11]``'s, at 530.7 ps); every path across the
tile ports meets by 77 ps or more; func FF, shift SS and shift FF pass.

