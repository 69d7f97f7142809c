// Four-state run of the control outputs

`timescale 1ns / 1ps

module zsu_four_state_tb;

  localparam real CORE_PERIOD = 7.5;
  localparam real AHB_PERIOD = 20.0;
  localparam logic [31:0] ID_VALUE = 32'h5A530100;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ahb_hclk = 1'b0;
  logic         ahb_hresetn = 1'b0;
  logic         rast_valid = 1'b0;
  logic         rast_ready;
  logic [127:0] rast_data = '0;
  logic         hub_ld_valid = 1'b0;
  logic         hub_ld_ready;
  logic [127:0] hub_ld_data = '0;
  logic         hub_ul_valid;
  logic         hub_ul_ready = 1'b1;
  logic [127:0] hub_ul_data;
  logic         shd_valid;
  logic         shd_ready = 1'b1;
  logic [31:0]  shd_data;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  zsu dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .rast_valid    (rast_valid),
    .rast_ready    (rast_ready),
    .rast_data     (rast_data),
    .hub_ld_valid  (hub_ld_valid),
    .hub_ld_ready  (hub_ld_ready),
    .hub_ld_data   (hub_ld_data),
    .hub_ul_valid  (hub_ul_valid),
    .hub_ul_ready  (hub_ul_ready),
    .hub_ul_data   (hub_ul_data),
    .shd_valid     (shd_valid),
    .shd_ready     (shd_ready),
    .shd_data      (shd_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks, with the AHB clock started off the core clock's edges
  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #3.1;
    forever #(AHB_PERIOD / 2.0) ahb_hclk = !ahb_hclk;
  end

  // Sample the control outputs in mid-cycle of each clock
  bit armed = 1'b0;
  int unsigned samples = 0;
  int unsigned unknown = 0;
  logic [5:0] controls;
  string names [6] = '{"rast_ready", "hub_ld_ready", "hub_ul_valid", "shd_valid", "ahb_hreadyout", "ahb_hresp"};

  assign controls = {rast_ready, hub_ld_ready, hub_ul_valid, shd_valid, ahb_hreadyout, ahb_hresp};

  task automatic sample_controls(string clock);
    if (!armed) return;
    samples++;
    for (int i = 0; i < 6; i++) begin
      if (controls[5 - i] !== 1'b0 && controls[5 - i] !== 1'b1) begin
        unknown++;
        if (unknown <= 10) begin
          $display("four_state: %s is %b at %0t (%s)", names[i], controls[5 - i], $realtime, clock);
        end
      end
    end
  endtask

  always @(negedge core_clk) sample_controls("core_clk");
  always @(negedge ahb_hclk) sample_controls("ahb_hclk");

  // One AHB-Lite word access, with HREADY taken from the unit's own HREADYOUT
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] data, output logic response);
    int unsigned waits = 0;
    @(posedge ahb_hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    do @(posedge ahb_hclk); while (ahb_hreadyout !== 1'b1);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = value;
    do begin
      @(posedge ahb_hclk);
      waits++;
      if (waits > 200) begin
        $display("four_state: FAIL (AHB access to 0x%03h never completed)", address);
        $finish;
      end
    end while (ahb_hreadyout !== 1'b1);
    data = ahb_hrdata;
    response = ahb_hresp;
  endtask

  logic [31:0] data;
  logic response;
  int unsigned cycles;

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Hold both resets for ten AHB cycles, beyond the minimum of four cycles of each clock
    $display("four_state: resets asserted");
    repeat (4) @(posedge ahb_hclk);
    armed = 1'b1;
    repeat (6) @(posedge ahb_hclk);
    #1 ahb_hresetn = 1'b1;
    @(posedge core_clk);
    #1 core_rst_n = 1'b1;
    $display("four_state: resets released at %0t", $realtime);

    // Read ID once the AHB side sees the core out of reset
    repeat (12) @(posedge ahb_hclk);
    ahb_access(1'b0, 12'h000, 32'h0, data, response);
    $display("four_state: ID read 0x%08h, response %b", data, response);
    if (data !== ID_VALUE || response !== 1'b0) begin
      $display("four_state: FAIL (ID read 0x%08h with response %b, expected 0x%08h OKAY)", data, response, ID_VALUE);
      $finish;
    end

    // Enable the unit, then offer one load beat
    ahb_access(1'b1, 12'h004, 32'h1, data, response);
    $display("four_state: CTRL.ENABLE written, response %b", response);
    cycles = 0;
    while (hub_ld_ready !== 1'b1) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > 200) begin
        $display("four_state: FAIL (hub_ld_ready not seen within 200 cycles of the enable)");
        $finish;
      end
    end
    #1;
    hub_ld_valid = 1'b1;
    hub_ld_data = {32'h00123456, 32'h00654321, 32'h01000000, 32'h00FFFFFF};
    do @(posedge core_clk); while (hub_ld_ready !== 1'b1);
    #1 hub_ld_valid = 1'b0;
    $display("four_state: load beat accepted at %0t", $realtime);

    // Check that the unit reports LOAD after the beat
    ahb_access(1'b0, 12'h00C, 32'h0, data, response);
    $display("four_state: STATUS read 0x%08h, response %b", data, response);
    if (data[2:0] !== 3'd1 || response !== 1'b0) begin
      $display("four_state: FAIL (STATUS 0x%08h with response %b, expected phase 1 OKAY)", data, response);
      $finish;
    end

    repeat (50) @(posedge core_clk);
    if (unknown != 0) begin
      $display("four_state: FAIL (%0d unknown samples of 6 control outputs in %0d)", unknown, samples);
    end else begin
      $display("four_state: PASS (0 unknown samples of 6 control outputs in %0d)", samples);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("four_state: FAIL (time-out)");
    $finish;
  end

endmodule
