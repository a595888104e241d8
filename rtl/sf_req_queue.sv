// Request link credits and the request queue in front of remap.
module sf_req_queue
  import sf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  req_valid,
  // Bits above the requester's stop are reserved.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REQ_FLIT_W-1:0] req_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  req_credit,

  input  logic                  enable,
  input  logic                  banks_ready,
  input  logic                  bank_room,
  input  logic                  out_room,

  output logic                  hand_valid,
  output logic [LINE_W-1:0]     hand_line,
  output logic [CORE_W-1:0]     hand_core,
  output logic [OP_W-1:0]       hand_opcode,
  output logic [TXN_W-1:0]      hand_txn,
  output logic [STOP_W-1:0]     hand_stop
);

  localparam int ENTRY_W = STOP_W + TXN_W + OP_W + CORE_W + LINE_W;
  localparam int COUNT_W = $clog2(REQ_QUEUE + 1);
  localparam int STORE = REQ_QUEUE - 1;

  logic [COUNT_W-1:0]            owed_q;         // freed, not yet granted
  logic [COUNT_W-1:0]            held_q;         // granted, not yet used
  logic                          credit_q;
  logic                          grant;
  logic                          accept;
  logic [ENTRY_W-1:0]            port_word;

  logic [STORE-1:0]              write_select_q;
  logic [STORE-1:0]              read_select_q;
  logic [COUNT_W-1:0]            stored_q;
  logic                          stored;
  logic                          store_write;
  logic                          store_read;
  logic [STORE-1:0][ENTRY_W-1:0] entry;
  logic [ENTRY_W-1:0]            oldest;

  logic                          head_clk;
  logic                          head_valid_q;
  logic [ENTRY_W-1:0]            head_q;
  logic                          head_free;
  logic                          head_load;

  // CREDITS
  // A flit that arrives while the mesh stop holds no credit is dropped. The
  // credit of a hand-off is granted in its own cycle, so that it reaches the
  // port one cycle later and an entry is away for 2 + k cycles.
  assign grant = enable & banks_ready & ((owed_q != '0) | hand_valid);
  assign accept = req_valid & (held_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= COUNT_W'(REQ_QUEUE);
      held_q <= '0;
      credit_q <= 1'b0;
    end else begin
      owed_q <= owed_q - COUNT_W'(grant) + COUNT_W'(hand_valid);
      held_q <= held_q + COUNT_W'(grant) - COUNT_W'(accept);
      credit_q <= grant;
    end
  end

  assign req_credit = credit_q;

  // QUEUE CONTROL
  // The oldest request waits in the head register, which drives remap
  // straight from its flops. A request that finds the queue empty is written
  // there at the port, and the others follow through the store.
  assign port_word = {
    req_flit[REQ_STOP_LSB +: STOP_W],
    req_flit[REQ_TXN_LSB +: TXN_W],
    req_flit[REQ_OP_LSB +: OP_W],
    req_flit[REQ_CORE_LSB +: CORE_W],
    req_flit[REQ_LINE_LSB +: LINE_W]
  };

  assign stored = stored_q != '0;
  assign head_free = ~head_valid_q | hand_valid;
  assign head_load = head_free & (stored | accept);
  assign store_read = head_free & stored;
  assign store_write = accept & (stored | ~head_free);

  // STORE
  for (genvar index = 0; index < STORE; index++) begin : slot
    logic               entry_clk;
    logic [ENTRY_W-1:0] word_q;

    sf_clock_gate u_gate (
      .clk(clk),
      .enable(store_write & write_select_q[index]),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= port_word;
    end

    assign entry[index] = word_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select_q <= STORE'(1);
      read_select_q <= STORE'(1);
      stored_q <= '0;
    end else begin
      if (store_write)
        write_select_q <= {write_select_q[STORE-2:0], write_select_q[STORE-1]};
      if (store_read)
        read_select_q <= {read_select_q[STORE-2:0], read_select_q[STORE-1]};
      stored_q <= stored_q + COUNT_W'(store_write) - COUNT_W'(store_read);
    end
  end

  always_comb begin
    oldest = '0;
    for (int index = 0; index < STORE; index++)
      oldest |= entry[index] & {ENTRY_W{read_select_q[index]}};
  end

  // HEAD REGISTER
  sf_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= stored ? oldest : port_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid_q <= 1'b0;
    else if (head_free)
      head_valid_q <= stored | accept;
  end

  // HAND-OFF
  assign hand_valid = head_valid_q & bank_room & out_room;
  assign {hand_stop, hand_txn, hand_opcode, hand_core, hand_line} = head_q;

endmodule
