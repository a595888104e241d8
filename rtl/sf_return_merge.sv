// One step of the return bus merge, built from the kit's OR cells.
module sf_return_merge #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] bank_result,
  input  logic [WIDTH-1:0] chain,
  output logic [WIDTH-1:0] merged
);

  // Cells rather than an operator, so that synthesis keeps the merge order and
  // does not regroup the steps into wider gates that span the channel.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    OR2x2_ASAP7_75t_R u_or (
      .A(bank_result[bit_index]),
      .B(chain[bit_index]),
      .Y(merged[bit_index])
    );
  end

endmodule
