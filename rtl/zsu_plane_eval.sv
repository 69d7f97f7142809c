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
  localparam int BLOCK_BITS = 6;
  localparam int BLOCKS = (SUM_BITS + BLOCK_BITS - 1) / BLOCK_BITS;
  localparam int TOP_BASE = (BLOCKS - 1) * BLOCK_BITS;

  typedef logic [SUM_BITS-1:0] row_t;

  // Radix-4 Booth digit as negate, one and two times selects
  typedef struct packed {
    logic negate;
    logic one;
    logic two;
  } digit_t;

  row_t shifted_slope;

  // Decode a Booth digit from three offset bits
  function automatic digit_t booth_digit(input logic [2:0] code);
    digit_t digit;
    digit.negate = code[2];
    digit.one = code[1] ^ code[0];
    digit.two = (code[2] && !code[1] && !code[0]) || (!code[2] && code[1] && code[0]);
    return digit;
  endfunction

  // Form a Booth term in ones' complement. The missing 1 is added in free low bits of another row.
  function automatic row_t booth_term(input logic [19:0] slope, input digit_t digit);
    row_t magnitude;
    magnitude = '0;
    if (digit.one) begin
      magnitude = SUM_BITS'($signed(slope));
    end else if (digit.two) begin
      magnitude = SUM_BITS'($signed({slope, 1'b0}));
    end
    return digit.negate ? ~magnitude : magnitude;
  endfunction

  // Compress three rows to sum and carry
  function automatic logic [2*SUM_BITS-1:0] compress(input row_t a, input row_t b, input row_t c);
    row_t sum;
    row_t carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Add 16 sixteenths of slope for the odd pixel of a face
  assign shifted_slope = shift_x ? SUM_BITS'($signed({slope_x, 4'd0})) : '0;

  for (genvar s = 0; s < 4; s++) begin : gen_sample
    digit_t [1:0]         x_digit_q;
    digit_t [1:0]         y_digit_q;
    row_t                 term [6];
    row_t                 sum_1;
    row_t                 carry_1;
    row_t                 sum_2;
    row_t                 carry_2;
    row_t                 sum_3;
    row_t                 carry_3;
    row_t                 sum_4;
    row_t                 carry_4;
    row_t                 block_sum;
    logic [BLOCKS-2:0]    block_generate;
    logic [BLOCKS-2:0]    block_propagate;
    row_t                 block_sum_q;
    logic [BLOCKS-2:0]    block_generate_q;
    logic [BLOCKS-2:0]    block_propagate_q;
    logic [BLOCKS-1:0]    carry_in;
    logic [23:0]          total;
    logic                 top_ones;
    logic                 top_increment;
    logic [2:0]           top_plus_one;
    logic                 negative;
    logic                 overflow;

    // Register the decoded offsets
    // Keep these flops, because synthesis would merge the equal copies of the three evaluators and give every
    // select line about 60 loads across the lane.
    (* keep *)
    always_ff @(posedge clk) begin
      x_digit_q[0] <= booth_digit({offset_x[4*s +: 2], 1'b0});
      x_digit_q[1] <= booth_digit(offset_x[4*s+1 +: 3]);
      y_digit_q[0] <= booth_digit({offset_y[4*s +: 2], 1'b0});
      y_digit_q[1] <= booth_digit(offset_y[4*s+1 +: 3]);
    end

    // Form Booth terms and corrections
    assign term[0] = SUM_BITS'($signed(anchor));
    assign term[1] = booth_term(slope_x, x_digit_q[0]);
    assign term[2] = (booth_term(slope_x, x_digit_q[1]) << 2)
                   | SUM_BITS'({1'b0, x_digit_q[0].negate} + {1'b0, y_digit_q[0].negate});
    assign term[3] = shifted_slope | SUM_BITS'({{1'b0, x_digit_q[1].negate} + {1'b0, y_digit_q[1].negate}, 2'd0});
    assign term[4] = booth_term(slope_y, y_digit_q[0]);
    assign term[5] = booth_term(slope_y, y_digit_q[1]) << 2;

    // Reduce six rows to two
    assign {carry_1, sum_1} = compress(term[0], term[1], term[2]);
    assign {carry_2, sum_2} = compress(term[3], term[4], term[5]);
    assign {carry_3, sum_3} = compress(sum_1, carry_1, sum_2);
    assign {carry_4, sum_4} = compress(sum_3, carry_3, carry_2);

    // Add each block without a carry in
    // A block sum is all ones exactly when every bit propagates, so the propagate flag needs no adder.
    for (genvar k = 0; k < BLOCKS; k++) begin : gen_block
      localparam int BASE = k * BLOCK_BITS;
      localparam int WIDTH = (k == BLOCKS - 1) ? SUM_BITS - BASE : BLOCK_BITS;

      if (k < BLOCKS - 1) begin : gen_carry
        assign {block_generate[k], block_sum[BASE +: WIDTH]} = {1'b0, sum_4[BASE +: WIDTH]} + {1'b0, carry_4[BASE +: WIDTH]};
        assign block_propagate[k] = &(sum_4[BASE +: WIDTH] ^ carry_4[BASE +: WIDTH]);
      end else begin : gen_top
        assign block_sum[BASE +: WIDTH] = sum_4[BASE +: WIDTH] + carry_4[BASE +: WIDTH];
      end
    end

    always_ff @(posedge clk) begin
      if (product_enable) begin
        block_sum_q <= block_sum;
        block_generate_q <= block_generate;
        block_propagate_q <= block_propagate;
      end
    end

    // Look ahead across blocks and add each carry in
    for (genvar k = 0; k < BLOCKS; k++) begin : gen_increment
      localparam int BASE = k * BLOCK_BITS;
      localparam int WIDTH = (k == BLOCKS - 1) ? SUM_BITS - BASE : BLOCK_BITS;
      localparam int KEPT = (BASE + WIDTH > 24) ? 24 - BASE : WIDTH;

      if (k == 0) begin : gen_first
        assign carry_in[k] = 1'b0;
      end else begin : gen_next
        assign carry_in[k] = block_generate_q[k-1] || (block_propagate_q[k-1] && carry_in[k-1]);
      end

      if (KEPT > 0) begin : gen_total
        assign total[BASE +: KEPT] = block_sum_q[BASE +: KEPT] + KEPT'(carry_in[k]);
      end
    end

    // Detect the clamp for both carries into the top block
    // Only the final select waits for the carry, which keeps the clamp off the carry path.
    always_comb begin
      top_ones = 1'b1;
      for (int i = TOP_BASE; i < 24; i++) begin
        top_ones &= block_sum_q[i];
      end
    end

    assign top_increment = carry_in[BLOCKS-1] && top_ones;
    assign top_plus_one = block_sum_q[SUM_BITS-1:24] + 3'd1;
    assign negative = top_increment ? top_plus_one[2] : block_sum_q[SUM_BITS-1];
    assign overflow = top_increment ? !top_plus_one[2] && (top_plus_one[1:0] != 2'd0)
                                    : !block_sum_q[SUM_BITS-1] && (block_sum_q[SUM_BITS-2:24] != 2'd0);

    always_ff @(posedge clk) begin
      if (depth_enable) begin
        if (negative) begin
          depth[24*s +: 24] <= 24'd0;
        end else if (overflow) begin
          depth[24*s +: 24] <= 24'hff_ffff;
        end else begin
          depth[24*s +: 24] <= total[23:0];
        end
      end
    end
  end

endmodule
