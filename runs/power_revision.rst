Release 2.0 power revision, development runs
=============================================

Release 2.0 removes always-clocked pipeline registers from the tile's
lanes (``runs/power_release_1_1.rst`` gives the starting breakdown) and
places the smaller tiles inside release 1.1's top. This record covers the
runs that decided the design, in the working tree from commit 8483a80
(RTL) to 0cfd67f (top floorplan and clock tree). The release run is
recorded in ``runs/release_2_0.rst``.

Tile RTL
--------

- ``wmf_pair`` has two register stages, ``distance`` (13 bits) and
  ``product = distance * weight`` (19 bits). Release 1.1 had four
  (``delta_x``/``delta_y``, ``distance``, two partial products,
  ``product``).
- ``wmf_lane`` sums the five products into ``column_sum`` in one stage.
  ``sum_upper``, ``sum_middle`` and ``product_lower`` are gone, as are
  ``cost_candidate`` and ``u_keep_gate``, since the argmin can take
  ``candidate_held`` when ``cost`` is captured at stage 4.
  ``lane_weights`` is stage 1, each lane still with its own copy.
- ``wmf_tile`` loses ``delayed_weights``. ``wmf_weight`` and the credit
  timing are unchanged.
- ``wmf_sequencer`` gives ``start`` at stage 3 and ``capture`` and
  ``first_round`` at stage 4, and clocks the lanes for four cycles after
  the last issue instead of seven.

The tile has 4,310 registers against 6,217, which is 1,907 fewer (the
plan estimated 1,895). Both locked benches pass on the RTL, all 21 runs
in the simulator (the simulation rules in ``tools/``) and the sign-off's
bench in Verilator.

Distance stage
~~~~~~~~~~~~~~

The one-stage product needed no extra stage. The cone in front of
``distance`` (two 13-bit differences, their magnitudes and their sum) was
the longest, and we tried three forms of it at synthesis and placement.
Synthesis figures are the synthesis tool's layout estimate, placement
figures the flow's placed timing at SS with ideal clocks, 5% derates and
20 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - form of stage 1
     - synthesized cells
     - estimate
     - placed setup WNS
     - core
   * - both differences of each component side by side, the sign picking
       one
     - 22,328
     - -33 ps on ``candidate_issued`` to ``distance``
     - not placed
     -
   * - the four signed sums of both differences with two compares
     - 26,064
     - -33 ps, on the weight unit
     - -0.4 ps
     - 5,298.7 um2
   * - each difference negated on its sign, then the sum (release 1.1's
       form)
     - 23,431
     - -5 ps
     - +9.9 ps
     - 4,920.5 um2

Synthesis builds ``x - y`` beside ``y - x`` with one carry network behind
the sign (its manual says so), so the first form was no faster. The second form is 11% larger,
and its larger die cost the weight unit's long paths their margin. The
third form is kept. With it the tile also meets setup at placement, where
release 1.1 missed by 6.0 ps, so that pending row was removed.

Merged cones against the Vt mix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The merged cones could need LVT for good, which counts against the 35%
RVT floor. ``flow/wmf_tile/cone_vt.tcl`` (OpenSTA, SS libraries) counts
the logic in front of the merged stages' registers in the first
synthesized netlist:

::

   cone distance     325 registers   5708 cells: R    868 L   4840 SL      0
   cone product      475 registers   5937 cells: R   1428 L   4509 SL      0
   cone column_sum   110 registers    898 cells: R    312 L    586 SL      0
   cones together  12543 cells: R   2608 L   9935 SL      0
   tile  23431 cells: R   8966 (38.3%) L  14465 SL      0
   cone cells in LVT or SLVT 9935, 42.4% of the tile's cells, against at most 15230 (65%)
   if all 12543 cone cells were LVT, RVT could still be 46.5% of the tile

So the mix holds even if every cone cell stays LVT. After Vt recovery
the routed tile is 75.3% RVT and 0% SLVT.

Tile layout
-----------

The outline derived again at 68% is 71.172 x 71.280 um (5,073.1 um2,
aspect 1.00), from 76.572 x 76.680 um. The flow's lines at SS (setup) and
FF (hold):

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - RVT
   * - placement
     - +9.9 ps
     -
     - 35.5%
   * - clock tree
     - +3.9 ps
     -
     - 47.6%
   * - global route, repaired
     - +13.7 ps
     -
     - 39.1%
   * - Vt recovery, before and after
     - +18.6, +5.0 ps
     - +5.6 ps
     - 39.1%, 75.3%
   * - final
     - +5.0 ps
     - +5.6 ps
     - 75.3%

Router violations, antenna violations and wiring faults are 0. The
tile's sign-off run in the working tree (``signoff run
signoff/wmf_tile.toml --record``) gave SIGNOFF PASS, setup +7.9 ps at SS,
hold +5.9 ps at FF, static drop 0.241% VDD and 0.220% VSS, and 11.087 mW.

Power by group
~~~~~~~~~~~~~~

``flow/power_groups.py`` on the sign-off's per-instance report of the
tile's ``stream`` run, TT. Release 1.1 is its tile rebuilt from commit
0bbdb95 (``make release-1-1-reference``) and signed off there with
``--only clocks,power``, which gave the released 15.473 mW exactly.

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1 cells
     - release 1.1 mW
     - release 2.0 cells
     - release 2.0 mW
   * - flops
     - 6,217
     - 8.858
     - 4,310
     - 4.603
   * - clock tree buffers
     - 372
     - 3.821
     - 345
     - 2.875
   * - clock gates
     - 99
     - 0.086
     - 94
     - 0.077
   * - combinational
     - 20,548
     - 2.709
     - 21,947
     - 3.533
   * - total
     -
     - 15.473
     -
     - 11.087

The lanes' flops fell from 3,285 (7.37 mW) to 1,420 (3.21 mW) at the
same 2.25 uW a flop. The tree lost 27 buffers and 0.95 mW, because it
drives 1,907 fewer clock pins. The combinational logic gained 1,399 cells and
0.82 mW. The report holds no hierarchy for combinational cells, so we did
not split that rise by unit. The sign-off's figure is from zero-delay activity.
The delay-annotated estimate of ``runs/glitch.rst`` puts the pair units'
glitches at 0.28 mW in release 1.1 and 0.37 mW in release 2.0, which the
sign-off's figure leaves out in both.

Clock tree
~~~~~~~~~~

The tile's tree settings were not changed for power. It keeps LVT
buffers, a 20 ps skew bound and a 60 ps slew aim. From the sign-off's
clocks check:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - clock pins
     - 6,217
     - 4,310
   * - tree buffers, power
     - 372, 3.82 mW
     - 345, 2.88 mW
   * - worst clock slew at TT
     - 39.1 ps
     - 31.0 ps
   * - port registers against the mean at SS
     - 6.1 ps
     - 8.6 ps

Top floorplan
-------------

The top keeps release 1.1's die and every signal pin (``doc/floorplan.rst``,
Top outline). The first floorplan placed the tiles at site-grid pitches
of 83.160 um. Detailed routing stopped with DRT-0073: 748 north pins of
the second tile column (tiles 1, 4, 7, 10) had no access point, half a
track off the top's M5 grid, because 83.160 um is 1,732.5 tracks. The
pitches are now found by query until the pins meet the tracks in every
column and row orientation: 82.944 um (192 sites of 0.432 um) by 83.160
um, with channels of 11.772 and 11.880 um.

Flow-in port paths
------------------

With release 1.1's clock-tree settings the routed top missed setup on 33
flow-in ends by up to 10.1 ps at SS (TNS -170.6 ps), with hold +2.0 ps
at FF. The worst path against release 1.1's (the flow's final database,
SS, clock expanded):

.. list-table::
   :header-rows: 1

   * - ``flow_in_data[7]`` to ``u_input.pin_data[7]``
     - release 1.1
     - release 2.0, first
   * - launch reference clock
     - 530.7 ps
     - 539.9 ps
   * - input buffer
     - 22.3 ps (BUFx3, SLVT)
     - 47.7 ps (BUFx4, RVT)
   * - hold pads
     - 27.8 + 39.1 ps
     - 44.4 ps
   * - capture clock, slew at the flop
     - 440.6 ps, 28.2 ps
     - 440.6 ps, 10.5 ps
   * - library setup time
     - 19.1 ps
     - 26.5 ps
   * - setup slack at SS, hold slack at FF
     - +4.5, +2.4 ps
     - -10.1, +6.5 ps

The smaller tiles moved the top's register mean, which the input budget
counts from, 9.2 ps later, and the earliest port flop now led the mean
by 38.1 ps after routing (the sign-off allows 33.35 ps). The sharper
clock edge at the port flop raised its setup time by 7.4 ps. Setup and
hold together had 3.6 ps less room than the path needs. We made two
changes from this reading, each on its own and together, from the same
placement:

.. list-table::
   :header-rows: 1

   * - run
     - flow-in lead asked
     - input buffer
     - largest lead, after RVT leaves
     - final setup at SS
     - final hold at FF
   * - release 1.1 settings
     - 30 ps
     - BUFx4, RVT
     - 38.1, 33.8 ps
     - -10.1 ps
     - +2.0 ps
   * - A
     - 30 ps
     - BUFx4, SLVT
     - 26.3, 19.6 ps
     - -179.2 ps
     - +2.5 ps
   * - B, kept
     - 25 ps
     - BUFx4, SLVT
     - 29.0, 20.4 ps
     - +1.5 ps
     - +1.7 ps
   * - C
     - 22 ps
     - BUFx4, RVT
     - 28.3, 23.8 ps
     - -3.0 ps
     - +1.5 ps

A smaller lead gives setup at SS what it takes from hold at FF, and an
SLVT input buffer grows least from FF to SS, which widens the window
between the two (the settings' note on hold pads). In run A the flow-in
paths met, but 116 ends of ``u_regs.range_lut`` and 39 tile inputs of
the broadcast missed by up to 179.2 ps: repair after global route had
buffered their long nets into chains of up to fourteen BUFx2 slew
buffers (``tile[2].u_tile/col_data[106]``), which the routed-database
stage could not undo. Run B is kept. Rebuilt in the working tree after
its settings were committed with their comments, it gave the same DEF
byte for byte.

Run B also shows the global-route stage at -135.6 ps (TNS -6,809 ps), on
collector paths from ``u_collect.next_tile`` into ``refined_out_data``
through slew-repair buffers. Release 1.1's flow showed the same stage at
-16.3 ps. The routed-database stage times the detailed wires and ends at
+1.5 ps with 41 added cells, so the global-route estimate was
pessimistic on these nets, but the cause was not traced further and is
listed.

Results of the working tree
---------------------------

``SIGNOFF_KEEP_BUILD=1 make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` on the build above recorded the sign-off figures
into ``runs/signoff.csv``. In that run the flat-timing step ran beside
the top's sign-off and found the top's extracted parasitics missing, so
it failed without timing anything. The whole sign-off script now runs it
after the top's sign-off, as before this release.
