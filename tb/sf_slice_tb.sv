// Self-checking testbench of the snoop-filter slice.
module sf_slice_tb;

  import sf_interface_pkg::*;
  import sf_bench_pkg::*;
  import sf_test_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS
  string test = "workload";
  int seed = 1;
  real period_ns = 1.111;
  logic clk = 0;
  logic ring_clk = 0;

  initial begin
    real high_ns;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high_ns) clk = 1;
      #(period_ns - high_ns) clk = 0;
    end
  end

  initial begin
    #3.7;
    forever #5 ring_clk = ~ring_clk;
  end

  sf_bench_if bench_if (
    .clk(clk),
    .ring_clk(ring_clk)
  );

  // The mesh stop releases rst_n through its own synchroniser, one cycle earlier when stop_early is set.
  logic [1:0] stop_sync = 0;
  logic stop_rst_n;

  always @(posedge clk or negedge bench_if.rst_n)
    if (!bench_if.rst_n)
      stop_sync <= 0;
    else
      stop_sync <= {stop_sync[0], 1'b1};

  assign stop_rst_n = stop_early ? stop_sync[0] : stop_sync[1];

  // DUT
  logic req_valid;
  logic [REQ_FLIT_W-1:0] req_flit;
  logic req_credit;
  logic snp_valid;
  logic [SNP_FLIT_W-1:0] snp_flit;
  logic snp_credit;
  logic rsp_valid;
  logic [RSP_FLIT_W-1:0] rsp_flit;
  logic rsp_credit;
  logic ring_out_valid;
  logic [RING_W-1:0] ring_out_packet;
  logic [SLICE_CHAINS-1:0] scan_out;

  sf_slice dut (
    .clk(clk),
    .rst_n(bench_if.rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(bench_if.ring_rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in({SLICE_CHAINS{1'b0}}),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_flit(req_flit),
    .req_credit(req_credit),
    .snp_valid(snp_valid),
    .snp_flit(snp_flit),
    .snp_credit(snp_credit),
    .rsp_valid(rsp_valid),
    .rsp_flit(rsp_flit),
    .rsp_credit(rsp_credit),
    .ring_in_valid(bench_if.ring_in_valid),
    .ring_in_packet(bench_if.ring_in_packet),
    .ring_out_valid(ring_out_valid),
    .ring_out_packet(ring_out_packet)
  );

  sf_mesh_stop u_stop (
    .clk(clk),
    .stop_rst_n(stop_rst_n),
    .req_valid(req_valid),
    .req_flit(req_flit),
    .req_credit(req_credit),
    .snp_valid(snp_valid),
    .snp_flit(snp_flit),
    .snp_credit(snp_credit),
    .rsp_valid(rsp_valid),
    .rsp_flit(rsp_flit),
    .rsp_credit(rsp_credit)
  );

  // MESH-SIDE CHECKS
  int mesh_reset_edges = 0;

  always @(posedge clk) begin
    if (!bench_if.rst_n) begin
      if (mesh_reset_edges < RESET_REACH + 1)
        mesh_reset_edges++;
      else begin
        mesh_checks = 1;
        if (req_credit || snp_valid || rsp_valid)
          board.fail("slice link active during mesh reset");
      end
    end
    else
      mesh_reset_edges = 0;

    if (mesh_checks && bench_if.rst_n && req_credit && !credit_allowed)
      board.fail("request credit granted while the slice is not enabled");

    if (mesh_checks && bench_if.rst_n && cycle % 256 == 0 && !hold_snoop_credits && !hold_response_credits)
      board.check_stale(cycle, stale_since, 4000);
  end

  // RING MONITOR
  int ring_reset_edges = 0;
  int ring_release_edges = 0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!bench_if.ring_rst_n) begin
      ring_release_edges = 0;
      if (ring_reset_edges < RESET_REACH + 1)
        ring_reset_edges++;
      else begin
        ring_checks = 1;
        if (ring_out_valid)
          board.fail("ring output active during ring reset");
      end
    end
    else begin
      ring_reset_edges = 0;
      if (ring_release_edges <= RING_QUIET)
        ring_release_edges++;
      if (bench_if.ring_in_valid && ring_release_edges <= RING_QUIET)
        board.fail($sformatf("ring packet sent %0d ring_clk cycles after ring reset release", ring_release_edges - 1));
      if (ring_checks && ring_out_valid) begin
        if (ring_waiting == 0)
          board.fail($sformatf("unexpected ring packet %h", ring_out_packet));
        else begin
          ring_waiting--;
          ring_answers.push_back(ring_out_packet);
          ring_answer_cycles.push_back(ring_cycle);
        end
      end
    end
  end

  // MAIN
  sf_test test_program;

  initial begin
    board = new();
    test_program = new(bench_if, test, seed, period_ns);
    fork
      test_program.run();
      begin
        if ($test$plusargs("then="))
          #200us;
        case (test)
          "mesh_reset": #1ms;
          "ring_reset": #400us;
          "misroute": #320us;
          "random": #(seed % 2 == 0 ? 200us : 320us);  // odd seeds run half the core-map rotation
          default: #200us;
        endcase
        board.fail($sformatf("watchdog: test %s did not finish", test));
        test_program.finish_run();
      end
    join_any
  end

endmodule
