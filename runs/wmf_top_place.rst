Top placement
=============

We placed ``wmf_top`` with the tile's views from its placed database and
the eight line-buffer SRAMs, at 667 ps with ideal clocks, scan flops,
clock gates, 5% derates and 20 ps uncertainty. The stages are ``make
top-place``. Synthesis takes about 5 s and placement with stitching and
repair about 12 s on four threads.

The first runs missed setup by 52 ps to 1.8 ns. The paths, not the
settings, showed the causes:

- Region constraints for the input stage, the window unit and the
  collector behaved as fences in both placers, so repair buffers on
  paths that crossed them were pushed up to 300 um away. The regions now
  only guide global placement and are removed before repair.
- Each repair step read wires of cells that the previous step had left
  unlegalized. Every repair is now legalized before the next one.
- Setup repair chose the hold buffers (``HB*``), which are slow. They are
  excluded at placement.
- The 12 um columns between tiles had no rows, so the tiles' weak result
  outputs (about 300 ps into 17 fF) could not be buffered near them. The
  columns keep their rows, with taps at both ends.
- The window issue loop (credit check, slot masks and the line-buffer
  address flops) missed by 52 ps in RVT and LVT. SLVT cells were allowed
  at the top, which recovered it. The top's mix stays inside the limits.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS / TNS (ps)
     - cells (RVT / LVT / SLVT)
     - utilization
   * - regions as fences
     - down to -1800 / not recorded
     - not recorded
     - not recorded
   * - regions guide only, legalized repair
     - -52 / not recorded
     - RVT and LVT only
     - not recorded
   * - SLVT allowed, rows in the tile columns
     - +53.4 / 0
     - 17,467 (77% / 9% / 14%)
     - 51.1% with taps and macros

The worst paths left are ``u_collect.next_tile`` to ``refined_out_data``
(+56.8 ps), ``u_window.state`` to ``u_regs.read_data`` (+60.8 ps) and
``u_window.column`` to the broadcast's ``col_penult`` (+64.4 ps). Global
routing of the placed top ends with no overflow, and the fullest spot
(92%) lies at the south edge of the macro row.

Not run at this stage: hold, shift-mode setup, the clock tree and static
drop. The figures rest on the tile's placed views and the SRAM's
typical-only view, so they are estimates.
