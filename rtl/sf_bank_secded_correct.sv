// SEC-DED correction of one presence entry from its syndrome.
module sf_bank_secded_correct
  import sf_pkg::*;
(
  input  logic [LIVE-1:0] stored,
  input  logic [5:0]      syndrome,
  input  logic            odd,
  output logic [LIVE-1:0] data,
  output logic            corrected,
  output logic            uncorrectable
);

  // Hamming position of each data bit, skipping the powers of two
  function automatic logic [LIVE-1:0][5:0] positions();
    int count;
    count = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0 && count < LIVE) begin
        positions[count] = 6'(position);
        count++;
      end
    end
  endfunction

  localparam logic [LIVE-1:0][5:0] POSITION = positions();

  logic [LIVE-1:0] repaired;

  // An odd weight is taken as one flipped bit. A syndrome that names a check bit, or no bit,
  // leaves the data as stored.
  for (genvar index = 0; index < LIVE; index++) begin : repair_bit
    assign repaired[index] = stored[index] ^ (odd && syndrome == POSITION[index]);
  end

  assign corrected = odd;
  assign uncorrectable = !odd && syndrome != 6'd0;
  assign data = uncorrectable ? {LIVE{1'b1}} : repaired;

endmodule
