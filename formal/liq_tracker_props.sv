// ------------------------------------------------------------------------
// liq_tracker_props.sv    Allocation properties of a reduced tracker
// ------------------------------------------------------------------------

module liq_tracker_props #(
  parameter int BANK_BITS  = 1,
  parameter int ROW_BITS   = 2,
  parameter int GEN_BITS   = 1,
  parameter int GROUP_BITS = 1,
  parameter int LATENCY    = 3,
  parameter bit HOLD_ALLOC = 0,
  parameter int WAIT_LIMIT = 2,
  parameter bit JOINT      = 0,
  parameter bit LATE_BANK  = 0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                reserve,
  input  logic                alloc_hold,
  input  logic                alloc_unsent,
  input  logic [63:0]         alloc_entry,
  input  logic                lookup_valid,
  input  logic [11:0]         lookup_tag,
  input  logic                walk_valid,
  input  logic [7:0]          walk_row,
  input  logic [15:0]         walk_mask,
  input  logic                owed_clear
);

  localparam int BANKS      = 1 << BANK_BITS;
  localparam int ROWS       = 1 << ROW_BITS;
  localparam int COUNT_BITS = ROW_BITS + 1;

  logic                    reserve_ready;
  logic                    alloc_valid;
  logic [11:0]             alloc_tag;
  logic                    lookup_hit;
  logic [63:0]             lookup_entry;
  logic                    count_stale;
  logic                    count_late;
  logic [BANKS-1:0]        walk_found;
  logic [BANKS-1:0]        walk_unsent;
  logic [64*BANKS-1:0]     walk_entry;
  logic                    unsent_any;

  liq_tracker #(
    .BANK_BITS  (BANK_BITS),
    .ROW_BITS   (ROW_BITS),
    .GEN_BITS   (GEN_BITS),
    .GROUP_BITS (GROUP_BITS),
    .LATE_BANK  (LATE_BANK)
  ) u_tracker (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .reserve_ready (reserve_ready),
    .reserve       (reserve),
    .alloc_valid   (alloc_valid),
    .alloc_unsent  (alloc_unsent),
    .alloc_entry   (alloc_entry),
    .alloc_tag     (alloc_tag),
    .lookup_valid  (lookup_valid),
    .lookup_tag    (lookup_tag),
    .lookup_hit    (lookup_hit),
    .lookup_entry  (lookup_entry),
    .count_stale   (count_stale),
    .count_late    (count_late),
    .walk_valid    (walk_valid),
    .walk_row      (walk_row[ROW_BITS-1:0]),
    .walk_mask     (walk_mask),
    .walk_found    (walk_found),
    .walk_unsent   (walk_unsent),
    .walk_entry    (walk_entry),
    .unsent_any    (unsent_any),
    .owed_clear    (owed_clear)
  );

  // ------------------------------------------------------------------------
  // Environment
  // ------------------------------------------------------------------------

  // O0 to O3 pipeline
  logic [LATENCY-1:0] issued_q;
  logic [2:0]         due_q;
  logic               started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
    if (rst) begin
      issued_q <= '0;
      due_q    <= '0;
    end else begin
      issued_q <= {issued_q[LATENCY-2:0], reserve};
      due_q    <= due_q + 3'(issued_q[LATENCY-1]) - 3'(alloc_valid);
    end
  end

  // The unit allocates exactly LATENCY cycles after the reservation. With
  // HOLD_ALLOC set, a due allocation may also wait any number of cycles.
  if (HOLD_ALLOC) begin : g_hold
    assign alloc_valid = ~rst & ~alloc_hold & ((due_q != 3'd0) | issued_q[LATENCY-1]);
  end else begin : g_exact
    assign alloc_valid = issued_q[LATENCY-1];
  end

  always @(posedge clk) begin
    if (!started_q) assume (rst);
    assume (!reserve || (reserve_ready && !rst));
    assume (!(walk_valid && lookup_valid));
  end

  // ------------------------------------------------------------------------
  // Properties per bank
  // ------------------------------------------------------------------------

  logic [BANKS-1:0][4:0] holds;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                  alloc_now;
    logic                  cand_valid;
    logic [ROW_BITS-1:0]   cand_row;
    logic [ROWS-1:0]       free_vec;
    logic [COUNT_BITS-1:0] free_count;
    logic [2:0]            counted;
    logic [COUNT_BITS-1:0] free_rows;
    logic [ROW_BITS-1:0]   last_row_q;
    logic                  last_alloc_q;
    logic [3:0]            wait_q;

    assign alloc_now  = u_tracker.g_bank[bank].alloc_now;
    assign cand_valid = u_tracker.g_bank[bank].cand_valid_q;
    assign cand_row   = u_tracker.g_bank[bank].cand_row_q;
    assign free_vec   = u_tracker.g_bank[bank].free_vec;
    assign free_count = u_tracker.free_count[bank];
    assign counted    = LATE_BANK ? u_tracker.aged_free[bank] : u_tracker.reserved_q[bank];

    always_comb begin
      free_rows = '0;
      for (int row = 0; row < ROWS; row++) free_rows = free_rows + COUNT_BITS'(free_vec[row]);
    end

    // Cycles without a candidate while a row is free and nothing allocates
    always_ff @(posedge clk) begin
      if (rst || cand_valid || alloc_now || free_vec == '0) wait_q <= '0;
      else if (wait_q != 4'hF)                               wait_q <= wait_q + 4'd1;
      last_alloc_q <= alloc_now && !rst;
      last_row_q   <= cand_row;
    end

    assign holds[bank] = {
      !alloc_now || (cand_valid && free_vec[cand_row]),
      !alloc_now || !last_alloc_q || cand_row != last_row_q,
      free_count <= free_rows,
      COUNT_BITS'(counted) <= free_count,
      wait_q <= 4'(WAIT_LIMIT)
    };
  end

  // ------------------------------------------------------------------------
  // Properties of the late bank choice
  // ------------------------------------------------------------------------

  localparam int WB_DEPTH = 4;

  logic [BANKS+2:0] late_holds;

  if (LATE_BANK) begin : g_late
    logic [3:0]       in_flight;
    logic [BANKS-1:0] wb_room;

    always_comb begin
      in_flight = 4'(due_q);
      for (int stage = 0; stage < LATENCY; stage++) in_flight = in_flight + 4'(issued_q[stage]);
    end

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_room
      assign wb_room[bank] = !u_tracker.g_bank[bank].alloc_now
                           || u_tracker.g_bank[bank].wb_write
                           || u_tracker.wb_count[bank] != 3'(WB_DEPTH);
    end

    assign late_holds = {
      4'(u_tracker.order_count_q) == in_flight,
      u_tracker.shared_room[0] || (|u_tracker.alone_room[0]),
      !alloc_valid || u_tracker.fit_q,
      wb_room
    };
  end else begin : g_early
    assign late_holds = '1;
  end

  // (a, b) an allocation finds a valid candidate on a free row, never the
  //        row taken just before, and the counts never promise more rows
  //        than are free (with LATE_BANK, the aged count of the admission)
  // (c)    a free row becomes the candidate within WAIT_LIMIT cycles
  // (d)    with LATE_BANK, the chosen bank has room in its write buffer, an
  //        allocation comes only with fit_q, the reservations in flight fit
  //        both banks together or one alone, and each is counted once
  //
  // PDR proves the properties of both banks as one, whose invariants are
  // easier to find than those of each part.
  always @(posedge clk) begin
    if (!rst) begin
      if (JOINT) begin
        assert (&holds && &late_holds);
      end else begin
        for (int bank = 0; bank < BANKS; bank++) begin
          assert (holds[bank][4]);
          assert (holds[bank][3]);
          assert (holds[bank][2]);
          assert (holds[bank][1]);
          assert (holds[bank][0]);
        end
        if (LATE_BANK) begin
          for (int bank = 0; bank < BANKS; bank++) assert (late_holds[bank]);
          assert (late_holds[BANKS]);
          assert (late_holds[BANKS+1]);
          assert (late_holds[BANKS+2]);
        end
      end
    end
  end

endmodule
