// Same-pixel forwarding history

module zsu_forward #(
  parameter int KEY_BITS = 8,
  parameter int DEPTH = 5
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,

  input  logic [KEY_BITS-1:0] lookup_key,

  input  logic                next_valid,
  input  logic [KEY_BITS-1:0] next_key,

  input  logic                result_valid,
  input  logic [KEY_BITS-1:0] result_key,
  input  logic [31:0]         result_count,

  input  logic [31:0]         read_count,

  output logic [31:0]         base_count
);

  localparam int SOURCES = DEPTH + 2;
  localparam logic [SOURCES-1:0] READ_ONLY = {1'b1, {(SOURCES-1){1'b0}}};

  logic                entry_valid [DEPTH];
  logic [KEY_BITS-1:0] entry_key [DEPTH];
  logic [31:0]         entry_count [DEPTH];

  logic                candidate_valid [SOURCES-1];
  logic [KEY_BITS-1:0] candidate_key [SOURCES-1];
  logic [SOURCES-2:0]  hit;
  logic [SOURCES-1:0]  select_next;
  logic [SOURCES-1:0]  select;
  logic [31:0]         source_count [SOURCES];

  // Shift the history every cycle, bubbles included.
  // Entries hold per-sample counts, so a forwarded word needs no decompression.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < DEPTH; k++) begin
        entry_valid[k] <= 1'b0;
      end
    end else if (clear) begin
      for (int k = 0; k < DEPTH; k++) begin
        entry_valid[k] <= 1'b0;
      end
    end else begin
      entry_valid[0] <= result_valid;
      for (int k = 1; k < DEPTH; k++) begin
        entry_valid[k] <= entry_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      entry_key[0] <= result_key;
      entry_count[0] <= result_count;
    end
    for (int k = 1; k < DEPTH; k++) begin
      if (entry_valid[k-1]) begin
        entry_key[k] <= entry_key[k-1];
        entry_count[k] <= entry_count[k-1];
      end
    end
  end

  // Match candidates one stage ahead of their mux inputs
  assign candidate_valid[0] = next_valid;
  assign candidate_key[0] = next_key;
  assign candidate_valid[1] = result_valid;
  assign candidate_key[1] = result_key;

  for (genvar k = 2; k < SOURCES - 1; k++) begin : gen_candidate
    assign candidate_valid[k] = entry_valid[k-2];
    assign candidate_key[k] = entry_key[k-2];
  end

  for (genvar k = 0; k < SOURCES - 1; k++) begin : gen_hit
    assign hit[k] = candidate_valid[k] && (candidate_key[k] == lookup_key);
  end

  // Pick the newest match, else the read counts
  always_comb begin
    select_next = READ_ONLY;
    for (int k = SOURCES - 2; k >= 0; k--) begin
      if (hit[k]) begin
        select_next = '0;
        select_next[k] = 1'b1;
      end
    end
  end

  // Register the select so that the loop sees one AND-OR level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= READ_ONLY;
    end else if (clear) begin
      select <= READ_ONLY;
    end else begin
      select <= select_next;
    end
  end

  // Mux the base counts
  assign source_count[0] = result_count;
  assign source_count[SOURCES-1] = read_count;

  for (genvar k = 1; k < SOURCES - 1; k++) begin : gen_source
    assign source_count[k] = entry_count[k-1];
  end

  always_comb begin
    base_count = '0;
    for (int k = 0; k < SOURCES; k++) begin
      base_count = base_count | ({32{select[k]}} & source_count[k]);
    end
  end

endmodule
