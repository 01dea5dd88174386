Release 1.1 power by group
==========================

This is the starting point of the power revision. The sign-off's power
check writes the power of every instance of the final netlist at TT, from
the zero-delay activity of the workload run (``stream`` for the tile,
``workload`` for the top), to ``power/instances.tsv``. We summed those
reports by group with ``flow/power_groups.py``.

The reports are those of the sign-off runs of the tile and the ECO'd top
in the working tree at a8dbf8d. Their build inputs equal those of the
release 1.1 run of 0bbdb95 (the tile is release 1.0's), and they give the
same totals, 15.473 mW and 262.49 mW.

Tile
----

::

   $ python3 flow/power_groups.py build/signoff/wmf_tile/power/instances.tsv \
       --report build/signoff/wmf_tile/report.json --flops-by-unit
   group                   cells        mW  share
   flops                    6217     8.858  57.2%
   clock tree buffers        372     3.821  24.7%
   clock gates                99     0.086   0.6%
   combinational           20548     2.709  17.5%
   run total                        15.473

   flops in                cells        mW  uW/flop
   lanes[*]                 3285     7.367     2.24
   (this level)              400     0.838     2.10
   u_argmin                  304     0.238     0.78
   u_store                  1740     0.229     0.13
   u_sequencer                40     0.093     2.33
   u_weight                  448     0.092     0.21

The lanes hold 53% of the flops and take 48% of the tile's power. Their
flops cost 2.24 uW each because ``u_lane_gate`` is open whenever a pixel
is in the costing pipeline, which is every cycle of a sustained stream.
The window store's 1,740 flops sit behind column gates and cost 0.13 uW
each. The flops at the tile's own level (input flops, operands, the
weight delay and the result register) are clocked in every cycle too.
The clock tree's 372 buffers take a quarter of the tile, most of it in
the branches to the lanes.

Per pair unit, ``delta_x`` and ``delta_y`` (26), ``distance`` (13),
``partial_low`` and ``partial_high`` (32) and ``product`` (19) are 90
flops. Per lane, ``candidate_issued`` (24), ``lane_weights`` (30),
``sum_upper``, ``sum_middle`` and ``product_lower`` (59), ``column_sum``
(22), ``cost`` (24), and the gated ``candidate_held`` and
``cost_candidate`` (48) are 207 more, so a lane has 657.

Top
---

::

   $ python3 flow/power_groups.py build/signoff/wmf_top_eco/power/instances.tsv \
       --report build/signoff/wmf_top_eco/report.json
   group                   cells        mW  share
   flops                    3508     3.682   8.2%
   clock tree buffers        528     4.456   9.9%
   clock gates                31     0.040   0.1%
   combinational           20310     3.111   6.9%
   SRAMs                       8    33.418  74.6%
   tiles                      12     0.102   0.2%
   instances             3204861    44.809
   run total                       262.488
   not per instance                217.679

The per-instance report gives each tile its leakage only and each SRAM
the power of its typical-only view. The run's total adds each tile at
its own run's 15.47 mW (185.68 mW) and each SRAM at the 4 mW estimate of
the limits (32 mW), which is the 217.68 mW that no instance carries. The
block is therefore 185.7 mW of tiles (71%), 65.4 mW of SRAMs (an
estimate) and 11.3 mW of the top's own cells. The SRAM figure rests on a
typical-only model and a stated estimate.

The tile is the place to save power, and in the tile the always-clocked
pipeline flops of the lanes and the tree that drives them.

Check of the script
-------------------

The script stops with an error on a report it cannot read in full. It
was seen to fail on a report with its last column cut off and on one with
a power value of ``n/a``::

   power_groups: missing_column.tsv: header is ['instance', 'cell', 'internal_w',
   'switching_w', 'leakage_w'], expected [... 'total_w']
   power_groups: unparsed.tsv:51: unparsed power value: 'u_x\tINVx1_ASAP7_75t_R\t1e-6\tn/a\t0\t1e-6'
