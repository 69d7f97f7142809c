// Reset synchronizer

module zsu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic first;
  logic second;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // Bypass in scan shift so that the pin controls every flop's reset
  assign sync_rst_n = test_mode ? rst_n : second;

endmodule
