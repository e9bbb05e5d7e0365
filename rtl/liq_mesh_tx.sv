// ----------------------------------------------------------------------------
// liq_mesh_tx.sv
// Inbound output queues, response slot arbiter and mesh registers
// ----------------------------------------------------------------------------

module liq_mesh_tx (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [2:0]   in_class,
  input  logic         in_header,
  input  logic         in_lookup,
  input  logic         in_snoop,
  input  logic [255:0] in_flit,

  input  logic         req_lookup_hit,
  input  logic [19:0]  req_lookup_entry,
  input  logic         snp_lookup_hit,
  input  logic [19:0]  snp_lookup_entry,

  output logic [8:0]   queue_count,

  input  logic         err_valid,
  input  logic [75:0]  err_header,
  output logic         err_taken,

  input  logic [2:0]   mesh_tx_ready,
  output logic [2:0]   mesh_tx_valid,
  output logic [255:0] mesh_tx_flit,
  output logic [255:0] mesh_tx_rsp_flit,
  output logic         mesh_tx_rsp_head
);

  localparam int DEPTH    = 5;
  // cycles an error response inside an open healthy message may stay
  // offered and not taken before it gives way to the message's data flit
  localparam int WITHDRAW = 16;

  // ==========================================================================
  // I5 register
  // ==========================================================================

  logic         i5_valid;
  logic [2:0]   i5_kind;
  logic         i5_header;
  logic         i5_restore;
  logic         i5_snoop;
  logic [255:0] i5_flit;
  logic         i5_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      i5_valid <= 1'b0;
    end
    else begin
      i5_valid <= in_valid;
    end
  end

  liq_clock_gate i5_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (i5_clk)
  );

  always_ff @(posedge i5_clk) begin
    i5_kind    <= in_class;
    i5_header  <= in_header;
    i5_restore <= in_lookup;
    i5_snoop   <= in_snoop;
    i5_flit    <= in_flit;
  end

  // ==========================================================================
  // I5 lookup outcome and queue write
  // ==========================================================================

  logic         lookup_hit;
  logic [19:0]  lookup_entry;
  logic         drop_response;
  logic         keep;
  logic [2:0]   i5_class;
  logic [255:0] write_data;

  assign lookup_hit   = i5_snoop ? snp_lookup_hit : req_lookup_hit;
  assign lookup_entry = i5_snoop ? snp_lookup_entry : req_lookup_entry;

  // Unmatched responses and their data
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_response <= 1'b0;
    end
    else if (i5_valid & i5_restore) begin
      drop_response <= ~lookup_hit;
    end
  end

  assign keep     = i5_valid & (i5_restore ? lookup_hit : ~(i5_kind[2] & drop_response));
  assign i5_class = i5_kind & {3{keep}};

  // Transaction ID and destination
  assign write_data = i5_restore ? {i5_flit[255:37], lookup_entry[19:12], i5_flit[28:21], lookup_entry[11:0], i5_flit[8:0]}
                                 : i5_flit;

  // ==========================================================================
  // Class queues
  // ==========================================================================

  logic [255:0] head [3];
  logic [2:0]   waiting;
  logic [2:0]   pop;
  logic         rsp_head_header;

  for (genvar c = 0; c < 3; c++) begin : queue
    logic [2:0]       write_pointer;
    logic [DEPTH-1:0] read_select;
    logic [2:0]       count;
    logic [255:0]     entry [DEPTH];
    logic [255:0]     head_data;

    for (genvar e = 0; e < DEPTH; e++) begin : slot
      logic         entry_clk;
      logic [255:0] data;

      liq_clock_gate gate (
        .clk         (clk),
        .enable      (i5_class[c] && write_pointer == 3'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= write_data;
      end

      assign entry[e] = data;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= 3'd0;
        read_select   <= DEPTH'(1);
        count         <= 3'd0;
      end
      else begin
        if (i5_class[c]) begin
          write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
        end
        if (pop[c]) begin
          read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        end
        count <= count + 3'(i5_class[c]) - 3'(pop[c]);
      end
    end

    // One-hot head mux
    always_comb begin
      head_data = '0;
      for (int e = 0; e < DEPTH; e++) begin
        head_data = head_data | (entry[e] & {256{read_select[e]}});
      end
    end

    // Header flags of the RSP queue
    if (c == 2) begin : framing
      logic [DEPTH-1:0] header_flag;

      always_ff @(posedge clk) begin
        for (int e = 0; e < DEPTH; e++) begin
          if (i5_class[2] && write_pointer == 3'(e)) begin
            header_flag[e] <= i5_header;
          end
        end
      end

      assign rsp_head_header = |(header_flag & read_select);
    end

    assign head[c]               = head_data;
    assign waiting[c]            = count != 3'd0;
    assign queue_count[3*c +: 3] = count;
  end

  // ==========================================================================
  // REQ and SNP output registers
  // ==========================================================================

  // Each class keeps its own output register, so that an offer that is not
  // accepted can give way to the other class without losing its flit.
  logic [1:0]   held;
  logic [1:0]   offered;
  logic [1:0]   accept;
  logic [1:0]   load;
  logic [1:0]   held_next;
  logic [1:0]   prefer;
  logic [1:0]   pool;
  logic [1:0]   offer;
  logic         snoop_first;
  logic [255:0] held_flit [2];

  assign accept    = offered & mesh_tx_ready[1:0];
  assign load      = (~held | accept) & waiting[1:0];
  assign held_next = load | (held & ~accept);

  // Offer first a class that is ready now, round robin between the two
  assign prefer = held_next & mesh_tx_ready[1:0];
  assign pool   = (prefer != 2'b00) ? prefer : held_next;
  assign offer  = (pool == 2'b11) ? (snoop_first ? 2'b10 : 2'b01) : pool;

  always_ff @(posedge clk) begin
    if (rst) begin
      held        <= 2'b00;
      offered     <= 2'b00;
      snoop_first <= 1'b0;
    end
    else begin
      held    <= held_next;
      offered <= offer;
      if (accept[0]) begin
        snoop_first <= 1'b1;
      end
      else if (accept[1]) begin
        snoop_first <= 1'b0;
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : present
    logic         present_clk;
    logic [255:0] data;

    liq_clock_gate gate (
      .clk         (clk),
      .enable      (load[c]),
      .test_enable (scan_en),
      .gated_clk   (present_clk)
    );

    always_ff @(posedge present_clk) begin
      data <= head[c];
    end

    assign held_flit[c] = data;
  end

  assign mesh_tx_flit = offered[1] ? held_flit[1] : held_flit[0];

  // ==========================================================================
  // RSP slot arbiter
  // ==========================================================================

  // Healthy responses keep their own output register and the sequencer's
  // head is copied beside it, so the offer can turn to an error response
  // without losing a healthy one. err_taken marks the transfer itself, not
  // the copy, so that ras_done never runs ahead of the port.
  //
  // A slot is a cycle with mesh_tx_ready[2] high. An error response goes
  // only into a slot whose previous slot carried none, and it may stand
  // between two flits of a healthy message: it is a header without data,
  // and mesh_tx_rsp_head tells it from a data flit. While healthy flits
  // wait they take every slot that carries no error, so the two alternate
  // whatever the healthy messages' length. Every choice is made from the
  // state and inputs of this cycle and registered, so mesh_tx_ready
  // reaches no output in the same cycle.
  //
  // An offered flit stays offered until it is transferred. The exception
  // is an error response inside an open healthy message that is not taken
  // for WITHDRAW cycles: it gives way to the message's next data flit, for
  // a mesh stop that waits for the data flit before it raises the ready.
  logic         healthy_held;
  logic         healthy_header;
  logic         healthy_header_next;
  logic         healthy_accept;
  logic         healthy_load;
  logic         healthy_clk;
  logic [255:0] healthy_flit;
  logic [1:0]   healthy_left;
  logic [1:0]   healthy_left_next;
  logic         message_open;
  logic         error_clk;
  logic [75:0]  error_flit;
  logic         offer_error;
  logic         offer_healthy;
  logic         last_slot_error;
  logic         after_error;
  logic         error_next;
  logic         healthy_next;
  logic         offer_healthy_next;
  logic         hold_error;
  logic         hold_healthy;
  logic         withdraw;
  logic [$clog2(WITHDRAW)-1:0] error_wait;
  logic         rsp_head_q;

  assign healthy_accept      = offer_healthy & mesh_tx_ready[2];
  assign err_taken           = offer_error & mesh_tx_ready[2];
  assign healthy_load        = (~healthy_held | healthy_accept) & waiting[2];
  assign healthy_next        = healthy_load | (healthy_held & ~healthy_accept);
  assign healthy_header_next = healthy_load ? rsp_head_header : healthy_header;

  // Data flits of the open healthy message still owed on the port
  always_comb begin
    healthy_left_next = healthy_left;
    if (healthy_accept) begin
      healthy_left_next = healthy_header ? healthy_flit[72:71] : healthy_left - 2'd1;
    end
  end

  assign message_open = healthy_left != 2'd0;

  // Whether the last slot, counting this cycle's, carried an error
  assign after_error = mesh_tx_ready[2] ? offer_error : last_slot_error;

  // An inserted error not taken for WITHDRAW cycles gives way to the data
  // flit, which the healthy register already holds: the next healthy flit
  // of an open message is its next data flit.
  assign withdraw     = offer_error & ~mesh_tx_ready[2] & message_open & healthy_held
                      & (error_wait == ($clog2(WITHDRAW))'(WITHDRAW - 1));
  assign hold_error   = offer_error & ~mesh_tx_ready[2] & ~withdraw;
  assign hold_healthy = offer_healthy & ~mesh_tx_ready[2];

  always_comb begin
    if (hold_healthy) begin
      error_next         = 1'b0;
      offer_healthy_next = 1'b1;
    end
    else if (hold_error) begin
      error_next         = 1'b1;
      offer_healthy_next = 1'b0;
    end
    else begin
      error_next         = err_valid & ~after_error & ~withdraw;
      offer_healthy_next = healthy_next & ~error_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      healthy_held    <= 1'b0;
      healthy_left    <= 2'd0;
      offer_error     <= 1'b0;
      offer_healthy   <= 1'b0;
      last_slot_error <= 1'b0;
      error_wait      <= '0;
      rsp_head_q      <= 1'b0;
    end
    else begin
      healthy_held    <= healthy_next;
      healthy_left    <= healthy_left_next;
      offer_error     <= error_next;
      offer_healthy   <= offer_healthy_next;
      last_slot_error <= after_error;
      rsp_head_q      <= error_next | (offer_healthy_next & healthy_header_next);
      if (!(offer_error && !mesh_tx_ready[2])) begin
        error_wait <= '0;
      end
      else if (error_wait != ($clog2(WITHDRAW))'(WITHDRAW - 1)) begin
        error_wait <= error_wait + 1'b1;
      end
    end
  end

  liq_clock_gate healthy_gate (
    .clk         (clk),
    .enable      (healthy_load),
    .test_enable (scan_en),
    .gated_clk   (healthy_clk)
  );

  always_ff @(posedge healthy_clk) begin
    healthy_header <= rsp_head_header;
    healthy_flit   <= head[2];
  end

  // The copy loads only while no error is offered, so an offer keeps its
  // bits until it is taken. After a transfer it follows the head one cycle
  // late. The slot after a transfer cannot carry an error, so the stale
  // copy is never sent.
  liq_clock_gate error_gate (
    .clk         (clk),
    .enable      (err_valid & ~offer_error),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_flit <= err_header;
  end

  // --------------------------------------------------------------------------
  // Checks of the RSP port
  // --------------------------------------------------------------------------

  logic prev_slot_healthy;
  logic prev_err_valid;
  logic prev_hold_error;
  logic prev_hold_healthy;

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_slot_healthy <= 1'b0;
      prev_err_valid    <= 1'b0;
      prev_hold_error   <= 1'b0;
      prev_hold_healthy <= 1'b0;
    end
    else begin
      prev_slot_healthy <= healthy_accept;
      prev_err_valid    <= err_valid;
      prev_hold_error   <= hold_error;
      prev_hold_healthy <= hold_healthy;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      // never both offered
      assert (!(offer_error && offer_healthy));
      // an offered error is the sequencer's head
      assert (!offer_error || err_valid);
      // no two error slots in a row
      assert (!(err_taken && last_slot_error));
      // after an error slot a waiting healthy flit is offered
      assert (!(last_slot_error && healthy_held) || offer_healthy);
      // after a healthy slot a waiting error is offered: exact alternation
      assert (!(prev_slot_healthy && prev_err_valid) || offer_error);
      // an offer not taken stays, except for a withdrawal
      assert (!prev_hold_error || offer_error);
      assert (!prev_hold_healthy || offer_healthy);
      // a withdrawal happens only inside an open message, for its data flit
      assert (!withdraw || (message_open && healthy_held && !healthy_header));
      // a message never starts inside another, and its data flits follow
      // its header in order
      assert (!(healthy_accept && healthy_header) || !message_open);
      assert (!(healthy_accept && !healthy_header) || message_open);
      // error responses are headers without data
      assert (!offer_error || (error_flit[2] && error_flit[72:71] == 2'd0));
      // the head marker follows the offered flit
      assert (mesh_tx_rsp_head == (offer_error | (offer_healthy & healthy_header)));
    end
  end

  assign pop = {healthy_load, load};

  // Bits 255:76 of a header made by the unit are zero.
  assign mesh_tx_valid    = {offer_error | offer_healthy, offered};
  assign mesh_tx_rsp_flit = offer_error ? {180'd0, error_flit} : healthy_flit;
  assign mesh_tx_rsp_head = rsp_head_q;

endmodule
