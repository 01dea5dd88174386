Release 1.1 change
==================

Release 1.1 adds one read-only register pair, ``OUT_STALLS`` at 0x0C (low
half) and 0x0D (high half). It counts the core cycles in which
``refined_out_valid`` is high and ``refined_out_ready`` is low, so that
software can tell a refiner held by its consumer on refined-out from one
held at flow-in (``STALLS``) or waiting for input. Nothing else in the
register map, the ports, the tile or the function changes.

The change is made as a functional ECO on release 1.0's routed top, so the
release's RTL, constraints and scripts stay as they are and ``make flow``
still rebuilds release 1.0. The patches here are applied by ``make eco`` to
a copy of the sources under ``build/wmf_top_eco/src``:

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - ``rtl.patch``
     - ``valid_delayed`` and ``result_stalled`` in the collector, a fifth
       ``wmf_counter`` with its snapshot and the two read addresses in the
       register block, and the wire between them in the top
   * - ``tb.patch``
     - ``OUT_STALLS`` in the top testbench's counter checks, and three
       cases appended to existing runs, after their release 1.0 part:
       a back-pressure hold of exactly 1,000 cycles read with no other
       ring write in between (``backpressure``), the 16-bit carry
       (``ring``) and a core reset in mid-traffic (``reset_core``)
   * - ``doc.patch``
     - the register table and counter notes of the interface document, and
       a Counters section in the specification

The event is built from flops, ``valid_delayed & !result_sent``, so no new
path starts at a port, and the counter lags the pins by the same cycle as
``PIXELS_OUT``. The reference model does not model the registers and is not
changed. The sign-off allows a bench twelve runs and release 1.0 uses all
twelve, so the new cases are phases of existing runs rather than runs of
their own.

The ECO stage, its sign-off configuration and its record are described in
the README's Release 1.1 section.

Weaknesses
----------

Two faulty versions of the patched RTL were run against the patched bench
as probes, outside the sign-off's mutants, and both pass it. They are
listed, not mended by changing the design:

- A counter whose carry into bit 16 lands one cycle after the low half
  wraps. The bench's carry case reads ``OUT_STALLS`` from a snapshot taken
  after the carry has settled, so the one cycle in which the two halves
  disagree is never snapshotted.
- A ``valid_delayed`` that keeps loading ``refined_out_valid`` while the
  core reset is held instead of clearing. ``refined_out_valid`` is itself
  cleared by that reset, so after the reset's first cycle the two versions
  hold the same value; they differ only for a one-cycle reset, which the
  interface document's minimum reset length of 8 ``clk`` cycles excludes.
