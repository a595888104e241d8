// Testbench that checks that the slice's control outputs are known once reset has acted.
`timescale 1ns/1ps
module four_state_tb;

  import sf_pkg::*;

  localparam int RESET_RING_CYCLES = 6;
  localparam int IDLE_CYCLES = 600;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    forever begin
      #0.556 clk = 1'b1;
      #0.555 clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever #5 ring_clk = ~ring_clk;
  end

  // IDLE INPUTS
  // Only the inputs are driven from time zero, so every unknown comes from
  // uninitialised state inside the slice.
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [SLICE_CHAINS-1:0] scan_in = '0;
  logic [SLICE_CHAINS-1:0] scan_out;
  logic req_credit;
  logic snp_valid;
  logic [SNP_FLIT_W-1:0] snp_flit;
  logic rsp_valid;
  logic [RSP_FLIT_W-1:0] rsp_flit;
  logic ring_out_valid;
  logic [RING_W-1:0] ring_out_packet;

  sf_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_flit({REQ_FLIT_W{1'b0}}),
    .req_credit(req_credit),
    .snp_valid(snp_valid),
    .snp_flit(snp_flit),
    .snp_credit(1'b0),
    .rsp_valid(rsp_valid),
    .rsp_flit(rsp_flit),
    .rsp_credit(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_packet({RING_W{1'b0}}),
    .ring_out_valid(ring_out_valid),
    .ring_out_packet(ring_out_packet)
  );

  // CONTROL OUTPUTS
  // Sampled mid-cycle in their own domain. Checking starts with the release
  // of reset, when both synchronisers have held their domain in reset for
  // several edges.
  logic checking = 1'b0;
  int mesh_cycles = 0;
  int ring_cycles = 0;
  int unknown_req_credit = 0;
  int unknown_snp_valid = 0;
  int unknown_rsp_valid = 0;
  int unknown_ring_out_valid = 0;

  always @(negedge clk) begin
    if (checking) begin
      mesh_cycles++;
      if ($isunknown(req_credit) && unknown_req_credit++ == 0)
        $display("four_state first req_credit %b in mesh cycle %0d at %0.3f ns", req_credit, mesh_cycles, $realtime);
      if ($isunknown(snp_valid) && unknown_snp_valid++ == 0)
        $display("four_state first snp_valid %b in mesh cycle %0d at %0.3f ns", snp_valid, mesh_cycles, $realtime);
      if ($isunknown(rsp_valid) && unknown_rsp_valid++ == 0)
        $display("four_state first rsp_valid %b in mesh cycle %0d at %0.3f ns", rsp_valid, mesh_cycles, $realtime);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_cycles++;
      if ($isunknown(ring_out_valid) && unknown_ring_out_valid++ == 0)
        $display("four_state first ring_out_valid %b in ring cycle %0d at %0.3f ns", ring_out_valid, ring_cycles, $realtime);
    end
  end

  // SEQUENCE
  initial begin
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(posedge clk);
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    checking <= 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    #0.1;
    $display("four_state req_credit %0d %0d", mesh_cycles, unknown_req_credit);
    $display("four_state snp_valid %0d %0d", mesh_cycles, unknown_snp_valid);
    $display("four_state rsp_valid %0d %0d", mesh_cycles, unknown_rsp_valid);
    $display("four_state ring_out_valid %0d %0d", ring_cycles, unknown_ring_out_valid);
    $display("four_state end");
    $finish;
  end

endmodule
