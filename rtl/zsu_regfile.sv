// AHB-Lite register file

module zsu_regfile (
  input  logic        ahb_clk,
  input  logic        ahb_rst_n,
  input  logic        ahb_sync_rst_n,
  input  logic        hsel,
  // Address bits 1:0 and the SEQ bit of HTRANS are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        enable,
  output logic [31:0] sample_pos,
  input  logic [2:0]  phase,
  input  logic        load_error,
  input  logic [15:0] tile_count,
  input  logic [15:0] beat_count
);

  localparam logic [31:0] ID_VALUE = 32'h5A53_0100;
  localparam logic [31:0] SAMPLE_POS_RESET = 32'h622A_E6AE;

  localparam logic [9:0] OFFSET_ID = 10'd0;
  localparam logic [9:0] OFFSET_CTRL = 10'd1;
  localparam logic [9:0] OFFSET_SAMPLE_POS = 10'd2;
  localparam logic [9:0] OFFSET_STATUS = 10'd3;
  localparam logic [9:0] OFFSET_TILE_COUNT = 10'd4;
  localparam logic [9:0] OFFSET_BEAT_COUNT = 10'd5;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_WAIT,
    BUS_REQUEST,
    BUS_RELEASE,
    BUS_CHECK,
    BUS_ERROR,
    BUS_ERROR_END,
    BUS_DONE
  } bus_state_t;

  // Handshake rules, relied on by both sides
  //  1. request rises only while ack_seen is low, and falls only after ack_seen was high, so the
  //     core has seen every level of the previous access before the next one starts.
  //  2. The held request (offset, write, data) is loaded at the edge at which request rises and
  //     has no reset, so it never moves while the core may sample it, not even when the AHB reset
  //     asserts. The AHB reset lasts at least four core cycles, so a request that it cuts off has
  //     been executed or dropped by the core before the next load.
  //  3. The core executes only a rising request that it has first seen low after its own reset.
  //     A request that is already high when the core leaves reset was raised before or during
  //     that reset, so it gets an ack with the refused bit and changes nothing.
  //  4. A data phase that sees core_up_seen low before request is raised ends with ERROR at once.
  //  5. A low core_up_seen after request is raised and before ack_seen is not acted on, and the
  //     data phase waits until the core leaves reset and refuses the request (rule 3). Dropping
  //     request there could race with an execution whose ack is still in the synchronizer.
  //  6. ack and core_up are cleared together by the core reset, and their synchronized copies
  //     fall at most one cycle apart. core_up_seen is therefore sampled from the cycle that sees
  //     ack_seen high until one cycle after ack_seen is low (CHECK), and any low ends the access
  //     with ERROR. A core reset that asserts before the core drops ack is always reported. One
  //     that asserts later comes after the core's part of the access and may not be.
  //  7. Every synchronizer is flushed for two edges after its domain's reset releases before its
  //     output is used (slave_ready, core_up), because a reset value reads as a level that the
  //     other side never drove.
  //  8. Each reset is held for at least four cycles of both clocks, so the other domain's
  //     synchronizer always samples a low core_up or request.

  // AHB side, address phase
  // These flops, the bus state and the response take the raw reset, so a transfer in the first
  // cycle after its release is taken and HREADYOUT is low in its data phase while the rest of the
  // slave is still in reset.
  bus_state_t  bus_state;
  bus_state_t  bus_next;
  logic        take;
  logic [9:0]  access_offset;
  logic        access_write;
  logic        access_word;

  // AHB side, handshake
  logic        ahb_settled;
  logic        slave_ready;
  logic        request;
  logic        request_load;
  logic [9:0]  request_offset;
  logic        request_write;
  logic [31:0] request_data;
  logic        ack_seen;
  logic        core_up_seen;
  logic        refused_seen;
  logic        core_lost;

  // Core side
  logic        request_seen;
  logic        core_settled;
  logic        core_up;
  logic        armed;
  logic        ack;
  logic        refused;
  logic        execute;
  logic [31:0] read_value;
  logic [31:0] read_data;

  // Take an address phase
  assign take = hsel & htrans[1] & hready & hreadyout;

  // Step the bus state
  always_comb begin
    bus_next = bus_state;
    case (bus_state)
      BUS_WAIT: begin
        if (slave_ready) begin
          if (!access_word || !core_up_seen) begin
            bus_next = BUS_ERROR;
          end else if (!ack_seen) begin
            bus_next = BUS_REQUEST;
          end
        end
      end
      BUS_REQUEST: begin
        if (ack_seen) begin
          bus_next = BUS_RELEASE;
        end
      end
      BUS_RELEASE: begin
        if (!ack_seen) begin
          bus_next = BUS_CHECK;
        end
      end
      BUS_CHECK: begin
        if (refused_seen || core_lost || !core_up_seen) begin
          bus_next = BUS_ERROR;
        end else begin
          bus_next = BUS_DONE;
        end
      end
      BUS_ERROR: begin
        bus_next = BUS_ERROR_END;
      end
      default: begin
        if (take) begin
          bus_next = BUS_WAIT;
        end else begin
          bus_next = BUS_IDLE;
        end
      end
    endcase
  end

  // Register the state and the response
  always_ff @(posedge ahb_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      bus_state <= BUS_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      bus_state <= bus_next;
      hreadyout <= (bus_next == BUS_IDLE) || (bus_next == BUS_DONE) || (bus_next == BUS_ERROR_END);
      hresp <= (bus_next == BUS_ERROR) || (bus_next == BUS_ERROR_END);
    end
  end

  // Capture the address phase
  always_ff @(posedge ahb_clk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      access_offset <= '0;
      access_write <= 1'b0;
      access_word <= 1'b0;
    end else if (take) begin
      access_offset <= haddr[11:2];
      access_write <= hwrite;
      access_word <= hsize == 3'd2;
    end
  end

  // Flush the synchronizers after reset
  always_ff @(posedge ahb_clk or negedge ahb_sync_rst_n) begin
    if (!ahb_sync_rst_n) begin
      ahb_settled <= 1'b0;
      slave_ready <= 1'b0;
    end else begin
      ahb_settled <= 1'b1;
      slave_ready <= ahb_settled;
    end
  end

  // Raise and drop the request
  assign request_load = (bus_state == BUS_WAIT) && (bus_next == BUS_REQUEST);

  always_ff @(posedge ahb_clk or negedge ahb_sync_rst_n) begin
    if (!ahb_sync_rst_n) begin
      request <= 1'b0;
    end else if (request_load) begin
      request <= 1'b1;
    end else if (bus_state == BUS_REQUEST && ack_seen) begin
      request <= 1'b0;
    end
  end

  // Hold the request for the core
  always_ff @(posedge ahb_clk) begin
    if (request_load) begin
      request_offset <= access_offset;
      request_write <= access_write;
      request_data <= hwdata;
    end
  end

  // Take the core's answer
  always_ff @(posedge ahb_clk or negedge ahb_sync_rst_n) begin
    if (!ahb_sync_rst_n) begin
      hrdata <= '0;
      refused_seen <= 1'b0;
      core_lost <= 1'b0;
    end else if (bus_state == BUS_REQUEST && ack_seen) begin
      if (!request_write) begin
        hrdata <= read_data;
      end
      refused_seen <= refused;
      core_lost <= !core_up_seen;
    end else if (bus_state == BUS_RELEASE) begin
      core_lost <= core_lost | !core_up_seen;
    end
  end

  zsu_sync u_ack_sync (
    .clk(ahb_clk),
    .rst_n(ahb_sync_rst_n),
    .d(ack),
    .q(ack_seen)
  );

  zsu_sync u_core_up_sync (
    .clk(ahb_clk),
    .rst_n(ahb_sync_rst_n),
    .d(core_up),
    .q(core_up_seen)
  );

  // Core side, handshake
  zsu_sync u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_seen)
  );

  // Flush the synchronizer after reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_settled <= 1'b0;
      core_up <= 1'b0;
    end else begin
      core_settled <= 1'b1;
      core_up <= core_settled;
    end
  end

  // Answer the request
  assign execute = core_up & request_seen & !ack & armed;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
      ack <= 1'b0;
      refused <= 1'b0;
    end else if (core_up) begin
      if (!request_seen) begin
        armed <= 1'b1;
        ack <= 1'b0;
      end else if (!ack) begin
        armed <= 1'b0;
        ack <= 1'b1;
        refused <= !armed;
      end
    end
  end

  // Write the registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      enable <= 1'b0;
    end else if (execute && request_write && request_offset == OFFSET_CTRL) begin
      enable <= request_data[0];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_pos <= SAMPLE_POS_RESET;
    end else if (execute && request_write && request_offset == OFFSET_SAMPLE_POS) begin
      sample_pos <= request_data;
    end
  end

  // Select the read value
  always_comb begin
    case (request_offset)
      OFFSET_ID: read_value = ID_VALUE;
      OFFSET_CTRL: read_value = {31'd0, enable};
      OFFSET_SAMPLE_POS: read_value = sample_pos;
      OFFSET_STATUS: read_value = {23'd0, load_error, 5'd0, phase};
      OFFSET_TILE_COUNT: read_value = {16'd0, tile_count};
      OFFSET_BEAT_COUNT: read_value = {16'd0, beat_count};
      default: read_value = '0;
    endcase
  end

  // Hold the read value while ack is high
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_data <= '0;
    end else if (execute && !request_write) begin
      read_data <= read_value;
    end
  end

endmodule
