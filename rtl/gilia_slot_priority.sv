// Lowest set bit of a 64-bit mask, as a tree of four-way stages. The index
// is 63 when no bit is set.
module gilia_slot_priority (
  input  logic [63:0] bits,
  output logic [5:0]  index
);

  // The fourth bit is implied: it is taken when the lower three are clear.
  function automatic logic [1:0] lowest_of_four(input logic [2:0] value);
    if (value[0]) begin
      lowest_of_four = 2'd0;
    end else if (value[1]) begin
      lowest_of_four = 2'd1;
    end else if (value[2]) begin
      lowest_of_four = 2'd2;
    end else begin
      lowest_of_four = 2'd3;
    end
  endfunction

  // groups of four bits
  logic [15:0]      any_four;
  logic [15:0][1:0] index_four;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      any_four[group]   = |bits[4*group +: 4];
      index_four[group] = lowest_of_four(bits[4*group +: 3]);
    end
  end

  // groups of sixteen bits
  logic [2:0]      any_sixteen;
  logic [3:0][3:0] index_sixteen;
  logic [1:0]      lowest_group;

  always_comb begin
    for (int group = 0; group < 3; group++) begin
      any_sixteen[group] = |any_four[4*group +: 4];
    end
    for (int group = 0; group < 4; group++) begin
      lowest_group         = lowest_of_four(any_four[4*group +: 3]);
      index_sixteen[group] = {lowest_group, index_four[4*group + int'(lowest_group)]};
    end
  end

  // whole mask
  logic [1:0] lowest_sixteen;

  assign lowest_sixteen = lowest_of_four(any_sixteen);
  assign index          = {lowest_sixteen, index_sixteen[lowest_sixteen]};

endmodule
