// ----------------------------------------------------------------------------
// liq_range_filter.sv
// Range compare and lowest-hit partition select
// ----------------------------------------------------------------------------

module liq_range_filter #(
  parameter int RANGES = 32
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [33:0]          in_address,
  input  logic [RANGES*34-1:0] range_base,
  input  logic [RANGES*34-1:0] range_limit,
  input  logic [RANGES*4-1:0]  range_partition,
  input  logic [RANGES-1:0]    range_enable,
  output logic                 out_valid,
  output logic                 out_hit,
  output logic [3:0]           out_partition
);

  localparam int LEAVES = 2 ** $clog2(RANGES);

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic [RANGES-1:0] matched;

  always_comb begin
    for (int n = 0; n < RANGES; n++) begin
      matched[n] = range_base[n*34 +: 34] <= in_address && in_address <= range_limit[n*34 +: 34];
    end
  end

  logic              valid;
  logic [RANGES-1:0] hit;

  always_ff @(posedge clk) begin
    valid <= in_valid & ~rst;
    hit   <= matched & {RANGES{in_valid & ~rst}};
  end

  // ==========================================================================
  // Select
  // ==========================================================================

  // Priority tree
  // The select is a tree of two-way muxes that prefer the lower child, which
  // keeps it at log2(RANGES) levels instead of a chain of RANGES.
  logic [2*LEAVES-1:1] node_hit;
  logic [3:0]          node_partition [2*LEAVES-1:1];

  always_comb begin
    for (int n = 0; n < LEAVES; n++) begin
      if (n < RANGES) begin
        node_hit[LEAVES+n]       = hit[n] & range_enable[n];
        node_partition[LEAVES+n] = range_partition[n*4 +: 4];
      end
      else begin
        node_hit[LEAVES+n]       = 1'b0;
        node_partition[LEAVES+n] = '0;
      end
    end

    for (int i = LEAVES - 1; i >= 1; i--) begin
      node_hit[i]       = node_hit[2*i] | node_hit[2*i+1];
      node_partition[i] = node_hit[2*i] ? node_partition[2*i] : node_partition[2*i+1];
    end
  end

  assign out_valid     = valid;
  assign out_hit       = node_hit[1];
  assign out_partition = node_partition[1] & {4{node_hit[1]}};

endmodule
