// Tag compare and victim choice over the ways of one set.
module sf_bank_match
  import sf_pkg::*;
(
  input  logic [TAG_SRAMS-1:0][127:0] tag_words,
  input  logic [TAG_W-1:0]            tag,
  input  logic [PLRU_BITS-1:0]        plru,
  output logic                        hit,
  output logic [WAYS-1:0]             select,
  output logic                        victim_live,
  output logic                        parity_error
);

  // Tree nodes whose right side holds at least one way
  localparam logic [PLRU_BITS-1:0] RIGHT_PRESENT = {WAYS > 7, 1'b1, 1'b1, 1'b1, WAYS > 6, 1'b1, 1'b1};

  logic [WAYS-1:0] valid;
  logic [WAYS-1:0] bad;
  logic [WAYS-1:0] hits;
  logic [WAYS-1:0] bad_first;
  logic [WAYS-1:0] invalid_first;
  logic [WAYS-1:0] tree_way;
  logic [WAYS-1:0] victim;
  logic [PLRU_BITS-1:0] pointer;

  // WAY STATUS
  for (genvar way = 0; way < WAYS; way++) begin : way_status
    logic [31:0] entry;
    assign entry = tag_words[way / 4][32 * (way % 4) +: 32];
    assign bad[way] = ^entry;
    assign valid[way] = entry[TAG_W];
    assign hits[way] = valid[way] && !bad[way] && entry[TAG_W-1:0] == tag;
  end

  // LOWEST BAD AND INVALID WAYS
  always_comb begin
    bad_first = '0;
    invalid_first = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (bad[way]) begin
        bad_first = '0;
        bad_first[way] = 1'b1;
      end
      if (!valid[way] && !bad[way]) begin
        invalid_first = '0;
        invalid_first[way] = 1'b1;
      end
    end
  end

  // TREE WALK
  // Pointers into a side without ways are forced left, so a missing way is never chosen.
  assign pointer = plru & RIGHT_PRESENT;

  for (genvar way = 0; way < WAYS; way++) begin : tree_leaf
    localparam logic [2:0] INDEX = 3'(way);
    localparam int HALF = 1 + way / 4;
    localparam int PAIR = 3 + way / 2;
    assign tree_way[way] = pointer[0] == INDEX[2] && pointer[HALF] == INDEX[1] && pointer[PAIR] == INDEX[0];
  end

  // VICTIM
  always_comb begin
    if (|bad) begin
      victim = bad_first;
    end else if (|invalid_first) begin
      victim = invalid_first;
    end else begin
      victim = tree_way;
    end
  end

  assign hit = |hits;
  assign select = hit ? hits : victim;
  assign victim_live = !(|bad) && !(|invalid_first);
  assign parity_error = |bad;

endmodule
