// Snoop queue, its credit counter and the snoop port register.
module sf_snoop_queue
  import sf_pkg::*;
#(
  localparam int COUNT_W = $clog2(OUT_QUEUE + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [SNP_FLIT_W-1:0] push_flit,

  input  logic [COUNT_W-1:0]    response_pending,
  input  logic                  response_send,

  output logic [COUNT_W-1:0]    pending,
  output logic                  send,

  output logic                  snp_valid,
  output logic [SNP_FLIT_W-1:0] snp_flit,
  input  logic                  snp_credit
);

  logic [OUT_QUEUE-1:0]                  write_select_q;
  logic [OUT_QUEUE-1:0]                  read_select_q;
  logic [COUNT_W-1:0]                    count_q;
  logic [3:0]                            credits_q;
  logic [OUT_QUEUE-1:0][SNP_FLIT_W-1:0]  entry;
  logic [SNP_FLIT_W-1:0]                 head;

  logic [OUT_QUEUE-1:0][COUNT_W-1:0]     ahead_q;      // older responses still queued
  logic [COUNT_W-1:0]                    push_ahead;
  logic [COUNT_W-1:0]                    head_ahead;
  logic                                  ordered;

  logic                                  port_clk;
  logic                                  valid_q;
  logic [SNP_FLIT_W-1:0]                 flit_q;

  // ENTRIES
  for (genvar index = 0; index < OUT_QUEUE; index++) begin : slot
    logic                  entry_clk;
    logic [SNP_FLIT_W-1:0] word_q;

    sf_clock_gate u_gate (
      .clk(clk),
      .enable(push & write_select_q[index]),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= push_flit;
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
      if (push)
        write_select_q <= {write_select_q[OUT_QUEUE-2:0], write_select_q[OUT_QUEUE-1]};
      if (send)
        read_select_q <= {read_select_q[OUT_QUEUE-2:0], read_select_q[OUT_QUEUE-1]};
      count_q <= count_q + COUNT_W'(push) - COUNT_W'(send);
    end
  end

  assign pending = count_q;

  // RESPONSE ORDER
  // A snoop counts the responses queued ahead of it, its own included, since
  // they enter together. It may leave in the cycle in which the last of them
  // does.
  assign push_ahead = response_pending - COUNT_W'(response_send) + COUNT_W'(1);

  always_ff @(posedge clk) begin
    for (int index = 0; index < OUT_QUEUE; index++) begin
      if (!rst_n)
        ahead_q[index] <= '0;
      else if (push & write_select_q[index])
        ahead_q[index] <= push_ahead;
      else if (response_send & (ahead_q[index] != '0))
        ahead_q[index] <= ahead_q[index] - COUNT_W'(1);
    end
  end

  always_comb begin
    head_ahead = '0;
    for (int index = 0; index < OUT_QUEUE; index++)
      head_ahead |= ahead_q[index] & {COUNT_W{read_select_q[index]}};
  end

  assign ordered = (head_ahead == '0) | ((head_ahead == COUNT_W'(1)) & response_send);

  // CREDITS
  assign send = (count_q != '0) & (credits_q != '0) & ordered;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits_q <= '0;
    else
      credits_q <= credits_q + 4'(snp_credit) - 4'(send);
  end

  // PORT REGISTER
  always_comb begin
    head = '0;
    for (int index = 0; index < OUT_QUEUE; index++)
      head |= entry[index] & {SNP_FLIT_W{read_select_q[index]}};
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

  assign snp_valid = valid_q;
  assign snp_flit = flit_q;

endmodule
