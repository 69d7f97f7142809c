// Plane evaluation at four samples

module zsu_plane_eval #(
  parameter int ANCHOR_BITS = 26
) (
  input  logic                   clk,
  input  logic                   product_enable,
  input  logic                   depth_enable,

  input  logic [ANCHOR_BITS-1:0] anchor,
  input  logic [19:0]            slope_x,
  input  logic [19:0]            slope_y,
  input  logic [15:0]            offset_x,
  input  logic [15:0]            offset_y,
  input  logic                   shift_x,

  output logic [95:0]            depth
);

  localparam int SUM_BITS = 27;
  localparam int LOW_BITS = 13;
  localparam int HIGH_BITS = SUM_BITS - LOW_BITS;

  typedef logic [SUM_BITS-1:0] row_t;

  row_t shifted_slope;

  // Form a radix-4 Booth term in ones' complement. The missing 1 is added in free low bits of another row.
  function automatic row_t booth_term(input logic [19:0] slope, input logic [2:0] code);
    row_t magnitude;
    logic single;
    logic double;
    single = code[1] ^ code[0];
    double = (code[2] && !code[1] && !code[0]) || (!code[2] && code[1] && code[0]);
    magnitude = '0;
    if (single) begin
      magnitude = SUM_BITS'($signed(slope));
    end else if (double) begin
      magnitude = SUM_BITS'($signed({slope, 1'b0}));
    end
    return code[2] ? ~magnitude : magnitude;
  endfunction

  // Compress three rows to sum and carry
  function automatic logic [2*SUM_BITS-1:0] compress(input row_t a, input row_t b, input row_t c);
    row_t sum;
    row_t carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Add with a Sklansky prefix tree
  function automatic row_t add_fast(input row_t a, input row_t b);
    row_t carry_generate;
    row_t carry_propagate;
    row_t half_sum;
    logic [4:0] source;
    carry_generate = a & b;
    carry_propagate = a ^ b;
    half_sum = carry_propagate;
    for (int level = 0; level < 5; level++) begin
      for (int i = SUM_BITS - 1; i >= 0; i--) begin
        if (((i >> level) & 1) == 1) begin
          source = 5'(((i >> level) << level) - 1);
          carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[source]);
          carry_propagate[i] = carry_propagate[i] & carry_propagate[source];
        end
      end
    end
    return half_sum ^ {carry_generate[SUM_BITS-2:0], 1'b0};
  endfunction

  // Add 16 sixteenths of slope for the odd pixel of a face
  assign shifted_slope = shift_x ? SUM_BITS'($signed({slope_x, 4'd0})) : '0;

  for (genvar s = 0; s < 4; s++) begin : gen_sample
    logic [4:0]           x_code;
    logic [4:0]           y_code;
    row_t                 term [6];
    row_t                 sum_1;
    row_t                 carry_1;
    row_t                 sum_2;
    row_t                 carry_2;
    row_t                 sum_3;
    row_t                 carry_3;
    row_t                 sum_4;
    row_t                 carry_4;
    logic [LOW_BITS:0]    low;
    logic [HIGH_BITS-1:0] high;
    logic [LOW_BITS-1:0]  low_q;
    logic                 low_carry_q;
    logic [HIGH_BITS-1:0] high_sum_q;
    logic [HIGH_BITS-1:0] high_carry_q;
    row_t                 total;

    // Form Booth terms and corrections
    assign x_code = {offset_x[4*s +: 4], 1'b0};
    assign y_code = {offset_y[4*s +: 4], 1'b0};

    assign term[0] = SUM_BITS'($signed(anchor));
    assign term[1] = booth_term(slope_x, x_code[2:0]);
    assign term[2] = (booth_term(slope_x, x_code[4:2]) << 2) | SUM_BITS'({1'b0, x_code[2]} + {1'b0, y_code[2]});
    assign term[3] = shifted_slope | SUM_BITS'({{1'b0, x_code[4]} + {1'b0, y_code[4]}, 2'd0});
    assign term[4] = booth_term(slope_y, y_code[2:0]);
    assign term[5] = booth_term(slope_y, y_code[4:2]) << 2;

    // Reduce six rows to two
    assign {carry_1, sum_1} = compress(term[0], term[1], term[2]);
    assign {carry_2, sum_2} = compress(term[3], term[4], term[5]);
    assign {carry_3, sum_3} = compress(sum_1, carry_1, sum_2);
    assign {carry_4, sum_4} = compress(sum_3, carry_3, carry_2);

    // Add the low bits in the first cycle to balance the two
    assign low = (LOW_BITS+1)'(add_fast(SUM_BITS'(sum_4[LOW_BITS-1:0]), SUM_BITS'(carry_4[LOW_BITS-1:0])));

    always_ff @(posedge clk) begin
      if (product_enable) begin
        low_q <= low[LOW_BITS-1:0];
        low_carry_q <= low[LOW_BITS];
        high_sum_q <= sum_4[SUM_BITS-1:LOW_BITS];
        high_carry_q <= carry_4[SUM_BITS-1:LOW_BITS];
      end
    end

    // Add the high bits with the low carry, then clamp to 24 bits
    assign high = HIGH_BITS'(add_fast(SUM_BITS'({high_sum_q, low_carry_q}), SUM_BITS'({high_carry_q, low_carry_q})) >> 1);
    assign total = {high, low_q};

    always_ff @(posedge clk) begin
      if (depth_enable) begin
        if (total[SUM_BITS-1]) begin
          depth[24*s +: 24] <= 24'd0;
        end else if (total[SUM_BITS-2:24] != '0) begin
          depth[24*s +: 24] <= 24'hff_ffff;
        end else begin
          depth[24*s +: 24] <= total[23:0];
        end
      end
    end
  end

endmodule
