// Bank partition of the snoop filter, holding one quarter of the slice's sets.
module sf_bank
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  scan_mode,      // no reset synchroniser here
  input  logic [3:0]            scan_in,        // chains stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]            scan_out,
  input  logic                  lk_valid,
  input  logic [OP_W-1:0]       lk_opcode,
  input  logic [TAG_W-1:0]      lk_tag,
  input  logic [SET_W-1:0]      lk_set,
  input  logic [CORE_W-1:0]     lk_live,
  input  logic [CORE_W-1:0]     lk_core,
  input  logic [STOP_W-1:0]     lk_stop,
  input  logic [TXN_W-1:0]      lk_txn,
  input  logic [1:0]            lk_inject,
  output logic                  init_done,
  output logic                  rs_valid,
  output logic [STATUS_W-1:0]   rs_status,
  output logic                  rs_snoop,
  output logic [SNP_TYPE_W-1:0] rs_snoop_type,
  output logic [LIVE-1:0]       rs_presence,
  output logic [CORE_W-1:0]     rs_live,
  output logic [TAG_W-1:0]      rs_tag,
  output logic [SET_W-1:0]      rs_set,
  output logic [TXN_W-1:0]      rs_txn,
  output logic [CORE_W-1:0]     rs_core,
  output logic [STOP_W-1:0]     rs_stop,
  output logic                  rs_err_corrected,
  output logic                  rs_err_uncorrectable,
  output logic                  rs_err_parity
);

  localparam int TAG_INDEX_W = $clog2(TAG_SRAMS);
  localparam int PRES_INDEX_W = $clog2(PRES_SRAMS);
  localparam int ENTRIES = 2 * PRES_SRAMS;

  assign scan_out = '0;

  // STAGES
  // Issue reads the SRAMs, read compares the tags, compare resolves the selected way,
  // update holds the result and the new tag word, and store the new presence word.
  // The result register is loaded on the third edge after the one that samples lk_valid.
  logic issue_valid;
  logic read_valid;
  logic compare_valid;
  logic update_valid;
  logic store_valid;

  // Input register
  logic [OP_W-1:0]   lookup_opcode;
  logic [TAG_W-1:0]  lookup_tag;
  logic [SET_W-1:0]  lookup_set;
  logic [CORE_W-1:0] lookup_live;
  logic [CORE_W-1:0] lookup_core;
  logic [STOP_W-1:0] lookup_stop;
  logic [TXN_W-1:0]  lookup_txn;
  logic [1:0]        lookup_inject;

  // Compare register
  logic [OP_W-1:0]                 compare_opcode;
  logic [TAG_W-1:0]                compare_tag;
  logic [SET_W-1:0]                compare_set;
  logic [CORE_W-1:0]               compare_live;
  logic [CORE_W-1:0]               compare_core;
  logic [STOP_W-1:0]               compare_stop;
  logic [TXN_W-1:0]                compare_txn;
  logic [1:0]                      compare_inject;
  logic                            compare_hit;
  logic [WAYS-1:0]                 compare_select;
  logic                            compare_victim_live;
  logic                            compare_parity_error;
  logic [PLRU_BITS-1:0]            compare_plru;
  logic [TAG_SRAMS-1:0][127:0]     compare_tag_words;
  logic [ENTRIES-1:0][62:0]        compare_presence_entries;
  logic [ENTRIES-1:0][6:0]         compare_presence_checks;

  // Tag word register
  logic                            tag_update_write;
  logic [SET_W-1:0]                tag_update_set;
  logic [TAG_INDEX_W-1:0]          tag_update_index;
  logic [127:0]                    tag_update_word;
  logic [LIVE-1:0]                 presence_value;

  // Presence word register
  logic                            presence_update_write;
  logic [SET_W-1:0]                presence_update_set;
  logic [PRES_INDEX_W-1:0]         presence_update_index;
  logic [127:0]                    presence_update_word;
  logic [1:0][6:0]                 presence_update_check;

  // Write register
  logic                            write_pending;
  logic [SET_W-1:0]                write_set;
  logic [TAG_INDEX_W-1:0]          write_tag_index;
  logic [127:0]                    write_tag_word;
  logic [PRES_INDEX_W-1:0]         write_presence_index;
  logic [127:0]                    write_presence_word;
  logic [1:0][6:0]                 write_presence_check;

  // Replacement bits of the set being read
  logic [PLRU_BITS-1:0]            read_plru;

  // Selected way and new presence word
  logic                            write;
  logic                            touch;
  logic [TAG_INDEX_W-1:0]          tag_index;
  logic [PRES_INDEX_W-1:0]         presence_index;
  logic [127:0]                    next_presence_word;
  logic [1:0][6:0]                 next_presence_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      read_valid <= 1'b0;
      compare_valid <= 1'b0;
      update_valid <= 1'b0;
      store_valid <= 1'b0;
    end else begin
      issue_valid <= lk_valid;
      read_valid <= issue_valid;
      compare_valid <= read_valid;
      update_valid <= compare_valid;
      store_valid <= update_valid;
    end
  end

  // INPUT REGISTER
  // Loaded only by this bank's lookups, so it also holds the lookup through the read cycle.
  logic lookup_clock;

  sf_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(lk_valid),
    .test_enable(scan_en),
    .gclk(lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    lookup_opcode <= lk_opcode;
    lookup_tag <= lk_tag;
    lookup_set <= lk_set;
    lookup_live <= lk_live;
    lookup_core <= lk_core;
    lookup_stop <= lk_stop;
    lookup_txn <= lk_txn;
    lookup_inject <= lk_inject;
  end

  // INITIALISATION WALK
  logic [SET_W-1:0] walk_set;
  logic             walking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_set <= '0;
      init_done <= 1'b0;
    end else if (walking) begin
      walk_set <= walk_set + SET_W'(1);
      init_done <= walk_set == SET_W'(SETS - 1);
    end
  end

  assign walking = !init_done;

  // SRAM PORTS
  // A read takes every SRAM, so a pending write goes out in the first cycle without one.
  logic                         write_fire;
  logic [SET_W-1:0]             sram_addr;
  logic [127:0]                 tag_wdata;
  logic [127:0]                 presence_wdata;
  logic [TAG_SRAMS-1:0]         tag_write;
  logic [TAG_SRAMS-1:0]         tag_enable;
  logic [PRES_SRAMS-1:0]        presence_write;
  logic [PRES_SRAMS-1:0]        presence_enable;
  logic [TAG_SRAMS-1:0][127:0]  tag_rdata;
  logic [PRES_SRAMS-1:0][127:0] presence_rdata;

  assign write_fire = write_pending && !issue_valid;
  assign sram_addr = walking ? walk_set : issue_valid ? lookup_set : write_set;
  assign tag_wdata = walking ? '0 : write_tag_word;
  assign presence_wdata = walking ? '0 : write_presence_word;

  for (genvar index = 0; index < TAG_SRAMS; index++) begin : tag_port
    assign tag_write[index] = walking || (write_fire && write_tag_index == index);
    assign tag_enable[index] = issue_valid || tag_write[index];
  end

  for (genvar index = 0; index < PRES_SRAMS; index++) begin : presence_port
    assign presence_write[index] = walking || (write_fire && write_presence_index == index);
    assign presence_enable[index] = issue_valid || presence_write[index];
  end

  // TAG SRAMS
  sf_sram u_tag0 (
    .clk(clk),
    .ce(tag_enable[0]),
    .we(tag_write[0]),
    .addr(sram_addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata[0])
  );

  sf_sram u_tag1 (
    .clk(clk),
    .ce(tag_enable[1]),
    .we(tag_write[1]),
    .addr(sram_addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata[1])
  );

  // PRESENCE SRAMS
  sf_sram u_pres0 (
    .clk(clk),
    .ce(presence_enable[0]),
    .we(presence_write[0]),
    .addr(sram_addr),
    .wdata(presence_wdata),
    .rdata(presence_rdata[0])
  );

  sf_sram u_pres1 (
    .clk(clk),
    .ce(presence_enable[1]),
    .we(presence_write[1]),
    .addr(sram_addr),
    .wdata(presence_wdata),
    .rdata(presence_rdata[1])
  );

  sf_sram u_pres2 (
    .clk(clk),
    .ce(presence_enable[2]),
    .we(presence_write[2]),
    .addr(sram_addr),
    .wdata(presence_wdata),
    .rdata(presence_rdata[2])
  );

  // Six ways need only three presence SRAMs.
  if (PRES_SRAMS > 3) begin : fourth_presence
    sf_sram u_pres3 (
      .clk(clk),
      .ce(presence_enable[3]),
      .we(presence_write[3]),
      .addr(sram_addr),
      .wdata(presence_wdata),
      .rdata(presence_rdata[3])
    );
  end

  // SAME-SET FORWARDING
  // A lookup reads the SRAMs in its issue cycle and writes them five cycles later, or six
  // when that cycle holds a read. A lookup 2 to 5 cycles younger can therefore find the
  // newest words of its set still in the pipeline. Older lookups may write different words
  // of the set, and the newest of them need not carry an older one's update. The source is
  // chosen for each SRAM word on its own: the newest older lookup that writes that word of
  // that set, else the SRAM. A presence word from the lookup two cycles older comes straight
  // from its encoder. The compare register keeps every forwarded word for the way mux, and
  // the sources are chosen a cycle early to leave only the data mux behind the SRAMs.
  logic                              same_set_compare;
  logic                              same_set_store;
  logic                              same_set_write;
  logic                              write_arriving;
  logic [TAG_SRAMS-1:0]              tag_from_update;
  logic [TAG_SRAMS-1:0]              tag_from_write;
  logic [PRES_SRAMS-1:0]             presence_from_encoder;
  logic [PRES_SRAMS-1:0]             presence_from_update;
  logic [PRES_SRAMS-1:0]             presence_from_write;
  logic [TAG_SRAMS-1:0][127:0]       read_tag_words;
  logic [PRES_SRAMS-1:0][127:0]      read_presence_words;
  logic [PRES_SRAMS-1:0][1:0][6:0]   read_presence_checks;

  // The selects serve the lookup now in its issue cycle. An older lookup in its compare or
  // update cycle is still in the compare register, and one in its store cycle enters the
  // write register at this edge.
  assign same_set_compare = compare_set == lookup_set;
  assign same_set_store = presence_update_set == lookup_set;
  assign same_set_write = write_set == lookup_set;
  assign write_arriving = store_valid && presence_update_write;

  always_ff @(posedge clk) begin
    for (int index = 0; index < TAG_SRAMS; index++) begin
      tag_from_update[index] <= same_set_compare && tag_index == TAG_INDEX_W'(index)
                                && ((compare_valid && write) || (update_valid && tag_update_write));
      tag_from_write[index] <= (write_pending && same_set_write && write_tag_index == TAG_INDEX_W'(index))
                               || (write_arriving && same_set_store && tag_update_index == TAG_INDEX_W'(index));
    end
    for (int index = 0; index < PRES_SRAMS; index++) begin
      presence_from_encoder[index] <= compare_valid && write && same_set_compare
                                      && presence_index == PRES_INDEX_W'(index);
      presence_from_update[index] <= update_valid && tag_update_write && same_set_compare
                                     && presence_index == PRES_INDEX_W'(index);
      presence_from_write[index] <= (write_pending && same_set_write && write_presence_index == PRES_INDEX_W'(index))
                                    || (write_arriving && same_set_store && presence_update_index == PRES_INDEX_W'(index));
    end
  end

  for (genvar index = 0; index < TAG_SRAMS; index++) begin : tag_forward
    assign read_tag_words[index] = tag_from_update[index] ? tag_update_word
                                 : tag_from_write[index] ? write_tag_word
                                 : tag_rdata[index];
  end

  // Syndromes are formed here for every entry, so that the compare cycle only selects one.
  for (genvar index = 0; index < PRES_SRAMS; index++) begin : presence_forward
    logic [1:0][6:0] sram_check;

    for (genvar slot = 0; slot < 2; slot++) begin : entry_check
      sf_bank_secded_syndrome u_syndrome (
        .entry(presence_rdata[index][64 * slot +: 63]),
        .syndrome(sram_check[slot][5:0]),
        .odd(sram_check[slot][6])
      );
    end

    assign read_presence_words[index] = presence_from_encoder[index] ? next_presence_word
                                      : presence_from_update[index] ? presence_update_word
                                      : presence_from_write[index] ? write_presence_word
                                      : presence_rdata[index];
    assign read_presence_checks[index] = presence_from_encoder[index] ? next_presence_check
                                       : presence_from_update[index] ? presence_update_check
                                       : presence_from_write[index] ? write_presence_check
                                       : sram_check;
  end

  // TAG COMPARE
  logic                 match_hit;
  logic [WAYS-1:0]      match_select;
  logic                 match_victim_live;
  logic                 match_parity_error;

  sf_bank_match u_match (
    .tag_words(read_tag_words),
    .tag(lookup_tag),
    .plru(read_plru),
    .hit(match_hit),
    .select(match_select),
    .victim_live(match_victim_live),
    .parity_error(match_parity_error)
  );

  // COMPARE REGISTER
  logic compare_clock;

  sf_clock_gate u_compare_gate (
    .clk(clk),
    .enable(read_valid),
    .test_enable(scan_en),
    .gclk(compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    compare_opcode <= lookup_opcode;
    compare_tag <= lookup_tag;
    compare_set <= lookup_set;
    compare_live <= lookup_live;
    compare_core <= lookup_core;
    compare_stop <= lookup_stop;
    compare_txn <= lookup_txn;
    compare_inject <= lookup_inject;
    compare_hit <= match_hit;
    compare_select <= match_select;
    compare_victim_live <= match_victim_live;
    compare_parity_error <= match_parity_error;
    compare_plru <= read_plru;
    compare_tag_words <= read_tag_words;
    for (int index = 0; index < PRES_SRAMS; index++) begin
      compare_presence_entries[2 * index] <= read_presence_words[index][62:0];
      compare_presence_entries[2 * index + 1] <= read_presence_words[index][126:64];
      compare_presence_checks[2 * index] <= read_presence_checks[index][0];
      compare_presence_checks[2 * index + 1] <= read_presence_checks[index][1];
    end
  end

  // SELECTED WORDS
  logic [2:0] way_index;

  always_comb begin
    way_index = '0;
    for (int way = 0; way < WAYS; way++) begin
      way_index = way_index | (3'(way) & {3{compare_select[way]}});
    end
  end

  assign tag_index = TAG_INDEX_W'(way_index / 4);
  assign presence_index = PRES_INDEX_W'(way_index / 2);

  // WAY SELECT AND CHECK
  logic [STATUS_W-1:0]   status;
  logic                  snoop;
  logic [SNP_TYPE_W-1:0] snoop_type;
  logic [LIVE-1:0]       presence;
  logic [TAG_W-1:0]      result_tag;
  logic                  error_corrected;
  logic                  error_uncorrectable;
  logic [127:0]          tag_word;

  sf_bank_resolve u_resolve (
    .opcode(compare_opcode),
    .tag(compare_tag),
    .live(compare_live),
    .inject(compare_inject),
    .hit(compare_hit),
    .select(compare_select),
    .tag_index(tag_index),
    .victim_live(compare_victim_live),
    .tag_words(compare_tag_words),
    .presence_entries(compare_presence_entries),
    .presence_checks(compare_presence_checks),
    .status(status),
    .snoop(snoop),
    .snoop_type(snoop_type),
    .presence(presence),
    .result_tag(result_tag),
    .error_corrected(error_corrected),
    .error_uncorrectable(error_uncorrectable),
    .write(write),
    .touch(touch),
    .tag_word(tag_word)
  );

  // REPLACEMENT
  // A read or upgrade hit and an allocation point the tree away from their way at the end of
  // the compare cycle. The bits are read in the issue cycle, so an update made at the end of
  // that cycle, by the lookup two cycles older, is taken in place of the stored row.
  logic                 plru_write;
  logic [SET_W-1:0]     plru_set;
  logic [PLRU_BITS-1:0] plru_next;
  logic [PLRU_BITS-1:0] plru_touched;
  logic [PLRU_BITS-1:0] plru_stored;

  always_comb begin
    plru_touched = compare_plru;
    plru_touched[0] = !way_index[2];
    plru_touched[1 + way_index[2]] = !way_index[1];
    plru_touched[3 + way_index[2:1]] = !way_index[0];
  end

  assign plru_write = walking || (compare_valid && touch);
  assign plru_set = walking ? walk_set : compare_set;
  assign plru_next = walking ? '0 : plru_touched;

  sf_bank_plru u_plru (
    .clk(clk),
    .scan_en(scan_en),
    .read_set(lookup_set),
    .read_bits(plru_stored),
    .write_enable(plru_write),
    .write_set(plru_set),
    .write_bits(plru_next)
  );

  always_ff @(posedge clk) begin
    read_plru <= plru_write && plru_set == lookup_set ? plru_next : plru_stored;
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || !compare_valid) begin
      rs_valid <= 1'b0;
      rs_status <= '0;
      rs_snoop <= 1'b0;
      rs_snoop_type <= '0;
      rs_presence <= '0;
      rs_live <= '0;
      rs_tag <= '0;
      rs_set <= '0;
      rs_txn <= '0;
      rs_core <= '0;
      rs_stop <= '0;
      rs_err_corrected <= 1'b0;
      rs_err_uncorrectable <= 1'b0;
      rs_err_parity <= 1'b0;
    end else begin
      rs_valid <= 1'b1;
      rs_status <= status;
      rs_snoop <= snoop;
      rs_snoop_type <= snoop_type;
      rs_presence <= presence;
      rs_live <= compare_live;
      rs_tag <= result_tag;
      rs_set <= compare_set;
      rs_txn <= compare_txn;
      rs_core <= compare_core;
      rs_stop <= compare_stop;
      rs_err_corrected <= error_corrected;
      rs_err_uncorrectable <= error_uncorrectable;
      rs_err_parity <= compare_parity_error;
    end
  end

  // TAG WORD REGISTER
  logic update_clock;

  sf_clock_gate u_update_gate (
    .clk(clk),
    .enable(compare_valid),
    .test_enable(scan_en),
    .gclk(update_clock)
  );

  always_ff @(posedge update_clock) begin
    tag_update_write <= write;
    tag_update_set <= compare_set;
    tag_update_index <= tag_index;
    tag_update_word <= tag_word;
    presence_value <= presence;
  end

  // PRESENCE ENCODE
  // The compare register still holds this lookup in its update cycle.
  sf_bank_update u_update (
    .opcode(compare_opcode),
    .hit(compare_hit),
    .live(compare_live),
    .inject(compare_inject),
    .select(compare_select),
    .presence(presence_value),
    .presence_entries(compare_presence_entries),
    .presence_checks(compare_presence_checks),
    .presence_word(next_presence_word),
    .presence_check(next_presence_check)
  );

  // PRESENCE WORD REGISTER
  logic store_clock;

  sf_clock_gate u_store_gate (
    .clk(clk),
    .enable(update_valid),
    .test_enable(scan_en),
    .gclk(store_clock)
  );

  always_ff @(posedge store_clock) begin
    presence_update_write <= tag_update_write;
    presence_update_set <= tag_update_set;
    presence_update_index <= presence_index;
    presence_update_word <= next_presence_word;
    presence_update_check <= next_presence_check;
  end

  // WRITE REGISTER
  logic write_clock;

  sf_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_arriving),
    .test_enable(scan_en),
    .gclk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_set <= presence_update_set;
    write_tag_index <= tag_update_index;
    write_tag_word <= tag_update_word;
    write_presence_index <= presence_update_index;
    write_presence_word <= presence_update_word;
    write_presence_check <= presence_update_check;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_arriving || (write_pending && !write_fire);
    end
  end

  // CHECKS
  // The checks start once a reset has reached the bank. Until then the
  // reset synchroniser above may read as released over state that is still
  // undefined, which a netlist simulation from random values shows.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // A write waits at most one cycle because reads are never back to back.
  lookup_spacing: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(lk_valid && issue_valid));
  lookup_after_walk: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !lk_valid || init_done);
  select_one_way: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
                                   !read_valid || (match_select != '0 && (match_select & (match_select - 1'b1)) == '0));
  read_without_write: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
                                       !issue_valid || (tag_write == '0 && presence_write == '0));
  write_not_overrun: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
                                      !write_arriving || !write_pending || write_fire);
  write_waits_once: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
                                     !(write_pending && issue_valid && lk_valid));

endmodule
