// Simulation model of the fakeram_256x128 SRAM macro.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // A write replaces the word, and the output holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
    if (fakeram_upset_pkg::pending != 0) begin
      apply_upsets();
    end
  end

  // UPSETS
  // A testbench can plant stored-bit flips through fakeram_upset_pkg, which holds none otherwise.
  // They land at this edge, on the written data when the edge writes their word.
  task automatic apply_upsets();
    string path;
    fakeram_upset_pkg::fakeram_upset_t upset;
    path = $sformatf("%m");
    for (upset = fakeram_upset_pkg::take(path); upset.found; upset = fakeram_upset_pkg::take(path)) begin
      memory[upset.word] <= (ce_in && we_in && upset.word == addr_in ? wd_in : memory[upset.word]) ^ upset.bits;
    end
  endtask

endmodule
