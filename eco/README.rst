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
       ring write in between (``backpressure``), the 16-bit carry with a
       snapshot of the edge on which it happens (``ring``) and a core
       reset in mid-traffic (``reset_core``)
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
as probes, outside the sign-off's mutants:

- A counter whose carry into bit 16 lands one cycle after the low half
  wraps. It passed the first version of the bench, whose carry case read
  ``OUT_STALLS`` only after the carry had settled. The carry case now ends
  with a snapshot aimed at the edge on which the low half wraps, and the
  probe fails there (``OUT_STALLS reads 00000000 in the snapshot of the
  carry's edge``). The aim needs the two clocks to repeat within 20,000
  ``clk`` cycles (667 ring cycles at 0.667 ns). At a ``clk`` period for
  which they do not, the case fails as not aimed.
- A ``valid_delayed`` that keeps loading ``refined_out_valid`` while the
  core reset is held instead of clearing. ``refined_out_valid`` is itself
  cleared by that reset, so after the reset's first cycle the two versions
  hold the same value. They differ only for a one-cycle reset, which the
  interface document's minimum reset length of 8 ``clk`` cycles excludes.
  This probe still passes the bench and is listed, not mended by changing
  the design.
