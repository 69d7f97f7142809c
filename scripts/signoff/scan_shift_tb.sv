// Scan shift through every chain

`timescale 1ns / 1ps

module zsu_scan_shift_tb #(
  parameter int CHAINS = 12,
  parameter int FLOPS = 0,
  parameter int MAX_LENGTH = 600,
  parameter int LIMIT = 1000
);

  localparam real PERIOD = 40.0;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift mode: scan enabled, reset synchronizers bypassed, resets released, every other input low
  zsu dut (
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .ahb_hclk      (clock),
    .ahb_hresetn   (1'b1),
    .rast_valid    (1'b0),
    .rast_ready    (),
    .rast_data     (128'd0),
    .hub_ld_valid  (1'b0),
    .hub_ld_ready  (),
    .hub_ld_data   (128'd0),
    .hub_ul_valid  (),
    .hub_ul_ready  (1'b0),
    .hub_ul_data   (),
    .shd_valid     (),
    .shd_ready     (1'b0),
    .shd_data      (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2.0) clock = !clock;

  // Drive scan_in at a falling edge, shift at the rising edge, and read scan_out at the next falling edge
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    scan_in = bits;
    @(posedge clock);
    @(negedge clock);
    seen = scan_out;
  endtask

  int length [CHAINS];
  int total = 0;
  int longest = 0;
  int failures = 0;
  logic [CHAINS-1:0] seen;
  logic [CHAINS-1:0] sent;
  logic [CHAINS-1:0] pattern [$];

  initial begin
    // Flush every chain with zeros
    $display("scan_shift: flushing %0d chains with %0d zeros", CHAINS, LIMIT);
    @(negedge clock);
    for (int cycle = 0; cycle < LIMIT; cycle++) begin
      shift('0, seen);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      if (seen[chain] !== 1'b0) begin
        $display("scan_shift: chain %0d reads %b after the flush", chain, seen[chain]);
        failures++;
      end
    end

    // Time a single one through each chain
    // The one enters the first flop at the first edge, so it shows at scan_out after as many edges as the chain holds.
    $display("scan_shift: timing a single one through each chain");
    for (int cycle = 1; cycle <= LIMIT; cycle++) begin
      int waiting = 0;
      shift(cycle == 1 ? '1 : '0, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && seen[chain] === 1'b1) begin
          length[chain] = cycle;
        end
        waiting += length[chain] < 0;
      end
      if (waiting == 0) break;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("scan_shift: chain %0d: the one never reached scan_out[%0d] within %0d edges", chain, chain, LIMIT);
        failures++;
      end else begin
        total += length[chain];
        longest = length[chain] > longest ? length[chain] : longest;
      end
    end

    // Shift a random pattern and compare each chain's output with its input, delayed by its length
    $display("scan_shift: shifting a random pattern of %0d bits", longest + 64);
    for (int cycle = 1; cycle <= longest + 64; cycle++) begin
      logic [CHAINS-1:0] bits;
      bits = CHAINS'({$urandom, $urandom});
      pattern.push_back(bits);
      shift(bits, seen);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          sent = pattern[cycle - length[chain]];
          if (seen[chain] !== sent[chain]) begin
            if (failures < 20) begin
              $display("scan_shift: chain %0d: bit %0d of the pattern reads %b, sent %b", chain,
                       cycle - length[chain], seen[chain], sent[chain]);
            end
            failures++;
          end
        end
      end
    end

    // Report each chain, then the verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > 0) begin
        $display("scan_shift: chain %0d: %0d flops", chain, length[chain]);
      end
      if (length[chain] > MAX_LENGTH) begin
        $display("scan_shift: chain %0d holds %0d flops, over %0d", chain, length[chain], MAX_LENGTH);
        failures++;
      end
    end
    if (total != FLOPS) begin
      $display("scan_shift: the chains hold %0d flops, the netlist %0d scan flops", total, FLOPS);
      failures++;
    end
    if (failures != 0) begin
      $display("scan_shift: FAIL (%0d faults; %0d chains, %0d of %0d scan flops, longest %0d)",
               failures, CHAINS, total, FLOPS, longest);
    end else begin
      $display("scan_shift: PASS (%0d chains, %0d scan flops, longest %0d, 65 or more pattern bits intact on each)",
               CHAINS, total, longest);
    end
    $finish;
  end

endmodule
