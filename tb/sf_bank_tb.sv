// Self-checking testbench of one snoop-filter bank at its partition ports.
module sf_bank_tb;

  import sf_interface_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESULT_DELAY = 4;       // cycles from lk_valid to rs_valid
  localparam int WALK_CYCLES = 256;      // one set a cycle
  localparam int MAX_CYCLES = 60000;
  localparam int MAX_ERRORS = 20;
  localparam int RESET_OFFSETS = 6;      // lk_valid to the first reset cycle, 0 to 5
  localparam int SWEEPS = 3;

  // CLOCK
  int seed = 1;
  real period_ns = 1.111;
  logic clk = 0;

  initial begin
    real high_ns;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high_ns) clk = 1;
      #(period_ns - high_ns) clk = 0;
    end
  end

  // DUT
  logic                  rst_n = 0;
  logic                  lk_valid = 0;
  logic [OP_W-1:0]       lk_opcode = 0;
  logic [TAG_W-1:0]      lk_tag = 0;
  logic [SET_W-1:0]      lk_set = 0;
  logic [CORE_W-1:0]     lk_live = 0;
  logic [CORE_W-1:0]     lk_core = 0;
  logic [STOP_W-1:0]     lk_stop = 0;
  logic [TXN_W-1:0]      lk_txn = 0;
  logic [1:0]            lk_inject = 0;
  logic [3:0]            scan_out;
  logic                  init_done;
  logic                  rs_valid;
  logic [STATUS_W-1:0]   rs_status;
  logic                  rs_snoop;
  logic [SNP_TYPE_W-1:0] rs_snoop_type;
  logic [LIVE-1:0]       rs_presence;
  logic [CORE_W-1:0]     rs_live;
  logic [TAG_W-1:0]      rs_tag;
  logic [SET_W-1:0]      rs_set;
  logic [TXN_W-1:0]      rs_txn;
  logic [CORE_W-1:0]     rs_core;
  logic [STOP_W-1:0]     rs_stop;
  logic                  rs_err_corrected;
  logic                  rs_err_uncorrectable;
  logic                  rs_err_parity;

  sf_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out),
    .lk_valid(lk_valid),
    .lk_opcode(lk_opcode),
    .lk_tag(lk_tag),
    .lk_set(lk_set),
    .lk_live(lk_live),
    .lk_core(lk_core),
    .lk_stop(lk_stop),
    .lk_txn(lk_txn),
    .lk_inject(lk_inject),
    .init_done(init_done),
    .rs_valid(rs_valid),
    .rs_status(rs_status),
    .rs_snoop(rs_snoop),
    .rs_snoop_type(rs_snoop_type),
    .rs_presence(rs_presence),
    .rs_live(rs_live),
    .rs_tag(rs_tag),
    .rs_set(rs_set),
    .rs_txn(rs_txn),
    .rs_core(rs_core),
    .rs_stop(rs_stop),
    .rs_err_corrected(rs_err_corrected),
    .rs_err_uncorrectable(rs_err_uncorrectable),
    .rs_err_parity(rs_err_parity)
  );

  // RANDOM NUMBERS
  // The bench keeps its own generator, so that a run repeats whatever the simulator seeds.
  int unsigned random_state = 1;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int count);
    return int'(random_word() % count);
  endfunction

  // Live index of cores 0 to 55
  function automatic logic [CORE_W-1:0] live_of(int core);
    return CORE_W'((core * 37 + 5) % LIVE);
  endfunction

  // REFERENCE MODEL
  typedef struct {
    bit            valid;
    bit [TAG_W-1:0] tag;
    bit            exclusive;
    bit [LIVE-1:0] presence;
    int            presence_flips;   // stored flips of the presence codeword, 0 to 2
    bit            tag_bad;          // stored tag parity flip
  } entry_t;

  typedef struct {
    bit [STATUS_W-1:0]   status;
    bit                  snoop;
    bit [SNP_TYPE_W-1:0] snoop_type;
    bit [LIVE-1:0]       presence;
    bit [CORE_W-1:0]     live;
    bit [TAG_W-1:0]      tag;
    bit [SET_W-1:0]      set;
    bit [TXN_W-1:0]      txn;
    bit [CORE_W-1:0]     core;
    bit [STOP_W-1:0]     stop;
    bit                  corrected;
    bit                  uncorrectable;
    bit                  parity;
    bit                  hit_snoop;
  } result_t;

  entry_t entries [SETS][WAYS];
  bit [PLRU_BITS-1:0] plru [SETS];

  function automatic void clear_model();
    for (int set = 0; set < SETS; set++) begin
      plru[set] = '0;
      for (int way = 0; way < WAYS; way++)
        entries[set][way] = '{default: 0};
    end
  endfunction

  // Replacement tree
  // Node n has children 2n+1 and 2n+2, so bits 3 to 6 choose within the pairs. A subtree with no way is skipped.
  function automatic int plru_way(int set);
    int node = 0;
    int low = 0;
    int span = 8;
    while (span > 1) begin
      int half = span / 2;
      bit right = plru[set][node];
      if (low + half >= WAYS)
        right = 0;
      low = right ? low + half : low;
      node = 2 * node + (right ? 2 : 1);
      span = half;
    end
    return low;
  endfunction

  function automatic void touch(int set, int way);
    int node = 0;
    int low = 0;
    int span = 8;
    while (span > 1) begin
      int half = span / 2;
      bit right = way >= low + half;
      plru[set][node] = !right;
      low = right ? low + half : low;
      node = 2 * node + (right ? 2 : 1);
      span = half;
    end
  endfunction

  function automatic result_t model_lookup(bit [OP_W-1:0] opcode, bit [TAG_W-1:0] tag, bit [SET_W-1:0] set,
                                           bit [CORE_W-1:0] live, bit [CORE_W-1:0] core, bit [STOP_W-1:0] stop,
                                           bit [TXN_W-1:0] txn, bit [1:0] inject);
    result_t result;
    bit [LIVE-1:0] requester;
    bit [LIVE-1:0] presence;
    bit [LIVE-1:0] others;
    bit evict;
    int hit_way = -1;
    int selected = -1;
    entry_t entry;

    result = '{default: 0};
    result.set = set;
    result.txn = txn;
    result.core = core;
    result.stop = stop;
    result.live = live;
    requester = LIVE'(1) << live;
    evict = opcode == OP_EVICT_CLEAN || opcode == OP_EVICT_DIRTY;

    // Tag compare over the set
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (entries[set][way].tag_bad)
        result.parity = 1;
      if (entries[set][way].valid && entries[set][way].tag == tag && !entries[set][way].tag_bad)
        hit_way = way;
    end

    // Hit way or victim
    if (hit_way >= 0)
      selected = hit_way;
    else if (!evict) begin
      for (int way = WAYS - 1; way >= 0; way--)
        if (entries[set][way].tag_bad)
          selected = way;
      if (selected < 0)
        for (int way = WAYS - 1; way >= 0; way--)
          if (!entries[set][way].valid)
            selected = way;
      if (selected < 0)
        selected = plru_way(set);
    end

    if (selected < 0) begin
      result.status = ST_EVICT_MISS;
      return result;
    end

    // Presence check
    entry = entries[set][selected];
    presence = entry.presence;
    if (entry.presence_flips == 1)
      result.corrected = 1;
    else if (entry.presence_flips >= 2) begin
      result.uncorrectable = 1;
      presence = '1;
    end
    others = presence & ~requester;

    if (hit_way >= 0 && evict) begin
      result.status = ST_EVICTED;
      entry.presence = presence & ~requester;
      entry.valid = entry.presence != 0;
    end
    else if (hit_way >= 0 && opcode == OP_READ_SHARED) begin
      result.snoop = entry.exclusive && others != 0;
      result.snoop_type = SNP_SHARED;
      entry.presence = presence | requester;
      entry.exclusive = entry.presence == requester;
      touch(set, selected);
    end
    else if (hit_way >= 0) begin
      result.snoop = others != 0;
      result.snoop_type = SNP_INVALIDATE;
      entry.presence = requester;
      entry.exclusive = 1;
      touch(set, selected);
    end
    else begin
      result.status = ST_MISS;
      result.snoop = entry.valid && presence != 0 && !entry.tag_bad;
      result.snoop_type = SNP_BACK_INVALIDATE;
      result.tag = entry.tag;
      entry.tag = tag;
      entry.valid = 1;
      entry.exclusive = 1;
      entry.presence = requester;
      entry.tag_bad = 0;
      touch(set, selected);
    end

    if (hit_way >= 0) begin
      result.tag = tag;
      if (!evict)
        result.status = result.snoop ? ST_HIT_SNOOPED : ST_HIT;
      result.hit_snoop = result.snoop;
    end
    result.presence = presence;

    // Write-back and injection
    entry.presence_flips = 0;
    case (inject)
      2'd1: entry.presence_flips = 1;
      2'd2: entry.presence_flips = 2;
      2'd3: entry.tag_bad = 1;
      default: ;
    endcase
    entries[set][selected] = entry;
    return result;
  endfunction

  // SCOREBOARD
  int cycle = 0;
  int errors = 0;
  int lookups = 0;
  int results = 0;
  int resets = 0;
  int status_count [16];
  bit reset_seen = 0;
  bit in_reset = 0;
  int release_cycle = 0;
  bit walk_ended = 0;
  int walk_cycles = 0;
  result_t expected [int];               // by the cycle of rs_valid
  int stated_status [int];
  int stated_snoop [int];                // snoop type, 0 for no snoop

  initial
    for (int code = 0; code < 16; code++)
      status_count[code] = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Results lost to a reset
  function automatic void drop_results(int after);
    int lost [$];
    foreach (expected[when])
      if (when > after)
        lost.push_back(when);
    foreach (lost[index]) begin
      expected.delete(lost[index]);
      stated_status.delete(lost[index]);
      stated_snoop.delete(lost[index]);
    end
  endfunction

  // Sampled inputs
  always @(posedge clk) begin
    if (!rst_n) begin
      if (!in_reset)
        resets++;
      reset_seen = 1;
      in_reset = 1;
      walk_ended = 0;
      drop_results(cycle);
      clear_model();
    end
    else begin
      if (in_reset)
        release_cycle = cycle;
      in_reset = 0;
      if (lk_valid && reset_seen) begin
        expected[cycle + RESULT_DELAY] = model_lookup(lk_opcode, lk_tag, lk_set, lk_live, lk_core, lk_stop,
                                                      lk_txn, lk_inject);
        lookups++;
      end
    end
    cycle++;
  end

  // Outputs at mid-cycle
  always @(negedge clk) begin
    if (reset_seen) begin
      check_result();
      check_walk();
    end
    if (cycle > MAX_CYCLES) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
  end

  function automatic void check_result();
    if (expected.exists(cycle)) begin
      result_t want;
      want = expected[cycle];
      expected.delete(cycle);
      results++;
      status_count[want.status]++;
      if (!rs_valid) begin
        fail($sformatf("rs_valid low, %0d cycles after a lookup of set %h", RESULT_DELAY, want.set));
        return;
      end
      if (stated_status.exists(cycle) && stated_status[cycle] != int'(want.status))
        fail($sformatf("reference model gives status %0d, the case states %0d", want.status, stated_status[cycle]));
      if (stated_snoop.exists(cycle) && stated_snoop[cycle] != (want.snoop ? int'(want.snoop_type) : 0))
        fail($sformatf("reference model gives snoop %0d type %0d, the case states type %0d",
                       want.snoop, want.snoop_type, stated_snoop[cycle]));
      stated_status.delete(cycle);
      stated_snoop.delete(cycle);
      compare("rs_status", 64'(rs_status), 64'(want.status));
      compare("rs_snoop", 64'(rs_snoop), 64'(want.snoop));
      compare("rs_set", 64'(rs_set), 64'(want.set));
      compare("rs_txn", 64'(rs_txn), 64'(want.txn));
      compare("rs_core", 64'(rs_core), 64'(want.core));
      compare("rs_stop", 64'(rs_stop), 64'(want.stop));
      compare("rs_err_corrected", 64'(rs_err_corrected), 64'(want.corrected));
      compare("rs_err_uncorrectable", 64'(rs_err_uncorrectable), 64'(want.uncorrectable));
      compare("rs_err_parity", 64'(rs_err_parity), 64'(want.parity));
      if (want.snoop) begin
        compare("rs_snoop_type", 64'(rs_snoop_type), 64'(want.snoop_type));
        compare("rs_presence", 64'(rs_presence), 64'(want.presence));
        compare("rs_tag", 64'(rs_tag), 64'(want.tag));
      end
      if (want.hit_snoop)
        compare("rs_live", 64'(rs_live), 64'(want.live));
    end
    else begin
      if (rs_valid)
        fail("rs_valid high with no lookup four cycles earlier");
      if (rs_status != 0 || rs_snoop || rs_snoop_type != 0 || rs_presence != 0 || rs_live != 0 || rs_tag != 0
          || rs_set != 0 || rs_txn != 0 || rs_core != 0 || rs_stop != 0 || rs_err_corrected
          || rs_err_uncorrectable || rs_err_parity)
        fail($sformatf("result field not zero with rs_valid %b%s: status %h snoop %b type %h presence %h live %h tag %h set %h txn %h core %h stop %h errors %b%b%b",
                       rs_valid, in_reset ? " in reset" : "", rs_status, rs_snoop, rs_snoop_type, rs_presence,
                       rs_live, rs_tag, rs_set, rs_txn, rs_core, rs_stop, rs_err_corrected,
                       rs_err_uncorrectable, rs_err_parity));
    end
  endfunction

  function automatic void compare(string name, logic [63:0] seen, logic [63:0] want);
    if (seen !== want)
      fail($sformatf("%s is %h, expected %h", name, seen, want));
  endfunction

  // The walk writes one set a cycle from the first cycle out of reset, so init_done
  // must rise exactly 256 cycles later.
  function automatic void check_walk();
    if (in_reset || cycle < release_cycle + WALK_CYCLES) begin
      if (init_done)
        fail(in_reset ? "init_done high in reset" : "init_done high before the walk can have ended");
    end
    else if (walk_ended) begin
      if (!init_done)
        fail("init_done fell without a reset");
    end
    else if (init_done) begin
      walk_ended = 1;
      walk_cycles = cycle - release_cycle;
    end
    else
      fail($sformatf("init_done still low %0d cycles after reset release", cycle - release_cycle));
  endfunction

  // STIMULUS
  // Inputs change a quarter period after the falling edge, away from both the checks and the sampling edge.
  int last_issue = -100;

  task automatic next_cycle();
    @(negedge clk);
    #(period_ns / 4);
  endtask

  // The lookup bus carries the other banks' lookups, so it is never quiet while lk_valid is low.
  task automatic drive_idle();
    lk_valid = 0;
    lk_opcode = OP_W'(random_word());
    lk_tag = TAG_W'(random_word());
    lk_set = SET_W'(random_word());
    lk_live = CORE_W'(random_word());
    lk_core = CORE_W'(random_word());
    lk_stop = STOP_W'(random_word());
    lk_txn = TXN_W'(random_word());
    lk_inject = 2'(random_word());
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      next_cycle();
      drive_idle();
    end
  endtask

  // Drives one lookup in the current cycle. Callers keep lookups at least two cycles apart.
  task automatic drive_lookup(bit [OP_W-1:0] opcode, bit [TAG_W-1:0] tag, bit [SET_W-1:0] set, int core,
                              bit [1:0] inject = 0, int want_status = -1, int want_snoop = -1);
    if (cycle - last_issue < 2)
      fail("bench issued lookups in consecutive cycles");
    lk_valid = 1;
    lk_opcode = opcode;
    lk_tag = tag;
    lk_set = set;
    lk_live = live_of(core);
    lk_core = CORE_W'(core);
    lk_stop = STOP_W'(random_word());
    lk_txn = TXN_W'(random_word());
    lk_inject = inject;
    last_issue = cycle;
    if (want_status >= 0)
      stated_status[cycle + RESULT_DELAY] = want_status;
    if (want_snoop >= 0)
      stated_snoop[cycle + RESULT_DELAY] = want_snoop;
  endtask

  task automatic lookup(bit [OP_W-1:0] opcode, bit [TAG_W-1:0] tag, bit [SET_W-1:0] set, int core,
                        int want_status = -1, int want_snoop = -1, bit [1:0] inject = 0, int gap = 2);
    next_cycle();
    drive_lookup(opcode, tag, set, core, inject, want_status, want_snoop);
    idle(gap - 1);
  endtask

  // Holds the reset for the given cycles and returns in the first cycle in which init_done is high,
  // so that the caller's next drive is the first lookup the bank allows.
  task automatic reset_bank(int cycles);
    rst_n = 0;
    drive_idle();
    idle(cycles - 1);
    next_cycle();
    rst_n = 1;
    drive_idle();
    wait_walk();
  endtask

  task automatic wait_walk();
    while (!init_done) begin
      next_cycle();
      drive_idle();
      if (cycle > release_cycle + WALK_CYCLES + 16) begin
        fail("the walk did not end");
        finish_run();
      end
    end
  endtask

  // RANDOM TRAFFIC
  // A few sets and a tag pool larger than a set, so that lookups hit, miss, replace and forward.
  bit [SET_W-1:0] traffic_sets [4] = '{8'h00, 8'h5A, 8'hA5, 8'hFF};

  task automatic random_lookup_now(int core = -1);
    bit [OP_W-1:0] opcode;
    bit [1:0] inject;
    int choice = pick(100);
    opcode = choice < 40 ? OP_READ_SHARED : choice < 60 ? OP_READ_UNIQUE : choice < 70 ? OP_UPGRADE
           : choice < 85 ? OP_EVICT_CLEAN : OP_EVICT_DIRTY;
    inject = pick(100) < 4 ? 2'(1 + pick(3)) : 2'd0;
    if (core < 0)
      core = pick(LIVE);
    drive_lookup(opcode, TAG_W'(32'h1000_0000 + 32'h0040_1001 * pick(12)), traffic_sets[pick(4)], core, inject);
  endtask

  task automatic random_traffic(int count);
    repeat (count) begin
      next_cycle();
      random_lookup_now();
      idle(1 + (pick(4) == 0 ? pick(3) : 0));
    end
  endtask

  // A reset whose first cycle is offset cycles after a marked lookup, with other lookups around it.
  // The marked lookup's core, stop and transaction are never zero, so a result field left over shows.
  task automatic reset_in_traffic(int offset, int cycles);
    random_traffic(4 + pick(12));
    next_cycle();
    random_lookup_now(1 + pick(LIVE - 1));
    lk_stop = STOP_W'(1 + pick(31));
    lk_txn = TXN_W'(1 + pick(4095));
    for (int step = 1; step <= offset; step++) begin
      next_cycle();
      if (cycle - last_issue >= 2 && pick(2) == 0)
        random_lookup_now();
      else
        drive_idle();
    end
    rst_n = 0;
    idle(cycles - 1);
    next_cycle();
    rst_n = 1;
    drive_idle();
    wait_walk();

    // First lookup allowed, into a set that the traffic filled
    drive_lookup(OP_READ_SHARED, TAG_W'(32'h1000_0000 + 32'h0040_1001 * pick(12)), traffic_sets[pick(4)],
                 pick(LIVE), 0, ST_MISS, 0);
    idle(1);
  endtask

  // DIRECTED CASES
  localparam bit [SET_W-1:0] SHARE_SET = 8'h15;
  localparam bit [SET_W-1:0] FILL_SET = 8'h80;
  localparam bit [SET_W-1:0] ERROR_SET = 8'h33;
  localparam bit [SET_W-1:0] PARITY_SET = 8'hC6;
  localparam bit [TAG_W-1:0] LINE_X = 29'h0ABC_DEF;
  localparam bit [TAG_W-1:0] LINE_Y = 29'h1555_5555;
  localparam bit [TAG_W-1:0] LINE_Z = 29'h0AAA_AAAA;

  // Sharing, upgrade and eviction of one line, at both issue spacings.
  task automatic case_sharing();
    lookup(OP_READ_SHARED, LINE_X, SHARE_SET, 3, ST_MISS, 0);
    lookup(OP_READ_SHARED, LINE_X, SHARE_SET, 7, ST_HIT_SNOOPED, SNP_SHARED);
    lookup(OP_READ_SHARED, LINE_X, SHARE_SET, 9, ST_HIT, 0, 0, 3);
    lookup(OP_UPGRADE, LINE_X, SHARE_SET, 3, ST_HIT_SNOOPED, SNP_INVALIDATE);
    lookup(OP_READ_SHARED, LINE_X, SHARE_SET, 3, ST_HIT, 0);
    lookup(OP_EVICT_DIRTY, LINE_X, SHARE_SET, 3, ST_EVICTED, 0, 0, 3);
    lookup(OP_EVICT_CLEAN, LINE_X, SHARE_SET, 7, ST_EVICT_MISS, 0);
    lookup(OP_READ_UNIQUE, LINE_X, SHARE_SET, 7, ST_MISS, 0);
    lookup(OP_READ_UNIQUE, LINE_X, SHARE_SET, 9, ST_HIT_SNOOPED, SNP_INVALIDATE);
    lookup(OP_READ_SHARED, LINE_X, SHARE_SET, 12, ST_HIT_SNOOPED, SNP_SHARED);
    lookup(OP_EVICT_CLEAN, LINE_X, SHARE_SET, 12, ST_EVICTED, 0);
    lookup(OP_EVICT_CLEAN, LINE_X, SHARE_SET, 9, ST_EVICTED, 0);
    lookup(OP_READ_SHARED, LINE_X, SHARE_SET, 9, ST_MISS, 0, 0, 4);
  endtask

  // Eight lines fill the set, then replacement follows the tree, and a
  // back-invalidation reaches the requester when it holds the victim.
  task automatic case_replacement();
    for (int way = 0; way < WAYS; way++)
      lookup(OP_READ_SHARED, LINE_Y + TAG_W'(way), FILL_SET, 20 + way, ST_MISS, 0, 0, 2 + way % 2);
    lookup(OP_READ_SHARED, LINE_Y, FILL_SET, 30, ST_HIT_SNOOPED, SNP_SHARED);
    lookup(OP_READ_SHARED, LINE_Y + TAG_W'(1), FILL_SET, 31, ST_HIT_SNOOPED, SNP_SHARED);
    lookup(OP_READ_UNIQUE, LINE_Z, FILL_SET, 24, ST_MISS, SNP_BACK_INVALIDATE);
    lookup(OP_READ_UNIQUE, LINE_Z + TAG_W'(1), FILL_SET, 32, ST_MISS, SNP_BACK_INVALIDATE);
    lookup(OP_READ_SHARED, LINE_Y + TAG_W'(2), FILL_SET, 33, ST_MISS, SNP_BACK_INVALIDATE);
    lookup(OP_EVICT_CLEAN, LINE_Y + TAG_W'(5), FILL_SET, 25, ST_EVICTED, 0);
    lookup(OP_READ_SHARED, LINE_Z + TAG_W'(2), FILL_SET, 34, ST_MISS, 0);
    for (int line = 3; line < 12; line++)
      lookup(OP_READ_UNIQUE, LINE_Z + TAG_W'(line), FILL_SET, 40 + line, ST_MISS, SNP_BACK_INVALIDATE,
             0, 2 + line % 3);
  endtask

  // Each injection mode, taken by the lookup that writes the way.
  task automatic case_injection();
    lookup(OP_READ_UNIQUE, LINE_Y, ERROR_SET, 1, ST_MISS, 0, 2'd1);
    lookup(OP_READ_SHARED, LINE_Y, ERROR_SET, 2, ST_HIT_SNOOPED, SNP_SHARED);
    lookup(OP_READ_SHARED, LINE_Y, ERROR_SET, 2, ST_HIT, 0, 2'd2, 3);
    lookup(OP_READ_UNIQUE, LINE_Y, ERROR_SET, 4, ST_HIT_SNOOPED, SNP_INVALIDATE);
    lookup(OP_READ_SHARED, LINE_Y, ERROR_SET, 4, ST_HIT, 0, 2'd3);
    lookup(OP_READ_SHARED, LINE_Z, ERROR_SET, 6, ST_MISS, 0);
    lookup(OP_READ_SHARED, LINE_Y, ERROR_SET, 5, ST_MISS, 0);
    lookup(OP_READ_SHARED, LINE_Y, ERROR_SET, 8, ST_HIT_SNOOPED, SNP_SHARED);
    lookup(OP_EVICT_CLEAN, LINE_X, ERROR_SET, 6, ST_EVICT_MISS, 0, 2'd1);
    lookup(OP_READ_SHARED, LINE_Z, ERROR_SET, 10, ST_HIT_SNOOPED, SNP_SHARED);
  endtask

  // Every set is filled and steered by a hit, and only then replaced, so that each
  // row of replacement flops must keep its own bits while the other sets are written.
  // A reset follows, and the walk must have cleared every set.
  task automatic case_every_set();
    next_cycle();
    reset_bank(4 + pick(3));
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++)
        lookup(OP_READ_SHARED, {21'(way), 8'(set)}, 8'(set), way, ST_MISS, 0, 0, 2 + pick(2));
      lookup(OP_READ_SHARED, {21'(pick(WAYS)), 8'(set)}, 8'(set), 50, ST_HIT_SNOOPED, SNP_SHARED);
    end
    for (int set = 0; set < SETS; set++) begin
      lookup(OP_READ_UNIQUE, {21'(WAYS), 8'(set)}, 8'(set), 51, ST_MISS, SNP_BACK_INVALIDATE);
      lookup(OP_READ_UNIQUE, {21'(WAYS + 1), 8'(set)}, 8'(set), 52, ST_MISS, SNP_BACK_INVALIDATE);
    end
    next_cycle();
    reset_bank(4 + pick(3));
    drive_lookup(OP_READ_SHARED, {21'(WAYS), 8'hFF}, 8'hFF, 53, 0, ST_MISS, 0);
    idle(1);
    for (int set = 0; set < SETS; set++)
      lookup(OP_READ_SHARED, {21'(WAYS + 1), 8'(set)}, 8'(set), 54, ST_MISS, 0);
  endtask

  // A tag parity flip in each way in turn. The way then misses and is the victim, with no back-invalidation.
  task automatic case_parity_ways();
    for (int way = 0; way < WAYS; way++)
      lookup(OP_READ_UNIQUE, LINE_Z + TAG_W'(way), PARITY_SET, 10 + way, ST_MISS, 0);
    for (int way = 0; way < WAYS; way++) begin
      lookup(OP_READ_SHARED, LINE_Z + TAG_W'(way), PARITY_SET, 10 + way, ST_HIT, 0, 2'd3);
      lookup(OP_READ_SHARED, LINE_Z + TAG_W'((way + 1) % WAYS), PARITY_SET, 30);
      lookup(OP_READ_SHARED, LINE_Z + TAG_W'(way), PARITY_SET, 20 + way, ST_MISS, 0);
      lookup(OP_READ_SHARED, LINE_Z + TAG_W'(way), PARITY_SET, 10 + way, ST_HIT_SNOOPED, SNP_SHARED);
    end
  endtask

  // MAIN
  task automatic finish_run();
    $display("bank lookups %0d, results %0d, resets %0d, last walk %0d cycles", lookups, results, resets, walk_cycles);
    $display("statuses: miss %0d, hit %0d, hit snooped %0d, evicted %0d, evict miss %0d",
             status_count[ST_MISS], status_count[ST_HIT], status_count[ST_HIT_SNOOPED],
             status_count[ST_EVICTED], status_count[ST_EVICT_MISS]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, seed %0d", errors, seed);
    $finish;
  endtask

  initial begin
    int offsets [RESET_OFFSETS];
    int other;
    int held;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    drive_idle();
    $display("bank bench, seed %0d, clk period %0.3f ns", seed, period_ns);

    // Power-up reset, and a reset that cuts the walk short
    idle(4 + seed % 3);
    next_cycle();
    rst_n = 1;
    drive_idle();
    idle(40 + pick(100));
    reset_bank(4);

    // First lookup allowed after the walk
    drive_lookup(OP_READ_SHARED, LINE_X, 8'hFF, 5, 0, ST_MISS, 0);
    idle(1);
    case_sharing();
    case_replacement();
    case_injection();
    case_parity_ways();
    case_every_set();
    random_traffic(300);

    // Resets at every offset from a lookup, in a new order each sweep
    for (int sweep = 0; sweep < SWEEPS; sweep++) begin
      for (int offset = 0; offset < RESET_OFFSETS; offset++)
        offsets[offset] = offset;
      for (int index = RESET_OFFSETS - 1; index > 0; index--) begin
        other = pick(index + 1);
        held = offsets[index];
        offsets[index] = offsets[other];
        offsets[other] = held;
      end
      foreach (offsets[index])
        reset_in_traffic(offsets[index], 4 + pick(3));
    end

    random_traffic(100);
    idle(RESULT_DELAY + 4);
    if (expected.size() != 0)
      fail($sformatf("%0d results never checked", expected.size()));
    finish_run();
  end

endmodule
