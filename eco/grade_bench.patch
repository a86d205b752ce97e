diff -ru a/tb/sitar_ord_tb.sv b/tb/sitar_ord_tb.sv
--- a/tb/sitar_ord_tb.sv
+++ b/tb/sitar_ord_tb.sv
@@ -51,6 +51,7 @@
   string test_name = "workload";
   int seed = 1;
   real core_period = 1.0;
+  real link_nominal_period;
   real link_period[PORTS];
   real apb_period = 10.0;
   real watchdog_ns = 200000.0;
@@ -2658,10 +2659,13 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", core_period));
-    link_period[0] = core_period * 0.9997;
-    link_period[1] = core_period * 1.0003;
-    link_period[2] = core_period * 0.99985;
-    link_period[3] = core_period * 1.00015;
+    // Give the links a period of their own where one is named
+    link_nominal_period = core_period;
+    void'($value$plusargs("link_period_ns=%f", link_nominal_period));
+    link_period[0] = link_nominal_period * 0.9997;
+    link_period[1] = link_nominal_period * 1.0003;
+    link_period[2] = link_nominal_period * 0.99985;
+    link_period[3] = link_nominal_period * 1.00015;
     random = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
     model = new();
     stimulus = new(model, random);
