diff --git a/tb/sf_test_pkg.sv b/tb/sf_test_pkg.sv
index c62d271..66e0525 100644
--- a/tb/sf_test_pkg.sv
+++ b/tb/sf_test_pkg.sv
@@ -352,6 +352,7 @@ package sf_test_pkg;
       bit [LINE_W-1:0] line;
       repeat (100000) begin
         line = {TAG_W'(random.next()), SET_W'(set), 2'(bank)};
+        line[1:0] = 2'(bank) ^ line[11:10];  // revision B bank index
         if (fits(line, kind) && !used_line.exists(line)) begin
           used_line[line] = 1;
           return line;
@@ -1734,6 +1735,14 @@ package sf_test_pkg;
     endtask
 
     // RING RESET
+    // In revision B a misroute in the cycle of a SCRATCH write is logged in place of the data.
+    function bit logged_misroute(bit [31:0] value);
+      foreach (foreign_lines[i])
+        if (value == {24'b0, 1'b1, sf_model::bucket_of(foreign_lines[i])})
+          return 1;
+      return 0;
+    endfunction
+
     task test_ring_reset();
       bit [1:0] status;
       bit [31:0] value;
@@ -1762,8 +1771,8 @@ package sf_test_pkg;
         for (int i = 0; i < 250; i++)
           push(random_flit(i % BANKS, 8), random.chance(60) ? 1 : 2);
         write = variant % 2 == 0;
-        old_value = random.next();
-        new_value = ~old_value;
+        old_value = {1'b1, 7'(random.next())};  // misroutes leave a set flag alone
+        new_value = {1'b1, ~old_value[6:0]};
         ring_write(REG_SCRATCH, 32'(old_value));
         packet = ring_packet(write ? RING_CMD_WRITE : RING_CMD_READ, RING_ST_REQUEST, 1, REG_SCRATCH, 32'(new_value));
         ring_answers.delete();
@@ -1776,9 +1785,9 @@ package sf_test_pkg;
         ring_access(RING_CMD_READ, REG_SCRATCH, 0, status, first);
         if (status != RING_ST_OK)
           board.fail($sformatf("first read after a ring reset answered with status %0d", status));
-        if (write && answered_before && first != 32'(new_value))
+        if (write && answered_before && first != 32'(new_value) && !logged_misroute(first))
           board.fail($sformatf("write answered before a ring reset did not land (scratch %h)", first));
-        if (first != 32'(old_value) && first != 32'(new_value))
+        if (first != 32'(old_value) && first != 32'(new_value) && !logged_misroute(first))
           board.fail($sformatf("scratch read %h after a ring reset, neither %h nor %h", first, old_value, new_value));
         board.model.scratch = first[7:0];
         wait_ring(30);
