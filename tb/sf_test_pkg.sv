// Test program of the slice testbench, driven through the bench interface.
package sf_test_pkg;

  import sf_interface_pkg::*;
  import sf_model_pkg::*;
  import sf_bench_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WALK_CYCLES = 256;
  localparam int RING_ACCESS_CYCLES = 12;
  localparam int RING_FORWARD_CYCLES = 2;
  localparam int RESET_REACH = 3;              // edges for a reset to reach the registers behind its synchroniser
  localparam int RING_QUIET = 6;               // ring_clk cycles from ring reset release to the first permitted packet
  localparam int LINK_CREDITS = 15;
  localparam int CREDIT_DELAY = 6;             // cycles from a request credit to its flit in the credit loop test
  localparam bit [TXN_W-1:0] DROPPED_TXN = '1;

  localparam int OWN = 0;
  localparam int FOREIGN = 1;
  localparam int UNMAPPED = 2;

  class sf_test;

    virtual sf_bench_if vif;
    string test;
    int seed;
    real period_ns;
    sf_random random;

    function new(virtual sf_bench_if vif, string test, int seed, real period_ns);
      this.vif = vif;
      this.test = test;
      this.seed = seed;
      this.period_ns = period_ns;
      random = new(64'(seed) * 64'h1000_0001 + 64'(test.len()));
    endfunction

    // RING MASTER
    function bit [RING_W-1:0] ring_packet(bit [1:0] command, bit [1:0] status, bit [5:0] hops,
                                          bit [11:0] address, bit [31:0] data);
      bit [RING_W-1:0] packet;
      packet = 0;
      packet[RING_DATA_LSB +: 32] = data;
      packet[RING_ADDR_LSB +: 12] = address;
      packet[RING_CMD_LSB +: 2] = command;
      packet[RING_STATUS_LSB +: 2] = status;
      packet[RING_HOP_LSB +: 6] = hops;
      return packet;
    endfunction

    longint unsigned ring_released;            // ring_cycle of the last ring reset release
    longint unsigned ring_sent;                // ring_cycle of the last packet

    // Inputs change a nanosecond after the edge, clear of the sampling edges.
    task ring_drive(input bit [RING_W-1:0] packet, output longint unsigned sampled);
      @(posedge vif.ring_clk);
      #1;
      vif.ring_in_valid = 1;
      vif.ring_in_packet = packet;
      sampled = ring_cycle;
      ring_sent = sampled;
      @(posedge vif.ring_clk);
      #1;
      vif.ring_in_valid = 0;
      vif.ring_in_packet = 0;
    endtask

    // A ring reset abandons the access and leaves answered clear.
    task ring_transfer(input bit [RING_W-1:0] packet, output bit [RING_W-1:0] answer,
                       output bit answered, output int latency);
      longint unsigned sampled;
      int resets;
      resets = ring_resets;
      answered = 0;
      answer = 0;
      latency = 0;
      ring_answers.delete();
      ring_answer_cycles.delete();
      ring_waiting = 1;
      ring_drive(packet, sampled);
      repeat (4 * RING_ACCESS_CYCLES) begin
        if (ring_answers.size() > 0 || ring_resets != resets)
          break;
        @(posedge vif.ring_clk);
      end
      if (ring_resets != resets)
        return;
      if (ring_answers.size() == 0) begin
        board.fail($sformatf("no ring answer to packet %h", packet));
        ring_waiting = 0;
        return;
      end
      answered = 1;
      answer = ring_answers.pop_front();
      latency = int'(ring_answer_cycles.pop_front() - sampled);
    endtask

    // Status 3 means no answer.
    task ring_access(input bit [1:0] command, input bit [11:0] address, input bit [31:0] data,
                     output bit [1:0] status, output bit [31:0] value);
      bit [RING_W-1:0] packet;
      bit [RING_W-1:0] answer;
      bit answered;
      int latency;
      int resets;
      resets = mesh_resets;
      packet = ring_packet(command, RING_ST_REQUEST, 1, address, data);
      if (command == RING_CMD_READ)
        packet[RING_DATA_LSB +: 32] = random.next();
      ring_transfer(packet, answer, answered, latency);
      status = 3;
      value = 0;
      if (!answered)
        return;
      status = answer[RING_STATUS_LSB +: 2];
      value = answer[RING_DATA_LSB +: 32];
      // A mesh reset holds the mesh half of the node, so the bound is not applied across one.
      if (latency > RING_ACCESS_CYCLES && resets == mesh_resets)
        board.fail($sformatf("ring access to %h took %0d ring cycles", address, latency));
      if (answer[55:54] != 0 || answer[RING_HOP_LSB +: 6] != 0 || answer[RING_ADDR_LSB +: 12] != address
          || answer[RING_CMD_LSB +: 2] != command || status == RING_ST_REQUEST || status == 3)
        board.fail($sformatf("ring answer %h malformed for request %h", answer, packet));
      if (command == RING_CMD_WRITE && value != data)
        board.fail($sformatf("ring write to %h returned data %h, sent %h", address, value, data));
    endtask

    // A mesh reset during the access leaves status 1 or 2 open.
    task ring_check(input bit write, input bit [11:0] address, input bit [31:0] data,
                    output bit [1:0] status, output bit [31:0] value);
      bit [31:0] expected;
      int resets;
      resets = mesh_resets;
      ring_access(write ? RING_CMD_WRITE : RING_CMD_READ, address, data, status, value);
      if (status == 3 || resets != mesh_resets)
        return;
      if (status == RING_ST_OK && !mesh_ready) begin
        if ($realtime < mesh_release + WALK_CYCLES * period_ns)
          board.fail($sformatf("ring access to %h done %0.1f ns after mesh reset release, before the walk could end",
                               address, $realtime - mesh_release));
        mesh_ready = 1;
      end
      if (!mesh_ready) begin
        if (status != RING_ST_ERROR)
          board.fail($sformatf("ring access to %h during the walk answered with status %0d", address, status));
        return;
      end
      if (status == RING_ST_OK) begin
        if (board.model.access(write, address, data, expected) != RING_ST_OK)
          board.fail($sformatf("ring access to unmapped address %h answered with status 1", address));
        else if (!write && value != expected)
          board.fail($sformatf("register %h read %h, expected %h", address, value, expected));
      end
      else if (board.model.access(0, address, 0, expected) == RING_ST_OK)
        board.fail($sformatf("ring %0s of register %h answered with status %0d", write ? "write" : "read", address, status));
    endtask

    task ring_write(input bit [11:0] address, input bit [31:0] data);
      bit [1:0] status;
      bit [31:0] value;
      ring_check(1, address, data, status, value);
    endtask

    task ring_read(input bit [11:0] address, output bit [31:0] value);
      bit [1:0] status;
      ring_check(0, address, 0, status, value);
    endtask

    task ring_expect(input bit [11:0] address, input bit [31:0] expected);
      bit [31:0] value;
      bit [1:0] status;
      ring_check(0, address, 0, status, value);
      if (status != RING_ST_OK || value != expected)
        board.fail($sformatf("register %h: status %0d value %h, expected status 1 value %h", address, status, value, expected));
    endtask

    task wait_walk();
      bit [31:0] value;
      repeat (30) begin
        if (mesh_ready)
          return;
        ring_read(REG_CTRL, value);
      end
      board.fail("the initialisation walk did not end");
    endtask

    task wait_ring(int cycles);
      repeat (cycles) @(posedge vif.ring_clk);
    endtask

    // RESETS
    task mesh_reset(int cycles = 8);
      @(posedge vif.clk);
      #(period_ns / 4);
      vif.rst_n = 0;
      mesh_resets++;
      mesh_ready = 0;
      credit_allowed = 0;
      send_queue.delete();
      board.flush();
      board.model.reset();
      repeat (cycles) @(posedge vif.clk);
      #(period_ns / 4);
      vif.rst_n = 1;
      mesh_release = $realtime;
    endtask

    // Returns so that the next packet, which ring_drive sends after one more edge, is in the first
    // permitted cycle, six after release.
    task ring_release();
      #1;
      vif.ring_rst_n = 1;
      ring_released = ring_cycle;
      repeat (RING_QUIET - 1) @(posedge vif.ring_clk);
    endtask

    task ring_reset(int cycles = 6);
      vif.ring_rst_n = 0;
      vif.ring_in_valid = 0;
      vif.ring_in_packet = 0;
      ring_resets++;
      repeat (RESET_REACH) @(posedge vif.ring_clk);
      ring_waiting = 0;
      repeat (cycles - RESET_REACH) @(posedge vif.ring_clk);
      ring_release();
    endtask

    function void check_first_packet();
      if (ring_sent != ring_released + RING_QUIET)
        board.fail($sformatf("first packet after a ring reset sent %0d ring_clk cycles after release, expected %0d",
                             ring_sent - ring_released, RING_QUIET));
    endfunction

    // PART CONFIGURATION
    bit [SLICE_W-1:0] part_slice = 0;
    bit [8:0] part_bucket [BUCKETS];
    bit [6:0] part_core [CORES];
    int live_cores[$];
    int dead_cores[$];

    function void shuffle(ref int values[$]);
      for (int i = values.size() - 1; i > 0; i--) begin
        int other;
        int swap;
        other = random.below(i + 1);
        swap = values[i];
        values[i] = values[other];
        values[other] = swap;
      end
    endfunction

    // part from the fuse map
    function void make_part(int live_count, int own_percent, int foreign_percent);
      int order[$];
      int index[$];
      part_slice = SLICE_W'(1 + random.below(27));
      foreach (part_bucket[b]) begin
        int draw;
        bit [SLICE_W-1:0] other;
        draw = random.below(100);
        other = SLICE_W'(random.below(32));
        if (other == part_slice)
          other = other + 1;
        if (draw < own_percent)
          part_bucket[b] = {1'b1, part_slice, 3'(random.below(8))};
        else if (draw < own_percent + foreign_percent)
          part_bucket[b] = {1'b1, other, 3'(random.below(8))};
        else if (draw % 2 == 0)
          part_bucket[b] = {1'b0, part_slice, 3'(random.below(8))};
        else
          part_bucket[b] = 0;
      end
      for (int c = 0; c < CORES; c++)
        order.push_back(c);
      for (int i = 0; i < LIVE; i++)
        index.push_back(i);
      shuffle(order);
      shuffle(index);
      live_cores.delete();
      dead_cores.delete();
      foreach (part_core[c]) part_core[c] = 0;
      for (int i = 0; i < CORES; i++) begin
        if (i < live_count) begin
          part_core[order[i]] = {1'b1, 6'(index[i])};
          live_cores.push_back(order[i]);
        end
        else begin
          part_core[order[i]] = {1'b0, 6'(random.below(64))};
          dead_cores.push_back(order[i]);
        end
      end
    endfunction

    task configure();
      ring_write(REG_SLICE, 32'(part_slice));
      foreach (part_bucket[b])
        if (part_bucket[b] != board.model.bucket_entry[b])
          ring_write(REG_BUCKET_BASE + 12'(b), 32'(part_bucket[b]));
      foreach (part_core[c])
        if (part_core[c] != board.model.core_entry[c])
          ring_write(REG_CORE_MAP_BASE + 12'(c), 32'(part_core[c]));
    endtask

    // Credits may follow as soon as an enabling write is sent, and must stop once a disabling one is answered.
    task set_enable(bit value);
      if (value)
        credit_allowed = 1;
      ring_write(REG_CTRL, 32'(value));
      if (!value)
        credit_allowed = 0;
    endtask

    task wait_credits(int expected = REQ_QUEUE);
      repeat (200) begin
        if (held_request_credits == expected)
          break;
        @(posedge vif.clk);
      end
      repeat (20) @(posedge vif.clk);
      if (held_request_credits != expected)
        board.fail($sformatf("mesh stop holds %0d request credits, expected %0d", held_request_credits, expected));
    endtask

    task boot();
      wait_walk();
      configure();
      set_enable(1);
      wait_credits();
    endtask

    // LINES AND REQUESTS
    bit used_line [bit [LINE_W-1:0]];
    bit [LINE_W-1:0] pool [BANKS][$];
    bit [LINE_W-1:0] foreign_lines[$];
    bit [LINE_W-1:0] unmapped_lines[$];
    int last_core [bit [LINE_W-1:0]];
    bit [TXN_W-1:0] next_txn = 0;
    bit [TXN_W-1:0] last_txn;

    function bit fits(bit [LINE_W-1:0] line, int kind);
      bit [8:0] entry;
      entry = board.model.bucket_entry[sf_model::bucket_of(line)];
      case (kind)
        OWN: return entry[8] && entry[7:3] == board.model.slice;
        FOREIGN: return entry[8] && entry[7:3] != board.model.slice;
        default: return !entry[8];
      endcase
    endfunction

    function bit [LINE_W-1:0] fresh_line(int bank, int set, int kind = OWN);
      bit [LINE_W-1:0] line;
      repeat (100000) begin
        line = {TAG_W'(random.next()), SET_W'(set), 2'(bank)};
        if (fits(line, kind) && !used_line.exists(line)) begin
          used_line[line] = 1;
          return line;
        end
      end
      board.fail($sformatf("no line of kind %0d found for bank %0d set %0d", kind, bank, set));
      return 0;
    endfunction

    function void build_pools(int sets, int lines_per_set);
      foreach (pool[bank]) begin
        pool[bank].delete();
        for (int s = 0; s < sets; s++) begin
          int set;
          set = (s * 37 + bank * 11 + random.below(8)) % SETS;
          for (int l = 0; l < lines_per_set; l++)
            pool[bank].push_back(fresh_line(bank, set));
        end
      end
      foreign_lines.delete();
      unmapped_lines.delete();
      for (int i = 0; i < 16; i++) begin
        foreign_lines.push_back(fresh_line(i % BANKS, random.below(SETS), FOREIGN));
        unmapped_lines.push_back(fresh_line(i % BANKS, random.below(SETS), UNMAPPED));
      end
    endfunction

    function bit [TXN_W-1:0] take_txn();
      next_txn++;
      if (next_txn == DROPPED_TXN)
        next_txn = 0;
      return next_txn;
    endfunction

    function bit [REQ_FLIT_W-1:0] flit_of(bit [LINE_W-1:0] line, int core, bit [OP_W-1:0] opcode);
      bit [REQ_FLIT_W-1:0] flit;
      flit = {random.next(), random.next()};
      flit[REQ_LINE_LSB +: LINE_W] = line;
      flit[REQ_CORE_LSB +: CORE_W] = CORE_W'(core);
      flit[REQ_OP_LSB +: OP_W] = opcode;
      flit[REQ_TXN_LSB +: TXN_W] = take_txn();
      flit[REQ_STOP_LSB +: STOP_W] = STOP_W'(random.below(32));
      last_core[line] = core;
      return flit;
    endfunction

    function void push(bit [REQ_FLIT_W-1:0] flit, int gap = 1);
      sf_request_t request;
      request.flit = flit;
      request.gap = gap;
      request.without_credit = 0;
      send_queue.push_back(request);
    endfunction

    function bit [TXN_W-1:0] send(bit [LINE_W-1:0] line, int core, bit [OP_W-1:0] opcode, int gap = 1);
      bit [REQ_FLIT_W-1:0] flit;
      flit = flit_of(line, core, opcode);
      push(flit, gap);
      last_txn = flit[REQ_TXN_LSB +: TXN_W];
      board.response_left.delete(last_txn);
      board.snoop_left.delete(last_txn);
      return last_txn;
    endfunction

    // The test states the outcome too, independently of the model.
    function void send_case(bit [LINE_W-1:0] line, int core, bit [OP_W-1:0] opcode, bit [STATUS_W-1:0] status,
                            bit [1:0] snoop_type = 0, bit [CORES-1:0] target = 0, int gap = 1);
      bit [TXN_W-1:0] txn;
      txn = send(line, core, opcode, gap);
      board.directed[txn] = '{status: status, snoop_type: snoop_type, target: target, line: 0, check_line: 0};
    endfunction

    function void send_victim(bit [LINE_W-1:0] line, int core, bit [OP_W-1:0] opcode,
                              bit [LINE_W-1:0] victim, bit [CORES-1:0] target, int gap = 1);
      bit [TXN_W-1:0] txn;
      txn = send(line, core, opcode, gap);
      board.directed[txn] = '{status: ST_MISS, snoop_type: SNP_BACK_INVALIDATE, target: target, line: victim, check_line: 1};
    endfunction

    function int live_core();
      return live_cores[random.below(live_cores.size())];
    endfunction

    function bit [CORES-1:0] core_bit(int core);
      return CORES'(1) << core;
    endfunction

    function bit [CORES-1:0] live_vector();
      bit [CORES-1:0] vector;
      vector = 0;
      foreach (live_cores[i]) vector[live_cores[i]] = 1;
      return vector;
    endfunction

    // random request to one bank
    function bit [REQ_FLIT_W-1:0] random_flit(int bank, int remap_percent, int evict_percent = 25);
      bit [LINE_W-1:0] line;
      int draw;
      int core;
      line = pool[bank][random.below(pool[bank].size())];
      core = live_core();
      if (random.chance(remap_percent)) begin
        draw = random.below(8);
        if (draw < 3)
          return flit_of(foreign_lines[random.below(foreign_lines.size())], core, OP_W'(1 + random.below(5)));
        if (draw < 5)
          return flit_of(unmapped_lines[random.below(unmapped_lines.size())], core, OP_W'(1 + random.below(5)));
        if (draw < 7 && dead_cores.size() > 0)
          return flit_of(line, dead_cores[random.below(dead_cores.size())], OP_W'(1 + random.below(5)));
        draw = random.below(11);
        return flit_of(line, core, draw == 0 ? OP_W'(0) : OP_W'(5 + draw));
      end
      if (random.chance(evict_percent)) begin
        if (last_core.exists(line) && random.chance(70))
          core = last_core[line];
        return flit_of(line, core, random.chance(60) ? OP_EVICT_CLEAN : OP_EVICT_DIRTY);
      end
      draw = random.below(100);
      if (draw < 58)
        return flit_of(line, core, OP_READ_SHARED);
      if (draw < 88)
        return flit_of(line, core, OP_READ_UNIQUE);
      return flit_of(line, core, OP_UPGRADE);
    endfunction

    // SRAM UPSETS
    // Stored bits are flipped in the SRAM model, in the word layout of the architecture plan
    // (Data formats): tag SRAM w/4 holds way w from bit 32(w mod 4), and presence SRAM w/2 from
    // bit 64(w mod 2). The names are those of the bank and SRAM instances. Plant only while the
    // slice is idle, so that no write of the set is still pending.
    function void plant_presence(int bank, int set, int way, int first, int second = -1);
      bit [127:0] flips;
      if (board.model.presence_flips[bank][set][way] != 0)
        board.fail($sformatf("bench planted a second presence upset in bank %0d set %0d way %0d", bank, set, way));
      flips = 0;
      flips[64 * (way % 2) + first] = 1;
      if (second >= 0)
        flips[64 * (way % 2) + second] = 1;
      fakeram_upset_pkg::plant($sformatf("u_bank%0d.u_pres%0d", bank, way / 2), 8'(set), flips);
      board.model.upset_presence(2'(bank), 8'(set), way, second >= 0 ? 2 : 1);
    endfunction

    function void plant_tag(int bank, int set, int way, int position);
      bit [127:0] flips;
      if (board.model.parity_bad[bank][set][way])
        board.fail($sformatf("bench planted a second tag upset in bank %0d set %0d way %0d", bank, set, way));
      flips = 0;
      flips[32 * (way % 4) + position] = 1;
      fakeram_upset_pkg::plant($sformatf("u_bank%0d.u_tag%0d", bank, way / 4), 8'(set), flips);
      board.model.upset_tag(2'(bank), 8'(set), way);
    endfunction

    // A set whose way w holds line w, each with its own holder
    task fill_set(int bank, int set, output bit [LINE_W-1:0] lines[WAYS], output int holders[WAYS]);
      int first;
      first = random.below(live_cores.size());
      for (int way = 0; way < WAYS; way++) begin
        lines[way] = fresh_line(bank, set);
        holders[way] = live_cores[(first + 7 * way) % live_cores.size()];
        send_case(lines[way], holders[way], OP_READ_SHARED, ST_MISS);
      end
      drain();
      for (int way = 0; way < WAYS; way++)
        if (board.model.way_of(lines[way]) != way)
          board.fail($sformatf("line %h of bank %0d set %0d is not in way %0d", lines[way], bank, set, way));
    endtask

    // A live core other than the holder, whose live index is not the one given
    function int other_core(int holder, int index = -1);
      int core;
      int start;
      start = random.below(live_cores.size());
      for (int i = 0; i < live_cores.size(); i++) begin
        core = live_cores[(start + i) % live_cores.size()];
        if (core != holder && int'(part_core[core][5:0]) != index)
          return core;
      end
      board.fail("no other live core");
      return holder;
    endfunction

    // FLOW CONTROL
    task wait_sent(int limit = 200000);
      repeat (limit) begin
        if (send_queue.size() == 0)
          return;
        @(posedge vif.clk);
      end
      board.fail($sformatf("%0d requests never sent", send_queue.size()));
      send_queue.delete();
    endtask

    // expected flits, strays and request credits
    task drain(int limit = 20000);
      wait_sent();
      repeat (limit) begin
        if (board.idle())
          break;
        @(posedge vif.clk);
      end
      if (!board.idle())
        board.fail($sformatf("%0d requests still open after draining", board.pending.size()));
      repeat (60) @(posedge vif.clk);
      if (board.model.enable && credit_allowed && held_request_credits != REQ_QUEUE)
        board.fail($sformatf("mesh stop holds %0d request credits after draining", held_request_credits));
    endtask

    task release_credits();
      hold_snoop_credits = 0;
      hold_response_credits = 0;
      stale_since = cycle;
    endtask

    function int rate(int first, int last);
      if (last <= first || last >= accept_cycles.size())
        return 0;
      return int'(64'(1000) * 64'(last - first + 1) / (accept_cycles[last] - accept_cycles[first] + 1));
    endfunction

    task cycles(int count);
      repeat (count) @(posedge vif.clk);
    endtask

    // WORKLOAD
    task test_workload();
      int total;
      realtime start;
      make_part(LIVE, 80, 12);
      boot();
      build_pools(16, 12);
      total = 8000;
      accept_cycles.delete();
      start = $realtime;
      for (int i = 0; i < total; i++)
        push(random_flit(i % BANKS, 8));
      drain();
      $display("FIGURE workload_start_ns %0d", int'(start));
      $display("FIGURE workload_end_ns %0d", int'($realtime));
      $display("FIGURE lookups_per_kcycle %0d", rate(200, total - 100));
    endtask

    // ONE BANK
    task test_one_bank();
      bit [LINE_W-1:0] line;
      bit [LINE_W-1:0] lines[14];
      int cores[$];
      int total;
      int set;
      make_part(LIVE, 80, 12);
      boot();
      build_pools(8, 12);
      accept_cycles.delete();

      // same-line bursts
      for (int burst = 0; burst < 8; burst++) begin
        line = fresh_line(0, random.below(SETS));
        cores = live_cores;
        shuffle(cores);
        foreach (cores[i])
          push(flit_of(line, cores[i], OP_READ_SHARED));
        push(flit_of(line, live_core(), OP_READ_UNIQUE));
      end

      // one set, more lines than ways
      set = random.below(SETS);
      foreach (lines[i]) lines[i] = fresh_line(0, set);
      for (int i = 0; i < 400; i++) begin
        line = lines[random.below(14)];
        if (random.chance(15))
          push(flit_of(line, last_core.exists(line) ? last_core[line] : live_core(), OP_EVICT_CLEAN));
        else
          push(flit_of(line, live_core(), random.chance(70) ? OP_READ_SHARED : OP_READ_UNIQUE));
      end

      // mixed traffic on bank 0
      for (int i = 0; i < 400; i++)
        push(random_flit(0, 0));

      total = send_queue.size();
      drain();
      $display("FIGURE bank_lookups_per_kcycle %0d", rate(100, total - 20));
    endtask

    // EVICTION
    task test_eviction();
      bit [LINE_W-1:0] sweep[BANKS][SETS][WAYS];
      bit [LINE_W-1:0] steer;
      bit [LINE_W-1:0] lines[8];
      int holders[8];
      bit [LINE_W-1:0] x;
      bit [LINE_W-1:0] fresh;
      int set;
      int core5;
      int core9;
      make_part(LIVE, 85, 10);
      boot();

      // Ways 0 to 7 fill in order, each line with one holder, so the tree then points at way 0.
      set = 30;
      foreach (lines[i]) begin
        lines[i] = fresh_line(1, set);
        holders[i] = live_cores[10 + i];
        send_case(lines[i], holders[i], OP_READ_SHARED, ST_MISS);
      end
      drain();

      // hits steer the tree
      send_case(lines[0], holders[0], OP_READ_UNIQUE, ST_HIT);
      send_case(lines[4], holders[4], OP_READ_SHARED, ST_HIT);
      drain();
      x = fresh_line(1, set);
      send_victim(x, live_cores[30], OP_READ_SHARED, lines[2], core_bit(holders[2]));
      lines[2] = x;
      holders[2] = live_cores[30];
      drain();
      x = fresh_line(1, set);
      send_victim(x, live_cores[31], OP_READ_UNIQUE, lines[6], core_bit(holders[6]));
      lines[6] = x;
      holders[6] = live_cores[31];
      drain();
      x = fresh_line(1, set);
      send_victim(x, live_cores[32], OP_UPGRADE, lines[1], core_bit(holders[1]));
      lines[1] = x;
      holders[1] = live_cores[32];
      drain();

      // invalid ways first, lowest first, and evictions leave the tree alone
      send_case(lines[5], holders[5], OP_EVICT_CLEAN, ST_EVICTED);
      send_case(lines[3], holders[3], OP_EVICT_DIRTY, ST_EVICTED);
      drain();
      x = fresh_line(1, set);
      send_case(x, live_cores[33], OP_READ_SHARED, ST_MISS);
      lines[3] = x;
      holders[3] = live_cores[33];
      x = fresh_line(1, set);
      send_case(x, live_cores[34], OP_READ_SHARED, ST_MISS);
      lines[5] = x;
      holders[5] = live_cores[34];
      drain();
      x = fresh_line(1, set);
      send_victim(x, live_cores[35], OP_READ_SHARED, lines[0], core_bit(holders[0]));
      drain();

      // a line with two holders stays valid until both have evicted it
      send_case(lines[7], live_cores[36], OP_READ_SHARED, ST_HIT_SNOOPED, SNP_SHARED, core_bit(holders[7]));
      send_case(lines[7], holders[7], OP_EVICT_CLEAN, ST_EVICTED);
      send_case(lines[7], holders[7], OP_EVICT_CLEAN, ST_EVICTED);
      send_case(lines[7], live_cores[36], OP_EVICT_DIRTY, ST_EVICTED);
      send_case(lines[7], live_cores[36], OP_EVICT_DIRTY, ST_EVICT_MISS);
      drain();

      // The victim's back-invalidation goes to its holders, the requester included.
      set = 77;
      core5 = live_cores[5];
      core9 = live_cores[9];
      foreach (lines[i]) begin
        lines[i] = fresh_line(3, set);
        holders[i] = i == 0 ? core5 : live_cores[40 + i];
        send_case(lines[i], holders[i], OP_READ_SHARED, ST_MISS);
      end
      drain();
      x = fresh_line(3, set);
      send_victim(x, core5, OP_READ_SHARED, lines[0], core_bit(core5));
      drain();
      send_case(lines[7], holders[7], OP_EVICT_CLEAN, ST_EVICTED);
      drain();
      send_case(lines[0], core9, OP_READ_UNIQUE, ST_MISS);
      drain();
      send_case(lines[0], core5, OP_READ_SHARED, ST_HIT_SNOOPED, SNP_SHARED, core_bit(core9));
      drain();

      // Every set of every bank is filled and steered, and only then given a miss,
      // so that a tree row written for the wrong set shows.
      for (int set = 0; set < SETS; set++)
        for (int way = 0; way < WAYS; way++)
          for (int bank = 0; bank < BANKS; bank++) begin
            sweep[bank][set][way] = fresh_line(bank, set);
            push(flit_of(sweep[bank][set][way], live_core(), OP_READ_SHARED));
          end
      for (int set = 0; set < SETS; set++)
        for (int bank = 0; bank < BANKS; bank++) begin
          steer = sweep[bank][set][(set + bank) % WAYS];
          push(flit_of(steer, last_core[steer], OP_READ_UNIQUE));
          steer = sweep[bank][set][(3 * set + bank + 1) % WAYS];
          push(flit_of(steer, last_core[steer], OP_READ_UNIQUE));
        end
      for (int set = SETS - 1; set >= 0; set--)
        for (int bank = 0; bank < BANKS; bank++)
          push(flit_of(fresh_line(bank, set), live_core(), OP_READ_SHARED));
      for (int set = 0; set < SETS; set++)
        for (int bank = 0; bank < BANKS; bank++)
          push(flit_of(fresh_line(bank, set), live_core(), OP_READ_SHARED));
      drain();

      // random replacement on two sets at full rate
      for (int bank = 0; bank < BANKS; bank += 2) begin
        pool[bank].delete();
        for (int i = 0; i < 12; i++)
          pool[bank].push_back(fresh_line(bank, 140 + bank));
      end
      for (int i = 0; i < 600; i++) begin
        fresh = pool[(i % 2) * 2][random.below(12)];
        if (random.chance(20))
          push(flit_of(fresh, last_core.exists(fresh) ? last_core[fresh] : live_core(), OP_EVICT_CLEAN));
        else
          push(flit_of(fresh, live_core(), random.chance(60) ? OP_READ_SHARED : OP_READ_UNIQUE));
      end
      drain();
    endtask

    // STREAMS
    function void push_read(int bank, int gap = 1);
      push(flit_of(pool[bank][random.below(pool[bank].size())], live_core(),
                   random.chance(70) ? OP_READ_SHARED : OP_READ_UNIQUE), gap);
    endfunction

    task check_rate(string name, int measured, int floor);
      $display("stream %s: %0d lookups per kcycle", name, measured);
      if (measured < floor)
        board.fail($sformatf("stream %s ran at %0d lookups per kcycle, below %0d", name, measured, floor));
    endtask

    task test_streams();
      make_part(LIVE, 85, 10);
      boot();
      build_pools(32, 4);

      // banks 0 and 2 alternating, with one bank-1 request
      accept_cycles.delete();
      for (int i = 0; i < 120; i++)
        push_read(i % 2 == 0 ? 0 : 2);
      push_read(1);
      for (int i = 0; i < 400; i++)
        push_read(i % 2 == 0 ? 0 : 2);
      drain();
      check_rate("banks 0 and 2 after one bank-1 request", rate(131, 520), 1000);

      // banks 0 and 1 alternating, with one bank-2 request
      accept_cycles.delete();
      for (int i = 0; i < 60; i++)
        push_read(i % 2);
      push_read(2);
      for (int i = 0; i < 400; i++)
        push_read(i % 2);
      drain();
      check_rate("banks 0 and 1 after one bank-2 request", rate(71, 460), 1000);

      // one bank after a three-cycle issue gap
      accept_cycles.delete();
      push_read(0);
      push_read(0, 3);
      for (int i = 0; i < 400; i++)
        push_read(0);
      drain();
      check_rate("bank 0 after a three-cycle gap", rate(12, 401), 500);

      // every bank in turn
      accept_cycles.delete();
      for (int i = 0; i < 400; i++)
        push_read(i % BANKS);
      drain();
      check_rate("banks in turn", rate(10, 399), 1000);
    endtask

    // CREDIT LOOP
    task test_credit_loop();
      bit [LINE_W-1:0] sent [BANKS][$];
      bit [LINE_W-1:0] line;
      int bank;
      int first;
      int span;
      int late;

      // every bucket owned, cores 0 to 7 live
      part_slice = SLICE_W'(1 + random.below(27));
      foreach (part_bucket[b])
        part_bucket[b] = {1'b1, part_slice, 3'(random.below(8))};
      live_cores.delete();
      dead_cores.delete();
      foreach (part_core[c]) begin
        part_core[c] = c < 8 ? {1'b1, 6'(c)} : 7'd0;
        if (c < 8)
          live_cores.push_back(c);
        else
          dead_cores.push_back(c);
      end
      boot();

      snoop_credit_percent = 100;
      response_credit_percent = 100;
      request_delay = CREDIT_DELAY;
      accept_cycles.delete();
      credit_ages.delete();

      // Lines rotate over the banks, so that only the request link can hold the rate back.
      // A quarter of them repeat an earlier line of their bank, for hits and snoops.
      for (int i = 0; i < 1200; i++) begin
        bank = i % BANKS;
        if (sent[bank].size() > 0 && random.chance(25))
          line = sent[bank][random.below(sent[bank].size())];
        else begin
          line = fresh_line(bank, random.below(SETS));
          sent[bank].push_back(line);
        end
        push(flit_of(line, live_core(), OP_W'(1 + random.below(5))));
      end
      wait_sent();
      request_delay = 1;

      // 500 flits in steady state, past the eight sent on the credits of the boot
      first = 200;
      if (accept_cycles.size() < first + 500) begin
        board.fail($sformatf("credit loop: %0d requests accepted, expected 1200", accept_cycles.size()));
        return;
      end
      span = int'(accept_cycles[first + 499] - accept_cycles[first]) + 1;
      late = 0;
      for (int i = first; i < first + 500; i++)
        if (credit_ages[i] != CREDIT_DELAY)
          late++;
      $display("credit loop: 500 flits in %0d cycles, %0d of them %0d cycles after their credit", span, 500 - late, CREDIT_DELAY);
      if (late > 0)
        board.fail($sformatf("credit loop: %0d of 500 flits not sent %0d cycles after their credit", late, CREDIT_DELAY));
      if (span != 500)
        board.fail($sformatf("request link took %0d cycles for 500 flits sent %0d cycles after their credits, expected 500",
                             span, CREDIT_DELAY));
    endtask

    // ERRORS
    task test_errors();
      bit [LINE_W-1:0] x;
      bit [LINE_W-1:0] lines[8];
      int holders[8];
      int a;
      int b;
      int c;
      int only;
      make_part(LIVE, 85, 10);
      boot();
      a = live_cores[0];
      b = live_cores[1];
      c = live_cores[2];

      // single-bit presence error
      ring_write(REG_ERR_INJECT, 1);
      ring_expect(REG_ERR_INJECT, 1);
      x = fresh_line(2, 17);
      send_case(x, a, OP_READ_UNIQUE, ST_MISS);
      drain();
      ring_expect(REG_ERR_INJECT, 0);
      ring_expect(REG_ERR_STATUS, 0);
      send_case(x, b, OP_READ_SHARED, ST_HIT_SNOOPED, SNP_SHARED, core_bit(a));
      drain();
      ring_expect(REG_ERR_STATUS, 1);
      ring_expect(REG_ERR_CAPTURE, 0);
      ring_write(REG_ERR_STATUS, 1);
      ring_expect(REG_ERR_STATUS, 0);
      send_case(x, c, OP_READ_UNIQUE, ST_HIT_SNOOPED, SNP_INVALIDATE, core_bit(a) | core_bit(b));
      drain();
      ring_expect(REG_ERR_STATUS, 0);

      // double-bit presence error
      ring_write(REG_ERR_INJECT, 2);
      x = fresh_line(3, 40);
      send_case(x, a, OP_READ_UNIQUE, ST_MISS);
      drain();
      ring_expect(REG_ERR_STATUS, 0);
      send_case(x, b, OP_READ_UNIQUE, ST_HIT_SNOOPED, SNP_INVALIDATE, live_vector() & ~core_bit(b));
      drain();
      ring_expect(REG_ERR_STATUS, 2);
      ring_expect(REG_ERR_CAPTURE, {1'b1, 21'b0, 2'd3, 8'd40});
      send_case(x, c, OP_READ_SHARED, ST_HIT_SNOOPED, SNP_SHARED, core_bit(b));
      drain();

      // tag parity error
      foreach (lines[i]) begin
        lines[i] = fresh_line(1, 99);
        holders[i] = live_cores[10 + i];
        send_case(lines[i], holders[i], OP_READ_SHARED, ST_MISS);
      end
      drain();
      ring_write(REG_ERR_INJECT, 3);
      send_case(lines[3], holders[3], OP_READ_SHARED, ST_HIT);
      drain();
      ring_expect(REG_ERR_STATUS, 2);
      send_case(lines[3], c, OP_READ_SHARED, ST_MISS);
      drain();
      ring_expect(REG_ERR_STATUS, 6);
      ring_expect(REG_ERR_CAPTURE, {1'b1, 21'b0, 2'd3, 8'd40});
      send_case(lines[3], holders[3], OP_READ_SHARED, ST_HIT_SNOOPED, SNP_SHARED, core_bit(c));
      foreach (lines[i])
        if (i != 3)
          send_case(lines[i], live_cores[20 + i], OP_READ_SHARED, ST_HIT_SNOOPED, SNP_SHARED, core_bit(holders[i]));
      drain();

      // clearing
      ring_write(REG_ERR_CAPTURE, 32'h1234_5678);
      ring_expect(REG_ERR_CAPTURE, 0);
      ring_expect(REG_ERR_STATUS, 6);
      ring_write(REG_ERR_STATUS, 4);
      ring_expect(REG_ERR_STATUS, 2);
      ring_write(REG_ERR_STATUS, 32'hFFFF_FFFF);
      ring_expect(REG_ERR_STATUS, 0);

      // capture after a clear
      ring_write(REG_ERR_INJECT, 3);
      x = fresh_line(0, 5);
      send_case(x, a, OP_READ_UNIQUE, ST_MISS);
      drain();
      send_case(x, b, OP_READ_UNIQUE, ST_MISS);
      drain();
      ring_expect(REG_ERR_STATUS, 4);
      ring_expect(REG_ERR_CAPTURE, {1'b1, 21'b0, 2'd0, 8'd5});
      ring_write(REG_ERR_STATUS, 4);
      ring_write(REG_ERR_CAPTURE, 0);

      // A bad way is taken before the way the tree points to (way 0 here).
      foreach (lines[i]) begin
        lines[i] = fresh_line(2, 123);
        holders[i] = live_cores[30 + i];
        send_case(lines[i], holders[i], OP_READ_SHARED, ST_MISS);
      end
      drain();
      ring_write(REG_ERR_INJECT, 3);
      send_case(lines[5], holders[5], OP_READ_SHARED, ST_HIT);
      drain();
      send_case(fresh_line(2, 123), c, OP_READ_UNIQUE, ST_MISS);
      drain();
      ring_expect(REG_ERR_STATUS, 4);
      ring_expect(REG_ERR_CAPTURE, {1'b1, 21'b0, 2'd2, 8'd123});
      send_victim(lines[5], holders[5], OP_READ_SHARED, lines[0], core_bit(holders[0]));
      drain();
      ring_write(REG_ERR_STATUS, 4);
      ring_write(REG_ERR_CAPTURE, 0);

      // An invalid victim is checked too, but gets no back-invalidation.
      x = fresh_line(3, 222);
      send_case(x, a, OP_READ_UNIQUE, ST_MISS);
      drain();
      ring_write(REG_ERR_INJECT, 2);
      send_case(x, a, OP_EVICT_CLEAN, ST_EVICTED);
      drain();
      ring_expect(REG_ERR_STATUS, 0);
      send_case(fresh_line(3, 222), b, OP_READ_SHARED, ST_MISS);
      drain();
      ring_expect(REG_ERR_STATUS, 2);
      ring_expect(REG_ERR_CAPTURE, {1'b1, 21'b0, 2'd3, 8'd222});
      ring_write(REG_ERR_STATUS, 2);
      ring_write(REG_ERR_CAPTURE, 0);

      // injection register
      ring_write(REG_ERR_INJECT, 32'hFFFF_FFFC);
      ring_expect(REG_ERR_INJECT, 0);
      ring_write(REG_ERR_INJECT, 2);
      ring_write(REG_ERR_INJECT, 0);
      x = fresh_line(2, 230);
      send_case(x, a, OP_READ_UNIQUE, ST_MISS);
      send_case(x, b, OP_READ_UNIQUE, ST_HIT_SNOOPED, SNP_INVALIDATE, core_bit(a), 3);
      drain();
      ring_expect(REG_ERR_STATUS, 0);

      stored_errors();

      // With a single live core a double-bit error leaves a snoop with no target.
      set_enable(0);
      only = live_cores[5];
      foreach (live_cores[i])
        if (live_cores[i] != only) begin
          ring_write(REG_CORE_MAP_BASE + 12'(live_cores[i]), 0);
          dead_cores.push_back(live_cores[i]);
        end
      live_cores = {only};
      set_enable(1);
      ring_write(REG_ERR_INJECT, 2);
      x = fresh_line(1, 200);
      send_case(x, only, OP_READ_UNIQUE, ST_MISS);
      drain();
      send_case(x, only, OP_READ_UNIQUE, ST_HIT_SNOOPED, SNP_INVALIDATE, 0);
      send_case(x, dead_cores[0], OP_READ_SHARED, ST_NOT_LIVE);
      drain();
      ring_expect(REG_ERR_STATUS, 2);
      ring_expect(REG_ERR_CAPTURE, {1'b1, 21'b0, 2'd1, 8'd200});
    endtask

    // Upsets planted in the SRAMs reach every bit of a presence codeword and every way.
    task stored_errors();
      bit [LINE_W-1:0] lines[BANKS][8][WAYS];
      int holders[BANKS][8][WAYS];
      bit [LINE_W-1:0] set_lines[WAYS];
      int set_holders[WAYS];
      bit [LINE_W-1:0] x;
      int pairs[8][2];
      int group;
      int way;
      int victim;
      int requester;

      // one flip at each of the 63 bits of the codeword, in every bank and every way
      for (int bank = 0; bank < BANKS; bank++)
        for (int g = 0; g < 8; g++) begin
          fill_set(bank, 140 + g, set_lines, set_holders);
          lines[bank][g] = set_lines;
          holders[bank][g] = set_holders;
        end
      for (int position = 0; position < 63; position++)
        for (int bank = 0; bank < BANKS; bank++)
          plant_presence(bank, 140 + position / 8, (position + bank) % WAYS, position);
      for (int position = 0; position < 63; position++)
        for (int bank = 0; bank < BANKS; bank++) begin
          group = position / 8;
          way = (position + bank) % WAYS;
          requester = other_core(holders[bank][group][way], position);
          send_case(lines[bank][group][way], requester, OP_READ_UNIQUE, ST_HIT_SNOOPED, SNP_INVALIDATE,
                    core_bit(holders[bank][group][way]));
          holders[bank][group][way] = requester;
        end
      drain();
      ring_expect(REG_ERR_STATUS, 1);
      ring_expect(REG_ERR_CAPTURE, 0);
      ring_write(REG_ERR_STATUS, 1);

      // Two flips in the even ways only, so the odd way sharing each word stays clean.
      pairs = '{'{0, 1}, '{17, 44}, '{55, 56}, '{57, 61}, '{61, 62}, '{6, 62}, '{30, 59}, '{48, 49}};
      for (int bank = 0; bank < BANKS; bank++) begin
        fill_set(bank, 150, set_lines, set_holders);
        for (way = 0; way < WAYS; way += 2)
          plant_presence(bank, 150, way, pairs[way + bank % 2][0], pairs[way + bank % 2][1]);
        for (way = 0; way < WAYS; way += 2) begin
          send_case(set_lines[way + 1], set_holders[way + 1], OP_READ_SHARED, ST_HIT);
          requester = other_core(set_holders[way]);
          case (way)
            0: send_case(set_lines[way], requester, OP_READ_UNIQUE, ST_HIT_SNOOPED, SNP_INVALIDATE,
                         live_vector() & ~core_bit(requester));
            2: send_case(set_lines[way], requester, OP_READ_SHARED, ST_HIT_SNOOPED, SNP_SHARED,
                         live_vector() & ~core_bit(requester));
            4: send_case(set_lines[way], set_holders[way], OP_EVICT_CLEAN, ST_EVICTED);
            default: send_case(set_lines[way], requester, OP_UPGRADE, ST_HIT_SNOOPED, SNP_INVALIDATE,
                               live_vector() & ~core_bit(requester));
          endcase
        end
        drain();

        // a victim with two flips is back-invalidated at every live core
        victim = board.model.victim_of(2'(bank), 8'd150);
        plant_presence(bank, 150, victim, victim, victim + 40);
        send_victim(fresh_line(bank, 150), live_core(), OP_READ_SHARED, set_lines[victim], live_vector());
        drain();
        ring_expect(REG_ERR_STATUS, 2);
        ring_expect(REG_ERR_CAPTURE, {1'b1, 21'b0, 2'(bank), 8'd150});
        ring_write(REG_ERR_STATUS, 2);
        ring_write(REG_ERR_CAPTURE, 0);
      end

      // A valid way with bad tag parity misses, however well its tag matches.
      for (int bank = 0; bank < BANKS; bank++) begin
        fill_set(bank, 160, set_lines, set_holders);
        for (way = 0; way < WAYS; way++) begin
          plant_tag(bank, 160, way, way % 2 == 0 ? 31 : 30);
          send_case(set_lines[(way + 3) % WAYS], set_holders[(way + 3) % WAYS], OP_READ_SHARED, ST_HIT);
          if (way % 2 == 1)
            send_case(set_lines[way], set_holders[way], OP_EVICT_CLEAN, ST_EVICT_MISS);
          requester = other_core(set_holders[way]);
          send_case(set_lines[way], requester, OP_READ_SHARED, ST_MISS);
          set_holders[way] = requester;
          drain();
        end

        // bad ways are taken before an invalid way, lowest first
        send_case(set_lines[0], set_holders[0], OP_EVICT_CLEAN, ST_EVICTED);
        drain();
        plant_tag(bank, 160, 5, 12);
        plant_tag(bank, 160, 3, 29);
        for (int i = 0; i < 3; i++) begin
          way = i == 0 ? 3 : i == 1 ? 5 : 0;
          set_lines[way] = fresh_line(bank, 160);
          set_holders[way] = live_core();
          send_case(set_lines[way], set_holders[way], OP_READ_SHARED, ST_MISS);
          drain();
        end
        victim = board.model.victim_of(2'(bank), 8'd160);
        x = fresh_line(bank, 160);
        send_victim(x, live_core(), OP_READ_SHARED, set_lines[victim], core_bit(set_holders[victim]));
        drain();
        ring_expect(REG_ERR_STATUS, 4);
        ring_expect(REG_ERR_CAPTURE, {1'b1, 21'b0, 2'(bank), 8'd160});
        ring_write(REG_ERR_STATUS, 4);
        ring_write(REG_ERR_CAPTURE, 0);
      end
    endtask

    // MISROUTE
    function bit [LINE_W-1:0] line_with_entry(bit [8:0] entry);
      bit [LINE_W-1:0] line;
      repeat (100000) begin
        line = random.next();
        if (board.model.bucket_entry[sf_model::bucket_of(line)] == entry)
          return line;
      end
      board.fail($sformatf("no line with bucket entry %h", entry));
      return 0;
    endfunction

    task test_misroute();
      bit [LINE_W-1:0] own;
      bit [LINE_W-1:0] foreign;
      bit [LINE_W-1:0] unmapped;
      bit [LINE_W-1:0] invalid;
      bit [8:0] entry;
      int dead;
      int other_slice;
      make_part(LIVE, 50, 30);
      part_bucket[9] = {1'b0, part_slice, 3'd4};
      boot();
      build_pools(8, 6);
      dead = dead_cores[0];

      // the first failing check gives the response
      own = fresh_line(0, 3);
      foreign = fresh_line(1, 3, FOREIGN);
      unmapped = fresh_line(2, 3, UNMAPPED);
      invalid = line_with_entry(part_bucket[9]);
      entry = board.model.bucket_entry[sf_model::bucket_of(foreign)];
      for (int opcode = 0; opcode < 16; opcode++)
        if (opcode < 1 || opcode > 5)
          send_case(own, live_core(), OP_W'(opcode), ST_BAD_OPCODE);
      send_case(unmapped, dead, 4'hF, ST_BAD_OPCODE);
      send_case(foreign, dead, 4'h0, ST_BAD_OPCODE);
      send_case(unmapped, dead, OP_READ_SHARED, ST_UNMAPPED);
      send_case(invalid, live_core(), OP_READ_UNIQUE, ST_UNMAPPED);
      send_case(foreign, dead, OP_EVICT_CLEAN, ST_MISROUTE);
      send_case(foreign, live_core(), OP_UPGRADE, ST_MISROUTE);
      send_case(own, dead, OP_READ_SHARED, ST_NOT_LIVE);
      send_case(own, live_core(), OP_EVICT_DIRTY, ST_EVICT_MISS);
      send_case(own, dead, OP_READ_UNIQUE, ST_NOT_LIVE);
      drain();

      // remap answers interleaved with lookups at full rate
      for (int i = 0; i < 900; i++)
        push(random_flit(i % BANKS, 40));
      drain();
      $display("remap answers that overtook a lookup: %0d", board.overtakes);

      // a new slice number moves ownership
      other_slice = entry[7:3];
      ring_write(REG_SLICE, other_slice);
      send_case(foreign, live_core(), OP_READ_SHARED, ST_MISS);
      send_case(own, live_core(), OP_READ_SHARED, ST_MISROUTE);
      for (int i = 0; i < 300; i++)
        push(random_flit(i % BANKS, 30));
      drain();
      ring_write(REG_SLICE, part_slice);
      for (int i = 0; i < 300; i++)
        push(random_flit(i % BANKS, 30));
      drain();

      rotate_core_map(0);
    endtask

    // CORE MAP ROTATION
    // Core 8a+b takes live index 8(a+block)+(b+step), both modulo 8, and is dead while its
    // group would be 7. Over the 64 steps every core holds every live index, and at each step
    // every live index is the requester of one all-ones snoop (a double-bit error, the requester
    // removed) and the holder of one single-holder snoop. So each core's select sees its bit
    // set while others are clear, and clear while all others are set. The misroute run takes
    // blocks 0 to 3 and the random run with a full part blocks 4 to 7, about 1,800 ring writes each.
    task write_core_map();
      live_cores.delete();
      dead_cores.delete();
      foreach (part_core[c]) begin
        if (part_core[c] != board.model.core_entry[c])
          ring_write(REG_CORE_MAP_BASE + 12'(c), 32'(part_core[c]));
        if (part_core[c][6])
          live_cores.push_back(c);
        else
          dead_cores.push_back(c);
      end
    endtask

    task rotate_core_map(int first_block);
      bit [LINE_W-1:0] lines[LIVE];
      int holder_of[LIVE];
      int group;
      int member;
      int way;

      foreach (lines[n]) begin
        lines[n] = fresh_line(n % BANKS, 232 + n / BANKS);
        push(flit_of(lines[n], live_core(), OP_READ_UNIQUE));
      end
      drain();

      for (int block = first_block; block < first_block + 4; block++)
        for (int step = 0; step < 8; step++) begin
          for (int core = 0; core < CORES; core++) begin
            group = (core / 8 + block) % 8;
            member = (core % 8 + step) % 8;
            if (group < 7) begin
              part_core[core] = {1'b1, 3'(group), 3'(member)};
              holder_of[8 * group + member] = core;
            end
            else
              part_core[core] = {1'b0, 3'(block % 7), 3'(core % 8)};  // a live index, masked
          end
          write_core_map();

          foreach (lines[n]) begin
            way = board.model.way_of(lines[n]);
            if (way < 0) begin
              board.fail($sformatf("rotation line %h left the filter", lines[n]));
              continue;
            end
            plant_presence(n % BANKS, 232 + n / BANKS, way, (n + step) % 63, (n + step + block + 1) % 63);
            send_case(lines[n], holder_of[n], OP_READ_UNIQUE, ST_HIT_SNOOPED, SNP_INVALIDATE,
                      live_vector() & ~core_bit(holder_of[n]));
          end
          foreach (lines[n])
            send_case(lines[n], holder_of[(n + 1) % LIVE], OP_READ_UNIQUE, ST_HIT_SNOOPED, SNP_INVALIDATE,
                      core_bit(holder_of[n]));
          drain();
        end
    endtask

    // BOOT
    task test_boot();
      bit [1:0] status;
      bit [31:0] value;
      bit [RING_W-1:0] packet;
      bit [RING_W-1:0] answer;
      bit answered;
      int latency;
      bit [LINE_W-1:0] lines[64];
      longint unsigned snoops;
      longint unsigned responses;
      sf_request_t request;
      bit [11:0] unmapped_addresses[8];
      longint unsigned base;
      int a;
      int b;
      make_part(LIVE, 80, 12);
      unmapped_addresses = '{12'h007, 12'h0FF, 12'h180, 12'h1FF, 12'h240, 12'h2FF, 12'h300, 12'hFFF};

      // registers only after the walk
      ring_check(0, REG_CTRL, 0, status, value);
      if (status != RING_ST_ERROR)
        board.fail($sformatf("access at the start of the walk answered with status %0d", status));
      wait_walk();

      // reset values
      ring_expect(REG_ID, ID_VALUE);
      ring_expect(REG_CTRL, 2);
      for (int address = REG_SLICE; address <= REG_ERR_INJECT; address++)
        ring_expect(12'(address), 0);
      for (int bucket = 0; bucket < BUCKETS; bucket++)
        ring_expect(REG_BUCKET_BASE + 12'(bucket), 0);
      for (int core = 0; core < CORES; core++)
        ring_expect(REG_CORE_MAP_BASE + 12'(core), 0);

      // unmapped addresses
      foreach (unmapped_addresses[i]) begin
        ring_check(i % 2, unmapped_addresses[i], 32'hFFFF_FFFF, status, value);
        if (status != RING_ST_ERROR)
          board.fail($sformatf("unmapped address %h answered with status %0d", unmapped_addresses[i], status));
      end

      // reserved bits read as zero
      ring_write(REG_CTRL, 32'hFFFF_FFFE);
      ring_expect(REG_CTRL, 2);
      ring_write(REG_SLICE, 32'hFFFF_FFFF);
      ring_expect(REG_SLICE, 32'h1F);
      ring_write(REG_SCRATCH, 32'hFFFF_FFFF);
      ring_expect(REG_SCRATCH, 32'hFF);
      ring_write(REG_SCRATCH, 32'hA5);
      ring_expect(REG_SCRATCH, 32'hA5);
      ring_write(REG_BUCKET_BASE + 12'd77, 32'hFFFF_FFFF);
      ring_expect(REG_BUCKET_BASE + 12'd77, 32'h1FF);
      ring_write(REG_CORE_MAP_BASE + 12'd63, 32'hFFFF_FFFF);
      ring_expect(REG_CORE_MAP_BASE + 12'd63, 32'h7F);
      ring_write(REG_ERR_STATUS, 32'hFFFF_FFFF);
      ring_expect(REG_ERR_STATUS, 0);
      ring_write(REG_SLICE, 0);
      ring_write(REG_BUCKET_BASE + 12'd77, 0);
      ring_write(REG_CORE_MAP_BASE + 12'd63, 0);

      // commands other than read and write
      for (int command = 0; command < 4; command += 3) begin
        packet = ring_packet(2'(command), RING_ST_REQUEST, 1, REG_SCRATCH, random.next());
        ring_transfer(packet, answer, answered, latency);
        if (!answered || answer[RING_STATUS_LSB +: 2] != RING_ST_ERROR || answer[RING_HOP_LSB +: 6] != 0
            || answer[RING_ADDR_LSB +: 12] != REG_SCRATCH || answer[RING_CMD_LSB +: 2] != 2'(command)
            || answer[55:54] != 0 || latency > RING_ACCESS_CYCLES)
          board.fail($sformatf("command %0d came back as %h after %0d cycles, expected status 2", command, answer, latency));
      end

      // packets for other nodes pass through
      packet = ring_packet(RING_CMD_WRITE, RING_ST_REQUEST, 2, 12'h123, 32'hCAFE_F00D);
      ring_transfer(packet, answer, answered, latency);
      packet[RING_HOP_LSB +: 6] = 1;
      if (!answered || answer != packet || latency != RING_FORWARD_CYCLES)
        board.fail($sformatf("request for the next node came back as %h after %0d cycles, expected %h after %0d", answer, latency, packet, RING_FORWARD_CYCLES));
      for (int status_code = 1; status_code <= 2; status_code++) begin
        packet = ring_packet(RING_CMD_READ, 2'(status_code), 6'h2A, 12'h5A5, random.next());
        ring_transfer(packet, answer, answered, latency);
        if (!answered || answer != packet || latency != RING_FORWARD_CYCLES)
          board.fail($sformatf("response packet came back as %h after %0d cycles, expected %h after %0d", answer, latency, packet, RING_FORWARD_CYCLES));
      end
      ring_expect(REG_SCRATCH, 32'hA5);

      // a flit without a credit is dropped
      request.flit = flit_of(LINE_W'(random.next()), 0, OP_READ_SHARED);
      request.flit[REQ_TXN_LSB +: TXN_W] = DROPPED_TXN;
      request.gap = 1;
      request.without_credit = 1;
      send_queue.push_back(request);
      cycles(300);

      // eight credits after enable
      configure();
      set_enable(1);
      cycles(300);
      if (request_credit_count != REQ_QUEUE || held_request_credits != REQ_QUEUE)
        board.fail($sformatf("%0d request credits granted after enable, expected 8", request_credit_count));
      build_pools(8, 8);
      a = live_cores[0];
      b = live_cores[1];

      // credits withheld by the mesh stop
      foreach (lines[i]) begin
        lines[i] = fresh_line(i % BANKS, 100 + i / BANKS);
        send_case(lines[i], a, OP_READ_UNIQUE, ST_MISS);
      end
      drain();
      hold_snoop_credits = 1;
      hold_response_credits = 1;
      snoops = snoop_flit_count;
      responses = response_flit_count;
      foreach (lines[i])
        send_case(lines[i], b, OP_READ_UNIQUE, ST_HIT_SNOOPED, SNP_INVALIDATE, core_bit(a));
      repeat (1000) begin
        if (held_request_credits == 0 && send_queue.size() > 0)
          break;
        @(posedge vif.clk);
      end
      cycles(200);
      if (held_request_credits != 0)
        board.fail($sformatf("slice kept granting request credits with its snoop and response links blocked (%0d held)", held_request_credits));
      if (snoop_flit_count - snoops != LINK_CREDITS || response_flit_count - responses != LINK_CREDITS)
        board.fail($sformatf("with credits withheld the slice sent %0d snoops and %0d responses, expected %0d of each",
                             snoop_flit_count - snoops, response_flit_count - responses, LINK_CREDITS));

      // The queue is full, so a flit sent without a credit must be dropped.
      request.flit = flit_of(lines[0], b, OP_READ_SHARED);
      request.flit[REQ_TXN_LSB +: TXN_W] = DROPPED_TXN;
      request.gap = 1;
      request.without_credit = 1;
      send_queue.push_front(request);
      cycles(100);
      release_credits();
      drain();

      // disable and enable with traffic
      for (int i = 0; i < 800; i++)
        push(random_flit(i % BANKS, 8));
      base = board.accepted_count;
      while (board.accepted_count < base + 300)
        @(posedge vif.clk);
      set_enable(0);
      cycles(400);
      if (!board.idle())
        board.fail("lookups accepted before disable did not complete");
      if (send_queue.size() == 0)
        board.fail("disable did not hold back the request credits");
      set_enable(1);
      drain();
    endtask

    // ORDERING
    task test_ordering();
      bit [LINE_W-1:0] x;
      bit [LINE_W-1:0] y;
      bit [LINE_W-1:0] w;
      bit [LINE_W-1:0] n;
      bit [LINE_W-1:0] m;
      bit [LINE_W-1:0] z;
      bit [TXN_W-1:0] victim_txn;
      bit [TXN_W-1:0] evict_txn;
      longint unsigned responses;
      longint unsigned snoops;
      int a;
      int b;
      int c;
      int d;
      int set;
      int gaps[5][2];
      int spacing[5];
      make_part(LIVE, 85, 10);
      boot();
      build_pools(8, 6);
      a = live_cores[3];
      b = live_cores[4];
      c = live_cores[5];
      d = live_cores[6];

      // A snoop waits for the response to an earlier request for its line.
      hold_response_credits = 1;
      responses = response_flit_count;
      for (int i = 0; i < LINK_CREDITS; i++)
        send_case(fresh_line(i % BANKS, 200 + i), d, OP_READ_SHARED, ST_MISS);
      repeat (2000) begin
        if (response_flit_count - responses == LINK_CREDITS)
          break;
        @(posedge vif.clk);
      end
      x = fresh_line(1, 60);
      y = fresh_line(2, 61);
      send_case(x, a, OP_READ_UNIQUE, ST_MISS);
      send_case(x, b, OP_READ_UNIQUE, ST_HIT_SNOOPED, SNP_INVALIDATE, core_bit(a));
      send_case(y, a, OP_READ_UNIQUE, ST_MISS);
      send_case(y, c, 4'h9, ST_BAD_OPCODE);
      send_case(y, b, OP_READ_SHARED, ST_HIT_SNOOPED, SNP_SHARED, core_bit(a));
      cycles(300);
      if (response_flit_count - responses != LINK_CREDITS)
        board.fail("responses sent beyond the granted credits");
      release_credits();
      drain();

      // A response waits for an older back-invalidation of its line.
      set = 100;
      x = fresh_line(1, set);
      send_case(x, a, OP_READ_SHARED, ST_MISS);
      for (int way = 1; way < WAYS; way++)
        send_case(fresh_line(1, set), b, OP_READ_SHARED, ST_MISS);
      drain();
      if (board.model.way_of(x) != 0)
        board.fail($sformatf("line %h is not in way 0", x));

      hold_snoop_credits = 1;
      snoops = snoop_flit_count;
      for (int i = 0; i < LINK_CREDITS; i++) begin
        n = fresh_line(i % BANKS, 220 + i);
        send_case(n, d, OP_READ_SHARED, ST_MISS);
        send_case(n, c, OP_READ_SHARED, ST_HIT_SNOOPED, SNP_SHARED, core_bit(d));
      end
      drain();
      if (snoop_flit_count - snoops != LINK_CREDITS)
        board.fail($sformatf("%0d snoops sent on %0d credits", snoop_flit_count - snoops, LINK_CREDITS));

      y = fresh_line(1, set);
      responses = response_flit_count;
      send_victim(y, b, OP_READ_SHARED, x, core_bit(a));
      victim_txn = last_txn;
      repeat (300) begin
        if (response_flit_count != responses)
          break;
        @(posedge vif.clk);
      end
      if (response_flit_count - responses != 1)
        board.fail("miss response held behind its own back-invalidation");
      send_case(x, a, OP_EVICT_CLEAN, ST_EVICT_MISS);
      evict_txn = last_txn;
      send_case(y, c, OP_READ_SHARED, ST_HIT_SNOOPED, SNP_SHARED, core_bit(b));
      send_case(y, d, OP_READ_SHARED, ST_HIT);
      cycles(300);
      if (response_flit_count - responses != 1)
        board.fail("responses left while older snoops of their lines were held");
      release_credits();
      drain();
      if (!board.snoop_left.exists(victim_txn) || !board.response_left.exists(evict_txn))
        board.fail("back-invalidation or eviction response not seen");
      else if (board.snoop_left[victim_txn] >= board.response_left[evict_txn])
        board.fail($sformatf("eviction response in cycle %0d, back-invalidation of its line in cycle %0d",
                             board.response_left[evict_txn], board.snoop_left[victim_txn]));

      // Three lookups two cycles apart, the last one taking its words from two older ones
      set = 101;
      x = fresh_line(2, set);
      z = fresh_line(2, set);
      y = fresh_line(2, set);
      send_case(x, a, OP_READ_SHARED, ST_MISS);
      send_case(z, a, OP_READ_SHARED, ST_MISS);
      send_case(y, a, OP_READ_SHARED, ST_MISS);
      drain();
      if (board.model.way_of(x) != 0 || board.model.way_of(z) != 1 || board.model.way_of(y) != 2)
        board.fail($sformatf("lines %h, %h and %h are not in ways 0, 1 and 2", x, z, y));
      send_case(x, b, OP_READ_SHARED, ST_HIT_SNOOPED, SNP_SHARED, core_bit(a));
      send_case(y, b, OP_READ_SHARED, ST_HIT_SNOOPED, SNP_SHARED, core_bit(a));
      send_case(x, c, OP_READ_UNIQUE, ST_HIT_SNOOPED, SNP_INVALIDATE, core_bit(a) | core_bit(b));
      drain();

      // a lookup five cycles after a miss of its line, and its neighbours
      for (int gap = 3; gap <= 8; gap++) begin
        x = fresh_line(3, 100 + gap);
        send_case(x, a, OP_READ_SHARED, ST_MISS);
        send_case(x, b, OP_READ_SHARED, ST_HIT_SNOOPED, SNP_SHARED, core_bit(a), gap);
        drain();
      end

      // same-set forwarding between lines in different presence words
      gaps = '{'{2, 2}, '{1, 1}, '{3, 3}, '{2, 4}, '{4, 2}};
      foreach (gaps[g]) begin
        set = 10 + g;
        x = fresh_line(2, set);
        w = fresh_line(2, set);
        y = fresh_line(2, set);
        send_case(x, d, OP_READ_SHARED, ST_MISS);
        send_case(w, d, OP_READ_SHARED, ST_MISS);
        send_case(y, d, OP_READ_SHARED, ST_MISS);
        drain();
        send_case(x, a, OP_READ_SHARED, ST_HIT_SNOOPED, SNP_SHARED, core_bit(d));
        send_case(y, b, OP_READ_SHARED, ST_HIT_SNOOPED, SNP_SHARED, core_bit(d), gaps[g][0]);
        send_case(x, c, OP_READ_UNIQUE, ST_HIT_SNOOPED, SNP_INVALIDATE, core_bit(a) | core_bit(d), gaps[g][1]);
        drain();
        send_case(w, a, OP_READ_SHARED, ST_HIT_SNOOPED, SNP_SHARED, core_bit(d));
        send_case(w, b, OP_UPGRADE, ST_HIT_SNOOPED, SNP_INVALIDATE, core_bit(a) | core_bit(d), gaps[g][0]);
        send_case(x, a, OP_READ_SHARED, ST_HIT_SNOOPED, SNP_SHARED, core_bit(c), gaps[g][1]);
        drain();
      end

      // an allocation in the second tag word is seen by a lookup a few cycles later
      spacing = '{1, 2, 3, 4, 6};
      foreach (spacing[g]) begin
        set = 20 + g;
        for (int way = 0; way < 4; way++)
          send_case(fresh_line(3, set), d, OP_READ_SHARED, ST_MISS);
        drain();
        n = fresh_line(3, set);
        send_case(n, a, OP_READ_SHARED, ST_MISS);
        send_case(n, b, OP_READ_SHARED, ST_HIT_SNOOPED, SNP_SHARED, core_bit(a), spacing[g]);
        drain();
      end

      // allocations on both sides of the tag words, interleaved
      for (int g = 0; g < 2; g++) begin
        set = 30 + g;
        for (int way = 0; way < 3; way++)
          send_case(fresh_line(0, set), d, OP_READ_SHARED, ST_MISS);
        drain();
        n = fresh_line(0, set);
        m = fresh_line(0, set);
        send_case(n, a, OP_READ_SHARED, ST_MISS);
        send_case(m, b, OP_READ_SHARED, ST_MISS, 0, 0, 2 * g + 2);
        send_case(n, c, OP_READ_SHARED, ST_HIT_SNOOPED, SNP_SHARED, core_bit(a), 2 * g + 2);
        send_case(m, d, OP_READ_SHARED, ST_HIT_SNOOPED, SNP_SHARED, core_bit(b), 2 * g + 2);
        send_case(fresh_line(0, set), d, OP_READ_SHARED, ST_MISS, 0, 0, 2 * g + 2);
        drain();
      end

      // same-set bursts on two banks at full rate
      for (int bank = 0; bank < BANKS; bank += 2) begin
        pool[bank].delete();
        for (int i = 0; i < 11; i++)
          pool[bank].push_back(fresh_line(bank, 150));
      end
      for (int i = 0; i < 600; i++)
        push(random_flit((i % 2) * 2, 5, 15));
    endtask

    // MESH RESET
    // An access raised before a mesh reset is answered with status 2 unless it completed first, and lands nowhere after.
    // Kind 0 is the enabling write of CTRL, 1 a write of SCRATCH and 2 a read of it.
    task reset_during_access(int kind, int delay);
      bit [1:0] status;
      bit [31:0] value;
      bit [1:0] command;
      bit [11:0] address;
      bit [31:0] data;
      wait_walk();
      ring_write(REG_SCRATCH, 32'h5A);
      command = kind == 2 ? RING_CMD_READ : RING_CMD_WRITE;
      address = kind == 0 ? REG_CTRL : REG_SCRATCH;
      data = kind == 0 ? 32'h1 : 32'hC3;
      if (kind == 0)
        credit_allowed = 1;
      fork
        ring_access(command, address, data, status, value);
        begin
          @(posedge vif.ring_in_valid);
          cycles(delay);
          mesh_reset(4);
        end
      join
      if (status == 3)
        board.fail($sformatf("no answer to an access cut by a mesh reset after %0d cycles", delay));
      if (kind == 2 && status == RING_ST_OK && value != 32'h5A)
        board.fail($sformatf("read cut by a mesh reset after %0d cycles returned %h with status 1; the register held 5a", delay, value));
      wait_walk();
      if (kind == 0)
        ring_expect(REG_CTRL, 2);
      else
        ring_expect(REG_SCRATCH, 0);
    endtask

    task test_mesh_reset();
      bit [1:0] status;
      bit [31:0] value;
      realtime start;
      int access_cycles;
      make_part(LIVE, 80, 12);
      boot();
      build_pools(16, 10);
      ring_write(REG_SCRATCH, 32'h66);

      // alone in mid-traffic, with a ring access running across it
      for (int i = 0; i < 1500; i++)
        push(random_flit(i % BANKS, 8));
      while (board.accepted_count < 800)
        @(posedge vif.clk);
      fork
        ring_check(0, REG_SCRATCH, 0, status, value);
        begin
          @(posedge vif.ring_in_valid);
          cycles(3);
          mesh_reset(150);
        end
      join
      if (status == RING_ST_OK && value != 32'h66)
        board.fail($sformatf("read across a mesh reset returned %h with status 1", value));

      // first ring cycle after release
      ring_check(0, REG_CTRL, 0, status, value);
      if (status != RING_ST_ERROR)
        board.fail($sformatf("access in the first cycle after mesh reset answered with status %0d", status));
      wait_walk();
      ring_expect(REG_ID, ID_VALUE);
      ring_expect(REG_CTRL, 2);
      ring_expect(REG_SLICE, 0);
      ring_expect(REG_SCRATCH, 0);
      ring_expect(REG_BUCKET_BASE + 12'd3, 0);
      ring_expect(REG_CORE_MAP_BASE + 12'(live_cores[0]), 0);
      cycles(100);
      configure();
      set_enable(1);
      wait_credits();
      for (int i = 0; i < 400; i++)
        push(random_flit(i % BANKS, 8));
      drain();

      // resets across ring accesses, swept over the length of an access
      start = $realtime;
      ring_read(REG_SCRATCH, value);
      access_cycles = int'(($realtime - start) / period_ns) + 4;
      for (int delay = 0; delay < access_cycles; delay++)
        reset_during_access(delay % 3, delay);

      // mesh stop a cycle ahead of the slice
      stop_early = 1;
      mesh_reset(8);
      boot();
      build_pools(8, 8);
      link_credits();
      for (int i = 0; i < 400; i++)
        push(random_flit(i % BANKS, 8));
    endtask

    // Exactly the fifteen credits granted since reset are used on each link.
    task link_credits();
      bit [LINE_W-1:0] lines[24];
      longint unsigned snoops;
      longint unsigned responses;
      int a;
      int b;
      a = live_cores[7];
      b = live_cores[8];
      foreach (lines[i]) begin
        lines[i] = fresh_line(i % BANKS, 180 + i / BANKS);
        send_case(lines[i], a, OP_READ_UNIQUE, ST_MISS);
      end
      drain();
      hold_snoop_credits = 1;
      hold_response_credits = 1;
      snoops = snoop_flit_count;
      responses = response_flit_count;
      foreach (lines[i])
        send_case(lines[i], b, OP_READ_UNIQUE, ST_HIT_SNOOPED, SNP_INVALIDATE, core_bit(a));
      cycles(400);
      if (snoop_flit_count - snoops != LINK_CREDITS || response_flit_count - responses != LINK_CREDITS)
        board.fail($sformatf("after reset the slice sent %0d snoops and %0d responses on %0d credits each",
                             snoop_flit_count - snoops, response_flit_count - responses, LINK_CREDITS));
      release_credits();
      drain();
    endtask

    // RING RESET
    task test_ring_reset();
      bit [1:0] status;
      bit [31:0] value;
      bit [31:0] first;
      bit [7:0] old_value;
      bit [7:0] new_value;
      bit [RING_W-1:0] packet;
      bit answered_before;
      bit write;
      longint unsigned sampled;
      make_part(LIVE, 80, 12);
      boot();
      build_pools(16, 10);

      // alone in mid-traffic
      for (int i = 0; i < 600; i++)
        push(random_flit(i % BANKS, 8));
      while (board.accepted_count < 300)
        @(posedge vif.clk);
      ring_reset();
      ring_expect(REG_SLICE, 32'(part_slice));
      ring_expect(REG_CTRL, 3);

      // resets across accesses, with lookups running
      for (int variant = 0; variant < 48; variant++) begin
        for (int i = 0; i < 250; i++)
          push(random_flit(i % BANKS, 8), random.chance(60) ? 1 : 2);
        write = variant % 2 == 0;
        old_value = random.next();
        new_value = ~old_value;
        ring_write(REG_SCRATCH, 32'(old_value));
        packet = ring_packet(write ? RING_CMD_WRITE : RING_CMD_READ, RING_ST_REQUEST, 1, REG_SCRATCH, 32'(new_value));
        ring_answers.delete();
        ring_answer_cycles.delete();
        ring_waiting = 1;
        ring_drive(packet, sampled);
        #((variant / 2) * 4.3 + 0.37);
        answered_before = ring_answers.size() > 0;
        ring_reset();
        ring_access(RING_CMD_READ, REG_SCRATCH, 0, status, first);
        if (status != RING_ST_OK)
          board.fail($sformatf("first read after a ring reset answered with status %0d", status));
        if (write && answered_before && first != 32'(new_value))
          board.fail($sformatf("write answered before a ring reset did not land (scratch %h)", first));
        if (first != 32'(old_value) && first != 32'(new_value))
          board.fail($sformatf("scratch read %h after a ring reset, neither %h nor %h", first, old_value, new_value));
        board.model.scratch = first[7:0];
        wait_ring(30);
        ring_expect(REG_SCRATCH, first);
      end
      drain();

      // first permitted packet after a ring reset, after the walk
      ring_reset();
      ring_check(0, REG_CTRL, 0, status, value);
      check_first_packet();
      if (status != RING_ST_OK || value != 3)
        board.fail($sformatf("first packet after a ring reset answered with status %0d value %h, expected 1 and 3", status, value));

      // and during a walk
      vif.ring_rst_n = 0;
      ring_resets++;
      mesh_reset(8);
      cycles(20);
      @(posedge vif.ring_clk);
      ring_release();
      ring_check(0, REG_CTRL, 0, status, value);
      check_first_packet();
      if (status != RING_ST_ERROR)
        board.fail($sformatf("first packet after a ring reset during the walk answered with status %0d", status));
      boot();
      for (int i = 0; i < 400; i++)
        push(random_flit(i % BANKS, 8));
    endtask

    // RANDOM
    task test_random();
      bit [31:0] value;
      bit [7:0] scratch;
      if (seed % 2 == 0)
        make_part(12, 60, 25);
      else
        make_part(LIVE, 75, 15);
      boot();
      build_pools(seed % 2 == 0 ? 4 : 8, 12);
      snoop_credit_percent = 60;
      response_credit_percent = 70;
      for (int i = 0; i < 3000; i++)
        push(random_flit(random.below(BANKS), 10, seed % 2 == 0 ? 35 : 20), random.chance(80) ? 1 : 2 + random.below(5));
      fork
        while (send_queue.size() > 0) begin
          scratch = random.next();
          ring_write(REG_SCRATCH, 32'(scratch));
          ring_read(REG_ERR_STATUS, value);
          ring_read(REG_BUCKET_BASE + 12'(random.below(BUCKETS)), value);
          wait_ring(random.below(20));
        end
        begin
          cycles(1500);
          hold_response_credits = 1;
          cycles(300);
          release_credits();
          cycles(700);
          hold_snoop_credits = 1;
          cycles(200);
          release_credits();
        end
      join
      drain();
      snoop_credit_percent = 100;
      response_credit_percent = 100;
      if (live_cores.size() == LIVE)
        rotate_core_map(4);
    endtask


    task finish_run();
      $display("requests %0d, responses %0d, snoops %0d (shared %0d, invalidate %0d, back-invalidate %0d)",
               board.accepted_count, board.response_count, board.snoop_count,
               board.snoop_type_count[SNP_SHARED], board.snoop_type_count[SNP_INVALIDATE],
               board.snoop_type_count[SNP_BACK_INVALIDATE]);
      $display("statuses: miss %0d, hit %0d, hit snooped %0d, evicted %0d, evict miss %0d, misroute %0d, unmapped %0d, not live %0d, bad opcode %0d",
               board.status_count[ST_MISS], board.status_count[ST_HIT], board.status_count[ST_HIT_SNOOPED],
               board.status_count[ST_EVICTED], board.status_count[ST_EVICT_MISS], board.status_count[ST_MISROUTE],
               board.status_count[ST_UNMAPPED], board.status_count[ST_NOT_LIVE], board.status_count[ST_BAD_OPCODE]);
      if (board.errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors in test %s", board.errors, test);
      $finish;
    endtask

    // MAIN
    task run();
      string next;
      fork
        begin
          repeat (24) @(posedge vif.clk);
          #(period_ns / 4);
          vif.rst_n = 1;
          mesh_release = $realtime;
        end
        begin
          repeat (6) @(posedge vif.ring_clk);
          ring_release();
        end
      join
      $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);
      run_test(test);

      // A second test may follow in the same run, from a mesh reset.
      if ($value$plusargs("then=%s", next)) begin
        drain();
        $display("then test %s", next);
        mesh_reset();
        run_test(next);
      end
      drain();
      finish_run();
    endtask

    task run_test(string name);
      case (name)
        "workload": test_workload();
        "one_bank": test_one_bank();
        "eviction": test_eviction();
        "streams": test_streams();
        "errors": test_errors();
        "misroute": test_misroute();
        "boot": test_boot();
        "ordering": test_ordering();
        "mesh_reset": test_mesh_reset();
        "ring_reset": test_ring_reset();
        "random": test_random();
        "credit_loop": test_credit_loop();
        default: board.fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

endpackage
