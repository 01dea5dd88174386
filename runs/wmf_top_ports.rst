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
