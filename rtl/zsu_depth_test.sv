// Sample depth compare

module zsu_depth_test #(
  parameter int COUNT = 4
) (
  input  logic [24*COUNT-1:0] face_depth,
  input  logic [24*COUNT-1:0] stored_depth,
  output logic [COUNT-1:0]    greater,
  output logic [COUNT-1:0]    equal
);

  // Compare as a tree over bit pairs, padded to 32 bits
  function automatic logic [1:0] compare(input logic [23:0] a, input logic [23:0] b);
    logic [31:0] above;
    logic [31:0] same;
    above = {8'd0, a & ~b};
    same = {8'hff, ~(a ^ b)};
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < (16 >> level); i++) begin
        above[i] = above[2*i+1] | (same[2*i+1] & above[2*i]);
        same[i] = same[2*i+1] & same[2*i];
      end
    end
    return {above[0], same[0]};
  endfunction

  for (genvar s = 0; s < COUNT; s++) begin : gen_sample
    assign {greater[s], equal[s]} = compare(face_depth[24*s +: 24], stored_depth[24*s +: 24]);
  end

endmodule
