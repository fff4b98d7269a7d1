diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -29,6 +29,22 @@
 compares the result words with ``NAME_expect.hex``. It fails when a unit model
 has changed since the files were written.
 
+Revision A1
+-----------
+
+In revision A1 ``star.entry`` sets bit 0 of an entry whose peak pixel is
+4095. No case of revision A or B has a saturated star, so every one of them
+regenerates bit for bit. The patched copy of the model is made in
+``build/reva1/src/model`` (and, with revision B's changes, in
+``build/revb/src/model``), and ``eco/gen_cases_reva1.py`` writes case
+``saturation`` from the first and ``revb_saturation`` from the second with
+``--revision b``. Before it writes a case, the generator checks in the
+model's result that the star of flux 16,400 is listed with the flag in both
+frames, that twelve stars peaking at 4095 less one power of two are listed
+without it in frame 0, that no star is listed on the saturated plateau, that
+the other low bits are clear and that the stars leave the edge list as the
+body alone gives it.
+
 Revision B
 ----------
 
diff -ruN a/model/star.py b/model/star.py
--- a/model/star.py
+++ b/model/star.py
@@ -5,6 +5,7 @@
 LIST_LENGTH = 128
 COUNT_LIMIT = 0xFFFF
 SIZE = 1024
+PEAK_MAX = 4095
 
 # Neighbours of a centre, split by raster order
 BEFORE = ((-1, -1), (-1, 0), (-1, 1), (0, -1))
@@ -45,14 +46,15 @@
 
 
 def entry(image, x, y):
-    """64-bit star-list entry of the star centred at (x, y)."""
+    """64-bit star-list entry of the star centred at (x, y), bit 0 set when its peak is saturated."""
     window = [[int(image[y + dy][x + dx]) for dx in (-1, 0, 1)] for dy in (-1, 0, 1)]
     flux = sum(sum(row) for row in window)
     moment_x = sum(row[2] - row[0] for row in window)
     moment_y = sum(window[2]) - sum(window[0])
     centroid_x = 64 * x + rounded_offset(moment_x, flux)
     centroid_y = 64 * y + rounded_offset(moment_y, flux)
-    return centroid_x << 48 | centroid_y << 32 | flux << 16 | window[1][1] << 4
+    saturated = int(window[1][1] == PEAK_MAX)
+    return centroid_x << 48 | centroid_y << 32 | flux << 16 | window[1][1] << 4 | saturated
 
 
 def star_list(image, thresholds_word1):
