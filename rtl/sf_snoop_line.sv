// Line address of a snoop, rebuilt from the returned tag, set and bank.
module sf_snoop_line
  import sf_pkg::*;
(
  input  logic [TAG_W-1:0]  tag,
  input  logic [SET_W-1:0]  set_index,
  input  logic [1:0]        bank,
  output logic [LINE_W-1:0] line
);

  assign line = {tag, set_index, bank};

endmodule
