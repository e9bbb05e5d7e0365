// ------------------------------------------------------------------------
// liq_snoop_tracker.sv    Snoop tracker, 256 entries in two banks
// ------------------------------------------------------------------------

module liq_snoop_tracker (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         reserve_ready,
  input  logic         reserve,
  input  logic         alloc_valid,
  input  logic         alloc_unsent,
  input  logic [63:0]  alloc_entry,
  output logic [11:0]  alloc_tag,
  input  logic         lookup_valid,
  input  logic [11:0]  lookup_tag,
  output logic         lookup_hit,
  output logic [19:0]  lookup_entry,
  output logic         count_stale,
  output logic         count_late,
  input  logic         walk_valid,
  input  logic         walk_take_unsent,
  input  logic [6:0]   walk_row,
  input  logic [15:0]  walk_mask,
  output logic [1:0]   walk_found,
  output logic [1:0]   walk_unsent,
  output logic [127:0] walk_entry,
  output logic         unsent_any,
  input  logic         owed_clear
);

  logic        lookup_pending;
  logic        entry_clk;
  // The mesh queues use only the low 20 bits of an entry
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] tracker_entry;
  // verilator lint_on UNUSEDSIGNAL

  liq_tracker #(
    .BANK_BITS (1),
    .ROW_BITS  (7),
    .GEN_BITS  (4),
    .LATE_BANK (1'b1)
  ) u_tracker (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .reserve_ready (reserve_ready),
    .reserve       (reserve),
    .alloc_valid   (alloc_valid),
    .alloc_unsent  (alloc_unsent),
    .alloc_entry   (alloc_entry),
    .alloc_tag     (alloc_tag),
    .lookup_valid  (lookup_valid),
    .lookup_tag    (lookup_tag),
    .lookup_hit    (lookup_hit),
    .lookup_entry  (tracker_entry),
    .count_stale   (count_stale),
    .count_late    (count_late),
    .walk_valid    (walk_valid),
    .walk_take_unsent (walk_take_unsent),
    .walk_row      (walk_row),
    .walk_mask     (walk_mask),
    .walk_found    (walk_found),
    .walk_unsent   (walk_unsent),
    .walk_entry    (walk_entry),
    .unsent_any    (unsent_any),
    .owed_clear    (owed_clear)
  );

  // ==========================================================================
  // I5 lookup outcome
  // ==========================================================================

  // The tracker registers the outcome in each bank, because the lookup
  // takes most of I4 and the wire to the mesh queues is long.
  always_ff @(posedge clk) begin
    if (rst) lookup_pending <= 1'b0;
    else     lookup_pending <= lookup_valid;
  end

  liq_clock_gate entry_gate (
    .clk         (clk),
    .enable      (lookup_pending),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  // Transaction ID and requester
  always_ff @(posedge entry_clk) begin
    lookup_entry <= tracker_entry[19:0];
  end

endmodule
