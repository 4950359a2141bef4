--- a/tb/ulc_tb.sv
+++ b/tb/ulc_tb.sv
@@ -770,10 +770,10 @@
     for (int i = 0; i < SECTION_CAPACITY; i++) begin
       section_memory[i] = '1;
     end
-    $readmemh({"tests/cases/", scenario, "_beats.hex"}, beat_memory);
-    $readmemh({"tests/cases/", scenario, "_beams.hex"}, beam_memory);
-    $readmemh({"tests/cases/", scenario, "_sections.hex"}, section_memory);
-    $readmemh({"tests/cases/", table_file}, table_memory);
+    $readmemh({"build/eco/src/tests/cases/", scenario, "_beats.hex"}, beat_memory);
+    $readmemh({"build/eco/src/tests/cases/", scenario, "_beams.hex"}, beam_memory);
+    $readmemh({"build/eco/src/tests/cases/", scenario, "_sections.hex"}, section_memory);
+    $readmemh({"build/eco/src/tests/cases/", table_file}, table_memory);
     if (beat_memory[0][192 + FLAG_SENTINEL] || beam_memory[0][64 + FLAG_SENTINEL] || &section_memory[0]) begin
       stop($sformatf("case files of %s are missing or empty", scenario));
     end
@@ -820,7 +820,7 @@
 
   task automatic load_timing(input string scenario);
     clear_timing();
-    $readmemh({"tests/cases/", scenario, "_timing.hex"}, timing_memory);
+    $readmemh({"build/eco/src/tests/cases/", scenario, "_timing.hex"}, timing_memory);
     while (timing_count < TIMING_CAPACITY && !(&timing_memory[timing_count])) begin
       timing_count++;
     end
@@ -891,9 +891,9 @@
     for (int i = 0; i < PLAN_CAPACITY; i++) begin
       plan_memory[i] = '1;
     end
-    $readmemh({"tests/cases/", scenario, "_gates.hex"}, gate_memory);
-    $readmemh({"tests/cases/", scenario, "_plan.hex"}, plan_memory);
-    $readmemh({"tests/cases/", scenario, "_table.hex"}, final_table);
+    $readmemh({"build/eco/src/tests/cases/", scenario, "_gates.hex"}, gate_memory);
+    $readmemh({"build/eco/src/tests/cases/", scenario, "_plan.hex"}, plan_memory);
+    $readmemh({"build/eco/src/tests/cases/", scenario, "_table.hex"}, final_table);
     gate_count = 0;
     while (gate_count < GATE_CAPACITY && !(&gate_memory[gate_count])) begin
       gate_count++;
