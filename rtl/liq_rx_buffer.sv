// ----------------------------------------------------------------------------
// liq_rx_buffer.sv
// Receive buffer, class regions, read arbiter and fence check
// ----------------------------------------------------------------------------

module liq_rx_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [2:0]   write_class,
  input  logic         write_header,
  input  logic [255:0] write_flit,

  input  logic         range_valid,
  input  logic         range_hit,
  input  logic [3:0]   range_partition,

  input  logic [8:0]   queue_count,
  input  logic [2:0]   completion_count,
  input  logic         walk_slot_ahead,
  input  logic [15:0]  fenced,

  output logic [2:0]   slot_freed,

  output logic         req_lookup_valid,
  output logic         snp_lookup_valid,
  output logic [11:0]  lookup_tag,

  output logic         out_valid,
  output logic [2:0]   out_class,
  output logic         out_header,
  output logic         out_lookup,
  output logic         out_snoop,
  output logic [255:0] out_flit,

  output logic         blocked,
  output logic         blocked_snoop
);

  // Region bounds in REQ, SNP, RSP order from bit 0
  localparam logic [20:0] REGION_FIRST = {7'd80, 7'd48, 7'd0};
  localparam logic [20:0] REGION_LAST  = {7'd127, 7'd79, 7'd47};
  localparam int          QUEUE_DEPTH  = 5;
  localparam int          COMPLETIONS  = 4;
  localparam int          CHECKED      = 80;

  logic [2:0]   i3_class;
  logic         i3_header;
  logic         i3_check;
  logic [255:0] i3_data;
  logic [2:0]   i5_class;

  // ==========================================================================
  // Regions
  // ==========================================================================

  logic [2:0]   grant;
  logic [6:0]   write_slot;
  logic [6:0]   read_slot;
  logic [6:0]   write_pointer [3];
  logic [6:0]   read_pointer [3];
  logic [2:0]   head_header;
  logic [2:0]   occupied;
  logic [127:0] slot_header;

  for (genvar c = 0; c < 3; c++) begin : region
    logic [5:0] count;
    logic       write;
    logic [6:0] read_next;
    logic       refill;
    logic       header_next;

    assign write     = write_valid & write_class[c];
    assign read_next = (read_pointer[c] == REGION_LAST[7*c +: 7]) ? REGION_FIRST[7*c +: 7] : read_pointer[c] + 7'd1;

    // The head's header flag is kept in a flop, so that the arbiter does
    // not wait for a 48-way mux. A region that empties takes the flag of
    // the flit written in the same cycle.
    assign refill      = count == 6'(grant[c]);
    assign header_next = refill ? write_header : (grant[c] ? slot_header[read_next] : head_header[c]);

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer[c] <= REGION_FIRST[7*c +: 7];
        read_pointer[c]  <= REGION_FIRST[7*c +: 7];
        count            <= 6'd0;
      end
      else begin
        if (write) begin
          write_pointer[c] <= (write_pointer[c] == REGION_LAST[7*c +: 7]) ? REGION_FIRST[7*c +: 7] : write_pointer[c] + 7'd1;
        end
        if (grant[c]) begin
          read_pointer[c] <= read_next;
        end
        count <= count + 6'(write) - 6'(grant[c]);
      end
    end

    always_ff @(posedge clk) begin
      head_header[c] <= header_next;
    end

    assign occupied[c] = count != 6'd0;
  end

  always_comb begin
    write_slot = '0;
    read_slot  = '0;
    for (int c = 0; c < 3; c++) begin
      write_slot = write_slot | (write_pointer[c] & {7{write_class[c]}});
      read_slot  = read_slot | (read_pointer[c] & {7{grant[c]}});
    end
  end

  // ==========================================================================
  // Slices
  // ==========================================================================

  logic read_valid;

  assign read_valid = |grant;

  for (genvar k = 0; k < 4; k++) begin : slice
    liq_sram_2p_128x64 sram (
      .clk   (clk),
      .we    (write_valid),
      .waddr (write_slot),
      .wdata (write_flit[64*k +: 64]),
      .re    (read_valid),
      .raddr (read_slot),
      .rdata (i3_data[64*k +: 64])
    );
  end

  // ==========================================================================
  // Slot flags and decisions
  // ==========================================================================

  // Header flag per slot, written at I1
  always_ff @(posedge clk) begin
    if (write_valid) begin
      slot_header[write_slot] <= write_header;
    end
  end

  // Range decision per REQ and SNP slot, written at I2
  logic [6:0] decide_slot;
  logic [4:0] slot_decision [CHECKED];

  always_ff @(posedge clk) begin
    decide_slot <= write_slot;
  end

  always_ff @(posedge clk) begin
    if (range_valid) begin
      slot_decision[decide_slot] <= {range_hit, range_partition};
    end
  end

  // The decision of the REQ and the SNP head is read at I2 from the
  // region's read pointer, with the decision written in the same cycle
  // passed through, and I3 picks the one of the class read.
  logic [4:0] i3_decision [2];

  for (genvar c = 0; c < 2; c++) begin : head
    always_ff @(posedge clk) begin
      if (range_valid && decide_slot == read_pointer[c]) begin
        i3_decision[c] <= {range_hit, range_partition};
      end
      else begin
        i3_decision[c] <= slot_decision[read_pointer[c]];
      end
    end
  end

  // ==========================================================================
  // I2 read arbiter
  // ==========================================================================

  logic [2:0] eligible;
  logic [2:0] upper;
  logic [2:0] pool;
  logic [2:0] last_grant;
  logic [2:0] completion_room;
  logic       completion_free;

  // Completion slots are reserved for every REQ and SNP header from its read
  // to its fence check. A blocked header holds its slot one cycle more,
  // until the push at I4 shows in completion_count.
  assign completion_room = completion_count + 3'(i3_check) + 3'(blocked);
  assign completion_free = completion_room < 3'(COMPLETIONS);

  // Room counts the reads still between I3 and I5
  for (genvar c = 0; c < 3; c++) begin : condition
    logic [3:0] in_flight;
    logic       room;
    logic       header_ready;

    assign in_flight = 4'(queue_count[3*c +: 3]) + 4'(i3_class[c]) + 4'(out_class[c]) + 4'(i5_class[c]);
    assign room      = in_flight < 4'(QUEUE_DEPTH);

    if (c == 2) begin : response
      assign header_ready = ~walk_slot_ahead;
    end
    else begin : request_snoop
      assign header_ready = completion_free;
    end

    assign eligible[c] = occupied[c] & room & (~head_header[c] | header_ready);
  end

  // Round robin from the class after the last grant
  assign upper = eligible & ~(last_grant | (last_grant - 3'd1));
  assign pool  = (upper != 3'b000) ? upper : eligible;
  assign grant = pool & (~pool + 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= 3'b000;
    end
    else if (read_valid) begin
      last_grant <= grant;
    end
  end

  // ==========================================================================
  // I3 fence check and lookup
  // ==========================================================================

  logic [1:0] drop_data;
  logic       i3_hit;
  logic [3:0] i3_partition;
  logic       i3_blocked;
  logic       i3_dropped;
  logic       i3_lookup;

  always_ff @(posedge clk) begin
    if (rst) begin
      i3_class <= 3'b000;
    end
    else begin
      i3_class <= grant;
    end
  end

  always_ff @(posedge clk) begin
    i3_header <= |(head_header & grant);
  end

  assign {i3_hit, i3_partition} = i3_class[1] ? i3_decision[1] : i3_decision[0];

  assign i3_check   = i3_header & (i3_class[0] | i3_class[1]);
  assign i3_blocked = i3_check & (~i3_hit | fenced[i3_partition]);
  assign i3_dropped = ~i3_header & (|(i3_class[1:0] & drop_data));
  assign i3_lookup  = i3_header & i3_class[2];

  // Data flits of blocked headers
  for (genvar c = 0; c < 2; c++) begin : drop
    always_ff @(posedge clk) begin
      if (rst) begin
        drop_data[c] <= 1'b0;
      end
      else if (i3_header & i3_class[c]) begin
        drop_data[c] <= i3_blocked;
      end
    end
  end

  assign req_lookup_valid = i3_lookup & ~i3_data[8];
  assign snp_lookup_valid = i3_lookup & i3_data[8];
  assign lookup_tag       = i3_data[20:9];

  assign slot_freed = i3_class;

  // ==========================================================================
  // I4 register
  // ==========================================================================

  logic out_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_class <= 3'b000;
      blocked   <= 1'b0;
      i5_class  <= 3'b000;
    end
    else begin
      out_valid <= (|i3_class) & ~i3_blocked & ~i3_dropped;
      out_class <= i3_class;
      blocked   <= i3_blocked;
      i5_class  <= out_class;
    end
  end

  always_ff @(posedge clk) begin
    out_header    <= i3_header;
    out_lookup    <= i3_lookup;
    out_snoop     <= i3_data[8];
    blocked_snoop <= i3_class[1];
  end

  liq_clock_gate out_gate (
    .clk         (clk),
    .enable      (|i3_class),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_flit <= i3_data;
  end

endmodule
