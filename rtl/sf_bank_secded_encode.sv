// SEC-DED encoder for one presence entry.
module sf_bank_secded_encode
  import sf_pkg::*;
(
  input  logic [LIVE-1:0] data,
  output logic [LIVE+6:0] entry
);

  logic [5:0] check;
  logic       data_parity;

  // With the check bits zero, the syndrome is the check bits themselves.
  sf_bank_secded_syndrome u_syndrome (
    .entry({7'd0, data}),
    .syndrome(check),
    .odd(data_parity)
  );

  assign entry[LIVE-1:0] = data;
  assign entry[LIVE+5:LIVE] = check;
  assign entry[LIVE+6] = data_parity ^ (^check);

endmodule
