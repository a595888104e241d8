// Remap configuration registers, bucket table and core map.
module sf_remap_registers
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // ACCESS
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [11:0] cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,   // upper bits reserved
  /* verilator lint_on UNUSEDSIGNAL */
  output logic cfg_ack,
  output logic cfg_hit,
  output logic [31:0] cfg_rdata,

  // TABLES
  output logic [SLICE_W-1:0] slice,
  output logic [BUCKETS-1:0] bucket_valid,
  output logic [BUCKETS-1:0][SLICE_W-1:0] bucket_owner,
  output logic [BUCKETS-1:0][SLOT_W-1:0] bucket_slot,
  output logic [CORES-1:0] core_live,
  output logic [CORES-1:0][CORE_W-1:0] core_index
);

  localparam int BUCKET_ENTRY_W = 1 + SLICE_W + SLOT_W;
  localparam int CORE_ENTRY_W = 1 + CORE_W;
  localparam int SCRATCH_W = 8;
  localparam int READ_W = BUCKET_ENTRY_W;

  logic slice_select;
  logic scratch_select;
  logic bucket_select;
  logic core_map_select;
  logic write;
  logic read;
  logic [BUCKET_W-1:0] bucket_number;
  logic [CORE_W-1:0] core_number;
  logic [BUCKET_ENTRY_W-1:0] entry_data;
  logic [SCRATCH_W-1:0] scratch;
  logic [READ_W-1:0] read_value;
  logic [READ_W-1:0] read_data_q;

  // ADDRESS DECODE
  assign slice_select = cfg_addr == REG_SLICE;
  assign scratch_select = cfg_addr == REG_SCRATCH;
  assign bucket_select = cfg_addr[11:BUCKET_W] == REG_BUCKET_BASE[11:BUCKET_W];
  assign core_map_select = cfg_addr[11:CORE_W] == REG_CORE_MAP_BASE[11:CORE_W];
  assign bucket_number = cfg_addr[BUCKET_W-1:0];
  assign core_number = cfg_addr[CORE_W-1:0];
  assign write = cfg_valid & cfg_write;
  assign read = cfg_valid & !cfg_write;

  // SLICE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice <= '0;
    end else if (write & slice_select) begin
      slice <= cfg_wdata[SLICE_W-1:0];
    end
  end

  // SCRATCH
  // Kept ungated and in a block of its own, because the respin rewires the
  // D pins of these flops to capture the misroute flag and bucket.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (write & scratch_select) begin
      scratch <= cfg_wdata[SCRATCH_W-1:0];
    end
  end

  // ENTRY WRITE DATA
  // Reset opens every entry's clock gate and drives zero here, so one gate
  // per bit resets the whole bucket table and core map.
  assign entry_data = rst_n ? cfg_wdata[BUCKET_ENTRY_W-1:0] : '0;

  // BUCKET TABLE
  for (genvar bucket = 0; bucket < BUCKETS; bucket++) begin : g_bucket
    logic enable;
    logic gated_clk;
    logic [BUCKET_ENTRY_W-1:0] entry_q;

    assign enable = !rst_n | write & bucket_select & (bucket_number == BUCKET_W'(bucket));

    sf_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gclk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_q <= entry_data;
    end

    assign bucket_valid[bucket] = entry_q[8];
    assign bucket_owner[bucket] = entry_q[7:3];
    assign bucket_slot[bucket] = entry_q[2:0];
  end

  // CORE MAP
  for (genvar core = 0; core < CORES; core++) begin : g_core
    logic enable;
    logic gated_clk;
    logic [CORE_ENTRY_W-1:0] entry_q;

    assign enable = !rst_n | write & core_map_select & (core_number == CORE_W'(core));

    sf_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gclk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_q <= entry_data[CORE_ENTRY_W-1:0];
    end

    assign core_live[core] = entry_q[6];
    assign core_index[core] = entry_q[5:0];
  end

  // READBACK
  always_comb begin
    read_value = '0;
    if (slice_select) begin
      read_value[SLICE_W-1:0] = slice;
    end
    if (scratch_select) begin
      read_value[SCRATCH_W-1:0] = scratch;
    end
    if (bucket_select) begin
      read_value = {bucket_valid[bucket_number],
                    bucket_owner[bucket_number],
                    bucket_slot[bucket_number]};
    end
    if (core_map_select) begin
      read_value[CORE_ENTRY_W-1:0] = {core_live[core_number], core_index[core_number]};
    end
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_hit <= 1'b0;
      read_data_q <= '0;
    end else begin
      cfg_ack <= cfg_valid;
      cfg_hit <= cfg_valid & (slice_select | scratch_select | bucket_select | core_map_select);
      read_data_q <= read ? read_value : '0;
    end
  end

  assign cfg_rdata = {{(32 - READ_W){1'b0}}, read_data_q};

endmodule
