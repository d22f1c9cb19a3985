// ============================================================================
// ca_victim_select.sv  Victim choice and ageing for the replacement policy
// ============================================================================

module ca_victim_select (
  input  logic [11:0] invalid,
  input  logic [11:0] locked,
  input  logic [23:0] rrpv,
  output logic [11:0] victim,
  output logic        found,
  output logic [23:0] aged_rrpv
);

  logic [11:0] free_invalid;
  logic [11:0] at_level [4];
  logic [11:0] first_invalid;
  logic [11:0] first_at_level [4];
  logic [1:0]  top_level;
  logic [1:0]  age_step;

  // Ways at each re-reference value, unlocked only
  always_comb begin
    for (int level = 0; level < 4; level++) begin
      for (int way = 0; way < 12; way++) begin
        at_level[level][way] = !locked[way] && rrpv[2*way +: 2] == 2'(level);
      end
    end
  end

  assign free_invalid = invalid & ~locked;

  // First way of each candidate set, all found side by side so that the
  // choice below is a single priority select
  function automatic logic [11:0] first_way(input logic [11:0] ways);
    logic [11:0] first;
    for (int way = 0; way < 12; way++) begin
      first[way] = ways[way] && (ways & ((12'(1) << way) - 12'd1)) == '0;
    end
    return first;
  endfunction

  always_comb begin
    first_invalid = first_way(free_invalid);
    for (int level = 0; level < 4; level++) begin
      first_at_level[level] = first_way(at_level[level]);
    end
  end

  always_comb begin
    if (at_level[3] != '0) begin
      top_level = 2'd3;
    end else if (at_level[2] != '0) begin
      top_level = 2'd2;
    end else if (at_level[1] != '0) begin
      top_level = 2'd1;
    end else begin
      top_level = 2'd0;
    end
  end

  // Invalid ways first, else the first way with the largest value
  always_comb begin
    if (free_invalid != '0) begin
      victim = first_invalid;
    end else if (at_level[3] != '0) begin
      victim = first_at_level[3];
    end else if (at_level[2] != '0) begin
      victim = first_at_level[2];
    end else if (at_level[1] != '0) begin
      victim = first_at_level[1];
    end else begin
      victim = first_at_level[0];
    end
  end

  assign found = ~locked != '0;

  // Age every way so that the largest unlocked value reaches 3
  assign age_step = free_invalid != '0 ? 2'd0 : 2'd3 - top_level;

  always_comb begin
    for (int way = 0; way < 12; way++) begin
      aged_rrpv[2*way +: 2] = 3'(rrpv[2*way +: 2]) + 3'(age_step) > 3'd3 ? 2'd3 : rrpv[2*way +: 2] + age_step;
    end
  end

endmodule
