Metal revision 0x01
===================

This change moves the metal revision byte of ``REVISION`` (0x03) from 0x00
to 0x01, so the register reads 0x2101. It is the rehearsal of the
metal-only path of release 2.1: the routed top of the release is reused
with every cell and fill cell in place, and only wiring changes. It runs
at commit ``26821bb``, on release 2.1's base layers. Release 2.2 has new
base layers, so the build and CI no longer include it.

Bit 0 of ``REVISION`` is drawn from the tie-low cell of its pair on the
base layers. The change moves that net to the pair's tie-high cell, and
the tie-high cell's own unloaded net goes to the tie-low cell, so both
cells still drive a net. No other bit, register or port changes.

Change file
-----------

``change.txt`` lists the edits, one a line, with names as the routed
netlist writes them. Lines that start with ``#`` are comments.

.. list-table::
   :header-rows: 1

   * - operation
     - effect
   * - ``move net NET from INSTANCE/PIN to INSTANCE/PIN``
     - ``NET`` leaves the first pin and joins the second. The net that the
       second pin had, which must be a tie net or carry no other pin, takes
       the first pin.
   * - ``connect INSTANCE/PIN to net NET``
     - the pin, a spare input on its group's tie net or an open pin, joins
       ``NET``

The layout stage (``flow/wmf_top_metal/metal.tcl``) applies the file to
``build/wmf_top/final.odb``, takes up the wiring of every touched net and
routes those nets again. It stops if any cell or fill cell was added,
removed, resized or moved, or if the router leaves a violation. The
router may move the wires of a few neighbours, which is metal and allowed.

Patched copy
------------

The change's own reference is a copy of the sources under
``build/wmf_top_metal/src``, with these patches applied. The copy is
synthesized with the release's script into ``build/wmf_top_metal/1_synth.v``,
which the sign-off compares with the changed layout.

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - ``rtl.patch``
     - ``METAL_REVISION`` of ``wmf_revision`` becomes 8'h01
   * - ``tb.patch``
     - the top testbench expects ``REVISION`` to read 0x2101 in all its
       checks
   * - ``doc.patch``
     - the register table of the interface document and the Revision
       section of the specification

Running it
----------

``make metal-rehearsal`` builds the patched copy, its synthesis, the
metal stage and the GDS into ``build/wmf_top_metal``.
``make metal-signoff`` runs the sign-off on ``signoff/wmf_top_metal.toml``,
whose frozen check compares the result with release 2.1's routed top
(base layers, ports, pins, pin order and outline). The run record is
``runs/metal_rehearsal.rst``.
