// Saturating count of a 64-bit mask as a thermometer, where at_least[k] is
// set when k or more bits are set (k = 1 to 5). Each stage of the tree
// merges two thermometers, which is shallower than a binary adder tree.
module gilia_slot_count (
  input  logic [63:0] bits,
  output logic [5:1]  at_least
);

  function automatic logic [5:1] merge(input logic [5:1] left, input logic [5:1] right);
    logic [5:0] left_full;
    logic [5:0] right_full;

    left_full  = {left, 1'b1};
    right_full = {right, 1'b1};
    merge      = '0;
    for (int total = 1; total <= 5; total++) begin
      for (int part = 0; part <= total; part++) begin
        merge[total] = merge[total] | (left_full[part] & right_full[total-part]);
      end
    end
  endfunction

  logic [31:0][5:1] level_one;
  logic [15:0][5:1] level_two;
  logic [7:0][5:1]  level_three;
  logic [3:0][5:1]  level_four;
  logic [1:0][5:1]  level_five;

  always_comb begin
    for (int node = 0; node < 32; node++) begin
      level_one[node] = {3'b000, bits[2*node] & bits[2*node+1], bits[2*node] | bits[2*node+1]};
    end
    for (int node = 0; node < 16; node++) begin
      level_two[node] = merge(level_one[2*node], level_one[2*node+1]);
    end
    for (int node = 0; node < 8; node++) begin
      level_three[node] = merge(level_two[2*node], level_two[2*node+1]);
    end
    for (int node = 0; node < 4; node++) begin
      level_four[node] = merge(level_three[2*node], level_three[2*node+1]);
    end
    for (int node = 0; node < 2; node++) begin
      level_five[node] = merge(level_four[2*node], level_four[2*node+1]);
    end
  end

  assign at_least = merge(level_five[0], level_five[1]);

endmodule
