Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it, working concrete cases through the requirements and the plan. A
second round of cases came later from a reading of the plan alone. Each
finding below is a failing case against the plan as it then stood, with
the fix that the specification now carries and the test or run that
covers it. The status column says whether that test or run exists and
what it gave on the frozen RTL (commit ``04c91cc``, with the one change
after the freeze in commit ``a73d551``) in the release run: ``make
signoff`` from a clean clone of the release commit, with the whole
sign-off of both levels and the project's own checks, recorded in
``runs/release.rst``. This is the final status of every row.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 20 12

   * - id
     - failing case
     - severity
     - fix
     - cover
     - status
   * - R1
     - With an odd line width (9 pixels), pixel 8 writes the even
       macros in the cycle in which pixel 0 of the next line reads
       them. The same happens at the start of the flush.
     - high
     - The line width register counts pixel pairs, so parity alternates
       across line ends and into the flush.
     - Top bench runs ``narrow`` (width 8, back-to-back input across
       line ends and into the flush) and ``width14``; the assertion in
       ``wmf_sram_2048x39``.
     - covered, both runs pass and the assertion never fires in the
       whole sign-off run
   * - R2
     - A configuration write held per frame lets one write land at each
       frame boundary, so a LUT reload takes 70 frames and ring reads
       wait a whole frame.
     - medium
     - Writes land in the registers of record at once. A commit bit
       applies the whole set at the next frame boundary.
     - Top bench run ``reload`` (old set for the current frame, new set
       in full for the next, ring reads during a frame).
     - covered, passes
   * - R3
     - A steady-state rate on 1,920-pixel lines never sees fill, flush,
       a width change or 3,840-pixel lines, so turnaround loss above the
       4% margin would go unseen.
     - medium
     - The workload streams whole frames of both widths with a width
       change and measures line time and per-frame overhead per width.
     - Top bench run ``workload``, ``FIGURE mpx_per_s`` against the goal
       of 691.2.
     - covered, 719.2 Mpx/s
   * - R4
     - A flow-in beat taken at the edge where an asynchronously asserted
       reset clears the skid buffer is lost although the source counts
       it as taken.
     - high
     - Resets act synchronously. The port's handshake flops clear one
       cycle before the logic behind them.
     - Top bench run ``reset_core`` (reset in every cycle of a flow-in
       burst and of a refined-out stall, at the minimum length, and an
       access in the first cycle after).
     - covered, passes
   * - R5
     - Bringing the tiles' 72 chains out beside the top's own four gives
       76 chains at the top.
     - medium
     - Top chain ``k`` runs through the six chains of tiles ``3k`` to
       ``3k + 2`` and a quarter of the top's flops.
     - The floorplan check's chain count at both levels; the scan shift
       simulation through every chain.
     - covered: 6 and 4 chains counted, every chain flushed in simulation
   * - R6
     - A ring frame that starts right after the ring reset releases
       loses its first bits in the reset synchronizer.
     - medium
     - ``ring_rst_n`` is driven on ``ring_clk``, its release takes two
       cycles, and ``ring_in`` passes the same two flops.
     - Top bench run ``reset_ring`` (a command in the first cycle after
       the release, and the ring reset in each cycle of a command
       crossing).
     - covered, passes
   * - R7
     - Four 70 um tile rows and three 12 um channels need 316 um against
       312 um, and results had no route east over the tiles, where only
       M7 (vertical) is free.
     - medium
     - The outline is derived from the real tile. Results run east along
       the horizontal channels on M4 and M6, with tracks counted per
       channel.
     - The top's floorplan and routing, the floorplan check, the channel
       track counts of the floorplan note.
     - covered: the top routes with no overflow
   * - R8
     - Signing off the tile through the top's bench simulates twelve
       gate-level tiles, about 290,000 cells, past what the sign-off
       fits on this machine.
     - high
     - The tile has its own self-checking bench on its ports, from the
       same reference model.
     - Tile bench; a whole sign-off run of ``wmf_tile``.
     - covered: the tile signs off with its own bench
   * - R9
     - If every column needed a credit in each tile that takes it, the
       second column of each window would wait for a credit that only
       returns when the window moves to compute.
     - medium
     - Only the column that opens a window takes the credit, and it
       returns within 16 cycles of issue.
     - Tile bench assertion on the credit bound; the workload's measured
       rate.
     - covered: the assertion holds, 719.2 Mpx/s
   * - R10
     - The product and column-sum stages need about 700 ps in RVT at SS
       against about 616 ps available.
     - medium
     - Both get a second pipeline stage in the RTL.
     - Routed timing of the tile at SS in its sign-off run; the Vt
       check.
     - covered: the tile closes at +7.7 ps at SS with 80.0% RVT after
       Vt recovery (66.4% before)

   * - id
     - failing case
     - severity
     - fix
     - cover
     - status
   * - S1
     - A commit that arrives while frame N's last results wait on
       refined-out back-pressure, after frame N + 1 has started to fill
       the line buffers, changes the line width inside frame N + 1.
     - high
     - The first pixel of a frame is taken only after the previous
       frame's last result has left, so a frame boundary is a state of
       the top and no frame can be in progress across it. A commit is
       applied only in that state.
     - Top bench run ``backpressure``, which sweeps a commit across a
       frame boundary whose last result waits on refined-out.
     - covered, passes
   * - S2
     - The top's static drop analysis counts 4 mW for each SRAM but
       nothing for the twelve tiles, whose current flows through the
       top's M8 and M9.
     - high
     - Each tile instance is loaded in the top's analysis with the power
       of the tile's own sign-off run on its workload, applied at its M6
       supply pins.
     - The top's sign-off drop check.
     - covered: the check loads each tile with 15.47 mW from the tile's
       own run; VDD 1.81% and VSS 1.77% against 2.5%
   * - S3
     - The flow-in budget of 434 ps outside leaves 213 ps from the clock
       pin of the port flops, but the tree balanced to the tiles' inner
       sinks may reach those flops 200 ps late, and integration is given
       no arrival time.
     - medium
     - The flow-in and refined-out port flops get their own early branch
       of the top's clock tree with a bounded insertion delay, and the
       integration notes publish the arrival at those flops per corner.
     - The clock tree stage's report of port-flop arrival, the arrival
       table of the integration notes, and the sign-off port budgets.
     - covered: the port paths meet setup at SS (+3.7 ps) and hold at FF
       (+2.4 ps), and the port flops lead the mean by 23.7 ps at most,
       within the 33.35 ps allowed; ``runs/wmf_top_clock_depth.rst``
       breaks the worst flow-in path into its parts

Findings after the first full pass
----------------------------------

These came from the project's own checks and benches on the signed-off
layouts, and changed the plan's checks and the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 20 12

   * - id
     - failing case
     - severity
     - fix
     - cover
     - status
   * - F1
     - Flat timing across both levels counts the port budgets from the
       register nearest the mean arrival of every register, the tiles'
       included. It then picks a tile register clocked 8 ps after the
       top-level run's reference and fails flow-in setup by 7.5 ps where
       the top-level run meets it.
     - medium
     - The flat check counts the budgets from the top's own registers, as
       the top-level run does, and reports the register paths across the
       tile ports by mode and corner.
     - ``make flat-timing``, seen to fail with the period cut by 10%.
     - covered: func setup +2.3 ps at SS and hold +2.4 ps at FF,
       shift passes at both corners
   * - F2
     - The plan names scan shift but not capture, so the clock of the
       capture cycle, what the resets and the ring crossing do in it, and
       whether it is timed are undefined. With ``test_mode`` at 1 the
       reset pins reach the registers through the bypass, on paths that
       neither signed-off mode times.
     - medium
     - The specification states capture: stuck-at, one 10 ns pulse of one
       clock a pattern, resets acting through the bypass. The flat check
       times it at SS and FF.
     - ``make flat-timing`` (capture at SS and FF); the top bench's
       ``reset_test_mode`` run for ``refined_out_valid`` in test and
       shift mode.
     - covered: capture setup +4,556.9 ps at SS and hold +2.4 ps at
       FF; both runs pass; the shift-mode part of ``reset_test_mode``
       runs on the RTL only (a listed weakness)
   * - F3
     - The interface note promised the first flow-in transfer in the
       second cycle after a core reset, but the reset's own commit keeps
       flow-in closed until the tables have reached the tiles.
     - low
     - The interface note gives the commit's wait (``flow_in_ready``
       first high on the 77th ``clk`` edge after the release, the 75th
       in test mode) and states the resets in test and shift mode.
     - Top bench runs ``reset_core`` and ``reset_test_mode``.
     - covered, both pass

Release 1.1 change review
-------------------------

The OUT_STALLS change (README, Release 1.1) was reviewed against the
requirements, the plan's section on it and the released design before
the ECO was written. The status column gives what the ECO's sign-off run
and the project's checks on the ECO'd top gave in the release 1.1 run
from a clean clone of commit ``0bbdb95`` (``runs/release_1_1.rst``,
``runs/wmf_top_eco.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 20 12

   * - id
     - failing case
     - severity
     - fix
     - cover
     - status
   * - E1
     - Most leaves around the register block are gated. A counter flop on
       a ``u_record_gate`` leaf steps only on a ring write, so 1,000
       cycles of back-pressure read back as 0.
     - high
     - The ECO classes each leaf by what drives it through buffers and
       hooks counter and event flops to leaves that reach ``clk`` with no
       gate, and snapshot flops only to ``u_snapshot_gate``'s leaves.
     - Equivalence of the ECO'd netlist with the patched RTL (sign-off
       and ``make eco-equiv``); the ``backpressure`` run's hold of 1,000
       cycles read with no other ring write between.
     - covered, passes: equivalence proved (sign-off rtl and equiv, ``make eco-equiv``); the ``backpressure`` run reads 1,000 exactly
   * - E2
     - Resynthesizing the read multiplexer for 0x0C and 0x0D sweeps
       release cells, which the frozen placement check fails.
     - high
     - The old cone reads 0 at both addresses, so each read data bit takes
       the old cone ORed with the new address terms, and no released cell
       is removed.
     - The ECO sign-off's frozen check with placement kept.
     - covered, passes: frozen placement 0 changes, cells removed 0
   * - E3
     - New flops appended after the ``ring_clk`` shifter at the end of
       chain 0 see its output change inside their hold window.
     - medium
     - The new flops go into chain 1, which runs on ``clk`` alone, ahead
       of its flop nearest to them.
     - The scan shift simulation through every chain of the ECO'd netlist
       (``make eco-scan``), and the floorplan check's chain order against
       each cell's clock (``make eco-floorplan``), seen to fail on a chain
       0 that ends on a ``clk`` flop (``make eco-floorplan-fault``).
     - covered, passes: all four chains flushed (chain 1 of 19,577); chain order passed; the fault case fails
   * - E4
     - An ECO configuration that keeps the release's design description
       tests the old RTL, so the bench and mutants never exercise the new
       register.
     - medium
     - The ECO has its own design description, which names the patched
       copy of the RTL, bench and specification.
     - The ECO's sign-off run (rtl, bench, coverage, mutants, gatesim).
     - covered, passes: 12 runs, coverage 99.7%, mutants 30 of 30 and 17 of 20 on the patched copy
   * - E5
     - An event flop on ``refined_out_valid & !refined_out_ready`` is a new
       port register that needs hold buffers, and buffers added after
       detailed routing have no wires.
     - low
     - The event is ``valid_delayed & !result_sent``, both flops, and the
       ECO repairs between incremental global route start and end, before
       detailed routing.
     - The ECO stage's router and slack lines; the sign-off's routing and
       hold checks.
     - covered, passes: router 0 violations; hold +2.4 ps at FF, on a released port path

Release 2.0 power recovery review
---------------------------------

The power revision (README, Release 2.0) was reviewed against the
requirements, the plan's section on it and the released RTL, floorplan
scripts and records before the RTL was changed. The status column gives
what the release 2.0 run from a clean clone of its commit gave
(``runs/release_2_0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 20 12

   * - id
     - failing case
     - severity
     - fix
     - cover
     - status
   * - P1
     - With the cost captured at stage 4, ``candidate_held`` holds the
       round's candidate in the capture cycle, so ``cost_candidate`` and
       ``u_keep_gate`` (120 flops and 5 gates a tile) serve no function.
     - medium
     - Both are removed and the argmin takes ``candidate_held``. The
       specification's costing table gives every sequencer flag's stage.
     - The locked benches at both levels, equivalence, and the mutant
       run's survivors with their argument (``tb/README.rst``).
     - covered, passes: tile bench 8 of 8 runs and top bench 12 of 12
       on the RTL and on the synthesized and routed netlists, equivalence
       at both levels; survivors tile #26 and top #91, #97, #109, listed
   * - P2
     - Changing ``wmf_weight`` to align the weights either deepens its
       stage one, which missed setup at placement, or moves the
       right-border credit from cycle 15 to the limit of 16.
     - low
     - ``delayed_weights`` is removed instead, and ``lane_weights`` is
       stage 1. ``wmf_weight`` and the credit timing are unchanged.
     - The tile bench's credit-bound assertion and ``stream`` spacing;
       the tile's placed and routed timing.
     - covered, passes: the tile bench with its credit-bound
       assertion; tile setup +9.9 ps at placement, +7.9 ps at sign-off
   * - P3
     - A top derived from the smaller tile (522.3 x 326.4 um) would move
       the flow-in pin window, drop a bump column and rebuild the port
       clock branch, so the SoC would have to re-floorplan and re-close.
     - medium
     - The top keeps release 1.1's outline, pins, pin order and bump
       sites, and the smaller tiles are placed inside with channels of at
       most 12 um.
     - The sign-off's frozen check against release 1.1's routed top
       (ports, pins, pin order, outline); ``make top-pins-check``; the
       floorplan check's channels.
     - covered, passes: frozen check 0 changes in ports, pins, pin
       order and outline; 0 pins differ; widest channel 11.88 um

Release 2.1 ECO-ready base review
---------------------------------

The spare cells and the revision register (README, Release 2.1) were
worked through each stage of the flow and each check against release
2.0's scripts and records before the flow was changed. The status column
gives what the release 2.1 run from a clean clone of its commit gave
(``runs/release_2_1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 20 12

   * - id
     - failing case
     - severity
     - fix
     - cover
     - status
   * - R1
     - A spare scan flop with its clock tied low fails the clock-gate
       check at placement. The stitch takes every scan flop master, so
       spares would join chains behind lockup latches and never shift,
       and skipping them in the stitch alone fails the chain check's
       count.
     - high
     - The clock-gate check, the stitch (lockup latches included) and
       the chain check leave ``spare_*`` out by name. The chain check
       shows that no spare is on a chain and that each spare's clock,
       scan enable, scan input and data are tied.
     - Placement at both levels, the scan shift simulation of every
       chain, and the chain check seen to fail on a spare put on a
       chain (``runs/spares.rst``).
     - covered, passes: clock-gate check at placement at both levels;
       chains of 718 and 719 (tile) and 13,806 and 13,807 (top) flushed;
       chain trace with 96 and 82 spare flops off the chains; the chain
       trace and the floorplan check fail on a spare put on a chain
   * - R2
     - The stitch's last step removes every tie cell without loads, which
       is the idle cell of each revision pair, and synthesis can fold the
       tie constants into the read multiplexer.
     - high
     - The 32 cells and 16 nets are kept through synthesis, design repair
       and the stitch. A check finds all 32 in the final DEF and each
       bit's net at the read logic.
     - ``make revision-ties`` on the routed top, seen to fail on a
       removed tie cell; the rehearsal's frozen check.
     - covered, passes: 32 tie cells, each bit on one cell of its
       pair, value 0x2100; fails on a removed tie cell; the rehearsal's
       ``base_layers`` check passes
   * - R3
     - One more row pair in the tile gives a 71.82 um die, which serves
       no row pitch for both row orientations, so the mirrored rows' pins
       fall off the top's tracks.
     - medium
     - The tile's core height is rounded to four rows, and the row pitch
       is a multiple of four rows.
     - The top's detailed route with no access errors; the floorplan
       note's pitches.
     - covered, passes: 264 core rows, row pitch 84.24 um (312
       rows); the routed top has no router violation and no pin without
       access
   * - R4
     - The macro pin-channel flops stand up to 340 um north, far from
       groups placed by the units south of the macro row, so a fix on the
       macro read path would have no spare in reach.
     - medium
     - Two complete groups in each pin channel at one and two thirds of
       the macro height.
     - The spare check on the routed top (every register within 40 um).
     - covered, passes: two groups in each pin channel; every
       register of the top within 37.8 um of a complete group
   * - R5
     - A rehearsal bench expecting 0x2101 run against release 2.1's RTL
       fails the bench, rtl and equivalence checks.
     - low
     - The rehearsal's sign-off configuration names its own design
       description, for a patched copy of the RTL, bench and documents.
     - The rehearsal's sign-off run.
     - covered, passes: the rehearsal's sign-off with its own
       design description (bench, rtl and equivalence checks pass on the
       patched copy, 0x2101); that run failed only its record check,
       for want of a recorded row
