// Lookup queue in front of one bank.
module sf_lookup_queue
  import sf_pkg::*;
#(
  localparam int LOOKUP_W = OP_W + TAG_W + SET_W + CORE_W + CORE_W + STOP_W + TXN_W,
  localparam int COUNT_W = $clog2(BANK_QUEUE + 1)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                push,
  input  logic [LOOKUP_W-1:0] push_word,
  input  logic                pop,
  output logic [LOOKUP_W-1:0] head,
  output logic [COUNT_W-1:0]  count
);

  localparam int POINTER_W = $clog2(BANK_QUEUE);

  logic [POINTER_W-1:0]               write_pointer_q;
  logic [POINTER_W-1:0]               read_pointer_q;
  logic [COUNT_W-1:0]                 count_q;
  logic [BANK_QUEUE-1:0][LOOKUP_W-1:0] entry;

  // ENTRIES
  for (genvar index = 0; index < BANK_QUEUE; index++) begin : slot
    logic                entry_clk;
    logic [LOOKUP_W-1:0] word_q;

    sf_clock_gate u_gate (
      .clk(clk),
      .enable(push & (write_pointer_q == POINTER_W'(index))),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= push_word;
    end

    assign entry[index] = word_q;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push)
        write_pointer_q <= write_pointer_q + 1'b1;
      if (pop)
        read_pointer_q <= read_pointer_q + 1'b1;
      count_q <= count_q + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  assign head = entry[read_pointer_q];
  assign count = count_q;

endmodule
