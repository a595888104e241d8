// Response queue, its credit counter and the response port register.
module sf_response_queue
  import sf_pkg::*;
#(
  localparam int WORD_W = RSP_BUCKET_LSB + BUCKET_W,
  localparam int COUNT_W = $clog2(OUT_QUEUE + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  result_valid,
  input  logic                  result_snoop,
  input  logic [WORD_W-1:0]     result_word,
  input  logic                  remap_valid,
  input  logic [WORD_W-1:0]     remap_word,

  input  logic [COUNT_W-1:0]    snoop_pending,
  input  logic                  snoop_send,

  output logic [COUNT_W-1:0]    pending,
  output logic                  send,

  output logic                  rsp_valid,
  output logic [RSP_FLIT_W-1:0] rsp_flit,
  input  logic                  rsp_credit
);

  logic [OUT_QUEUE-1:0]              write_select_q;
  logic [OUT_QUEUE-1:0]              write_after;
  logic [OUT_QUEUE-1:0]              read_select_q;
  logic [COUNT_W-1:0]                count_q;
  logic [3:0]                        credits_q;
  logic                              first_write;
  logic                              second_write;
  logic [OUT_QUEUE-1:0][WORD_W-1:0]  entry;
  logic [WORD_W-1:0]                 head;

  logic [OUT_QUEUE-1:0][COUNT_W-1:0] ahead_q;      // older snoops still queued
  logic [COUNT_W-1:0]                result_ahead;
  logic [COUNT_W-1:0]                remap_ahead;
  logic [COUNT_W-1:0]                head_ahead;
  logic                              ordered;

  logic                              port_clk;
  logic                              valid_q;
  logic [WORD_W-1:0]                 flit_q;

  // WRITE
  // A bank result and a remap response can arrive together. The bank result
  // takes the first free entry and the remap response the one after it.
  assign first_write = result_valid | remap_valid;
  assign second_write = result_valid & remap_valid;
  assign write_after = {write_select_q[OUT_QUEUE-2:0], write_select_q[OUT_QUEUE-1]};

  for (genvar index = 0; index < OUT_QUEUE; index++) begin : slot
    logic              entry_clk;
    logic [WORD_W-1:0] word_q;

    sf_clock_gate u_gate (
      .clk(clk),
      .enable((first_write & write_select_q[index]) | (second_write & write_after[index])),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= (result_valid & write_select_q[index]) ? result_word : remap_word;
    end

    assign entry[index] = word_q;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select_q <= OUT_QUEUE'(1);
      read_select_q <= OUT_QUEUE'(1);
      count_q <= '0;
    end else begin
      if (second_write)
        write_select_q <= {write_after[OUT_QUEUE-2:0], write_after[OUT_QUEUE-1]};
      else if (first_write)
        write_select_q <= write_after;
      if (send)
        read_select_q <= {read_select_q[OUT_QUEUE-2:0], read_select_q[OUT_QUEUE-1]};
      count_q <= count_q + COUNT_W'(first_write) + COUNT_W'(second_write) - COUNT_W'(send);
    end
  end

  assign pending = count_q;

  // SNOOP ORDER
  // A response counts the snoops queued ahead of it and leaves only once all of
  // them have left, never in the same cycle. Its own snoop enters with it and is
  // not counted. A remap response that arrives with a bank result also counts
  // that result's snoop.
  assign result_ahead = snoop_pending - COUNT_W'(snoop_send);
  assign remap_ahead = result_ahead + COUNT_W'(result_valid & result_snoop);

  always_ff @(posedge clk) begin
    for (int index = 0; index < OUT_QUEUE; index++) begin
      if (!rst_n)
        ahead_q[index] <= '0;
      else if (first_write & write_select_q[index])
        ahead_q[index] <= result_valid ? result_ahead : remap_ahead;
      else if (second_write & write_after[index])
        ahead_q[index] <= remap_ahead;
      else if (snoop_send & (ahead_q[index] != '0))
        ahead_q[index] <= ahead_q[index] - COUNT_W'(1);
    end
  end

  always_comb begin
    head_ahead = '0;
    for (int index = 0; index < OUT_QUEUE; index++)
      head_ahead |= ahead_q[index] & {COUNT_W{read_select_q[index]}};
  end

  assign ordered = head_ahead == '0;

  // CREDITS
  assign send = (count_q != '0) & (credits_q != '0) & ordered;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits_q <= '0;
    else
      credits_q <= credits_q + 4'(rsp_credit) - 4'(send);
  end

  // PORT REGISTER
  always_comb begin
    head = '0;
    for (int index = 0; index < OUT_QUEUE; index++)
      head |= entry[index] & {WORD_W{read_select_q[index]}};
  end

  sf_clock_gate u_port_gate (
    .clk(clk),
    .enable(send),
    .test_enable(scan_en),
    .gclk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    flit_q <= head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= send;
  end

  assign rsp_valid = valid_q;
  assign rsp_flit = {{(RSP_FLIT_W - WORD_W){1'b0}}, flit_q};

endmodule
