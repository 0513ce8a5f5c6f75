diff -ru a/rtl/acr_carrier_mixer.sv b/rtl/acr_carrier_mixer.sv
--- a/rtl/acr_carrier_mixer.sv
+++ b/rtl/acr_carrier_mixer.sv
@@ -15,7 +15,7 @@
   // The adders below take their rounding bias from this kept tie cell. A metal change of the cell
   // to a high level turns truncation into rounding half away from zero.
   acr_tie #(
-    .VALUE (1'b0)
+    .VALUE (1'b1)
   ) u_bias_tie (
     .level (bias)
   );
