// ----------------------------------------------------------------------------
// liq_mesh_rx.sv
// Outbound class queues, mesh ready and O0 issue arbiter
// ----------------------------------------------------------------------------

module liq_mesh_rx (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [2:0]   mesh_rx_valid,
  input  logic [255:0] mesh_rx_flit,
  output logic [2:0]   mesh_rx_ready,

  input  logic [20:0]  credit_count,
  output logic [2:0]   credit_take,
  output logic [2:0]   credit_amount,

  input  logic         req_reserve_ready,
  output logic         req_reserve,
  input  logic         snp_reserve_ready,
  output logic         snp_reserve,

  input  logic         completion_valid,
  input  logic [75:0]  completion_flit,
  output logic         completion_taken,

  output logic         out_valid,
  output logic         out_header,
  output logic         out_check,
  output logic         out_snoop,
  output logic [255:0] out_flit
);

  localparam int DEPTH = 6;

  // ==========================================================================
  // Class queues
  // ==========================================================================

  logic [255:0] head [3];
  logic [1:0]   length [3];
  logic [2:0]   complete;
  logic [2:0]   credited;
  logic         error_credited;
  logic [3:0]   grant;
  logic [2:0]   pop;

  for (genvar c = 0; c < 3; c++) begin : queue
    logic [2:0]       write_pointer;
    logic [DEPTH-1:0] read_select;
    logic [DEPTH-1:0] read_next;
    logic [2:0]       count;
    logic             write;
    logic             ready;
    logic [2:0]       count_hold;
    logic [2:0]       count_pop;
    logic [1:0]       length_hold;
    logic [1:0]       length_pop;
    logic [1:0]       length_next;
    logic [6:0]       credit;
    logic [6:0]       credit_left;
    logic [255:0]     entry [DEPTH];
    logic [255:0]     head_data;
    logic [1:0]       next_length;

    assign write     = mesh_rx_valid[c] & ready;
    assign read_next = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

    for (genvar e = 0; e < DEPTH; e++) begin : slot
      logic         entry_clk;
      logic [255:0] data;

      liq_clock_gate gate (
        .clk         (clk),
        .enable      (write && write_pointer == 3'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= mesh_rx_flit;
      end

      assign entry[e] = data;
    end

    // Ready is taken from the count before this cycle's transfer, so it
    // asks for room for two flits and needs no path from mesh_rx_valid.
    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= 3'd0;
        read_select   <= DEPTH'(1);
        count         <= 3'd0;
        ready         <= 1'b0;
      end
      else begin
        if (write) begin
          write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
        end
        if (pop[c]) begin
          read_select <= read_next;
        end
        count <= pop[c] ? count_pop : count_hold;
        ready <= count <= 3'(DEPTH - 2);
      end
    end

    // One-hot head mux
    always_comb begin
      head_data   = '0;
      next_length = 2'd0;
      for (int e = 0; e < DEPTH; e++) begin
        head_data   = head_data | (entry[e] & {256{read_select[e]}});
        next_length = next_length | (entry[e][72:71] & {2{read_next[e]}});
      end
    end

    // Between messages every head is a header. Its length is kept in a flop
    // to take the head mux out of the arbiter, and a queue that empties
    // takes the length of the flit written in the same cycle. Both outcomes
    // of the pop are prepared so that the grant only picks one.
    assign count_hold  = count + 3'(write);
    assign count_pop   = count_hold - 3'd1;
    assign length_hold = (count == 3'd0) ? mesh_rx_flit[72:71] : length[c];
    assign length_pop  = (count == 3'd1) ? mesh_rx_flit[72:71] : next_length;
    assign length_next = pop[c] ? length_pop : length_hold;

    always_ff @(posedge clk) begin
      length[c] <= length_next;
    end

    // Whole message queued
    always_ff @(posedge clk) begin
      if (rst) begin
        complete[c] <= 1'b0;
      end
      else if (pop[c]) begin
        complete[c] <= count_pop != 3'd0 && count_pop > 3'(length_pop);
      end
      else begin
        complete[c] <= count_hold != 3'd0 && count_hold > 3'(length_hold);
      end
    end

    // Link credits for the next head. Credits counted in this cycle are
    // left out and used one cycle later, which keeps the credit counters
    // in the west strip off the issue path.
    assign credit      = credit_count[7*c +: 7];
    assign credit_left = credit - 7'd1 - 7'(length[c]);

    always_ff @(posedge clk) begin
      if (rst) begin
        credited[c] <= 1'b0;
      end
      else if (grant[c]) begin
        credited[c] <= credit_left > 7'(length_pop);
      end
      else if (pop[c]) begin
        credited[c] <= credit > 7'(length_pop);
      end
      else if (c == 2 && grant[3]) begin
        credited[c] <= credit - 7'd1 > 7'(length_hold);
      end
      else begin
        credited[c] <= credit > 7'(length_hold);
      end
    end

    assign head[c]          = head_data;
    assign mesh_rx_ready[c] = ready;

    // Error completion credit, from the RSP count after this cycle's spend
    if (c == 2) begin : error
      always_ff @(posedge clk) begin
        if (rst) begin
          error_credited <= 1'b0;
        end
        else if (grant[2]) begin
          error_credited <= credit_left != 7'd0;
        end
        else if (grant[3]) begin
          error_credited <= credit > 7'd1;
        end
        else begin
          error_credited <= credit != 7'd0;
        end
      end
    end
  end

  // ==========================================================================
  // O0 issue
  // ==========================================================================

  logic [1:0] data_left;
  logic [1:0] data_left_next;
  logic [2:0] busy_class;
  logic       busy;
  logic [3:0] eligible;
  logic [3:0] upper;
  logic [3:0] pool;
  logic [3:0] last_grant;
  logic [2:0] issue_class;
  logic [1:0] start_length;
  logic       rsp_turn;
  logic       rsp_saving;

  // A completion needs one RSP credit and a message up to three. While the
  // RSP source has the turn and is still collecting credits, completions
  // wait, or each credit would go to a completion as soon as it is counted.
  assign rsp_saving = rsp_turn & complete[2] & ~credited[2];

  // Message start conditions
  assign eligible[0] = ~busy & complete[0] & credited[0] & req_reserve_ready;
  assign eligible[1] = ~busy & complete[1] & credited[1] & snp_reserve_ready;
  assign eligible[2] = ~busy & complete[2] & credited[2];
  assign eligible[3] = ~busy & completion_valid & error_credited & ~rsp_saving;

  // Round robin over REQ, SNP, RSP and error completions
  assign upper = eligible & ~(last_grant | (last_grant - 4'd1));
  assign pool  = (upper != 4'b0000) ? upper : eligible;
  assign grant = pool & (~pool + 4'd1);

  always_comb begin
    start_length = 2'd0;
    for (int c = 0; c < 3; c++) begin
      start_length = start_length | (length[c] & {2{grant[c]}});
    end
  end

  always_comb begin
    data_left_next = data_left;
    if (busy) begin
      data_left_next = data_left - 2'd1;
    end
    else if (grant[2:0] != 3'b000) begin
      data_left_next = start_length;
    end
  end

  // Turn on the RSP credits. It is kept apart from last_grant, because REQ
  // and SNP grants in between would hand the turn back to the RSP source.
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_turn <= 1'b1;
    end
    else if (grant[2]) begin
      rsp_turn <= 1'b0;
    end
    else if (grant[3]) begin
      rsp_turn <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= 4'b0000;
      data_left  <= 2'd0;
      busy       <= 1'b0;
      busy_class <= 3'b000;
    end
    else begin
      if (grant != 4'b0000) begin
        last_grant <= grant;
      end
      if (!busy && grant[2:0] != 3'b000) begin
        busy_class <= grant[2:0];
      end
      data_left <= data_left_next;
      busy      <= data_left_next != 2'd0;
    end
  end

  // Data flits follow their header in consecutive cycles
  assign issue_class = busy ? busy_class : grant[2:0];
  assign pop         = issue_class;

  assign credit_take      = {grant[3] | grant[2], grant[1], grant[0]};
  assign credit_amount    = grant[3] ? 3'd1 : 3'd1 + 3'(start_length);
  assign req_reserve      = grant[0];
  assign snp_reserve      = grant[1];
  assign completion_taken = grant[3];

  // ==========================================================================
  // O1 register
  // ==========================================================================

  logic         issue;
  logic         out_clk;
  logic [255:0] issue_flit;

  assign issue = (issue_class != 3'b000) | grant[3];

  always_comb begin
    issue_flit = {180'd0, completion_flit & {76{grant[3]}}};
    for (int c = 0; c < 3; c++) begin
      issue_flit = issue_flit | (head[c] & {256{issue_class[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_check <= 1'b0;
    end
    else begin
      out_valid <= issue;
      out_check <= grant[0] | grant[1];
    end
  end

  // The class travels with the header, so O3 allocates in the tracker
  // that took the reservation whatever the header's class field holds.
  always_ff @(posedge clk) begin
    out_header <= ~busy;
    out_snoop  <= grant[1];
  end

  liq_clock_gate out_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_flit <= issue_flit;
  end

endmodule
