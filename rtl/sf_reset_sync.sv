// Reset synchroniser with synchronous assertion and release.
module sf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic capture1_q;
  logic capture2_q;
  logic stage1_q;
  logic stage2_q;

  // ASYNCHRONOUS CAPTURE
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      capture1_q <= 1'b0;
      capture2_q <= 1'b0;
    end else begin
      capture1_q <= 1'b1;
      capture2_q <= capture1_q;
    end
  end

  // SYNCHRONOUS STAGES
  // Plain flops here keep assertion off the asynchronous path, so every
  // register behind sees reset fall and rise on the same clock edge.
  always_ff @(posedge clk) begin
    stage1_q <= capture2_q;
    stage2_q <= stage1_q;
  end

  // SCAN BYPASS
  assign rst_n_out = scan_mode ? rst_n_in : stage2_q;

endmodule
