diff --git a/model/sf_model.sv b/model/sf_model.sv
index b9065c9..fdc4c24 100644
--- a/model/sf_model.sv
+++ b/model/sf_model.sv
@@ -69,6 +69,11 @@ package sf_model_pkg;
       return line[6:0] ^ line[13:7] ^ line[20:14] ^ line[27:21] ^ line[34:28] ^ {3'b0, line[38:35]};
     endfunction
 
+    // Revision B bank index
+    static function bit [1:0] bank_of(bit [LINE_W-1:0] line);
+      return line[1:0] ^ line[11:10];
+    endfunction
+
     function bit live(bit [CORE_W-1:0] core);
       return core_entry[core][CORE_LIVE];
     endfunction
@@ -201,9 +206,11 @@ package sf_model_pkg;
 
     // Way that a lookup of the line hits, or -1
     function int way_of(bit [LINE_W-1:0] line);
+      bit [1:0] bank;
+      bank = bank_of(line);
       for (int way = 0; way < WAYS; way++)
-        if (valid[line[1:0]][line[9:2]][way] && !parity_bad[line[1:0]][line[9:2]][way]
-            && tag[line[1:0]][line[9:2]][way] == line[38:10])
+        if (valid[bank][line[9:2]][way] && !parity_bad[bank][line[9:2]][way]
+            && tag[bank][line[9:2]][way] == line[38:10])
           return way;
       return -1;
     endfunction
@@ -252,7 +259,7 @@ package sf_model_pkg;
       entry = bucket_entry[bucket];
 
       outcome.remap = 1;
-      outcome.bank = line[1:0];
+      outcome.bank = bank_of(line);
       outcome.response = 0;
       outcome.snoop_valid = 0;
       outcome.snoop = 0;
@@ -278,6 +285,8 @@ package sf_model_pkg;
         outcome.response[RSP_OWNER_LSB +: SLICE_W] = entry[7:3];
         outcome.response[RSP_SLOT_LSB +: SLOT_W] = entry[2:0];
         outcome.response[RSP_BUCKET_LSB +: BUCKET_W] = bucket;
+        if (!scratch[7])
+          scratch = {1'b1, bucket};
         return outcome;
       end
       if (!live(core)) begin
@@ -287,7 +296,7 @@ package sf_model_pkg;
 
       // TAG COMPARE
       outcome.remap = 0;
-      bank = line[1:0];
+      bank = bank_of(line);
       set = line[9:2];
       line_tag = line[38:10];
       requester = 0;
@@ -361,7 +370,7 @@ package sf_model_pkg;
       if (!parity_bad[bank][set][way] && valid[bank][set][way] && old_presence != 0) begin
         outcome.snoop_valid = 1;
         outcome.snoop[SNP_TARGET_LSB +: CORES] = expand(old_presence);
-        outcome.snoop[SNP_LINE_LSB +: LINE_W] = {tag[bank][set][way], set, bank};
+        outcome.snoop[SNP_LINE_LSB +: LINE_W] = {tag[bank][set][way], set, bank ^ tag[bank][set][way][1:0]};
         outcome.snoop[SNP_TYPE_LSB +: SNP_TYPE_W] = SNP_BACK_INVALIDATE;
       end
       else
