// ----------------------------------------------------------------------------
// liq_range_table.sv
// Address range table with delayed attribute copy
// ----------------------------------------------------------------------------

module liq_range_table #(
  parameter int RANGES = 32
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 commit,
  input  logic [5:0]           commit_index,
  input  logic [33:0]          stage_base,
  input  logic [33:0]          stage_limit,
  input  logic [3:0]           stage_partition,
  input  logic                 stage_enable,
  output logic [RANGES*34-1:0] range_base,
  output logic [RANGES*34-1:0] range_limit,
  output logic [RANGES*4-1:0]  range_partition,
  output logic [RANGES-1:0]    range_enable
);

  // Attribute copy request
  // The copy loads one cycle after base and limit. A header compared before
  // the commit edge is then selected with the old attributes, and one
  // compared after it with the new ones.
  logic       copy_valid;
  logic [5:0] copy_index;
  logic [3:0] copy_partition;
  logic       copy_enable;

  always_ff @(posedge clk) begin
    copy_valid     <= commit & ~rst;
    copy_index     <= commit_index;
    copy_partition <= stage_partition;
    copy_enable    <= stage_enable;
  end

  // Ranges
  // An index of RANGES or more matches no entry, so its commit is ignored.
  for (genvar n = 0; n < RANGES; n++) begin : entry
    logic        load;
    logic        gated_clk;
    logic [33:0] base;
    logic [33:0] limit;
    logic [3:0]  partition;
    logic        enable;

    assign load = commit && commit_index == 6'(n);

    liq_clock_gate clock_gate (
      .clk         (clk),
      .enable      (load | rst),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        base  <= '0;
        limit <= '0;
      end
      else begin
        base  <= stage_base;
        limit <= stage_limit;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        partition <= '0;
        enable    <= 1'b0;
      end
      else if (copy_valid && copy_index == 6'(n)) begin
        partition <= copy_partition;
        enable    <= copy_enable;
      end
    end

    assign range_base[n*34 +: 34]     = base;
    assign range_limit[n*34 +: 34]    = limit;
    assign range_partition[n*4 +: 4]  = partition;
    assign range_enable[n]            = enable;
  end

endmodule
