Metal-only rehearsal
====================

Release 2.1 is meant to take later fixes in metal and via layers only.
We rehearsed that path once on its routed top by moving the metal
revision byte of ``REVISION`` from 0x00 to 0x01, so that the register
reads 0x2101. The change is recorded here and is not released.

The change (``eco/metal_revision``) moves the net of bit 0,
``u_revision.gen_bit[0].low``, from the tie-low cell of its pair to the
tie-high cell, and gives the tie-high cell's unloaded net to the tie-low
cell, so both cells still drive a net. The patches make a copy of the
RTL (``METAL_REVISION`` 8'h01), of the top bench (0x2101 wherever it
reads ``REVISION``) and of the interface and specification, which the
change's own design description (``designs/wmf_top_metal.json``) names.
The rtl, equivalence and bench checks therefore judge the change against
its own sources, not against release 2.1's (design review R5).

Run
---

In the development build of commit ``e1cd005``, whose routed top is the
same file as the release run's (equal sha256 of ``final.def``)::

    make metal-rehearsal THREADS=2
    make metal-signoff SIGNOFF_JOBS=4 THREADS=2

The first builds the patched copy and its synthesis, then the metal
stage (``flow/wmf_top_metal/metal.tcl``) on ``build/wmf_top/final.odb``
and the GDS, in 1 min. The stage's summary:

.. code-block:: text

   before: setup WNS 13.0 ps at SS, 88.4 ps at FF; hold WNS 4.2 ps at FF, 20.8 ps at SS
   operations 1
   cells added 0, moved 0, resized 0, removed 0
   nets touched 2: {u_revision.gen_bit\[0\].high} {u_revision.gen_bit\[0\].low}
   nets rerouted 1: {u_revision.gen_bit\[0\].low}
   router violations 0 in the route, 0 on the die
   after: setup WNS 13.0 ps at SS, 88.4 ps at FF; hold WNS 4.2 ps at FF, 20.8 ps at SS

The tie-high cell's old net held only its own pin and had no wire, so
only the moved net was routed again.

Sign-off
--------

``signoff/wmf_top_metal.toml`` includes the locked top limits, and its
``[frozen]`` table keeps ``base_layers``, ports, pins, pin order and
outline against release 2.1's routed top, with nothing under
``except``. Its goals bar any added, removed, resized or moved cell and
allow ten rerouted nets.

``make metal-signoff`` ran every check of the configuration (83 min,
excerpt in ``wmf_top_metal_signoff.txt``). 30 passed, the frozen check
with 0 changes in ``base_layers``, ports, pins, pin order and outline,
and the bench, rtl, equivalence, gatesim and mutant checks on the
patched copy. The run ended in SIGNOFF FAIL on one check alone, the
record check, because ``runs/signoff.csv`` held no row for
``wmf_top_metal`` yet:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 368 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for wmf_top_metal: run once with --record, and commit it
   SIGNOFF FAIL wmf_top_metal (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

A run with ``--record``, which writes those rows, was started after it
and had not ended when this record was written, so the rehearsal's
sign-off stands at 30 checks passed and the record check open.

.. list-table::
   :header-rows: 1

   * - figure
     - rehearsal
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 1 (``u_revision.gen_bit[0].low``), goal at most 10
   * - setup at SS, hold at FF (sign-off)
     - +6.7 ps, +5.3 ps, equal to release 2.1; 209.95 mW
   * - ``REVISION``
     - 0x2101 (top bench, 12 runs; ``make revision-ties
       SPARES_TOP_DEF=build/wmf_top_metal/final.def REVISION_VALUE=0x2101``)

What was not done
-----------------

- No spare cell was used. A change that connects spares uses the same
  stage (``connect INSTANCE/PIN to net NET`` in the change file) and was
  not rehearsed.
- The rehearsal's hand-off views were not written.
- The run with ``--record`` for ``wmf_top_metal`` did not land, so the
  record check stays open. Release 2.2 has new base layers, and the
  rehearsal stays at commit ``26821bb``, outside the build and CI.
