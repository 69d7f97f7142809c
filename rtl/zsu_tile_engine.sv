// Tile load and output engine

module zsu_tile_engine (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load_active,
  input  logic         output_active,

  input  logic         hub_ld_valid,
  output logic         hub_ld_ready,
  input  logic [127:0] hub_ld_data,

  output logic         load_depth_valid,
  output logic         load_depth_bank,
  output logic [7:0]   load_pair,
  output logic [127:0] load_depth_data,
  output logic         load_word_valid,
  output logic [63:0]  load_stencil,
  output logic [31:0]  load_mode,
  output logic         load_done,

  output logic         read_valid,
  output logic [7:0]   read_pair,
  input  logic [63:0]  read_stencil,
  input  logic [31:0]  read_mode,

  output logic         hub_ul_valid,
  input  logic         hub_ul_ready,
  output logic [127:0] hub_ul_data,

  output logic         shd_valid,
  input  logic         shd_ready,
  output logic [31:0]  shd_data,

  output logic         output_done
);

  // Slots cover the six edges from a read's issue to the return of its credit, so the pass reads
  // one pair per cycle while both links are ready
  localparam int UNLOAD_FIFO = 5;
  localparam int MASK_FIFO = 2;
  localparam logic [2:0] UNLOAD_SLOTS = 3'd6;
  localparam logic [1:0] MASK_SLOTS = 2'd3;

  // Load pass
  logic         load_accept;
  logic [7:0]   load_count_pair;
  logic [1:0]   load_count_kind;
  logic         load_final;
  logic         load_received;
  logic [127:0] load_beat;

  // Output pass
  logic         issue;
  logic [7:0]   next_pair;
  logic         all_issued;
  logic         returned_valid;
  logic [1:0]   returned_slot;
  logic         fetched_valid;
  logic [1:0]   fetched_slot;
  logic [2:0]   unload_credit;
  logic [1:0]   mask_credit;
  logic [7:0]   pixel_shadow;
  logic [23:0]  mask_partial;
  logic         unload_move;
  logic         mask_move;
  logic [8:0]   unload_sent;
  logic [6:0]   mask_sent;

  // Unload buffer
  logic [95:0]  unload_entry [UNLOAD_FIFO];
  logic [2:0]   unload_write;
  logic [2:0]   unload_read;
  logic [2:0]   unload_level;
  logic         unload_push;
  logic         unload_pop;
  logic [95:0]  unload_head;
  logic [95:0]  unload_out;

  // Mask buffer
  logic [31:0]  mask_entry [MASK_FIFO];
  logic         mask_write;
  logic         mask_read;
  logic [1:0]   mask_level;
  logic         mask_push;
  logic         mask_pop;

  // Count the load beats
  assign load_accept = hub_ld_valid & hub_ld_ready;
  assign load_final = (load_count_pair == 8'd255) & (load_count_kind == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_count_pair <= '0;
      load_count_kind <= '0;
      load_received <= 1'b0;
    end else if (!load_active) begin
      load_count_pair <= '0;
      load_count_kind <= '0;
      load_received <= 1'b0;
    end else if (load_accept) begin
      if (load_count_kind == 2'd2) begin
        load_count_kind <= 2'd0;
        load_count_pair <= load_count_pair + 8'd1;
      end else begin
        load_count_kind <= load_count_kind + 2'd1;
      end
      if (load_final) begin
        load_received <= 1'b1;
      end
    end
  end

  // Register the ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hub_ld_ready <= 1'b0;
    end else begin
      hub_ld_ready <= load_active & !load_received & !(load_accept & load_final);
    end
  end

  // Register the load beat at the pins
  always_ff @(posedge clk) begin
    if (load_accept) begin
      load_beat <= hub_ld_data;
      load_pair <= load_count_pair;
      load_depth_bank <= load_count_kind[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_depth_valid <= 1'b0;
      load_word_valid <= 1'b0;
      load_done <= 1'b0;
    end else begin
      load_depth_valid <= load_accept & (load_count_kind != 2'd2);
      load_word_valid <= load_accept & (load_count_kind == 2'd2);
      load_done <= load_accept & load_final;
    end
  end

  // Split the load beat into the lanes' words
  assign load_depth_data = load_beat;
  assign load_stencil = {load_beat[95:64], load_beat[31:0]};
  assign load_mode = {load_beat[111:96], load_beat[47:32]};

  // Issue one read per cycle while both buffers have room
  // A read of the first pair of a mask beat also reserves that beat's slot.
  assign issue = output_active & !all_issued & (unload_credit != 3'd0)
      & ((next_pair[1:0] != 2'd0) | (mask_credit != 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_pair <= '0;
      all_issued <= 1'b0;
    end else if (!output_active) begin
      next_pair <= '0;
      all_issued <= 1'b0;
    end else if (issue) begin
      next_pair <= next_pair + 8'd1;
      if (next_pair == 8'd255) begin
        all_issued <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_pair <= next_pair;
    end
  end

  // Track the read latency of two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_valid <= 1'b0;
      fetched_slot <= '0;
      returned_valid <= 1'b0;
      returned_slot <= '0;
    end else begin
      fetched_valid <= read_valid;
      fetched_slot <= read_pair[1:0];
      returned_valid <= fetched_valid;
      returned_slot <= fetched_slot;
    end
  end

  // Keep the credits
  assign unload_move = hub_ul_valid & hub_ul_ready;
  assign mask_move = shd_valid & shd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_credit <= UNLOAD_SLOTS;
      mask_credit <= MASK_SLOTS;
    end else begin
      unload_credit <= unload_credit - {2'd0, issue} + {2'd0, unload_move};
      mask_credit <= mask_credit - {1'b0, issue & (next_pair[1:0] == 2'd0)} + {1'b0, mask_move};
    end
  end

  // Find the samples in shadow
  for (genvar b = 0; b < 2; b++) begin : gen_pixel
    for (genvar s = 0; s < 4; s++) begin : gen_sample
      logic       split;
      logic [7:0] count;

      assign split = read_mode[16*b] | read_mode[16*b+7];
      assign count = split ? read_stencil[32*b+8*s +: 8]
          : (read_mode[16*b+3+s] ? read_stencil[32*b+8 +: 8] : read_stencil[32*b +: 8]);
      assign pixel_shadow[4*b+s] = count != 8'd0;
    end
  end

  // Assemble the mask beats
  always_ff @(posedge clk) begin
    if (returned_valid) begin
      case (returned_slot)
        2'd0: mask_partial[7:0] <= pixel_shadow;
        2'd1: mask_partial[15:8] <= pixel_shadow;
        2'd2: mask_partial[23:16] <= pixel_shadow;
        default: ;
      endcase
    end
  end

  // Buffer the unload beats
  assign unload_push = returned_valid;
  assign unload_pop = (unload_level != 3'd0) & (!hub_ul_valid | hub_ul_ready);
  assign unload_head = unload_entry[unload_read];

  always_ff @(posedge clk) begin
    if (unload_push) begin
      unload_entry[unload_write] <= {read_mode[31:16], read_stencil[63:32], read_mode[15:0], read_stencil[31:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_write <= '0;
      unload_read <= '0;
      unload_level <= '0;
    end else begin
      if (unload_push) begin
        unload_write <= (unload_write == 3'(UNLOAD_FIFO - 1)) ? 3'd0 : unload_write + 3'd1;
      end
      if (unload_pop) begin
        unload_read <= (unload_read == 3'(UNLOAD_FIFO - 1)) ? 3'd0 : unload_read + 3'd1;
      end
      unload_level <= unload_level + {2'd0, unload_push} - {2'd0, unload_pop};
    end
  end

  // Drive the unload link from its register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hub_ul_valid <= 1'b0;
    end else if (!hub_ul_valid || hub_ul_ready) begin
      hub_ul_valid <= unload_level != 3'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_out <= '0;
    end else if (unload_pop) begin
      unload_out <= unload_head;
    end
  end

  assign hub_ul_data = {16'd0, unload_out[95:48], 16'd0, unload_out[47:0]};

  // Buffer the mask beats
  assign mask_push = returned_valid & (returned_slot == 2'd3);
  assign mask_pop = (mask_level != 2'd0) & (!shd_valid | shd_ready);

  always_ff @(posedge clk) begin
    if (mask_push) begin
      mask_entry[mask_write] <= {pixel_shadow, mask_partial};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_write <= 1'b0;
      mask_read <= 1'b0;
      mask_level <= '0;
    end else begin
      if (mask_push) begin
        mask_write <= !mask_write;
      end
      if (mask_pop) begin
        mask_read <= !mask_read;
      end
      mask_level <= mask_level + {1'b0, mask_push} - {1'b0, mask_pop};
    end
  end

  // Drive the shading link from its register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shd_valid <= 1'b0;
    end else if (!shd_valid || shd_ready) begin
      shd_valid <= mask_level != 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shd_data <= '0;
    end else if (mask_pop) begin
      shd_data <= mask_entry[mask_read];
    end
  end

  // Finish when both links have sent their last beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_sent <= '0;
      mask_sent <= '0;
    end else if (!output_active) begin
      unload_sent <= '0;
      mask_sent <= '0;
    end else begin
      if (unload_move) begin
        unload_sent <= unload_sent + 9'd1;
      end
      if (mask_move) begin
        mask_sent <= mask_sent + 7'd1;
      end
    end
  end

  assign output_done = unload_sent[8] & mask_sent[6];

endmodule
