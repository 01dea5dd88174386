--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -305,6 +305,12 @@
      - 0
      - snapshot of cycles with ``flow_in_valid`` high and
        ``flow_in_ready`` low
+   * - 0x0C, 0x0D
+     - ``OUT_STALLS``
+     - R
+     - 0
+     - snapshot of cycles with ``refined_out_valid`` high and
+       ``refined_out_ready`` low (from release 1.1)
    * - 0x40 to 0x7F
      - ``RANGE_LUT[d]``
      - RW
@@ -316,9 +322,20 @@
      - 15, 12, 10, 7, 6, 4
      - spatial weight for class ``c`` = address - 0x80, 4 bits
 
-Other addresses read as 0 and ignore writes. The four counters are 32
-bits and wrap. A snapshot copies all four into the registers that the
-ring reads, in one core cycle.
+Other addresses read as 0 and ignore writes. The five counters are 32
+bits, wrap, and are cleared by the core reset. A snapshot copies all five
+into the registers that the ring reads, in one core cycle. Release 1.0
+has no ``OUT_STALLS``, and reads 0x0C and 0x0D as 0.
+
+Every counter counts its event one cycle after the event is seen at the
+pins, so a snapshot taken in core cycle ``n`` holds the events of cycles
+up to ``n - 2``. ``PIXELS_OUT`` counts cycles with ``refined_out_valid``
+and ``refined_out_ready`` both high, and ``OUT_STALLS`` those with
+``refined_out_valid`` high and ``refined_out_ready`` low, so
+``PIXELS_OUT + OUT_STALLS`` equals the number of cycles with
+``refined_out_valid`` high since the core reset, up to the same snapshot.
+``STALLS`` and ``OUT_STALLS`` tell a refiner held at flow-in from one held
+by its consumer on refined-out.
 
 Commit
 ------
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -247,6 +247,26 @@
    * - counter snapshots
      - the snapshot bit
 
+Counters
+--------
+
+The five counters of the register block (``PIXELS_IN``, ``PIXELS_OUT``,
+``FRAMES``, ``STALLS`` and, from release 1.1, ``OUT_STALLS``) are each a
+``wmf_counter``. Each counts an event made from flops, one cycle after the
+pins show it, so no counter adds a path from a port. The lower half steps
+on the event and the upper half on the event with a registered flag that
+the lower half is all ones, which keeps each carry chain to 16 bits.
+
+``OUT_STALLS`` counts ``valid_delayed & !result_sent`` in the collector.
+``valid_delayed`` is ``refined_out_valid`` a cycle late, and
+``result_sent`` is ``refined_out_valid & refined_out_ready`` a cycle late,
+so the event is ``refined_out_valid & !refined_out_ready`` of the cycle
+before, with the same lag as ``PIXELS_OUT``. Both therefore add up to the
+cycles with ``refined_out_valid`` high, up to the same snapshot. The
+snapshot registers of all five sit behind ``u_snapshot_gate`` and the
+counters on the ungated clock. Release 1.1 adds ``OUT_STALLS`` as a
+functional change on the routed release 1.0 top (README, Release 1.1).
+
 Clocks, resets and modes
 ------------------------
 
