// One presence bit picked by a live index, as a two-level AND-OR.
module sf_remap_select_mux
  import sf_pkg::*;
(
  input  logic [LIVE-1:0] presence,
  input  logic [CORE_W-1:0] index,
  output logic selected
);

  localparam int MEMBERS = 8;
  localparam int GROUPS = LIVE / MEMBERS;  // LIVE is a multiple of eight

  logic [GROUPS-1:0] group_select;
  logic [MEMBERS-1:0] member_select;
  logic [GROUPS-1:0] group_hit;

  // DECODE
  // Indexes of 56 and above select no group and give zero.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group_select
    assign group_select[group] = index[5:3] == 3'(group);
  end

  for (genvar member = 0; member < MEMBERS; member++) begin : g_member_select
    assign member_select[member] = index[2:0] == 3'(member);
  end

  // GROUP MUXES
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign group_hit[group] = |(member_select & presence[group * MEMBERS +: MEMBERS]);
  end

  assign selected = |(group_select & group_hit);

endmodule
