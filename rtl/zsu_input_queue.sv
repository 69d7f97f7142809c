// Face input queue

module zsu_input_queue #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               run_active,

  input  logic               rast_valid,
  output logic               rast_ready,
  // Reserved fields are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]       rast_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [LANES-1:0]   op_valid,
  output logic [LANES-1:0]   op_bank,
  output logic [4*LANES-1:0] op_cover,
  output logic [7:0]         op_pair,
  output logic               op_back,
  output logic [25:0]        op_z0,
  output logic [19:0]        op_dzdx,
  output logic [19:0]        op_dzdy,

  output logic               face_accepted,
  output logic               face_last,
  output logic               busy
);

  logic accept;
  logic last;
  logic tile_ended;

  assign accept = rast_valid & rast_ready;
  assign last = rast_data[17];

  // Stop after the last beat of the tile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_ended <= 1'b0;
    end else if (!run_active) begin
      tile_ended <= 1'b0;
    end else if (accept && last) begin
      tile_ended <= 1'b1;
    end
  end

  // Register the ready
  // Its next value is cleared by the acceptance of a last beat itself, so no beat of the next
  // tile is taken while the phase register still shows RUN.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rast_ready <= 1'b0;
    end else begin
      rast_ready <= run_active & !tile_ended & !(accept & last) & ((LANES == 2) | !accept);
    end
  end

  // Register the beat at the pins
  always_ff @(posedge clk) begin
    if (accept) begin
      op_pair <= rast_data[7:0];
      op_back <= rast_data[16];
      op_z0 <= rast_data[57:32];
      op_dzdx <= rast_data[83:64];
      op_dzdy <= rast_data[103:84];
    end
  end

  // Report acceptances to the control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      face_accepted <= 1'b0;
      face_last <= 1'b0;
    end else begin
      face_accepted <= accept;
      face_last <= accept & last;
    end
  end

  if (LANES == 2) begin : gen_two_lanes

    logic pair_valid;

    // Issue both pixels in the cycle after acceptance
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_valid <= 1'b0;
      end else begin
        pair_valid <= accept;
      end
    end

    always_ff @(posedge clk) begin
      if (accept) begin
        op_cover <= rast_data[15:8];
      end
    end

    assign op_valid = {2{pair_valid}};
    assign op_bank = 2'b10;
    assign busy = pair_valid;

  end else begin : gen_one_lane

    logic       pixel_valid;
    logic       odd_pixel;
    logic [3:0] odd_cover;

    // Issue the even pixel, then the odd pixel one cycle later
    // Every acceptance clears the ready, so the beat registers hold for both cycles.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pixel_valid <= 1'b0;
        odd_pixel <= 1'b0;
      end else begin
        pixel_valid <= accept | (pixel_valid & !odd_pixel);
        odd_pixel <= pixel_valid & !odd_pixel;
      end
    end

    always_ff @(posedge clk) begin
      if (accept) begin
        op_cover <= rast_data[11:8];
        odd_cover <= rast_data[15:12];
      end else if (pixel_valid && !odd_pixel) begin
        op_cover <= odd_cover;
      end
    end

    assign op_valid = pixel_valid;
    assign op_bank = odd_pixel;
    assign busy = pixel_valid;

  end

endmodule
