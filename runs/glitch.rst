Glitch share of the pair units
==============================

The sign-off's power check takes its activity from a run without delays,
so it leaves glitches out. We measured how many of the pair units'
transitions (``wmf_pair``, 25 in the tile) only a run with delays shows.
We did this on the release 1.1 tile, whose pair unit has four register
stages, and on the release 2.0 tile, which has two.

Method
------

We simulate one window of the tile bench's ``stream`` run twice on the
routed tile netlist, with the same bench, case and seed. One run has the
TT delays annotated from SDF, and the other has zero delay.
``flow/glitch/glitch_share.py`` counts each pair-unit net's transitions
inside the window in both runs. The glitch share is the annotated run's
extra transitions as a share of all its transitions. We give it by count
and weighted by each net's capacitance, once with the SPEF total (wire
only, because the layout writes its SPEF without pin capacitance) and
once with the input pins' capacitance from the Liberty files added.

- Delays. OpenSTA writes the SDF (``flow/glitch/write_sdf.tcl``) from the
  netlist, the routed SPEF and the TT Liberty files of both thresholds in
  the netlist (RVT and LVT, groups SEQ, INVBUF, SIMPLE, AO and OA). It
  reads the tile's constraints in func mode for the port drivers and
  loads, and takes their derates back. The annotated run uses the SDF's
  max delays.
- Cell models. The kit's Verilog models carry specify paths, but the kit
  has RVT models only. ``flow/glitch/cells.py`` gives an LVT master the
  RVT model under its own name, and every model 1 ps precision instead of
  the kit's 10 ps. The clock gates and AND gates also come from the kit,
  because the bench's own models in ``tb/models`` have no specify paths.
  The zero-delay run turns specify paths off.
- Window. ``flow/glitch/glitch_top.v`` wraps the unchanged bench and opens
  the window at clock edge 400 for 1,000 edges (266.5 to 933.5 ns). The
  stream run returns a result every 25 cycles from edge 127 to 1,627, so
  the pipeline is full for the whole window, with 40 results inside it.
- Pair-unit nets. The flat netlist keeps the hierarchy only in register
  names. A unit's nets are its registers' outputs and the outputs of every
  cell whose fan-out, through logic up to the next register, reaches that
  unit's register D pins and nothing else. Cells that reach several units
  or other logic are counted apart as shared. Clock nets and outputs that
  drive nothing are left out. The stages follow the unit's registers
  (``delta_x`` and ``delta_y``, ``distance``, ``partial_low`` and
  ``partial_high``, and ``product`` in release 1.1, and ``distance`` and
  ``product`` in release 2.0), and the logic takes the stage of the
  registers it feeds.
- Counting. A net that changes several times within one time step counts
  its value before the step against its value after it, so zero-width
  pulses count in neither run.

The window's times come from the count's ``summary.txt``. The first and
last result edges were read from the bench's ``first_result_cycle`` and
``last_result_cycle`` at the end of an RTL run of the same case, made as
``glitch-bad-input`` makes its RTL run, with this wrapper added as the
top:

.. code-block:: verilog

   module result_edges;
     glitch_top top ();
     final $display("results from edge %0d to %0d",
                    top.bench.first_result_cycle, top.bench.last_result_cycle);
   endmodule

Results
-------

``make -f tools/glitch.mk glitch-before`` counts release 1.1 and
``make -f tools/glitch.mk glitch`` counts release 2.0. Each writes
``summary.txt``, ``summary.json`` and ``nets.csv`` into
``build/glitch/r1_1`` or ``build/glitch/r2_0``, and the figures in this
section are taken from those summaries unless another command is named.

.. list-table::
   :header-rows: 1

   * - layout
     - pair-unit register stages
     - nets counted
     - transitions, zero delay / delayed
     - glitch share, by count
     - by wire capacitance (SPEF)
     - by wire and pin capacitance
   * - release 1.1 tile (before)
     - 4
     - 14,445
     - 2,499,211 / 3,205,437
     - 22.0%
     - 13.8%
     - 15.1%
   * - release 2.0 tile (after)
     - 2
     - 14,489
     - 2,575,619 / 3,403,581
     - 24.3%
     - 17.5%
     - 18.8%

The share per unit runs from 15.6% to 29.8% by count in release 1.1, and
from 20.2% to 27.4% in release 2.0. Taken as 1/2 C V^2 per transition at
0.7 V with wire and pin capacitance, the counted nets switch the power
below, without cell internal power and without the clock.

.. list-table::
   :header-rows: 1

   * - layout
     - zero delay
     - delayed
     - glitches
   * - release 1.1 tile
     - 1.550 mW
     - 1.825 mW
     - 0.275 mW
   * - release 2.0 tile
     - 1.573 mW
     - 1.938 mW
     - 0.365 mW

By stage, register outputs have no glitches in either layout (the same
count in both runs).

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - by count
     - by wire capacitance
     - by wire and pin capacitance
   * - 1.1, logic, stage 1 (differences)
     - 1,764
     - 26.3%
     - 23.9%
     - 23.2%
   * - 1.1, logic, stage 2 (absolute sum)
     - 2,561
     - 47.4%
     - 39.9%
     - 41.2%
   * - 1.1, logic, stage 3 (partial products)
     - 6,359
     - 7.8%
     - 8.8%
     - 4.9%
   * - 1.1, logic, stage 4 (product sum)
     - 1,511
     - 10.6%
     - 11.4%
     - 8.6%
   * - 1.1, logic, stages 1 and 2
     - 4,325
     - 38.4%
     - 33.5%
     - 34.3%
   * - 1.1, logic, stages 3 and 4
     - 7,870
     - 8.5%
     - 9.5%
     - 5.6%
   * - 1.1, logic, all stages
     - 12,195
     - 26.7%
     - 26.4%
     - 23.1%
   * - 1.1, register outputs
     - 2,250
     - 0%
     - 0%
     - 0%
   * - 2.0, logic, stage 1 (differences, absolute values and their sum)
     - 6,238
     - 33.5%
     - 27.1%
     - 29.3%
   * - 2.0, logic, stage 2 (13x6 product)
     - 7,451
     - 10.3%
     - 7.5%
     - 6.6%
   * - 2.0, logic, all stages
     - 13,689
     - 25.8%
     - 22.0%
     - 21.5%
   * - 2.0, register outputs
     - 800
     - 0%
     - 0%
     - 0%

The rows for release 1.1's stages taken together, and their extra
transitions used below, are summed from the stage groups of
``summary.json`` by this script, run as ``python3 -
build/glitch/r1_1/summary.json``:

.. code-block:: python

   import json, sys
   groups = json.load(open(sys.argv[1]))["groups"]
   for stages in (["1", "2"], ["3", "4"]):
       zero, delayed, zero_wire, delayed_wire, zero_total, delayed_total, nets = (
           sum(column) for column in zip(*(groups[f"logic stage {stage}"] for stage in stages)))
       print(" and ".join(stages), nets, delayed - zero,
             *(f"{100 * (late - early) / late:.1f}%" for early, late in
               ((zero, delayed), (zero_wire, delayed_wire), (zero_total, delayed_total))))

The share over all nets rises mainly because release 2.0 removed
registers, whose outputs did not glitch in either layout. The pair units'
register outputs fall from 564,473 transitions to 189,830, while the
logic's own share stays about the same by count (26.7% against 25.8%)
and falls by capacitance. The merged cones glitch more in absolute
terms, most likely because the differences' glitches now run on into the
absolute values and the sum within one stage. Stage 1 has 716,934 extra
transitions against 618,622 in release 1.1's stages 1 and 2, and stage 2
has 111,028 against 87,604.

For release 1.1 the figure holds on another window and on the other
delay set. Each row is a ``glitch-before`` run with the make variables
shown, and the full commands are listed under Commands.

.. list-table::
   :header-rows: 1

   * - run
     - by count
     - by wire capacitance
     - by wire and pin capacitance
   * - edges 400 to 1,399, max delays (defaults, the figure above)
     - 22.0%
     - 13.8%
     - 15.1%
   * - edges 800 to 1,599, max delays (``GLITCH_FROM=800 GLITCH_CYCLES=800``)
     - 22.2%
     - 13.9%
     - 15.3%
   * - edges 400 to 1,399, min delays (``GLITCH_MTM=min``)
     - 21.1%
     - 13.0%
     - 14.2%

Lines of the release 2.0 count (``build/glitch/r2_0/summary.txt``):

.. code-block:: text

   stages: 1: distance; 2: product
   values before each edge, delayed against zero delay: 0 of 15138 nets differ
   transitions to or from x or z in the window: 0 zero delay, 0 delayed
   timing checks of the delayed run: 1 violations before the window, 0 from its opening on

   nets                                count       zero    delayed    share   wire C wire+pin
   all                                 14489    2575619    3403581   24.33%   17.46%   18.83%
   logic, all stages                   13689    2385789    3213751   25.76%   21.97%   21.52%
   register outputs, all stages          800     189830     189830    0.00%    0.00%    0.00%
   logic stage 1                        6238    1422291    2139225   33.51%   27.09%   29.31%
   logic stage 2                        7451     963498    1074526   10.33%    7.48%    6.60%

Checks on the annotated runs
----------------------------

The figures below come from the same two make runs, from the files named
in each item.

- The SDF was annotated whole except for the wires into the tile's 37
  output ports. The simulator's annotation summary in ``delayed.log``
  gives 27,237 of 27,237 cells, 184,536 of 184,536 cell paths and 73,162
  of 73,199 wire delays in release 1.1, and 26,697 cells, 190,725 cell
  paths and 70,039 of 70,076 wire delays in release 2.0. In both, the
  SDF holds exactly 37 wire delays that end on a port (``grep
  INTERCONNECT tt.sdf | awk '$3 !~ /\./' | wc -l``). None was unresolved
  and the SDF parsed without error, and the make rule fails otherwise.
- Every net counted, shared ones included, held the same values in both
  runs before each of the window's edges (14,867 nets in release 1.1 and
  15,138 in release 2.0, from ``summary.txt``). The script fails the run
  otherwise. No net went to or from X in the window.
- The timing checks found 898 violations in release 1.1, all between 429
  and 479 ps, and one in release 2.0 (the setup of a clock gate in the
  window store at 376 ps). The make rule turns the simulator's report
  into ``timing_checks.txt``, which gives these times (``awk 'NR > 1
  { print $1 }' timing_checks.txt | sort -n``). They fall at the first
  clock edge, while the netlist still holds X, and none is in the window.
  A violation in the window fails the script.
- The bench ends in BENCH FAIL in the annotated run, with 611 errors in
  release 1.1 and 707 in release 2.0 (``delayed.log``). It fails any tile
  output that moves away from the ideal clock edge, which every output
  does once clock-to-output delays are annotated. An error of any other
  kind fails the make rule. The zero-delay run passes the bench, and the
  make rule requires it.
- At TT, without derates but with the constraints' uncertainties, the
  worst register path has +221.6 ps of setup slack and +22.4 ps of hold in
  release 1.1, and +217.6 ps and +24.9 ps in release 2.0. These are
  reported by OpenSTA, and nothing fails on them. From
  ``build/glitch/r2_0/sdf.log``:

.. code-block:: text

   u_weight.range_weight[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  773.9  556.3  217.6 (MET)
   lanes[3].u_lane.column_sum[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  158.3  183.2   24.9 (MET)

A bad input
-----------

The counting script fails with exit 1 and a message on a bad input.
``make -f tools/glitch.mk glitch-bad-input`` (after ``glitch-before``)
gives it a VCD of the RTL run of the same window, which has no pair-unit
nets, and passes only when the script fails with that message:

.. code-block:: text

   glitch: FAIL, build/glitch/bad/rtl.vcd: no pair-unit nets in scope glitch_top.bench.dut
   glitch bad input: PASS (the script failed, exit 1)

The script also failed with exit 1 on a VCD with a line inserted that is
no VCD, on a VCD cut short in the middle of a time line, and on a
missing file. We made these from release 1.1's annotated VCD and ran them
by hand:

.. code-block:: text

   sed '40001i ?? not a vcd line' build/glitch/r1_1/delayed.vcd > build/glitch/bad/bad_line.vcd
   head -c 20000000 build/glitch/r1_1/delayed.vcd > build/glitch/bad/cut.vcd
   python3 flow/glitch/glitch_share.py --netlist build/glitch/r1_1/netlist.v \
       --cells build/glitch/r1_1/cells.v --spef build/release_1_1/src/build/wmf_tile/final.spef \
       --loads build/glitch/r1_1/loads.txt --zero build/glitch/r1_1/zero.vcd \
       --timing-checks build/glitch/r1_1/timing_checks.txt -o build/glitch/bad/out \
       --delayed build/glitch/bad/bad_line.vcd     # then cut.vcd and missing.vcd

   glitch: FAIL, build/glitch/bad/bad_line.vcd:40001: unparsed line: ?? not a vcd line
   glitch: FAIL, build/glitch/bad/cut.vcd:3871878: time goes back from 680279 to 6802
   glitch: FAIL, no delayed file build/glitch/bad/missing.vcd

On a failed check the script writes no summary, and the make rules
delete the previous run's files before they start.

We also ran ``glitch`` and ``glitch-bad-input`` on broken inputs, set
through the rules' make variables, some of which pointed at a stand-in
script in ``/tmp`` for the simulator or Python. Each rule failed with a
non-zero exit and a FAIL line on:

- a missing netlist, and missing Liberty files or cell models
- a missing simulator, and a constraints file that OpenSTA cannot read
- a simulator error in the zero-delay run and in the annotated run
- a missing timing-check report, and one with a header of another layout
- a counting script that exits with an error
- a missing release 1.1 run and a failing RTL run (``glitch-bad-input``)

The stand-in scripts are not kept in the repository. Run by hand on the
release 2.0 files, the counting script also failed on a timing-check
list with a violation added at 500,000 ps, inside the window.

Not measured
------------

- Power inside the cells. A glitch also costs internal and short-circuit
  power, which the weights above leave out, so the share of the pair
  units' full dynamic power may differ.
- Other corners (SS, FF), other bench runs and the rest of the tile. The
  second window and the min delays were run on release 1.1 only.
- Whether the simulator rejects pulses shorter than a wire's delay, as it
  does for a cell's path delay. Pulses shorter than 1 ps are not seen.
- The shared cells and the unit outputs that drive nothing. Release 1.1
  has 422 shared cells with 57,616 transitions and 10 unloaded outputs,
  and release 2.0 has 649 shared cells with 110,400 transitions and 15
  unloaded outputs (``summary.txt``). The shared cells are inverters and
  buffers that reach the units of one lane or of one column. No shared
  net glitched in either layout.

Commands
--------

From the project root, with 4 threads and about 0.5 GB per run (wall
time and peak memory from ``/usr/bin/time``):

.. code-block:: text

   make -f tools/glitch.mk glitch-before      # release 1.1, 52 s
   make -f tools/glitch.mk glitch             # release 2.0, 55 s
   make -f tools/glitch.mk glitch-bad-input   # 11 s
   make -f tools/glitch.mk glitch-before GLITCH_FROM=800 GLITCH_CYCLES=800 \
       GLITCH_BEFORE_OUT=build/glitch/r1_1_w800                         # 40 s
   make -f tools/glitch.mk glitch-before GLITCH_MTM=min \
       GLITCH_BEFORE_OUT=build/glitch/r1_1_min                          # 42 s

``glitch-before`` reads release 1.1's ``final.v`` and ``final.spef`` from
``build/release_1_1/src/build/wmf_tile``, which ``make
release-1-1-reference`` builds from commit 0bbdb95. ``glitch`` reads the
release 2.0 tile from ``build/wmf_tile``, built from the RTL of 8483a80.
