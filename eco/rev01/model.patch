diff -ruN a/model/ltm_gen.c b/model/ltm_gen.c
--- a/model/ltm_gen.c
+++ b/model/ltm_gen.c
@@ -1158,6 +1158,9 @@
 static void case_revision(const char *root)
 {
     begin_case();
+    /* reset values of RIDGE and REVISION before any write */
+    read_register(REG_RIDGE, 0xffffffff);
+    read_register(REG_REVISION, 0xffffffff);
     configure(&small, tone_lift);
     raw_traffic(RAW_RANDOM);
 
@@ -1195,6 +1198,7 @@
     wait_pixels(f1.first + 1500);
     op(OP_CORE_RESET, 0x800000 | (REG_REVISION / 4) << 16 | 40, (uint32_t)f2.first, (uint32_t)f1.first);
     read_register(REG_REVISION, 0xffffffff);
+    read_register(REG_RIDGE, 0xffffffff);
     read_register(REG_WEIGHT_CAP, 0xffffffff);
     read_register(REG_REVISION + 4, 0xffffffff);
     wait_pixels(f2.first);
diff -ruN a/model/ltm_model.h b/model/ltm_model.h
--- a/model/ltm_model.h
+++ b/model/ltm_model.h
@@ -14,8 +14,8 @@
 #define LTM_TONE_POINTS 64
 #define LTM_GAIN_ONE 0x1000
 
-/* REVISION, base release 0x12 in bits 15:8 and metal revision 0x00 in bits 7:0 */
-#define LTM_REVISION 0x00001200u
+/* REVISION, base release 0x12 in bits 15:8 and metal revision 0x01 in bits 7:0 */
+#define LTM_REVISION 0x00001201u
 
 typedef struct {
     uint32_t cell_w;
diff -ruN a/model/ltm_run.c b/model/ltm_run.c
--- a/model/ltm_run.c
+++ b/model/ltm_run.c
@@ -256,7 +256,7 @@
     cfg->recip_cell_w = 4369;
     cfg->recip_tile_w = 2185;
     cfg->recip_row_h = 4369;
-    cfg->ridge = 0x0100;
+    cfg->ridge = 0x0180;
     cfg->weight_cap = 0x0400;
     for (int i = 0; i < LTM_TONE_POINTS; i++)
         cfg->tone[i] = LTM_GAIN_ONE;
