--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -287,9 +287,9 @@
    * - 0x03
      - ``REVISION``
      - R
-     - 0x2100
+     - 0x2101
      - bits 15:8 the base release (0x21), bits 7:0 the metal revision
-       (0x00); from release 2.1, read-only and fixed by the layout
+       (0x01); from release 2.1, read-only and fixed by the layout
    * - 0x04, 0x05
      - ``PIXELS_IN``
      - R
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -285,7 +285,8 @@
 Revision
 --------
 
-``REVISION`` (0x03) reads 0x2100 in release 2.1. ``wmf_revision``, beside
+``REVISION`` (0x03) reads 0x2101 in release 2.1 with its first metal-only
+change, and read 0x2100 on the base layers. ``wmf_revision``, beside
 the register block, holds one pair of kit tie cells for each of its 16
 bits, a tie-high and a tie-low, and draws the bit's net from the one that
 gives its value. The read multiplexer takes the 16 nets like any other
