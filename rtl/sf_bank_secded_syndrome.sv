// SEC-DED syndrome and overall parity of one presence entry.
module sf_bank_secded_syndrome
  import sf_pkg::*;
(
  input  logic [LIVE+6:0] entry,
  output logic [5:0]      syndrome,
  output logic            odd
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

  // Data bits covered by each check bit
  function automatic logic [5:0][LIVE-1:0] masks();
    logic [LIVE-1:0][5:0] table_positions;
    table_positions = positions();
    for (int check = 0; check < 6; check++) begin
      for (int index = 0; index < LIVE; index++) begin
        masks[check][index] = table_positions[index][check];
      end
    end
  endfunction

  localparam logic [5:0][LIVE-1:0] MASK = masks();

  for (genvar index = 0; index < 6; index++) begin : syndrome_bit
    assign syndrome[index] = ^(entry[LIVE-1:0] & MASK[index]) ^ entry[LIVE+index];
  end

  assign odd = ^entry;

endmodule
