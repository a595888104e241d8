// Snoop and response queues with their flit assembly and reservations.
module sf_out_queue
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  hand_valid,
  output logic                  out_room,

  input  logic                  mr_valid,
  input  logic [STATUS_W-1:0]   mr_status,
  input  logic [SLICE_W-1:0]    mr_owner,
  input  logic [SLOT_W-1:0]     mr_slot,
  input  logic [BUCKET_W-1:0]   mr_bucket,
  input  logic [TXN_W-1:0]      mr_txn,
  input  logic [CORE_W-1:0]     mr_core,
  input  logic [STOP_W-1:0]     mr_stop,

  input  logic                  result_valid,
  input  logic                  result_snoop,
  input  logic [STATUS_W-1:0]   result_status,
  input  logic [SNP_TYPE_W-1:0] result_snoop_type,
  input  logic [LINE_W-1:0]     result_line,
  input  logic [TXN_W-1:0]      result_txn,
  input  logic [CORE_W-1:0]     result_core,
  input  logic [STOP_W-1:0]     result_stop,
  input  logic [CORES-1:0]      tgt_vector,

  output logic                  snp_valid,
  output logic [SNP_FLIT_W-1:0] snp_flit,
  input  logic                  snp_credit,
  output logic                  rsp_valid,
  output logic [RSP_FLIT_W-1:0] rsp_flit,
  input  logic                  rsp_credit
);

  localparam int WORD_W = RSP_BUCKET_LSB + BUCKET_W;
  localparam int COUNT_W = $clog2(OUT_QUEUE + 1);

  logic [COUNT_W-1:0]    snoop_reserved_q;
  logic [COUNT_W-1:0]    snoop_reserved;
  logic [COUNT_W-1:0]    response_reserved_q;
  logic [COUNT_W-1:0]    response_reserved;
  logic                  room_q;
  logic                  snoop_unused;

  logic [WORD_W-1:0]     result_word;
  logic [WORD_W-1:0]     remap_word;
  logic [SNP_FLIT_W-1:0] snoop_flit;
  logic [COUNT_W-1:0]    response_pending;
  logic                  response_send;
  logic [COUNT_W-1:0]    snoop_pending;
  logic                  snoop_send;

  // RESERVATIONS
  // Each hand-off holds one entry of each queue until its flit has left the
  // port register. A remap response or a result without a snoop gives its
  // snoop entry back.
  assign snoop_unused = result_valid & ~result_snoop;

  assign snoop_reserved = snoop_reserved_q + COUNT_W'(hand_valid)
                        - COUNT_W'(mr_valid)
                        - COUNT_W'(snoop_unused)
                        - COUNT_W'(snp_valid);

  assign response_reserved = response_reserved_q + COUNT_W'(hand_valid) - COUNT_W'(rsp_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_reserved_q <= '0;
      response_reserved_q <= '0;
      room_q <= 1'b1;
    end else begin
      snoop_reserved_q <= snoop_reserved;
      response_reserved_q <= response_reserved;
      room_q <= (snoop_reserved < COUNT_W'(OUT_QUEUE)) & (response_reserved < COUNT_W'(OUT_QUEUE));
    end
  end

  assign out_room = room_q;

  // RESPONSE QUEUE
  always_comb begin
    result_word = '0;
    result_word[RSP_TXN_LSB +: TXN_W] = result_txn;
    result_word[RSP_CORE_LSB +: CORE_W] = result_core;
    result_word[RSP_STOP_LSB +: STOP_W] = result_stop;
    result_word[RSP_STATUS_LSB +: STATUS_W] = result_status;
  end

  always_comb begin
    remap_word = '0;
    remap_word[RSP_TXN_LSB +: TXN_W] = mr_txn;
    remap_word[RSP_CORE_LSB +: CORE_W] = mr_core;
    remap_word[RSP_STOP_LSB +: STOP_W] = mr_stop;
    remap_word[RSP_STATUS_LSB +: STATUS_W] = mr_status;
    remap_word[RSP_OWNER_LSB +: SLICE_W] = mr_owner;
    remap_word[RSP_SLOT_LSB +: SLOT_W] = mr_slot;
    remap_word[RSP_BUCKET_LSB +: BUCKET_W] = mr_bucket;
  end

  sf_response_queue u_response (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result_snoop(result_snoop),
    .result_word(result_word),
    .remap_valid(mr_valid),
    .remap_word(remap_word),
    .snoop_pending(snoop_pending),
    .snoop_send(snoop_send),
    .pending(response_pending),
    .send(response_send),
    .rsp_valid(rsp_valid),
    .rsp_flit(rsp_flit),
    .rsp_credit(rsp_credit)
  );

  // SNOOP QUEUE
  always_comb begin
    snoop_flit = '0;
    snoop_flit[SNP_TARGET_LSB +: CORES] = tgt_vector;
    snoop_flit[SNP_LINE_LSB +: LINE_W] = result_line;
    snoop_flit[SNP_TYPE_LSB +: SNP_TYPE_W] = result_snoop_type;
    snoop_flit[SNP_TXN_LSB +: TXN_W] = result_txn;
    snoop_flit[SNP_CORE_LSB +: CORE_W] = result_core;
    snoop_flit[SNP_STOP_LSB +: STOP_W] = result_stop;
  end

  sf_snoop_queue u_snoop (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(result_valid & result_snoop),
    .push_flit(snoop_flit),
    .response_pending(response_pending),
    .response_send(response_send),
    .pending(snoop_pending),
    .send(snoop_send),
    .snp_valid(snp_valid),
    .snp_flit(snp_flit),
    .snp_credit(snp_credit)
  );

endmodule
