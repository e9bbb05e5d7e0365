// ------------------------------------------------------------------------
// liq_tracker.sv    Banked tracker with generations and posted writes
// ------------------------------------------------------------------------

module liq_tracker #(
  parameter  int BANK_BITS  = 2,
  parameter  int ROW_BITS   = 8,
  parameter  int GEN_BITS   = 2,
  parameter  int GROUP_BITS = 4,
  parameter  bit LATE_BANK  = 1'b0,
  localparam int BANKS      = 1 << BANK_BITS
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  output logic                 reserve_ready,
  input  logic                 reserve,
  input  logic                 alloc_valid,
  input  logic                 alloc_unsent,
  input  logic [63:0]          alloc_entry,
  output logic [11:0]          alloc_tag,
  input  logic                 lookup_valid,
  input  logic [11:0]          lookup_tag,
  output logic                 lookup_hit,
  output logic [63:0]          lookup_entry,
  output logic                 count_stale,
  output logic                 count_late,
  input  logic                 walk_valid,
  input  logic                 walk_take_unsent,
  input  logic [ROW_BITS-1:0]  walk_row,
  input  logic [15:0]          walk_mask,
  output logic [BANKS-1:0]     walk_found,
  output logic [BANKS-1:0]     walk_unsent,
  output logic [64*BANKS-1:0]  walk_entry,
  output logic                 unsent_any,
  input  logic                 owed_clear
);

  localparam int ROWS        = 1 << ROW_BITS;
  localparam int GENS        = 1 << GEN_BITS;
  localparam int COUNT_BITS  = ROW_BITS + 1;
  localparam int GROUP       = 1 << GROUP_BITS;
  localparam int GROUPS      = ROWS / GROUP;
  localparam int WB_DEPTH    = 4;
  localparam int ORDER_DEPTH = 4;
  localparam int ROW_LSB     = BANK_BITS;
  localparam int GEN_LSB     = BANK_BITS + ROW_BITS;
  localparam int PART_LSB    = 26;

  if (LATE_BANK && BANK_BITS != 1) begin : g_late_check
    $error("LATE_BANK needs exactly two banks");
  end

  // ------------------------------------------------------------------------
  // Search functions
  // ------------------------------------------------------------------------

  // {found, index} of the lowest set bit, built as a balanced tree
  function automatic logic [ROW_BITS:0] lowest_set(input logic [ROWS-1:0] request);
    logic [ROWS-1:0]               any_set;
    logic [ROWS-1:0][ROW_BITS-1:0] index;
    logic [ROW_BITS-1:0]           upper;
    any_set = request;
    index   = '0;
    for (int level = 0; level < ROW_BITS; level++) begin
      for (int node = 0; node < (ROWS >> (level + 1)); node++) begin
        upper         = index[2 * node + 1];
        upper[level]  = 1'b1;
        index[node]   = any_set[2 * node] ? index[2 * node] : upper;
        any_set[node] = any_set[2 * node] | any_set[2 * node + 1];
      end
    end
    return {any_set[0], index[0]};
  endfunction

  // {found, offset} of the lowest set bit of one group of rows
  function automatic logic [GROUP_BITS:0] lowest_in_group(input logic [GROUP-1:0] rows);
    logic [GROUP-1:0]                 any_set;
    logic [GROUP-1:0][GROUP_BITS-1:0] index;
    logic [GROUP_BITS-1:0]            upper;
    any_set = rows;
    index   = '0;
    for (int level = 0; level < GROUP_BITS; level++) begin
      for (int node = 0; node < (GROUP >> (level + 1)); node++) begin
        upper         = index[2 * node + 1];
        upper[level]  = 1'b1;
        index[node]   = any_set[2 * node] ? index[2 * node] : upper;
        any_set[node] = any_set[2 * node] | any_set[2 * node + 1];
      end
    end
    return {any_set[0], index[0]};
  endfunction

  // lowest set bit as a one-hot vector, from the same any-set nodes; all
  // clear without enable
  function automatic logic [ROWS-1:0] lowest_onehot(input logic [ROWS-1:0] request,
                                                    input logic            enable);
    logic [(ROW_BITS + 1) * ROWS - 1:0] any_set;
    logic [(ROW_BITS + 1) * ROWS - 1:0] none_before;
    any_set            = '0;
    any_set[ROWS-1:0]  = request;
    for (int level = 0; level < ROW_BITS; level++) begin
      for (int node = 0; node < (ROWS >> (level + 1)); node++) begin
        any_set[(level + 1) * ROWS + node] = any_set[level * ROWS + 2 * node] | any_set[level * ROWS + 2 * node + 1];
      end
    end
    none_before                  = '0;
    none_before[ROW_BITS * ROWS] = enable;
    for (int level = ROW_BITS; level > 0; level--) begin
      for (int node = 0; node < (ROWS >> level); node++) begin
        none_before[(level - 1) * ROWS + 2 * node]     = none_before[level * ROWS + node];
        none_before[(level - 1) * ROWS + 2 * node + 1] = none_before[level * ROWS + node] & ~any_set[(level - 1) * ROWS + 2 * node];
      end
    end
    return none_before[ROWS-1:0] & request;
  endfunction

  // first generation at or after the current one that is not owed
  function automatic logic [GEN_BITS-1:0] open_gen(input logic [GEN_BITS-1:0] current,
                                                   input logic [GENS-1:0]     owed);
    logic [GENS-1:0]     usable;
    logic [GENS-1:0]     ahead;
    logic [GEN_BITS-1:0] first_ahead;
    logic [GEN_BITS-1:0] first_usable;
    usable = ~owed;
    for (int gen = 0; gen < GENS; gen++) begin
      ahead[gen] = usable[gen] & (GEN_BITS'(gen) >= current);
    end
    first_ahead  = GEN_BITS'(lowest_set(ROWS'(ahead)));
    first_usable = GEN_BITS'(lowest_set(ROWS'(usable)));
    return (|ahead) ? first_ahead : first_usable;
  endfunction

  // round robin, starting after the last bank reserved
  function automatic logic [BANK_BITS-1:0] next_bank(input logic [BANKS-1:0]     eligible,
                                                     input logic [BANK_BITS-1:0] last);
    logic [BANK_BITS-1:0] choice;
    logic [BANK_BITS-1:0] bank;
    choice = last;
    for (int step = BANKS; step >= 1; step--) begin
      bank = last + BANK_BITS'(step);
      if (eligible[bank]) choice = bank;
    end
    return choice;
  endfunction

  // ------------------------------------------------------------------------
  // Lookup and walk capture
  // ------------------------------------------------------------------------

  logic [BANK_BITS-1:0] lookup_bank;
  logic [ROW_BITS-1:0]  lookup_row;
  logic [ROW_BITS-1:0]  access_row;
  logic [BANKS-1:0]     bank_read;

  assign lookup_bank = lookup_tag[BANK_BITS-1:0];
  assign lookup_row  = lookup_tag[ROW_LSB +: ROW_BITS];
  assign access_row  = walk_valid ? walk_row : lookup_row;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_read[bank] = walk_valid | (lookup_valid & (lookup_bank == BANK_BITS'(bank)));
    end
  end

  logic                 lookup_q;
  logic                 outcome_q;
  logic                 walk_q;
  logic                 walk_take_q;
  logic [BANKS-1:0]     access_q;
  logic                 clear_q;
  logic                 access_enable;
  logic                 access_clk;
  logic [BANK_BITS-1:0] lookup_bank_q;
  logic [GEN_BITS-1:0]  lookup_gen_q;
  logic [ROW_BITS-1:0]  access_row_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_q  <= 1'b0;
      outcome_q <= 1'b0;
      walk_q    <= 1'b0;
      walk_take_q <= 1'b0;
      access_q  <= '0;
      clear_q   <= 1'b0;
    end else begin
      lookup_q  <= lookup_valid;
      outcome_q <= lookup_q;
      walk_q    <= walk_valid;
      walk_take_q <= walk_valid & walk_take_unsent;
      access_q  <= bank_read;
      clear_q   <= owed_clear;
    end
  end

  assign access_enable = lookup_valid | walk_valid;

  liq_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    lookup_bank_q <= lookup_bank;
    lookup_gen_q  <= lookup_tag[GEN_LSB +: GEN_BITS];
    access_row_q  <= access_row;
  end

  // Next-cycle row compares
  logic [ROW_BITS-1:0] access_row_next;
  logic                access_repeat;

  assign access_row_next = access_enable ? access_row : access_row_q;
  assign access_repeat   = access_row == access_row_q;

  // Commit row
  logic                 commit_enable;
  logic                 commit_clk;
  logic [ROW_BITS-1:0]  commit_row_q;

  assign commit_enable = |access_q;

  liq_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit_enable),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_row_q <= access_row_q;
  end

  // the sequencer and the I2 read keep walk slots and lookups apart
  always @(posedge clk) begin
    if (!rst) assert (!(walk_valid && lookup_valid));
  end

  // ------------------------------------------------------------------------
  // Reservations
  // ------------------------------------------------------------------------

  logic [BANKS-1:0][COUNT_BITS-1:0]     free_count;
  logic [BANKS-1:0][2:0]                wb_count;
  logic [BANKS-1:0][2:0]                wb_next;
  logic [BANKS-1:0][2:0]                reserved_q;
  logic [BANKS-1:0]                     alloc_here;
  logic [ORDER_DEPTH-1:0][BANK_BITS-1:0] order_q;
  logic [1:0]                            order_head_q;
  logic [1:0]                            order_tail_q;
  logic [2:0]                            order_count_q;
  logic [BANK_BITS-1:0]                  alloc_bank;
  logic                                  ready_q;
  logic [BANK_BITS-1:0]                  choice_q;
  logic [BANK_BITS-1:0]                  last_q;
  logic [BANKS-1:0]                      eligible_idle;
  logic [BANKS-1:0]                      eligible_taken;
  logic                                  ready_idle;
  logic                                  ready_taken;
  logic                                  room_idle;
  logic                                  room_taken;
  logic [BANK_BITS-1:0]                  choice_idle;
  logic [BANK_BITS-1:0]                  choice_taken;
  logic [2:0]                            shared_room;
  logic [2:0][BANKS-1:0]                 alone_room;
  logic                                  shared_next;
  logic [BANKS-1:0]                      alone_next;
  logic                                  fit_q;
  logic [BANK_BITS-1:0]                  last_alloc_q;
  logic [BANK_BITS-1:0]                  late_bank_next;
  logic [BANK_BITS-1:0]                  late_bank_q;
  logic [BANKS-1:0][2:0]                 aged_free;

  assign alloc_bank    = LATE_BANK ? late_bank_q : order_q[order_head_q];
  assign reserve_ready = ready_q;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      alloc_here[bank] = alloc_valid & ~rst & (alloc_bank == BANK_BITS'(bank));
    end
  end

  // Eligibility for the next cycle, worked out for reserve low (idle) and
  // high (taken). It ignores this cycle's frees and drains, which can only
  // add room, so reserve drives no more than the final select.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [3:0] need;
      need                 = {1'b0, reserved_q[bank]};
      eligible_idle[bank]  = (free_count[bank] > COUNT_BITS'(need))
                           & ({1'b0, wb_count[bank]} + need <= 4'(WB_DEPTH - 1));
      need                 = need + 4'(choice_q == BANK_BITS'(bank));
      eligible_taken[bank] = (free_count[bank] > COUNT_BITS'(need))
                           & ({1'b0, wb_count[bank]} + need <= 4'(WB_DEPTH - 1));
    end
  end

  // Late bank choice

  // A reservation is taken for either bank and the bank is chosen at the
  // allocation. With k reservations in flight, counting the new one, the
  // banks together can take all of them (shared) when each has k free rows
  // and their buffers and the reservations add up to at most two buffers,
  // so the emptier bank always has a slot. Otherwise one bank must take
  // them all alone. Index extra gives k = order_count_q + extra.
  //
  // A freed row reaches the candidate two cycles after it reaches
  // free_count, and the choice is registered only one cycle ahead, so free
  // rows are counted here two cycles late. The count saturates at seven,
  // above the most reservations in flight.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_aged
    logic [COUNT_BITS-1:0] left;
    logic [2:0]            first_q;
    logic [2:0]            aged_q;

    assign left            = free_count[bank] - COUNT_BITS'(alloc_here[bank]);
    assign aged_free[bank] = aged_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        first_q <= '0;
        aged_q  <= '0;
      end else begin
        first_q <= (left >= COUNT_BITS'(7)) ? 3'd7 : left[2:0];
        aged_q  <= first_q - 3'(alloc_here[bank]);
      end
    end
  end

  for (genvar extra = 0; extra < 3; extra++) begin : g_room
    logic [4:0] need;

    assign need               = 5'(order_count_q) + 5'(extra);
    assign shared_room[extra] = (5'(wb_count[0]) + 5'(wb_count[BANKS-1]) + need <= 5'(2 * WB_DEPTH))
                              & (5'(aged_free[0]) >= need)
                              & (5'(aged_free[BANKS-1]) >= need);

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_alone
      assign alone_room[extra][bank] = (5'(aged_free[bank]) >= need)
                                     & (5'(wb_count[bank]) + need <= 5'(WB_DEPTH));
    end
  end

  // The bank is registered a cycle ahead, because alloc_here fans out to
  // every row of the bank. Posting to the bank that starts the cycle with
  // fewer writes keeps a write in each buffer once both hold one, so the
  // bank that is not read always drains. Ties alternate, to fill both
  // banks alike when no lookup comes.
  always_comb begin
    logic last;
    shared_next = reserve ? shared_room[1] : shared_room[0];
    alone_next  = reserve ? alone_room[1] : alone_room[0];
    last        = alloc_valid ? alloc_bank[0] : last_alloc_q[0];
    if (shared_next) late_bank_next = BANK_BITS'((wb_next[BANKS-1] < wb_next[0])
                                                 | ((wb_next[BANKS-1] == wb_next[0]) & ~last));
    else             late_bank_next = BANK_BITS'(~alone_next[0]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_q        <= 1'b0;
      late_bank_q  <= '0;
      last_alloc_q <= '0;
    end else begin
      fit_q       <= shared_next | (|alone_next);
      late_bank_q <= late_bank_next;
      if (alloc_valid) last_alloc_q <= alloc_bank;
    end
  end

  assign room_idle  = LATE_BANK ? shared_room[1] | (|alone_room[1]) : |eligible_idle;
  assign room_taken = LATE_BANK ? shared_room[2] | (|alone_room[2]) : |eligible_taken;

  assign ready_idle   = ({1'b0, order_count_q} <= 4'(ORDER_DEPTH - 1) + 4'(alloc_valid))
                      & room_idle;
  assign ready_taken  = ({1'b0, order_count_q} + 4'd1 <= 4'(ORDER_DEPTH - 1) + 4'(alloc_valid))
                      & room_taken;
  assign choice_idle  = next_bank(eligible_idle, last_q);
  assign choice_taken = next_bank(eligible_taken, choice_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q       <= 1'b0;
      choice_q      <= '0;
      last_q        <= '0;
      order_head_q  <= '0;
      order_tail_q  <= '0;
      order_count_q <= '0;
      reserved_q    <= '0;
    end else begin
      ready_q       <= reserve ? ready_taken : ready_idle;
      choice_q      <= reserve ? choice_taken : choice_idle;
      order_count_q <= order_count_q + 3'(reserve) - 3'(alloc_valid);
      if (reserve) begin
        last_q                <= choice_q;
        order_q[order_tail_q] <= choice_q;
        order_tail_q          <= order_tail_q + 2'd1;
      end
      if (alloc_valid) order_head_q <= order_head_q + 2'd1;
      for (int bank = 0; bank < BANKS; bank++) begin
        reserved_q[bank] <= reserved_q[bank]
                          + 3'(reserve && (choice_q == BANK_BITS'(bank)))
                          - 3'(alloc_here[bank]);
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      assert (!reserve || ready_q);
      assert (!alloc_valid || (order_count_q != 3'd0));
      if (LATE_BANK) assert (!alloc_valid || fit_q);
    end
  end

  // ------------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------------

  logic [ROWS-1:0]                  commit_dec;
  logic                             clear_all;
  logic [BANKS-1:0][ROW_BITS-1:0]   cand_row;
  logic [BANKS-1:0]                 hit;
  logic [BANKS-1:0]                 late;
  logic [BANKS-1:0]                 walk_free;
  logic [BANKS-1:0]                 free_unsent;
  logic [BANKS-1:0][63:0]           bank_data;
  logic [BANKS-1:0]                 unsent_live;

  assign commit_dec = ROWS'(1) << commit_row_q;
  assign clear_all  = owed_clear | rst;

  // Previous allocation

  // The tag leaves from these flops. The banks write the generation and the
  // unsent flag of an allocated row one cycle after the allocation, from
  // these and their own copies, so the candidate's state read ends at a few
  // flops.
  logic [BANKS-1:0]                 alloc_q;
  logic                             alloc_clk;
  logic [BANK_BITS-1:0]             alloc_bank_q;
  logic [ROW_BITS-1:0]              alloc_row_q;
  logic [BANKS-1:0][GEN_BITS-1:0]   given_gen;
  logic [ROWS-1:0]                  alloc_dec;

  always_ff @(posedge clk) begin
    if (rst) alloc_q <= '0;
    else     alloc_q <= alloc_here;
  end

  liq_clock_gate u_alloc_gate (
    .clk         (clk),
    .enable      (alloc_valid),
    .test_enable (scan_en),
    .gated_clk   (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    alloc_bank_q   <= alloc_bank;
    alloc_row_q    <= cand_row[alloc_bank];
  end

  assign alloc_dec = ROWS'(1) << alloc_row_q;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank

    wire [ROWS-1:0]               busy_state;
    wire [ROWS-1:0]               unsent_state;
    wire [GEN_BITS-1:0][ROWS-1:0] gen_state;
    wire [GENS-1:0][ROWS-1:0]     owed_state;

    logic                         access_here;
    logic                         lookup_here;
    logic                         alloc_now;
    logic [GEN_BITS-1:0]          alloc_gen_now;
    logic                         commit_valid_q;
    logic                         commit_busy_q;
    logic                         commit_unsent_q;
    logic [GEN_BITS-1:0]          commit_gen_q;
    logic [GENS-1:0]              commit_owed_q;

    assign access_here = access_q[bank] & ~rst;
    assign lookup_here = lookup_q & (lookup_bank_q == BANK_BITS'(bank));
    assign alloc_now   = alloc_here[bank];

    // Allocation candidate

    logic [ROW_BITS-1:0]  cand_row_q;
    logic                 cand_valid_q;
    logic [ROWS-1:0]      cand_onehot_q;
    logic [GEN_BITS-1:0]  cand_gen;
    logic [GENS-1:0]      cand_owed;
    logic                 cand_pending;
    logic [GEN_BITS-1:0]  alloc_gen_q;
    logic                 alloc_unsent_q;

    assign cand_row[bank]  = cand_row_q;
    assign cand_pending    = commit_valid_q & (cand_row_q == commit_row_q);
    assign given_gen[bank] = alloc_gen_q;

    // The candidate can be the entry of the pending commit, whose state
    // flops are a cycle behind, so its state comes from the commit register.
    // The generation is used only when the bank allocates, and so only with
    // a candidate, which is never the entry allocated in the last cycle.
    (* keep *) wire [GEN_BITS-1:0][GROUPS-1:0] grp_cand_gen;
    (* keep *) wire [GENS-1:0][GROUPS-1:0]     grp_cand_owed;
    for (genvar g = 0; g < GROUPS; g++) begin : g_cand_read
      for (genvar b = 0; b < GEN_BITS; b++) begin : g_gen
        assign grp_cand_gen[b][g] = |(cand_onehot_q[g*GROUP +: GROUP] & gen_state[b][g*GROUP +: GROUP]);
      end
      for (genvar b = 0; b < GENS; b++) begin : g_owed
        assign grp_cand_owed[b][g] = |(cand_onehot_q[g*GROUP +: GROUP] & owed_state[b][g*GROUP +: GROUP]);
      end
    end

    always_comb begin
      for (int bit_index = 0; bit_index < GEN_BITS; bit_index++) begin
        cand_gen[bit_index] = |grp_cand_gen[bit_index];
      end
      for (int bit_index = 0; bit_index < GENS; bit_index++) begin
        cand_owed[bit_index] = |grp_cand_owed[bit_index];
      end
      if (cand_pending) begin
        cand_gen  = commit_gen_q;
        cand_owed = commit_owed_q;
      end
    end

    assign alloc_gen_now = open_gen(cand_gen, cand_owed);

    always_ff @(posedge clk) begin
      if (alloc_now) begin
        alloc_gen_q    <= alloc_gen_now;
        alloc_unsent_q <= alloc_unsent;
      end
    end

    always @(posedge clk) begin
      if (!rst) assert (!alloc_now || cand_valid_q);
    end

    // Write buffer

    logic [WB_DEPTH-1:0][ROW_BITS+63:0] wb_slot;
    logic [ROW_BITS+63:0]               wb_oldest;
    logic [1:0]                         wb_head_q;
    logic [1:0]                         wb_tail_q;
    logic [2:0]                         wb_count_q;
    logic                               wb_pending;
    logic                               wb_write;
    logic                               wb_hit;
    logic [63:0]                        wb_data;
    logic                               wb_part;
    logic [WB_DEPTH-1:0]                wb_load;

    assign wb_oldest      = wb_slot[wb_head_q];
    assign wb_pending     = wb_count_q != 3'd0;
    assign wb_write       = ~bank_read[bank] & wb_pending;
    assign wb_count[bank] = wb_count_q;
    assign wb_next[bank]  = wb_count_q + 3'(alloc_now) - 3'(wb_write);

    for (genvar slot = 0; slot < WB_DEPTH; slot++) begin : g_slot
      logic                 slot_enable;
      logic                 slot_clk;
      logic [ROW_BITS+63:0] slot_q;

      assign slot_enable   = alloc_now & (wb_tail_q == 2'(slot));
      assign wb_load[slot] = slot_enable;

      liq_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_enable),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_q <= {cand_row_q, alloc_entry};
      end

      assign wb_slot[slot] = slot_q;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        wb_head_q  <= '0;
        wb_tail_q  <= '0;
        wb_count_q <= '0;
      end else begin
        if (alloc_now) wb_tail_q <= wb_tail_q + 2'd1;
        if (wb_write) wb_head_q <= wb_head_q + 2'd1;
        wb_count_q <= wb_next[bank];
      end
    end

    always @(posedge clk) begin
      if (!rst) assert (!alloc_now || wb_write || (wb_count_q != 3'(WB_DEPTH)));
    end

    // youngest posted write of the row being read
    logic [WB_DEPTH-1:0]       slot_match;
    logic [WB_DEPTH-1:0][63:0] slot_data;
    logic [WB_DEPTH-1:0]       slot_part;
    logic [WB_DEPTH-1:0]       age_match;
    logic [WB_DEPTH-1:0]       age_pick;
    logic [WB_DEPTH-1:0]       slot_pick;
    logic                      cand_same;

    assign cand_same = cand_row_q == access_row_next;

    // Each row compare is registered a cycle early from the next slot row
    // and the next accessed row. It is kept exact on every cycle, not only
    // on reads, because walk_entry is driven on every cycle.
    for (genvar slot = 0; slot < WB_DEPTH; slot++) begin : g_match
      logic [1:0]           age;
      logic [ROW_BITS+63:0] posted;
      logic                 row_same_q;

      assign age    = 2'(slot) - wb_head_q;
      assign posted = wb_slot[slot];

      always_ff @(posedge clk) begin
        row_same_q <= wb_load[slot] ? cand_same : posted[64 +: ROW_BITS] == access_row_next;
      end

      always @(posedge clk) begin
        if (!rst) assert (row_same_q == (posted[64 +: ROW_BITS] == access_row_q));
      end

      assign slot_match[slot] = ({1'b0, age} < wb_count_q) & row_same_q;
      assign slot_data[slot]  = posted[63:0];
      assign slot_part[slot]  = walk_mask[posted[PART_LSB +: 4]];
    end

    always_comb begin
      for (int age = 0; age < WB_DEPTH; age++) begin
        age_match[age] = slot_match[2'(age) + wb_head_q];
      end

      age_pick = '0;
      for (int age = 0; age < WB_DEPTH; age++) begin
        if (age_match[age]) age_pick = WB_DEPTH'(1) << age;
      end

      for (int slot = 0; slot < WB_DEPTH; slot++) begin
        slot_pick[slot] = age_pick[2'(slot) - wb_head_q];
      end

      wb_hit  = |slot_match;
      wb_data = '0;
      wb_part = 1'b0;
      for (int slot = 0; slot < WB_DEPTH; slot++) begin
        wb_data = wb_data | ({64{slot_pick[slot]}} & slot_data[slot]);
        wb_part = wb_part | (slot_pick[slot] & slot_part[slot]);
      end
    end

    // Macro

    logic                sram_ce;
    logic [ROW_BITS-1:0] sram_addr;
    logic [63:0]         sram_rdata;

    assign sram_ce   = bank_read[bank] | wb_pending;
    assign sram_addr = bank_read[bank] ? access_row : wb_oldest[64 +: ROW_BITS];

    if (ROW_BITS == 8) begin : g_sram_256
      liq_sram_1p_256x64 u_sram (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (wb_write),
        .addr  (sram_addr),
        .wdata (wb_oldest[63:0]),
        .rdata (sram_rdata)
      );
    end else begin : g_sram_128
      liq_sram_1p_128x64 u_sram (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (wb_write),
        .addr  (sram_addr),
        .wdata (wb_oldest[63:0]),
        .rdata (sram_rdata)
      );
    end

    logic [63:0]         entry_data;
    logic                entry_part;

    // The partition is matched against walk_mask on each source before the
    // select, to keep the mask lookup off the end of the data mux.
    assign entry_data      = wb_hit ? wb_data : sram_rdata;
    assign entry_part      = wb_hit ? wb_part : walk_mask[sram_rdata[PART_LSB +: 4]];
    assign bank_data[bank] = entry_data;

    // Accessed row, one-hot

    // A copy of access_row_q per bank, loaded only when that bank is read.
    // The entry read then starts at flops beside the rows, with no decode
    // and no fan-out shared between banks.
    logic            row_clk;
    logic [ROWS-1:0] access_onehot_q;

    liq_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (bank_read[bank]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      access_onehot_q <= ROWS'(1) << access_row;
    end

    always @(posedge clk) begin
      if (!rst && access_q[bank]) assert (access_onehot_q == ROWS'(1) << access_row_q);
    end

    // Entry check and commit value

    logic                sel_busy;
    logic                sel_unsent;
    logic [GEN_BITS-1:0] sel_gen;
    logic [GENS-1:0]     sel_owed;
    logic                hit_here;
    logic                late_here;
    logic                walk_here;
    logic                release_entry;
    logic                access_pending_q;
    logic                new_busy;
    logic                new_unsent;
    logic [GEN_BITS-1:0] new_gen;
    logic [GENS-1:0]     new_owed;
    logic                same_entry;
    logic                alloc_same_q;
    logic                hit_q;
    logic                late_q;

    // The state flops take the last commit only at the end of this cycle,
    // so an access to that entry reads the commit register instead. The
    // match is registered with the access. It is exact only while this
    // bank is read, which is the only time the read is used.
    always_ff @(posedge clk) begin
      access_pending_q <= !rst && access_q[bank] && access_repeat;
    end

    // An entry allocated in the last cycle reads zero in its generation and
    // unsent flops until the allocation register is written back, so a read
    // of it ORs that register in. The match is registered like the one above.
    always_ff @(posedge clk) begin
      alloc_same_q <= alloc_now & cand_same;
    end

    always @(posedge clk) begin
      if (!rst && access_q[bank]) begin
        assert (access_pending_q == (commit_valid_q && (access_row_q == commit_row_q)));
      end
    end

    (* keep *) wire [GROUPS-1:0]               grp_sel_busy;
    (* keep *) wire [GROUPS-1:0]               grp_sel_unsent;
    (* keep *) wire [GEN_BITS-1:0][GROUPS-1:0] grp_sel_gen;
    (* keep *) wire [GENS-1:0][GROUPS-1:0]     grp_sel_owed;
    for (genvar g = 0; g < GROUPS; g++) begin : g_sel_read
      assign grp_sel_busy[g]   = |(access_onehot_q[g*GROUP +: GROUP] & busy_state[g*GROUP +: GROUP]);
      assign grp_sel_unsent[g] = |(access_onehot_q[g*GROUP +: GROUP] & unsent_state[g*GROUP +: GROUP]);
      for (genvar b = 0; b < GEN_BITS; b++) begin : g_gen
        assign grp_sel_gen[b][g] = |(access_onehot_q[g*GROUP +: GROUP] & gen_state[b][g*GROUP +: GROUP]);
      end
      for (genvar b = 0; b < GENS; b++) begin : g_owed
        assign grp_sel_owed[b][g] = |(access_onehot_q[g*GROUP +: GROUP] & owed_state[b][g*GROUP +: GROUP]);
      end
    end

    always_comb begin
      sel_busy   = |grp_sel_busy;
      sel_unsent = |grp_sel_unsent | (alloc_same_q & alloc_unsent_q);
      for (int bit_index = 0; bit_index < GEN_BITS; bit_index++) begin
        sel_gen[bit_index] = |grp_sel_gen[bit_index] | (alloc_same_q & alloc_gen_q[bit_index]);
      end
      for (int bit_index = 0; bit_index < GENS; bit_index++) begin
        sel_owed[bit_index] = |grp_sel_owed[bit_index];
      end
      if (access_pending_q) begin
        sel_busy   = commit_busy_q;
        sel_unsent = commit_unsent_q;
        sel_gen    = commit_gen_q;
        sel_owed   = commit_owed_q;
      end
    end

    assign hit_here      = lookup_here & sel_busy & ~sel_unsent & (sel_gen == lookup_gen_q);
    assign late_here     = lookup_here & ~hit_here & sel_owed[lookup_gen_q];
    // A walk step answers unsent entries only when the sequencer has room
    // for them (walk_take_q); otherwise they stay for a later visit.
    assign walk_here     = walk_q & sel_busy & (sel_unsent ? walk_take_q : entry_part);
    assign release_entry = hit_here | walk_here;
    assign same_entry    = alloc_now & (cand_row_q == access_row_q);

    assign walk_free[bank]   = walk_here;
    assign free_unsent[bank] = walk_q & walk_take_q & sel_busy & sel_unsent;

    // A mark set by the walk survives an OWED_CLEAR in the same cycle,
    // because the response it stands for may still be on its way.
    always_comb begin
      new_busy   = sel_busy & ~release_entry;
      new_unsent = sel_unsent & ~walk_here;
      new_owed   = owed_clear ? '0 : sel_owed & ~({GENS{late_here}} & (GENS'(1) << lookup_gen_q));
      if (walk_here && !sel_unsent) new_owed = new_owed | (GENS'(1) << sel_gen);
      new_gen    = sel_gen + GEN_BITS'(release_entry);
    end

    // Lookup outcome, registered beside the bank
    always_ff @(posedge clk) begin
      if (rst) begin
        hit_q  <= 1'b0;
        late_q <= 1'b0;
      end else begin
        hit_q  <= hit_here;
        late_q <= late_here;
      end
    end

    assign hit[bank]  = hit_q;
    assign late[bank] = late_q;

    // Commit register

    // An allocation of the accessed entry also writes the state flops in
    // this cycle, so the commit carries its fields to keep them there.
    always_ff @(posedge commit_clk) begin
      commit_busy_q   <= new_busy | same_entry;
      commit_unsent_q <= new_unsent | (same_entry & alloc_unsent);
      commit_gen_q    <= same_entry ? alloc_gen_now : new_gen;
      commit_owed_q   <= new_owed;
    end

    always_ff @(posedge clk) begin
      if (rst) commit_valid_q <= 1'b0;
      else     commit_valid_q <= access_q[bank];
    end

    // Free-entry counts

    // Frees reach the counts in the cycle they reach the state flops, so
    // the counts never exceed what the candidate search can see. OWED_CLEAR
    // frees every idle entry, so the idle count is kept as well and copied
    // in the cycle after the clear. A lookup or walk free is taken from the
    // commit register and the state that the access read. An entry that was
    // busy or fully owed is never the one allocated in the same cycle, so
    // the commit holds its new state unchanged.
    logic [COUNT_BITS-1:0] idle_q;
    logic [COUNT_BITS-1:0] free_q;
    logic [COUNT_BITS-1:0] idle_next;
    logic                  was_busy_q;
    logic                  was_held_q;
    logic                  released;
    logic                  gained;

    assign released         = was_busy_q & ~commit_busy_q;
    assign gained           = was_held_q & ~(commit_busy_q | (&commit_owed_q));
    assign idle_next        = idle_q - COUNT_BITS'(alloc_now) + COUNT_BITS'(released);
    assign free_count[bank] = free_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        idle_q     <= COUNT_BITS'(ROWS);
        free_q     <= COUNT_BITS'(ROWS);
        was_busy_q <= 1'b0;
        was_held_q <= 1'b0;
      end else begin
        idle_q     <= idle_next;
        free_q     <= clear_q ? idle_next
                              : free_q - COUNT_BITS'(alloc_now) + COUNT_BITS'(gained);
        was_busy_q <= access_here & sel_busy;
        was_held_q <= access_here & (sel_busy | (&sel_owed));
      end
    end

    always @(posedge clk) begin
      if (!rst && access_here) assert (!same_entry || !(sel_busy || (&sel_owed)));
    end

    // Entry state

    logic                          commit_here;
    logic                          commit_taken;
    logic [GEN_BITS-1:0]           commit_gen;
    logic [GENS-1:0]               commit_owed;
    logic [ROWS-1:0]               alloc_vec;
    logic [ROWS-1:0]               fill_vec;
    logic [ROWS-1:0]               commit_vec;
    logic [ROWS-1:0]               keep_vec;
    logic [ROWS-1:0]               owed_keep_vec;
    logic [ROWS-1:0]               owed_full;
    logic [ROWS-1:0]               free_vec;
    logic [ROWS-1:0]               busy_next;
    logic [ROWS-1:0]               unsent_held;
    logic [ROWS-1:0]               unsent_next;
    logic [GEN_BITS-1:0][ROWS-1:0] gen_next;
    logic [GENS-1:0][ROWS-1:0]     owed_next;

    assign commit_here  = commit_valid_q & ~rst;
    assign commit_taken = alloc_now & cand_pending;

    // An allocation sets busy and clears unsent and the generation, and the
    // next cycle writes those two from the allocation register by OR. An
    // allocation of the committed entry finds busy and unsent low in the
    // commit, so its generation is driven as zero. Its owed marks are
    // already committed, so OWED_CLEAR clears them.
    assign commit_gen  = commit_taken ? '0 : commit_gen_q;
    assign commit_owed = owed_clear ? '0 : commit_owed_q;

    always @(posedge clk) begin
      if (!rst) begin
        assert (!commit_taken || !(commit_busy_q || commit_unsent_q));
        assert (!(|(fill_vec & unsent_state)));
        for (int bit_index = 0; bit_index < GEN_BITS; bit_index++) begin
          assert (!(|(fill_vec & gen_state[bit_index])));
        end
        if (|(fill_vec & commit_vec)) begin
          assert (commit_gen_q == alloc_gen_q && commit_unsent_q == alloc_unsent_q);
        end
      end
    end

    always_comb begin
      alloc_vec     = cand_onehot_q & {ROWS{alloc_now}};
      fill_vec      = alloc_dec & {ROWS{alloc_q[bank] & ~rst}};
      commit_vec    = commit_dec & {ROWS{commit_here}};
      keep_vec      = ~(alloc_vec | commit_vec | {ROWS{rst}});
      owed_keep_vec = ~(commit_vec | {ROWS{clear_all}});

      busy_next   = alloc_vec
                  | (commit_vec & {ROWS{commit_busy_q}})
                  | (keep_vec & busy_state);
      unsent_held = (commit_vec & {ROWS{commit_unsent_q}})
                  | (keep_vec & unsent_state);
      unsent_next = (fill_vec & {ROWS{alloc_unsent_q}})
                  | unsent_held;
      for (int bit_index = 0; bit_index < GEN_BITS; bit_index++) begin
        gen_next[bit_index] = (fill_vec & {ROWS{alloc_gen_q[bit_index]}})
                            | (commit_vec & {ROWS{commit_gen[bit_index]}})
                            | (keep_vec & gen_state[bit_index]);
      end

      owed_full = {ROWS{1'b1}};
      for (int bit_index = 0; bit_index < GENS; bit_index++) begin
        owed_next[bit_index] = (commit_vec & {ROWS{commit_owed[bit_index]}})
                             | (owed_keep_vec & owed_state[bit_index]);
        owed_full            = owed_full & owed_state[bit_index];
      end

      free_vec = ~busy_state & ~owed_full;
    end

    // Candidate search

    // The bank holds two free rows, the candidate and a spare behind it,
    // and refills them from a search of two registered stages. The first
    // stage takes the lowest free row of each group of rows, with the held
    // rows masked out. The second picks the lowest group that has one. The
    // spare is kept as a row number only, and its mask is decoded in each
    // group.
    //
    // The row picked in a cycle is loaded at its end, too late for the mask
    // of the first stage in that cycle. Each group therefore also searches
    // without the row it offers now, and registers that result when its
    // offer is taken. Free rows only become busy by allocation, so the held
    // rows and every group's offer stay free.
    localparam int INDEX_BITS = ROW_BITS - GROUP_BITS;

    logic [ROW_BITS-1:0]                spare_row_q;
    logic                               spare_valid_q;
    logic [ROWS-1:0]                    spare_onehot;
    logic [ROWS-1:0]                    open_vec;
    logic [ROWS-1:0]                    offer_onehot;
    logic [GROUPS-1:0]                  offer_valid_q;
    logic [GROUPS-1:0][GROUP_BITS-1:0]  offer_q;
    logic [GROUPS-1:0]                  offer_valid_next;
    logic [GROUPS-1:0][GROUP_BITS-1:0]  offer_next;
    logic [GROUPS-1:0]                  pick_group;
    logic [GROUPS-1:0]                  pick_taken;
    logic                               pick_found;
    logic [INDEX_BITS-1:0]              pick_index;
    logic [GROUP_BITS-1:0]              pick_offset;
    logic [ROW_BITS-1:0]                pick_row;
    logic [ROWS-1:0]                    pick_onehot;
    logic                               head_refill;
    logic                               head_advance;
    logic                               spare_refill;

    assign spare_onehot = ROWS'(spare_valid_q) << spare_row_q;
    assign open_vec     = free_vec & ~cand_onehot_q & ~spare_onehot;

    always_comb begin
      for (int group = 0; group < GROUPS; group++) begin
        for (int offset = 0; offset < GROUP; offset++) begin
          offer_onehot[group * GROUP + offset] = offer_valid_q[group] & (offer_q[group] == GROUP_BITS'(offset));
        end
      end
    end

    // Second stage
    always_comb begin
      pick_group  = GROUPS'(lowest_onehot(ROWS'(offer_valid_q), ~rst));
      pick_found  = |pick_group;
      pick_index  = '0;
      pick_offset = '0;
      for (int group = 0; group < GROUPS; group++) begin
        pick_index  = pick_index | ({INDEX_BITS{pick_group[group]}} & INDEX_BITS'(group));
        pick_offset = pick_offset | ({GROUP_BITS{pick_group[group]}} & offer_q[group]);
        pick_onehot[group * GROUP +: GROUP] = {GROUP{pick_group[group]}} & offer_onehot[group * GROUP +: GROUP];
      end
      pick_row = {pick_index, pick_offset};
    end

    // Candidate and spare
    assign head_refill  = rst | ~cand_valid_q | (alloc_now & ~spare_valid_q);
    assign head_advance = alloc_now & spare_valid_q;
    assign spare_refill = rst | (cand_valid_q & (spare_valid_q == alloc_now));
    assign pick_taken   = pick_group & {GROUPS{head_refill | spare_refill}};

    always_ff @(posedge clk) begin
      if (head_refill) begin
        cand_valid_q  <= pick_found;
        cand_row_q    <= pick_row;
        cand_onehot_q <= pick_onehot;
      end else if (head_advance) begin
        cand_valid_q  <= 1'b1;
        cand_row_q    <= spare_row_q;
        cand_onehot_q <= spare_onehot;
      end
      if (spare_refill) begin
        spare_valid_q <= pick_found;
        spare_row_q   <= pick_row;
      end
    end

    // First stage, both searches side by side so that the pick only
    // selects between them
    always_comb begin
      for (int group = 0; group < GROUPS; group++) begin
        logic [GROUP-1:0]    rows;
        logic [GROUP_BITS:0] lowest;
        logic [GROUP_BITS:0] lowest_other;
        rows         = open_vec[group * GROUP +: GROUP];
        lowest       = lowest_in_group(rows);
        lowest_other = lowest_in_group(rows & ~offer_onehot[group * GROUP +: GROUP]);
        {offer_valid_next[group], offer_next[group]} = pick_taken[group] ? lowest_other : lowest;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) offer_valid_q <= '0;
      else     offer_valid_q <= offer_valid_next;
      offer_q <= offer_next;
    end

    always @(posedge clk) begin
      if (!rst) begin
        assert (!cand_valid_q || free_vec[cand_row_q]);
        assert (!spare_valid_q || (cand_valid_q && free_vec[spare_row_q] && spare_row_q != cand_row_q));
        assert (cand_onehot_q == (cand_valid_q ? ROWS'(1) << cand_row_q : '0));
        for (int group = 0; group < GROUPS; group++) begin
          assert (!offer_valid_q[group] || open_vec[{INDEX_BITS'(group), offer_q[group]}]);
        end
      end
    end

    // Unsent count

    // unsent_any reports the held bits, which include the pending commit
    // and the last cycle's allocation and leave out this cycle's. A walk
    // frees an unsent entry one cycle before its commit, so the count
    // matches the held bits.
    logic                  unsent_up;
    logic                  unsent_down;
    logic [COUNT_BITS-1:0] unsent_count_q;
    logic [COUNT_BITS-1:0] unsent_count_next;

    assign unsent_up         = alloc_now & alloc_unsent;
    assign unsent_down       = free_unsent[bank];
    assign unsent_live[bank] = unsent_count_q != '0;

    always_comb begin
      unsent_count_next = unsent_count_q;
      if (unsent_up && !unsent_down) unsent_count_next = unsent_count_q + 1'b1;
      if (unsent_down && !unsent_up) unsent_count_next = unsent_count_q - 1'b1;
    end

    always_ff @(posedge clk) begin
      if (rst) unsent_count_q <= '0;
      else     unsent_count_q <= unsent_count_next;
    end

    always @(posedge clk) begin
      if (!rst) assert (unsent_live[bank] == |unsent_next);
    end

    // One clock gate for every 16 entries
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int BASE = group * GROUP;

      logic             group_enable;
      logic             group_clk;
      logic [GROUP-1:0] busy_q;
      logic [GROUP-1:0] unsent_q;

      assign group_enable = clear_all
                          | (commit_here
                             & (commit_row_q[ROW_BITS-1:GROUP_BITS] == (ROW_BITS - GROUP_BITS)'(group)))
                          | (alloc_now
                             & (cand_row_q[ROW_BITS-1:GROUP_BITS] == (ROW_BITS - GROUP_BITS)'(group)))
                          | (alloc_q[bank]
                             & (alloc_row_q[ROW_BITS-1:GROUP_BITS] == (ROW_BITS - GROUP_BITS)'(group)));

      liq_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (group_enable),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always_ff @(posedge group_clk) begin
        busy_q   <= busy_next[BASE +: GROUP];
        unsent_q <= unsent_next[BASE +: GROUP];
      end

      assign busy_state[BASE +: GROUP]   = busy_q;
      assign unsent_state[BASE +: GROUP] = unsent_q;

      for (genvar bit_index = 0; bit_index < GEN_BITS; bit_index++) begin : g_gen
        logic [GROUP-1:0] gen_q;

        always_ff @(posedge group_clk) begin
          gen_q <= gen_next[bit_index][BASE +: GROUP];
        end

        assign gen_state[bit_index][BASE +: GROUP] = gen_q;
      end

      for (genvar bit_index = 0; bit_index < GENS; bit_index++) begin : g_owed
        logic [GROUP-1:0] owed_q;

        always_ff @(posedge group_clk) begin
          owed_q <= owed_next[bit_index][BASE +: GROUP];
        end

        assign owed_state[bit_index][BASE +: GROUP] = owed_q;
      end
    end

  end

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------

  logic unsent_any_q;

  always_ff @(posedge clk) begin
    if (rst) unsent_any_q <= 1'b0;
    else     unsent_any_q <= |unsent_live;
  end

  assign alloc_tag    = {given_gen[alloc_bank_q], alloc_row_q, alloc_bank_q};
  assign lookup_hit   = |hit;
  assign count_late   = |late;
  assign count_stale  = outcome_q & ~lookup_hit & ~count_late;
  assign lookup_entry = bank_data[lookup_bank_q];
  assign walk_found   = walk_free;
  assign walk_unsent  = free_unsent;
  assign walk_entry   = bank_data;
  assign unsent_any   = unsent_any_q;

endmodule
