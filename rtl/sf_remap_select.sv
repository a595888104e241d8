// Snoop-target expansion from live-core presence to physical cores.
module sf_remap_select
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // RETURN BUS
  input  logic ret_valid,
  input  logic ret_hit,
  input  logic [LIVE-1:0] ret_presence,
  input  logic [CORE_W-1:0] ret_live,

  // CORE MAP
  input  logic [CORES-1:0] core_live,
  input  logic [CORES-1:0][CORE_W-1:0] core_index,

  output logic [CORES-1:0] tgt_vector
);

  logic valid_q;
  logic hit_q;
  logic [LIVE-1:0] presence_q;
  logic [CORE_W-1:0] live_q;
  logic [LIVE-1:0] holders;
  logic [CORES-1:0] selected;

  // EXPANDER INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    hit_q <= ret_hit;
    presence_q <= ret_presence;
    live_q <= ret_live;
  end

  // REQUESTER REMOVAL
  for (genvar index = 0; index < LIVE; index++) begin : g_holder
    assign holders[index] = presence_q[index] & !(hit_q & (live_q == CORE_W'(index)));
  end

  // SELECT NETWORK
  // The selects come straight from the core-map flops, which change only on
  // a configuration write. This keeps the decode off the snoop path.
  for (genvar core = 0; core < CORES; core++) begin : g_target
    sf_remap_select_mux u_mux (
      .presence(holders),
      .index(core_index[core]),
      .selected(selected[core])
    );
  end

  // SNOOP-TARGET REGISTER
  always_ff @(posedge clk) begin
    tgt_vector <= selected & core_live & {CORES{valid_q}};
  end

endmodule
