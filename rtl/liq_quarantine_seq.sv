// ------------------------------------------------------------------------
// liq_quarantine_seq.sv    Fences, quarantine walk and error responses
// ------------------------------------------------------------------------

module liq_quarantine_seq (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [15:0]  ras_fence,
  output logic [15:0]  ras_done,
  output logic [15:0]  fenced,
  output logic         walk_slot_ahead,
  output logic         walk_valid,
  output logic [7:0]   walk_row,
  output logic         snp_walk_valid,
  output logic [6:0]   snp_walk_row,
  output logic [1:0]   walk_take_unsent,
  output logic [15:0]  walk_mask,
  input  logic [3:0]   req_walk_found,
  input  logic [3:0]   req_walk_unsent,
  input  logic [255:0] req_walk_entry,
  input  logic [1:0]   snp_walk_found,
  input  logic [1:0]   snp_walk_unsent,
  input  logic [127:0] snp_walk_entry,
  input  logic         req_unsent_any,
  input  logic         snp_unsent_any,
  input  logic [7:0]   node_id,
  output logic         err_valid,
  output logic [255:0] err_flit,
  input  logic         err_taken
);

  localparam int PARTS       = 16;
  localparam int STEPS       = 256;
  localparam int REQ_LANES   = 4;
  localparam int LANES       = 6;
  localparam int FIELDS      = 59;
  localparam int F_REQUESTER = 12;
  localparam int F_ADDRESS   = 20;
  localparam int F_PARTITION = 54;
  localparam int F_CIRCLE    = 58;
  // queues: circle request, circle snoop, unsent request, unsent snoop
  localparam int QUEUES      = 4;

  // ------------------------------------------------------------------------
  // Fence register and walk schedule
  // ------------------------------------------------------------------------

  logic [PARTS-1:0]  fenced_q;
  logic [1:0]        phase_q;
  logic              planned_q;
  logic [1:0]        take_q;
  logic              walk_slot;
  logic              walk_plan;
  logic              circle_any;
  logic              circle_room;
  logic [1:0]        unsent_room;
  logic [QUEUES-1:0] queue_room_row;
  logic [PARTS-1:0]  circle_open;

  assign circle_any      = |circle_open;
  assign circle_room     = queue_room_row[0] & queue_room_row[1];
  assign unsent_room     = queue_room_row[3:2];
  assign walk_slot_ahead = planned_q & (phase_q == 2'd1);
  assign walk_valid      = planned_q & (phase_q == 2'd2);
  assign walk_slot       = planned_q & (phase_q == 2'd3);

  // While a circle is open a step needs room only for the circle's
  // responses, so unsent entries never hold it back; it answers the unsent
  // entries of a tracker only if that tracker's unsent queue has a free
  // row, and leaves them for a later visit otherwise. Without a circle the
  // walk steps only with room for every unsent answer that it can find.
  assign walk_plan = circle_room
                   & (circle_any | ((req_unsent_any | snp_unsent_any) & (&unsent_room)));

  // A step is planned at the end of phase 0. No response is pushed between
  // then and the slot, so room seen there still holds at the slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      fenced_q  <= '0;
      phase_q   <= '0;
      planned_q <= 1'b0;
      take_q    <= '0;
    end else begin
      fenced_q <= ras_fence;
      phase_q  <= phase_q + 2'd1;
      if (phase_q == 2'd0) begin
        planned_q <= walk_plan;
        take_q    <= unsent_room & {2{walk_plan}};
      end else if (phase_q == 2'd3) begin
        planned_q <= 1'b0;
        take_q    <= '0;
      end
    end
  end

  assign walk_take_unsent = take_q;

  assign fenced = fenced_q;

  // Walk pointer

  logic       pointer_enable;
  logic       pointer_clk;
  logic [7:0] pointer_q;

  assign pointer_enable = rst | walk_slot;

  liq_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_enable),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (rst) pointer_q <= '0;
    else     pointer_q <= pointer_q + 8'd1;
  end

  // The snoop tracker has half as many rows: a step at an even request
  // row also reads snoop row pointer / 2, so any 256 steps in a row visit
  // each snoop row once.
  assign walk_row       = pointer_q;
  assign snp_walk_valid = walk_valid & ~pointer_q[0];
  assign snp_walk_row   = pointer_q[7:1];

  // ------------------------------------------------------------------------
  // Circles
  // ------------------------------------------------------------------------

  for (genvar part = 0; part < PARTS; part++) begin : g_circle
    logic       count_enable;
    logic       count_clk;
    logic [8:0] count_q;

    assign count_enable = rst
                        | (ras_fence[part] ^ fenced_q[part])
                        | (walk_slot & circle_open[part]);

    liq_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (rst || !ras_fence[part]) begin
        count_q <= '0;
      end else if (!fenced_q[part]) begin
        count_q <= 9'(STEPS);
      end else begin
        count_q <= count_q - 9'd1;
      end
    end

    assign circle_open[part] = count_q != 9'd0;
  end

  assign walk_mask = circle_open;

  // ------------------------------------------------------------------------
  // Response queues
  // ------------------------------------------------------------------------

  // Lane fields: circle flag, partition, line address, requester, ID. The
  // flag marks a sent entry, found because its partition was in the mask.
  logic [LANES-1:0]             lane_found;
  logic [LANES-1:0]             lane_unsent;
  logic [LANES-1:0][FIELDS-1:0] lane_fields;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // the fixed opcodes of the error responses leave entry bits 25:20 unread
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] entry;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        unsent;

    if (lane < REQ_LANES) begin : g_req
      assign entry            = req_walk_entry[64 * lane +: 64];
      assign unsent           = req_walk_unsent[lane];
      assign lane_found[lane] = req_walk_found[lane];
    end else begin : g_snp
      assign entry            = snp_walk_entry[64 * (lane - REQ_LANES) +: 64];
      assign unsent           = snp_walk_unsent[lane - REQ_LANES];
      assign lane_found[lane] = snp_walk_found[lane - REQ_LANES];
    end

    assign lane_unsent[lane] = unsent;
    assign lane_fields[lane] = {~unsent, entry[29:26], entry[63:30], entry[19:0]};
  end

  // The circle's responses and the answers to unsent entries wait in
  // queues of their own, so that the circle's come first. The circle's
  // request queue holds three rows of four lanes and its snoop queue two
  // rows of two; each unsent queue holds two rows. A walk step that finds
  // entries pushes one row into each queue concerned, and a row is freed
  // once all of its responses have left.
  logic [QUEUES-1:0]              queue_ready;
  logic [QUEUES-1:0]              take;
  logic [QUEUES-1:0][FIELDS-1:0]  queue_fields;
  logic [1:0][PARTS-1:0]          queue_pending;

  for (genvar kind = 0; kind < QUEUES; kind++) begin : g_queue
    localparam bit CIRCLE = kind < 2;
    localparam bit SNOOP  = (kind % 2) == 1;
    localparam int FIRST  = SNOOP ? REQ_LANES : 0;
    localparam int WIDTH  = SNOOP ? LANES - REQ_LANES : REQ_LANES;
    localparam int DEPTH  = (kind == 0) ? 3 : 2;

    logic [DEPTH-1:0][WIDTH-1:0]        valid_q;
    logic [DEPTH-1:0][WIDTH*FIELDS-1:0] row_fields;
    logic [1:0]                         head_q;
    logic [1:0]                         tail_q;
    logic [1:0]                         used_q;
    logic [WIDTH-1:0]                   push_valid;
    logic                               push;
    logic                               found;
    logic                               freed;
    logic [1:0]                         tail_found;
    logic [1:0]                         used_found;
    logic [1:0]                         used_none;
    logic [DEPTH-1:0][WIDTH-1:0]        valid_kept;
    logic [WIDTH-1:0]                   head_valid;
    logic [WIDTH*FIELDS-1:0]            head_fields;
    logic [WIDTH-1:0]                   pick;
    logic [FIELDS-1:0]                  pick_fields;
    logic                               last;
    logic                               slot_here;

    // A circle queue has room at every walk slot. An unsent queue loads
    // only at the slots of steps that were planned to answer its tracker's
    // unsent entries, which had room then.
    if (CIRCLE) begin : g_circle_lanes
      assign push_valid = lane_found[FIRST +: WIDTH] & ~lane_unsent[FIRST +: WIDTH];
      assign slot_here  = walk_slot;
    end else begin : g_unsent_lanes
      assign push_valid = lane_unsent[FIRST +: WIDTH];
      assign slot_here  = walk_slot & take_q[SNOOP];
    end

    assign found      = |push_valid;
    assign push       = slot_here & found;
    assign head_valid = valid_q[head_q];
    assign head_fields = row_fields[head_q];

    // lowest lane still waiting in the head row
    always_comb begin
      pick        = '0;
      pick_fields = '0;
      for (int lane = WIDTH - 1; lane >= 0; lane--) begin
        if (head_valid[lane]) begin
          pick        = WIDTH'(1) << lane;
          pick_fields = head_fields[lane * FIELDS +: FIELDS];
        end
      end
    end

    assign last                 = (head_valid & ~pick) == '0;
    assign queue_ready[kind]    = used_q != 2'd0;
    assign queue_room_row[kind] = used_q != 2'(DEPTH);
    assign queue_fields[kind]   = pick_fields;

    // The walk results arrive late, so both outcomes are worked out ahead
    // and found picks one at the end. The tail row is empty at every slot
    // of this queue because the step was planned with room, so it loads
    // push_valid whether or not anything was found.
    assign freed      = take[kind] & last;
    assign tail_found = !slot_here                ? tail_q
                      : (tail_q == 2'(DEPTH - 1)) ? 2'd0
                      :                             tail_q + 2'd1;
    assign used_found = used_q + 2'(slot_here) - 2'(freed);
    assign used_none  = used_q - 2'(freed);

    always_comb begin
      for (int row = 0; row < DEPTH; row++) begin
        valid_kept[row] = (take[kind] && (head_q == 2'(row))) ? valid_q[row] & ~pick : valid_q[row];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_q <= '0;
        head_q  <= '0;
        tail_q  <= '0;
        used_q  <= '0;
      end else begin
        for (int row = 0; row < DEPTH; row++) begin
          valid_q[row] <= (slot_here && (tail_q == 2'(row))) ? push_valid : valid_kept[row];
        end
        tail_q <= found ? tail_found : tail_q;
        used_q <= found ? used_found : used_none;
        if (freed) head_q <= (head_q == 2'(DEPTH - 1)) ? 2'd0 : head_q + 2'd1;
      end
    end

    // Rows load at every slot into the free tail row, found or not, which
    // keeps the late walk results out of the clock-gate enable.
    for (genvar row = 0; row < DEPTH; row++) begin : g_row
      logic                    row_enable;
      logic                    row_clk;
      logic [WIDTH*FIELDS-1:0] row_q;

      assign row_enable = slot_here & (tail_q == 2'(row));

      liq_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_enable),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row_q <= lane_fields[FIRST +: WIDTH];
      end

      assign row_fields[row] = row_q;
    end

    // partitions with a circle response still queued
    if (CIRCLE) begin : g_pending
      logic [DEPTH*WIDTH-1:0][PARTS-1:0] slot_pending;

      for (genvar row = 0; row < DEPTH; row++) begin : g_wait_row
        for (genvar lane = 0; lane < WIDTH; lane++) begin : g_wait_lane
          logic [FIELDS-1:0] fields;

          assign fields = row_fields[row][lane * FIELDS +: FIELDS];
          assign slot_pending[row * WIDTH + lane] = (valid_q[row][lane] & fields[F_CIRCLE])
                                                  ? PARTS'(1) << fields[F_PARTITION +: 4]
                                                  : '0;
        end
      end

      logic [PARTS-1:0] waiting;

      always_comb begin
        waiting = '0;
        for (int slot = 0; slot < DEPTH * WIDTH; slot++) begin
          waiting = waiting | slot_pending[slot];
        end
      end

      assign queue_pending[kind] = waiting;
    end

    always @(posedge clk) begin
      if (!rst) begin
        assert (!push || (used_q != 2'(DEPTH)));
        assert (!slot_here || (valid_q[tail_q] == '0));
      end
    end

    // every queued response matches its queue's kind
    for (genvar row = 0; row < DEPTH; row++) begin : g_kind_row
      logic [WIDTH*FIELDS-1:0] fields;

      assign fields = row_fields[row];

      for (genvar lane = 0; lane < WIDTH; lane++) begin : g_kind_lane
        always @(posedge clk) begin
          if (!rst && valid_q[row][lane]) assert (fields[lane * FIELDS + F_CIRCLE] == CIRCLE);
        end
      end
    end
  end

  // an unsent entry is answered only by a step planned to take it
  always @(posedge clk) begin
    if (!rst && walk_slot) begin
      assert (take_q[0] || lane_unsent[REQ_LANES-1:0] == '0);
      assert (take_q[1] || lane_unsent[LANES-1:REQ_LANES] == '0);
    end
  end

  // ------------------------------------------------------------------------
  // Queue head
  // ------------------------------------------------------------------------

  logic              head_valid_q;
  logic              prefer_snoop_q;
  logic              use_circle;
  logic [1:0]        kind_ready;
  logic [1:0]        choice;
  logic              head_load;
  logic              head_enable;
  logic              head_clk;
  logic              head_snoop_q;
  logic [FIELDS-1:0] head_fields_q;
  logic [7:0]        head_node_q;

  // The circle's responses come first; an unsent entry's answer is chosen
  // only while no circle response waits. Request and snoop responses
  // alternate while both wait.
  assign use_circle  = queue_ready[0] | queue_ready[1];
  assign kind_ready  = use_circle ? queue_ready[1:0] : queue_ready[3:2];
  assign choice[0]   = kind_ready[0] & (~kind_ready[1] | ~prefer_snoop_q);
  assign choice[1]   = kind_ready[1] & (~kind_ready[0] | prefer_snoop_q);
  assign head_load   = ~head_valid_q | err_taken;
  assign take        = {choice & {2{head_load & ~use_circle}}, choice & {2{head_load & use_circle}}};
  assign head_enable = head_load & |choice;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q   <= 1'b0;
      prefer_snoop_q <= 1'b0;
    end else begin
      if (head_load) head_valid_q <= |choice;
      if (take[0] || take[2]) prefer_snoop_q <= 1'b1;
      if (take[1] || take[3]) prefer_snoop_q <= 1'b0;
    end
  end

  liq_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // err_taken comes late from the mesh_tx_ready port, so it reaches the
  // head only through the gate enable and never through the field mux.
  // NODE_ID is sampled with the head, so a CONFIG write leaves a response
  // that is already chosen as it is.
  always_ff @(posedge head_clk) begin
    head_snoop_q  <= choice[1];
    head_node_q   <= node_id;
    head_fields_q <= use_circle ? (choice[1] ? queue_fields[1] : queue_fields[0])
                                : (choice[1] ? queue_fields[3] : queue_fields[2]);
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!err_taken || head_valid_q);
      // an unsent answer is chosen only while no circle response waits
      assert (!(take[2] || take[3]) || !(queue_ready[0] || queue_ready[1]));
    end
  end

  // ------------------------------------------------------------------------
  // Done
  // ------------------------------------------------------------------------

  logic [PARTS-1:0] head_pending;
  logic [PARTS-1:0] pending;
  logic [PARTS-1:0] done_q;

  assign head_pending = (head_valid_q & head_fields_q[F_CIRCLE])
                      ? PARTS'(1) << head_fields_q[F_PARTITION +: 4]
                      : '0;
  assign pending      = queue_pending[0] | queue_pending[1] | head_pending;

  // done follows the raw fence input, so it falls at the edge that
  // samples the fence low
  always_ff @(posedge clk) begin
    if (rst) done_q <= '0;
    else     done_q <= ras_fence & fenced_q & ~circle_open & ~pending;
  end

  assign ras_done = done_q;

  // ------------------------------------------------------------------------
  // Error response header
  // ------------------------------------------------------------------------

  logic [5:0] opcode;
  logic [2:0] status;

  assign opcode    = head_snoop_q ? 6'h20 : 6'h00;
  assign status    = head_snoop_q ? 3'd2 : 3'd1;
  assign err_valid = head_valid_q;
  assign err_flit  = {180'd0,
                      status,
                      2'd0,
                      head_fields_q[F_ADDRESS +: 34],
                      head_fields_q[F_REQUESTER +: 8],
                      head_node_q,
                      head_fields_q[11:0],
                      opcode,
                      1'b1,
                      2'd2};

endmodule
