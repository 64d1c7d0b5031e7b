diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -248,9 +248,9 @@
 0x001C           ``RECIP_CELL_W``   17:0    RW      4369                        round(2^20 / ``cell_w``)
 0x0020           ``RECIP_TILE_W``   17:0    RW      2185                        round(2^20 / (2 ``cell_w``))
 0x0024           ``RECIP_ROW_H``    19:0    RW      4369                        round(2^20 / ``row_h``)
-0x0028           ``RIDGE``          15:0    RW      0x0100                      solver ridge
+0x0028           ``RIDGE``          15:0    RW      0x0180                      solver ridge
 0x002C           ``WEIGHT_CAP``     15:0    RW      0x0400                      largest bin weight in the fit
-0x0030           ``REVISION``       15:0    RO      0x1200                      base release 15:8, metal revision 7:0
+0x0030           ``REVISION``       15:0    RO      0x1201                      base release 15:8, metal revision 7:0
 0x0100 + 4i      ``TONE[i]``        15:0    RW      0x1000                      tone curve point i (0 to 63), Q4.12
 ===============  =================  ======  ======  ==========================  ======================================
 
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -227,8 +227,9 @@
 
 ``REVISION`` (0x0030, read-only) tells software which layout it runs on.
 Bits 15:8 hold the base release (0x12 for release 1.2, 0x11 for release
-1.1), and bits 7:0 the metal revision, 0x00 for the base masks. Bits 31:16
-read 0. Writes are ignored, and no reset changes the value.
+1.1), and bits 7:0 the metal revision, 0x01 after the first metal-only
+change. Bits 31:16 read 0. Writes are ignored, and no reset changes the
+value.
 
 Each of the 16 bits is a constant that a change of metal alone can flip.
 The bit is the output of a tie-high cell or of a tie-low cell that stand
