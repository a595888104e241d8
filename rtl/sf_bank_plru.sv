// Pseudo-LRU bits of every set, in clock-gated groups of rows.
module sf_bank_plru
  import sf_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic [SET_W-1:0]     read_set,
  output logic [PLRU_BITS-1:0] read_bits,
  input  logic                 write_enable,
  input  logic [SET_W-1:0]     write_set,
  input  logic [PLRU_BITS-1:0] write_bits
);

  localparam int GROUP_ROWS = 16;
  localparam int GROUPS = SETS / GROUP_ROWS;
  localparam int ROW_W = $clog2(GROUP_ROWS);

  logic [PLRU_BITS-1:0] rows [SETS];

  // ROW GROUPS
  // A group's clock runs only in a cycle that writes one of its rows.
  for (genvar group = 0; group < GROUPS; group++) begin : row_group
    logic group_enable;
    logic group_clock;

    assign group_enable = write_enable && write_set[SET_W-1:ROW_W] == group;

    sf_clock_gate u_gate (
      .clk(clk),
      .enable(group_enable),
      .test_enable(scan_en),
      .gclk(group_clock)
    );

    for (genvar row = 0; row < GROUP_ROWS; row++) begin : row_store
      logic [PLRU_BITS-1:0] bits;

      always_ff @(posedge group_clock) begin
        if (write_enable && write_set[ROW_W-1:0] == row) begin
          bits <= write_bits;
        end
      end

      assign rows[group * GROUP_ROWS + row] = bits;
    end
  end

  // READ PORT
  assign read_bits = rows[read_set];

endmodule
