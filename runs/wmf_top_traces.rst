Traces of the top's global-route estimate and static drop
==========================================================

Release 2.0 left two readings of ``wmf_top`` unexplained: the
global-route stage at -135.6 ps of setup at SS while the routed database
closed, and a static drop that rose from 1.81% / 1.77% to 1.93% / 2.03%
(VDD / VSS) although the block's power fell from 262.5 to 210.5 mW. We
traced both on a build of release 2.0 made from its own commit (9816e59,
``make release-2-0-reference``, four threads). Its flow lines equal the
release run's: global route, repaired, -135.6 ps (TNS -6,809.2 ps), final
+0.7 ps setup and +4.0 ps hold.

Every probe ran on copies of that build's databases, outside the
repository, with the release's own scripts and settings. Timing is at SS
and hold at FF, with the flow's derates and uncertainty.

Global-route estimate
---------------------

What was measured
~~~~~~~~~~~~~~~~~

- The repair of ``flow/wmf_top/route.tcl`` was run again on
  ``6_cts.odb``, one command at a time, with the worst slack read after
  each. It gives the stage's -135.6 ps exactly.
- ``7_route.odb`` was timed twice in one session: from its stored
  guides (``estimate_parasitics -global_routing -spef_file``) and from its
  detailed wires (``extract_parasitics`` with the platform's
  ``rcx_patterns.rules``, ``write_spef``, ``read_spef``). The two SPEF
  files were compared net by net on the worst paths: total capacitance,
  resistance from driver to load and Elmore delay.
- The guides of every signal net (``dbNet getGuides``) were set against
  the routed lengths per layer in a DEF of ``7_route.odb``.

The repair log of the stage reads:

.. code-block:: text

   stage 7_groute, corner SS
   setup WNS 3.0 ps, TNS 0.0 ps
   hold WNS -16.3 ps at FF
   [INFO RSZ-9972] Found 5198 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 4811 buffers in 4733 nets.
   ...
   [INFO RSZ-9930] The repair is taken back (WNS 4.183, TNS -1.1, area -3.5%): it cost hold slack.

.. list-table:: Worst setup slack through the repair on global routes
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
   * - global route, before repair
     - +3.0
     - 0
     - -16.3
   * - after ``repair_design``
     - -137.4
     - -6,384.2
     - -16.3
   * - after ``repair_timing -setup`` (taken back)
     - -137.4
     - -6,386.9
     -
   * - after ``repair_timing -hold``
     - -135.6
     - -6,819.1
     - +0.9
   * - after ``global_route -end_incremental``
     - -135.6
     - -6,809.2
     - +0.9
   * - routed database, from its guides
     - -140.2
     - -6,971.8
     -
   * - routed database, extracted
     - -94.7
     - -1,528.7
     - +2.2

``refined_out_data[11]`` met by +78.7 ps before the repair. The design
repair added seven slew buffers (``load_slew*``) to its path from
``u_collect.next_tile[11]``, which then ran through twelve buffers, five
of them in a row behind the flop, and the path lost 261 ps of arrival.
The setup repair found +4.2 ps, but the router took the whole repair back
because it cost hold slack, which still stood at -16.3 ps on the flow-in
paths. Extraction confirms most of the
loss: the routed database reads -94.7 ps before the ECO stage, and the ECO
stage, with 91 added cells, brings it to +0.7 ps.

The rest, 45.5 ps on this path, is the estimate. The data path reads
724.5 ps from the guides and 670.4 ps extracted (+54.1 ps), while the
clock's launch and capture move together (-8.8 ps net). Per net on the
worst path:

.. list-table:: ``next_tile[11]`` to ``refined_out_data[11]``, guides against detailed wires
   :header-rows: 1

   * - net (driver)
     - guides (um)
     - routed (um)
     - C est / ext (fF)
     - R est / ext (ohm)
   * - ``load_slew24774``
     - M3 42.2
     - M7 40.2
     - 4.75 / 4.27
     - 1,586 / 675
   * - ``load_slew12521``
     - M4 47.9
     - M6 45.6
     - 7.52 / 6.57
     - 1,060 / 695
   * - ``rebuffer7534``
     - M2 25.7, M3 8.0
     - M6 22.3, M5 2.3
     - 4.94 / 3.63
     - 1,336 / 480
   * - ``rebuffer11513``
     - M3 40.5
     - M7 21.8, M5 14.5
     - 5.00 / 3.87
     - 1,494 / 728
   * - ``load_slew27060``
     - M5 29.1, M3 15.4
     - M7 37.8
     - 7.94 / 6.46
     - 1,177 / 694
   * - ``load_slew27044``
     - M6 60.4
     - M6 59.4
     - 9.25 / 7.22
     - 914 / 861
   * - all 18 nets of the path
     - M2 to M4: 73%
     - M6, M7: 77%
     - 70.9 / 58.7
     - 13,967 / 8,533

The Elmore delay of the 18 wires is 34.4 ps from the guides and 12.5 ps
extracted. Where the guide and the wire share a layer (``load_slew27044``)
the resistance agrees within 7%. The estimate prices the layers of the
guides correctly; the detailed router does not keep to them on these
nets. It lifts critical nets to M6 and M7, and the global router had
laid them on M2 to M4, as the whole design shows:

.. list-table:: Signal nets of 10 um or more, by their slack on the guides
   :header-rows: 1

   * - slack (ps)
     - nets
     - guides on M2 to M4 / M6, M7
     - routed on M2 to M4 / M6, M7
     - wire resistance, guides / routed (ohm/um)
   * - below -50
     - 177
     - 54% / 35%
     - 18% / 74%
     - 24.1 / 15.6
   * - -50 to 0
     - 436
     - 59% / 28%
     - 31% / 53%
     - 24.9 / 18.3
   * - 0 to 50
     - 1,878
     - 66% / 23%
     - 49% / 39%
     - 26.5 / 21.5
   * - 50 and more
     - 7,801
     - 57% / 31%
     - 60% / 22%
     - 24.5 / 26.6

Capacitance comes out 11 to 46% high as well (21% over the path), since
the per-layer values of ``setRC.tcl`` hold for dense wiring and the top's
layers are 2 to 6% used. M2's resistance in ``setRC.tcl`` (46.2 ohm/um) is 1.56 times the
extraction rules' (29.7); M5 to M7 agree. A second, full
``global_route`` after the repair read -129.1 ps, so the incremental
routing of the new nets is not the cause either.

Cause
~~~~~

Two things add up to the -135.6 ps. Most of it is real: the design repair
on global routes buffers the collector and line-buffer control nets into
slew chains, and the setup repair that would undo them is taken back
whole because hold at FF is still open when it runs. The remaining 41 ps
(45.5 ps on the worst path, TNS -6,972 against -1,529 ps) is the
estimate, which prices the guides' M2 to M4 where the detailed router
puts critical nets on M6 and M7. The laid layers of the guides, detours,
the nets' layer range and ``set_wire_rc`` were ruled out above: on the
long nets of the path the guides are as long as the wires (42.2 against
40.2 um, 47.9 against 45.6 um), the nets may use M2 to M7, and the layer
values match the rules from M5 up.

Release 1.1 was not rebuilt, so its -16.3 ps at this stage was not
checked. Note that release 2.0's stage also prints -16.3 ps, as its hold
at FF before the repair.

Proposed fix
~~~~~~~~~~~~

In ``flow/wmf_top/route.tcl``, section REPAIR ON GLOBAL ROUTES, repair
hold before setup:

.. code-block:: tcl

   global_route -start_incremental
   repair_design
   repair_timing -hold -hold_margin $HOLD_MARGIN
   repair_timing -setup -setup_margin $SETUP_MARGIN
   detailed_placement
   global_route -end_incremental

With hold met first, the setup repair has no hold slack to cost, and it is
kept. The probe ran this order through the release's own ECO, Vt and
final stages:

.. list-table:: Release 2.0 from ``6_cts.odb``, as released and with hold repaired first
   :header-rows: 1

   * - figure
     - as released
     - hold first
   * - global route, repaired (setup WNS / TNS)
     - -135.6 / -6,809.2 ps
     - -10.2 / -205.4 ps
   * - routed database, extracted (setup / hold)
     - -94.7 / +2.2 ps
     - +6.9 / +1.1 ps
   * - cells added by the ECO stage's repair
     - 91
     - 81
   * - final (setup / hold)
     - +0.7 / +4.0 ps
     - +6.9 / +2.8 ps
   * - standard cells, area
     - 25,553, 3,159.9 um2
     - 24,006, 3,044.7 um2
   * - router violations, limit violations
     - 0, 0
     - 0, 0

The final hold of +2.8 ps is the ECO stage's hold margin, as designed.
The sign-off was not run on the probe's layout. Dropping the design
repair at global route instead left hold at -13.6 ps after routing,
because the router then also took back the hold repair. The estimate's
own pessimism stays after the fix (-10.2 ps on the guides, +6.9 ps
extracted); it is on the safe side and was left as it is.

Static drop
-----------

What was measured
~~~~~~~~~~~~~~~~~

The sign-off's drop check ran on the release build, from its own
configuration: ``signoff run signoff/wmf_top.toml --only ir -j 4 --out
/var/cache/gopak-trace/ir_release_2_0`` (SIGNOFF PARTIAL, ``ir`` passed,
2,176 s, the power and activity it needs included). It reproduced the
release figures:

.. code-block:: text

   drop/VDD: 1.9289 % (at most 2.5), 13.5 mV at clkbuf_7_2__f_clk (138.132, 278.37)
   drop/VSS: 2.0313 % (at most 2.5), 14.2 mV at clkbuf_leaf_132_clk (82.35, 348.3)
   Net : VSS   Total power : 7.74e-02 W   Worstcase IR drop: 1.42e-02 V

Its per-pin files ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` were
read at the release 1.1 worst points, and the cells near the new ones
were taken from ``final.def`` with their power from ``power/instances.tsv``.
To split the drop by source, we solved the same grid again with the
router's ``analyze_power_grid`` on ``final.odb``: the check's sheet and
via resistances, its 520 source points a net and its instance powers,
with parts of the powers set to zero. This probe reads 10 to 13% more
than the check at the same pins, so its figures are used for shares and
differences only.

What the drop check loads
~~~~~~~~~~~~~~~~~~~~~~~~~

The check, run alone with ``--only ir``, analysed 77.4 mW, not 210.5 mW.
Each tile carried only its leakage from the per-instance report (8.6 uW),
not the 11.09 mW of its own run, because a run of the top alone has no
result of the tile's run to take it from. What it loaded is the eight
SRAMs (65.6 mW, the same in the power records of both releases), the
top's clock tree (4.99 mW, 0.53 mW more than in release 1.1) and the
top's other cells (6.8 mW). Yet it read the release run's worst points
and figures exactly (13.5 and 14.2 mV), so the tiles' current does not
reach those pins, which lie in the SRAM area 100 um and more from the
nearest tile. In a whole sign-off the tile's run comes first and the
check loads each tile with its own run's power: release 2.1's release
run analysed 210 mW, with 11.11 mW at each tile (``ir/VDD.tcl`` of its
top run). The probe's solver below leaves the tiles out as the alone
run did.

Where the drop comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Drop at the release 1.1 and release 2.0 worst points, sign-off check
   :header-rows: 1

   * - pin
     - release 1.1
     - release 2.0
   * - ``u_linebuf.u_lb1_even.u_macro``, VDD
     - 12.7 mV (worst)
     - 12.7 mV
   * - ``clkbuf_sram_u_linebuf_u_lb1_even_u_macro``, VSS
     - 12.4 mV (worst)
     - 14.1 mV
   * - ``clkbuf_7_2__f_clk``, VDD
     - not recorded
     - 13.5 mV (worst)
   * - ``clkbuf_leaf_132_clk``, VSS
     - not recorded
     - 14.2 mV (worst)

The SRAM's own pin reads as before, so the SRAMs' share did not change.
Both new worst points are clock buffers at the end of a row in an SRAM
pin channel, against the even macro's halo. The rails of such a row reach
a via stack to the M5 straps on one side only, 2.4 um away at
``clkbuf_leaf_132_clk`` (VSS strap at x = 84.78 um) and 3.4 um away at
``clkbuf_7_2__f_clk`` (VDD strap at x = 141.48 um). The M5 strap west of
each lies over the macro and feeds its M4 rails only. At both points
large tree buffers stand together: ``clkbuf_leaf_9_clk`` (BUFx24) beside
``clkbuf_7_2__f_clk``, and ``clkbuf_leaf_132_clk`` (BUFx16f) beside the
SRAM clock buffer and under three tree levels at about 12 um.

.. list-table:: Drop at the two worst pins by source, probe solver (mV)
   :header-rows: 1

   * - load
     - ``clkbuf_leaf_132_clk``, VSS
     - ``clkbuf_7_2__f_clk``, VDD
   * - all (sign-off check: 14.2 and 13.5)
     - 15.70
     - 15.25
   * - SRAMs alone
     - 6.51
     - 4.31
   * - clock tree alone
     - 8.19
     - 10.78
   * - other cells (the difference)
     - 1.00
     - 0.16
   * - all, without the 13 clock buffers within 15 um of either pin
     - 7.87
     - not run
   * - all, with the end-of-row buffers moved 3.2 to 3.8 um east, beside a strap
     - 13.31
     - 7.96

The clock tree is 6.4% of the analysed power and carries 52% (VSS) and
71% (VDD) of the drop at these pins. At the VSS pin, 7.8 of its 8.2 mV
come from the 13 tree buffers within 15 um. Moving the end-of-row buffers
over to a via stack halves the VDD pin and takes 15% off the VSS pin,
where the rest of the cluster stays. Other pins of the same kind stand
within 0.3 mV of the worst in the check (``clkbuf_11_1__f_clk`` at the
east end of a row in the same channel, 13.3 mV VDD;
``clkbuf_sram_u_linebuf_u_lb3_even_u_macro``, 14.0 mV VSS), so the cause
is the class, not the one cell.

Cause
~~~~~

The drop is set by the top's clock buffers at the ends of the SRAM
pin-channel rows, where the M1 and M2 rails are fed from one side only,
plus the SRAMs' own current, which is unchanged. The 52 mW that the tiles
saved does not reach these pins, which read the same with the tiles
unloaded. Release 2.0's top tree has 21 more buffers
and 0.53 mW more, and its leaves moved with the tiles. Release 1.1's
database was not rebuilt, so we could not show cell by cell which of the
buffers at these row ends are new.

Ruled out, since the worst pins read the same with the tiles unloaded:

- the tile pitch moving the tiles' M7 connections against the 43.2 um
  bumps;
- the grid's new straps over the smaller tile array (VDD M6 at y =
  341.28 um now runs the full width, a VSS M6 strap at y = 345.04 um lies
  east of x = 306 um), which changed only over the tile array, east of
  x = 290 um and more than 150 um from both worst pins.

The SRAM area's grid and feed points are those of release 1.1:
``flow/wmf_top/pdn.tcl`` and the sign-off's source points did not change
between the two releases.

Proposed fix
~~~~~~~~~~~~

In ``flow/wmf_top/settings.tcl``, section POWER GRID, halve the M5
pitch::

   set M5_STRAP_PITCH 2.7

``flow/wmf_top/pdn.tcl`` already draws M5 from this value. Every row,
the channel rows' ends included, then has a via stack of each net within
2.7 um, which the probe above shows is worth about half the drop at a
row-end clock buffer. M5 carries 2.4% of the global router's demand, so
the wider strap share (about 9% of M5) costs little. This change was not
run: the grid, routing, timing and drop checks must be run on it. A check run alone with ``--only ir`` loads each tile with its leakage
only, so a drop figure for the top must come from a whole sign-off.

In release 2.1
--------------

The global-route fix is in ``flow/wmf_top/route.tcl``: hold is repaired
before setup on global routes. On release 2.1's top, which already read
-14.5 ps at that stage with setup first, it reads -10.3 ps, and the flow
ends at setup +13.0 ps and hold +4.2 ps (development build, with the
flow-in flops below).

Release 2.1's own sign-off then missed setup at SS on the flow-in ends
by 2.7 ps, where the flow had read +2.9 ps. The data path and the port
flop's clock read within 2.2 ps of the flow, but the register that the
input budget counts from was clocked 9.0 ps later (``u_linebuf.u_lb1_even.captured[29]``
at 529.5 ps against ``u_lb3_odd.address_pin[3]`` at 520.5 ps), since the
sign-off's extraction puts the mean clock arrival later than the flow's
does. The ECO stage now gives the 35 flow-in port flops the SLVT cell of
the same footprint, which needs less setup time at SS. With the flow's
extraction, the room between setup at SS and hold at FF on these ends
grew from 8.0 to 16.8 ps, and the sign-off's slack check on the rebuilt
top read setup +6.7 ps at SS and hold +5.3 ps at FF
(``signoff run --only slack,clocks``).

The drop fix was not made. The top's vertical pins are on M5, and the
pins and their order are frozen against release 2.0, so a denser M5 grid
would first need every pin checked against the new straps, which did not
fit in this release. Release 2.1's whole run read 1.81% / 1.86% with the
tiles loaded at their own power, its worst points an SRAM pin and a cell
at the north edge rather than row-end clock buffers.

Not run
-------

- The sign-off on the hold-first layout, and any flow or sign-off run
  with the M5 pitch of 2.7 um.
- Release 1.1's databases, so its global-route stage and its per-pin drop
  were not re-read.
- A drop with the tiles loaded at their own power.
