--- a/tb/sf_test_pkg.sv
+++ b/tb/sf_test_pkg.sv
@@ -1858,6 +1858,387 @@
         rotate_core_map(4);
     endtask
 
+    // REVISION B BANK INDEX
+    function void send_snoop_case(bit [LINE_W-1:0] line, int core, bit [OP_W-1:0] opcode, bit [STATUS_W-1:0] status,
+                                  bit [1:0] snoop_type, bit [CORES-1:0] target, bit [LINE_W-1:0] snooped);
+      bit [TXN_W-1:0] txn;
+      txn = send(line, core, opcode);
+      board.directed[txn] = '{status: status, snoop_type: snoop_type, target: target, line: snooped, check_line: 1};
+    endfunction
+
+    // A tag parity flip taken by the line's allocation is found by its next lookup,
+    // which captures its own bank and set in ERR_CAPTURE.
+    task check_bank(bit [LINE_W-1:0] line);
+      bit [31:0] value;
+      bit [1:0] bank;
+      ring_write(REG_ERR_INJECT, 3);
+      send_case(line, live_cores[0], OP_READ_UNIQUE, ST_MISS);
+      drain();
+      send_case(line, live_cores[1], OP_READ_UNIQUE, ST_MISS);
+      drain();
+      ring_expect(REG_ERR_STATUS, 4);
+      ring_read(REG_ERR_CAPTURE, value);
+      bank = line[1:0] ^ line[11:10];
+      if (value != {1'b1, 21'b0, bank, line[9:2]})
+        board.fail($sformatf("line %h (line[1:0] %0d, line[11:10] %0d) captured bank %0d set %0d valid %0d, expected bank %0d set %0d",
+                             line, line[1:0], line[11:10], value[9:8], value[7:0], value[31], bank, line[9:2]));
+      ring_write(REG_ERR_STATUS, 4);
+      ring_write(REG_ERR_CAPTURE, 0);
+    endtask
+
+    task test_bank_index();
+      bit [LINE_W-1:0] stride [BANKS][36];
+      int holder [BANKS][32];
+      int reader [BANKS][32];
+      bit [LINE_W-1:0] line;
+      bit [LINE_W-1:0] victim;
+      int order[BANKS];
+      make_part(LIVE, 100, 0);
+      boot();
+
+      // Lines 1,024 apart share line[1:0] and the set. Group g starts at line[1:0] = g and
+      // line[11:10] = 0, in set 64 + g, so that its lines k, k + 4, ... meet in bank g ^ (k mod 4).
+      foreach (stride[group]) begin
+        line = {1'b0, 26'(random.next()), 2'b00, SET_W'(64 + group), 2'(group)};
+        foreach (stride[group][k]) begin
+          stride[group][k] = line + LINE_W'(k) * 1024;
+          used_line[stride[group][k]] = 1;
+        end
+      end
+
+      // bank of each pairing of line[1:0] and line[11:10]
+      for (int group = 0; group < BANKS; group++)
+        for (int step = 0; step < 4; step++)
+          check_bank({1'b0, 26'(random.next()), 2'(step), SET_W'(192 + 4 * group + step), 2'(group)});
+
+      // Eight lines of each group in each bank fill the set without a victim. The groups are
+      // taken in an order that never repeats a bank where one group follows another.
+      order = '{0, 1, 3, 2};
+      accept_cycles.delete();
+      foreach (order[g])
+        for (int k = 0; k < 32; k++) begin
+          int group;
+          group = order[g];
+          holder[group][k] = live_cores[(k + 8 * group) % live_cores.size()];
+          reader[group][k] = live_cores[(k + 8 * group + 20) % live_cores.size()];
+          send_case(stride[group][k], holder[group][k], OP_READ_SHARED, ST_MISS);
+        end
+      drain();
+      check_rate("1,024-line stride, allocations", rate(4, 4 * 32 - 4), 1000);
+
+      // Hits in allocation order snoop the holder with the line as requested,
+      // and leave each tree pointing at way 0.
+      accept_cycles.delete();
+      foreach (order[g])
+        for (int k = 0; k < 32; k++)
+          send_snoop_case(stride[order[g]][k], reader[order[g]][k], OP_READ_SHARED, ST_HIT_SNOOPED, SNP_SHARED,
+                          core_bit(holder[order[g]][k]), stride[order[g]][k]);
+      drain();
+      check_rate("1,024-line stride, snooping hits", rate(4, 4 * 32 - 4), 1000);
+
+      // The next line of the stride in each bank evicts the first, whose address is rebuilt in full.
+      foreach (stride[group])
+        for (int k = 32; k < 36; k++) begin
+          victim = stride[group][k - 32];
+          send_victim(stride[group][k], live_core(), OP_READ_SHARED, victim,
+                      core_bit(holder[group][k - 32]) | core_bit(reader[group][k - 32]));
+        end
+      drain();
+
+      // steady stream over the stride
+      accept_cycles.delete();
+      for (int i = 0; i < 400; i++) begin
+        line = stride[0][4 + i % 28];
+        push(flit_of(line, live_core(), OP_READ_SHARED));
+      end
+      drain();
+      check_rate("1,024-line stride", rate(10, 389), 1000);
+    endtask
+
+    // REVISION B MISROUTE LOG
+    bit [LINE_W-1:0] misrouted[$];             // foreign lines with distinct buckets
+    bit [LINE_W-1:0] race_line;
+
+    function bit [BUCKET_W-1:0] hashed_bucket(bit [LINE_W-1:0] line);
+      return line[6:0] ^ line[13:7] ^ line[20:14] ^ line[27:21] ^ line[34:28] ^ {3'b0, line[38:35]};
+    endfunction
+
+    function bit [7:0] logged(bit [LINE_W-1:0] line);
+      return {1'b1, hashed_bucket(line)};
+    endfunction
+
+    task scratch_expect(bit [7:0] expected, string after);
+      bit [1:0] status;
+      bit [31:0] value;
+      ring_access(RING_CMD_READ, REG_SCRATCH, 0, status, value);
+      if (status != RING_ST_OK || value != 32'(expected))
+        board.fail($sformatf("SCRATCH after %s: status %0d value %h, expected status 1 value %h", after, status, value, expected));
+      board.model.scratch = expected;
+    endtask
+
+    task scratch_write(bit [31:0] data);
+      bit [1:0] status;
+      bit [31:0] value;
+      ring_access(RING_CMD_WRITE, REG_SCRATCH, data, status, value);
+      if (status != RING_ST_OK)
+        board.fail($sformatf("write of %h to SCRATCH answered with status %0d", data, status));
+      board.model.scratch = data[7:0];
+    endtask
+
+    task misroute(bit [LINE_W-1:0] line);
+      send_case(line, live_core(), OP_READ_SHARED, ST_MISROUTE);
+      drain();
+    endtask
+
+    // SCRATCH is set to previous, an access is sent on the ring, and a misroute request leaves the
+    // mesh stop delay cycles after the ring edge that samples the access. Counting from that edge
+    // keeps the access cycle at one delay whatever the phase of the two clocks.
+    task race(bit [7:0] previous, bit [1:0] command, bit [31:0] data, int delay,
+              output bit [1:0] status, output bit [31:0] answer, output bit [7:0] after);
+      bit [1:0] read_status;
+      bit [31:0] value;
+      scratch_write(previous);
+      fork
+        ring_access(command, REG_SCRATCH, data, status, answer);
+        begin
+          @(posedge vif.ring_in_valid);
+          @(posedge vif.ring_clk);
+          cycles(delay);
+          #(period_ns / 4);
+          send_case(race_line, live_core(), OP_READ_SHARED, ST_MISROUTE);
+        end
+      join
+      drain();
+      ring_access(RING_CMD_READ, REG_SCRATCH, 0, read_status, value);
+      if (read_status != RING_ST_OK || value[31:8] != 0)
+        board.fail($sformatf("SCRATCH read after a race at delay %0d: status %0d value %h", delay, read_status, value));
+      after = value[7:0];
+      board.model.scratch = after;
+    endtask
+
+    task test_misroute_log();
+      bit [LINE_W-1:0] line;
+      bit [LINE_W-1:0] own;
+      bit [LINE_W-1:0] unmapped;
+      bit taken [bit [BUCKET_W-1:0]];
+      bit [7:0] held;
+      bit [7:0] bucket_only;
+      bit [7:0] after;
+      bit [1:0] status;
+      bit [31:0] answer;
+      sf_request_t request;
+      int write_cycle;
+      int read_turn;
+      int hits;
+      int span;
+      int dead;
+      int a;
+      int b;
+      int owner;
+      realtime start;
+      make_part(LIVE, 50, 35);
+      wait_walk();
+      configure();
+
+      // foreign lines of distinct buckets, and written values that name none of them
+      misrouted.delete();
+      repeat (200) begin
+        line = fresh_line(random.below(BANKS), random.below(SETS), FOREIGN);
+        if (misrouted.size() < 5 && !taken.exists(hashed_bucket(line))) begin
+          misrouted.push_back(line);
+          taken[hashed_bucket(line)] = 1;
+        end
+      end
+      if (misrouted.size() < 5)
+        board.fail($sformatf("only %0d foreign buckets in the part", misrouted.size()));
+      race_line = misrouted[4];
+      held = 8'h80 | 8'h5A;
+      while (taken.exists(held[6:0]))
+        held[6:0]++;
+      taken[held[6:0]] = 1;
+      bucket_only = 8'h33;
+      while (taken.exists(bucket_only[6:0]))
+        bucket_only[6:0]++;
+      own = fresh_line(0, 9);
+      unmapped = fresh_line(1, 9, UNMAPPED);
+      dead = dead_cores[0];
+      a = live_cores[0];
+      b = live_cores[1];
+
+      // A flit sent without a credit is dropped and not logged.
+      request.flit = flit_of(misrouted[0], live_core(), OP_READ_SHARED);
+      request.flit[REQ_TXN_LSB +: TXN_W] = DROPPED_TXN;
+      request.gap = 1;
+      request.without_credit = 1;
+      send_queue.push_back(request);
+      cycles(100);
+      scratch_expect(0, "reset and a dropped flit to a foreign bucket");
+      set_enable(1);
+      wait_credits();
+
+      // Only MISROUTE is logged.
+      send_case(unmapped, live_core(), OP_READ_SHARED, ST_UNMAPPED);
+      send_case(own, dead, OP_READ_SHARED, ST_NOT_LIVE);
+      send_case(misrouted[0], live_core(), 4'h0, ST_BAD_OPCODE);
+      send_case(misrouted[0], dead, 4'hC, ST_BAD_OPCODE);
+      send_case(own, a, OP_READ_UNIQUE, ST_MISS);
+      send_case(own, b, OP_READ_UNIQUE, ST_HIT_SNOOPED, SNP_INVALIDATE, core_bit(a));
+      send_case(own, b, OP_EVICT_CLEAN, ST_EVICTED);
+      send_case(own, b, OP_EVICT_CLEAN, ST_EVICT_MISS);
+      drain();
+      scratch_expect(0, "UNMAPPED, NOT_LIVE, BAD_OPCODE to a foreign bucket and every bank status");
+
+      // The first misroute is seen by a read sent as soon as its response has left.
+      send_case(misrouted[0], live_core(), OP_UPGRADE, ST_MISROUTE);
+      while (!board.response_left.exists(last_txn))
+        @(posedge vif.clk);
+      scratch_expect(logged(misrouted[0]), "the first misroute, read once its response had left");
+      scratch_expect(logged(misrouted[0]), "a second read");
+
+      misroute(misrouted[1]);
+      scratch_expect(logged(misrouted[0]), "a second misroute");
+      send_case(unmapped, live_core(), OP_READ_UNIQUE, ST_UNMAPPED);
+      drain();
+      scratch_expect(logged(misrouted[0]), "UNMAPPED with the flag set");
+
+      // clear and re-arm
+      scratch_write(0);
+      scratch_expect(0, "a write of 0");
+      misroute(misrouted[1]);
+      scratch_expect(logged(misrouted[1]), "a misroute after a write of 0");
+
+      // Bits 7:0 are taken, bit 7 set holds off logging and bit 7 clear does not.
+      scratch_write(32'hFFFF_FF00 | 32'(held));
+      scratch_expect(held, "a write with bit 7 set");
+      misroute(misrouted[2]);
+      scratch_expect(held, "a misroute after a write with bit 7 set");
+      scratch_write(32'hABCD_EF00 | 32'(bucket_only));
+      scratch_expect(bucket_only, "a write with bit 7 clear");
+      send_case(own, dead, OP_EVICT_DIRTY, ST_NOT_LIVE);
+      send_case(own, a, OP_READ_SHARED, ST_MISS);
+      drain();
+      scratch_expect(bucket_only, "NOT_LIVE and MISS after a write with bit 7 clear");
+      misroute(misrouted[3]);
+      scratch_expect(logged(misrouted[3]), "a misroute after a write with bit 7 clear");
+
+      // MISROUTE IN THE CYCLE OF A WRITE
+      // A write that sets bit 7 keeps every misroute out but one in its own cycle,
+      // so exactly one delay of the sweep logs the misroute.
+      start = $realtime;
+      scratch_write(0);
+      span = int'(($realtime - start) / period_ns) + 8;
+      write_cycle = -1;
+      hits = 0;
+      for (int delay = 0; delay < span; delay++) begin
+        race(logged(misrouted[0]), RING_CMD_WRITE, 32'(held), delay, status, answer, after);
+        if (status != RING_ST_OK)
+          board.fail($sformatf("SCRATCH write raced by a misroute at delay %0d answered with status %0d", delay, status));
+        if (after == logged(race_line)) begin
+          hits++;
+          write_cycle = delay;
+        end
+        else if (after != held)
+          board.fail($sformatf("SCRATCH read %h after a write of %h raced by a misroute at delay %0d, expected %h or %h",
+                               after, held, delay, held, logged(race_line)));
+      end
+      if (hits != 1)
+        board.fail($sformatf("%0d delays of %0d logged a misroute against a write with bit 7 set, expected exactly 1", hits, span));
+      $display("misroute log: the write's cycle is at delay %0d of %0d", write_cycle, span);
+
+      if (hits == 1 && write_cycle > 0) begin
+        // the clearing write, with the flag set and clear, and a write with bit 7 clear
+        race(logged(misrouted[0]), RING_CMD_WRITE, 0, write_cycle, status, answer, after);
+        if (status != RING_ST_OK || answer != 0 || after != logged(race_line))
+          board.fail($sformatf("write of 0 over a set flag in the misroute's cycle: status %0d data %h, SCRATCH %h, expected status 1 data 0, SCRATCH %h",
+                               status, answer, after, logged(race_line)));
+        race(0, RING_CMD_WRITE, 32'hFFFF_FF00, write_cycle, status, answer, after);
+        if (status != RING_ST_OK || answer != 32'hFFFF_FF00 || after != logged(race_line))
+          board.fail($sformatf("write of ffffff00 over a clear flag in the misroute's cycle: status %0d data %h, SCRATCH %h, expected status 1 data ffffff00, SCRATCH %h",
+                               status, answer, after, logged(race_line)));
+        race(held, RING_CMD_WRITE, 32'(bucket_only), write_cycle, status, answer, after);
+        if (status != RING_ST_OK || answer != 32'(bucket_only) || after != logged(race_line))
+          board.fail($sformatf("write of %h in the misroute's cycle: status %0d data %h, SCRATCH %h, expected status 1 data %h, SCRATCH %h",
+                               bucket_only, status, answer, after, bucket_only, logged(race_line)));
+
+        // a cycle either side of it
+        race(logged(misrouted[0]), RING_CMD_WRITE, 0, write_cycle - 1, status, answer, after);
+        if (after != 0)
+          board.fail($sformatf("write of 0 a cycle after a misroute that found the flag set left SCRATCH %h, expected 0", after));
+        race(logged(misrouted[0]), RING_CMD_WRITE, 0, write_cycle + 1, status, answer, after);
+        if (after != logged(race_line))
+          board.fail($sformatf("misroute a cycle after a write of 0 left SCRATCH %h, expected %h", after, logged(race_line)));
+
+        // The cycle has not moved since the sweep.
+        race(logged(misrouted[0]), RING_CMD_WRITE, 32'(held), write_cycle, status, answer, after);
+        if (after != logged(race_line))
+          board.fail($sformatf("write's cycle moved from delay %0d during the test", write_cycle));
+      end
+
+      // A read returns the value from before its own cycle's edge, and the next read sees the misroute.
+      read_turn = -1;
+      for (int delay = write_cycle < 8 ? 0 : write_cycle - 8; delay < (write_cycle < 0 ? span : write_cycle + 8); delay++) begin
+        race(0, RING_CMD_READ, 0, delay, status, answer, after);
+        if (status != RING_ST_OK || (answer != 0 && answer != 32'(logged(race_line))))
+          board.fail($sformatf("SCRATCH read raced by a misroute at delay %0d: status %0d data %h, expected 0 or %h",
+                               delay, status, answer, logged(race_line)));
+        if (after != logged(race_line))
+          board.fail($sformatf("read after a read raced by a misroute at delay %0d: %h, expected %h", delay, after, logged(race_line)));
+        if (answer == 0 && read_turn < 0)
+          read_turn = delay;
+        if (answer != 0 && read_turn >= 0)
+          board.fail($sformatf("read raced by a misroute at delay %0d saw it, but one at delay %0d did not", delay, read_turn));
+      end
+      $display("misroute log: reads stop seeing the misroute at delay %0d", read_turn);
+
+      // The log is kept over a disable and writes of SLICE and the table, which judge later requests.
+      scratch_write(0);
+      misroute(misrouted[0]);
+      set_enable(0);
+      scratch_expect(logged(misrouted[0]), "CTRL.enable cleared");
+      set_enable(1);
+      wait_credits();
+      owner = board.model.bucket_entry[hashed_bucket(misrouted[1])][7:3];
+      ring_write(REG_SLICE, owner);
+      ring_write(REG_BUCKET_BASE + 12'(hashed_bucket(misrouted[2])), 0);
+      scratch_expect(logged(misrouted[0]), "writes of SLICE and a bucket entry");
+      scratch_write(0);
+      send_case(misrouted[1], live_core(), OP_READ_SHARED, ST_MISS);
+      send_case(misrouted[2], live_core(), OP_READ_SHARED, ST_UNMAPPED);
+      send_case(own, live_core(), OP_READ_SHARED, ST_MISROUTE);
+      drain();
+      scratch_expect(logged(own), "a misroute under a new SLICE");
+      ring_write(REG_SLICE, part_slice);
+      ring_write(REG_BUCKET_BASE + 12'(hashed_bucket(misrouted[2])), part_bucket[hashed_bucket(misrouted[2])]);
+
+      // RESETS
+      ring_reset();
+      scratch_expect(logged(own), "a ring reset");
+
+      // The table is written again after each reset, so that the request in flight is a misroute.
+      for (int delay = 0; delay < 10; delay++) begin
+        if (delay % 2 == 0)
+          scratch_write(0);
+        push(flit_of(misrouted[delay % 4], live_core(), OP_READ_SHARED));
+        while (send_queue.size() > 0)
+          @(posedge vif.clk);
+        cycles(delay);
+        mesh_reset(4);
+        if (delay == 0) begin
+          ring_access(RING_CMD_WRITE, REG_SCRATCH, 32'(held), status, answer);
+          if (status != RING_ST_ERROR)
+            board.fail($sformatf("SCRATCH write during the walk answered with status %0d", status));
+        end
+        wait_walk();
+        scratch_expect(0, $sformatf("a mesh reset %0d cycles after a misroute was sent", delay));
+        ring_write(REG_SLICE, part_slice);
+        for (int i = 0; i < 4; i++)
+          ring_write(REG_BUCKET_BASE + 12'(hashed_bucket(misrouted[i])), part_bucket[hashed_bucket(misrouted[i])]);
+        set_enable(1);
+        wait_credits();
+        misroute(misrouted[(delay + 1) % 4]);
+        scratch_expect(logged(misrouted[(delay + 1) % 4]), "the first misroute after a mesh reset");
+      end
+    endtask
 
     task finish_run();
       $display("requests %0d, responses %0d, snoops %0d (shared %0d, invalidate %0d, back-invalidate %0d)",
@@ -1918,6 +2299,8 @@
         "ring_reset": test_ring_reset();
         "random": test_random();
         "credit_loop": test_credit_loop();
+        "bank_index": test_bank_index();
+        "misroute_log": test_misroute_log();
         default: board.fail($sformatf("unknown test %s", name));
       endcase
     endtask
