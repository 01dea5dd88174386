Flat timing across the tile ports
=================================

``make flat-timing`` links every tile instance of the top's routed
netlist to the tile's routed netlist and times the whole design with
both levels' sign-off parasitics, one session for each mode and corner.
It is the check on the paths that cross the tile ports, which the top's
own sign-off times through the tile's Liberty views.

Port budgets in the flat run
----------------------------

The first flat run missed setup in ``func`` at SS by 7.5 ps (TNS
-54.3 ps), all on the flow-in pins into ``u_input.pin_data``, while the
top-level sign-off run of the same commit (6b5fdd5) met them by 1.5 ps.
The port budgets count from the register nearest the mean clock arrival.
The top-level run links the tiles as macros, so that mean is over the
top's own registers, and its reference was at about 522.8 ps at SS. The
flat run saw the tiles' registers too, and picked a tile register
(``tile[11]`` lanes[3] pair[0] ``delta_y[9]``) clocked at 530.7 ps, so
every input budget started 7.9 ps later.

The flat script now reads the top's constraints with the reference taken
from the top's own registers, as in the top-level run (commit 5930489).
The pick is printed: ``u_bcast.lower_data[131]``, 0.0 ps from the mean of
3,392 top registers. The script also reports the worst register paths
in both directions across the tile ports. Capture (``test_mode`` = 1,
``scan_en`` = 0, 10 ns) was added as a third case (commit c942a41).

Results on the netlists and sign-off parasitics of 6b5fdd5:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - top to tile, setup / hold (ps)
     - tile to top, setup / hold (ps)
   * - func SS
     - +1.4
     - +15.0
     - +77.5 / +96.1
     - +82.4 / +86.4
   * - func FF
     - +88.8
     - +3.3
     - +365.7 / +35.2
     - +347.1 / +44.4
   * - shift SS
     - +4,539.7
     - +15.0
     - +9,410.5 / +96.1
     - +9,415.4 / +86.4
   * - shift FF
     - +4,736.5
     - +3.3
     - +9,698.7 / +35.2
     - +9,680.1 / +44.4
   * - capture SS
     - +4,620.6
     - +15.0
     - +9,410.5 / +96.1
     - +9,415.4 / +86.4
   * - capture FF
     - +4,803.8
     - +3.3
     - +9,698.7 / +35.2
     - +9,680.1 / +44.4

The worst top-to-tile path is ``u_bcast.lower_data[78]`` to
``tile[8]`` ``beat_data[78]`` for setup and ``u_bcast.lower_data[127]``
to ``tile[6]`` for hold. The worst tile-to-top paths end at
``u_collect`` ``held`` registers (``tile[6]`` setup, ``tile[5]`` hold).
The worst hold anywhere at FF, +3.3 ps, lies inside a tile, 2.9 ps under
the tile's own sign-off figure (+6.2 ps), as expected when a tile is
timed flat.

A bad input
-----------

With the functional period cut by 10% (``FLAT_PERIOD_SCALE=0.9 make
flat-timing``, 600.3 ps) the same netlists fail:

.. code-block:: text

   functional period scaled by 0.9
   flat timing func SS: routed, with parasitics
     setup WNS    -65.3 ps, TNS  -266460.5 ps
     hold  WNS     15.0 ps, TNS        0.0 ps
   flat timing func SS: FAIL

The check exits 1 on that run.
