// ----------------------------------------------------------------------------
// naseberry_liq_tb.sv
// Self-checking top-level testbench of naseberry_liq
// ----------------------------------------------------------------------------

module naseberry_liq_tb;

  import liq_ref_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Run options and clocks
  // ==========================================================================

  string test_name;
  int    seed;
  bit    trace;
  real   period_ns;
  real   clk_high_ns;
  real   clk_low_ns;

  logic  clk     = 1'b0;
  logic  reg_clk = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    model.verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    void'($urandom(seed));
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns  = period_ns - clk_high_ns;
    #0.5;
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  // The register clock is offset so that its edges rarely meet the core's.
  initial begin
    #1.3;
    forever begin
      reg_clk = 1'b1;
      #2.0;
      reg_clk = 1'b0;
      #2.0;
    end
  end

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic         rst_n     = 1'b0;
  logic         reg_rst_n = 1'b0;

  logic         link_rx_valid  = 1'b0;
  logic [255:0] link_rx_flit   = '0;
  logic [2:0]   link_rx_credit;
  logic [2:0]   link_tx_credit = '0;
  logic         link_tx_valid;
  logic [255:0] link_tx_flit;
  logic [2:0]   mesh_rx_valid  = '0;
  logic [255:0] mesh_rx_flit   = '0;
  logic [2:0]   mesh_rx_ready;
  logic [2:0]   mesh_tx_ready  = '0;
  logic [2:0]   mesh_tx_valid;
  logic [255:0] mesh_tx_flit;
  logic [255:0] mesh_tx_rsp_flit;
  logic         mesh_tx_rsp_head;
  logic [15:0]  ras_fence      = '0;
  logic [15:0]  ras_done;
  logic         reg_req        = 1'b0;
  logic         reg_we         = 1'b0;
  logic [15:0]  reg_addr       = '0;
  logic [31:0]  reg_wdata      = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  naseberry_liq dut (
    .link_rx_valid    (link_rx_valid),
    .link_rx_flit     (link_rx_flit),
    .link_rx_credit   (link_rx_credit),
    .link_tx_credit   (link_tx_credit),
    .link_tx_valid    (link_tx_valid),
    .link_tx_flit     (link_tx_flit),
    .mesh_rx_valid    (mesh_rx_valid),
    .mesh_rx_flit     (mesh_rx_flit),
    .mesh_rx_ready    (mesh_rx_ready),
    .mesh_tx_ready    (mesh_tx_ready),
    .mesh_tx_valid    (mesh_tx_valid),
    .mesh_tx_flit     (mesh_tx_flit),
    .mesh_tx_rsp_flit (mesh_tx_rsp_flit),
    .mesh_tx_rsp_head (mesh_tx_rsp_head),
    .ras_fence        (ras_fence),
    .ras_done         (ras_done),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .scan_en          (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  liq_ref_model model                 = new();
  longint       cycle                 = 0;
  int           printed               = 0;

  // Core reset and link state
  longint       reset_fall            = 0;
  longint       reset_rise            = NEVER;
  bit           link_up               = 0;
  bit           reg_observe           = 0;

  // Adapter, link_rx side
  liq_msg_queue adapter_queue [3];
  liq_msg       rx_message;
  int           rx_flit               = 0;
  int           rx_credits [3]        = '{default: 0};
  longint       rx_sent [3]           = '{default: 0};
  longint       rx_returned [3]       = '{default: 0};
  int           rx_class              = -1;
  int           rx_gap_pct            = 0;
  int           rx_rsp_pct            = 0;

  // Adapter, link_tx side
  int           tx_cap [3]            = '{default: 0};
  bit           tx_hold [3]           = '{default: 0};
  int           tx_credit_pct         = 0;
  int           tx_credit_every [3]   = '{default: 1};
  longint       tx_given [3]          = '{default: 0};
  longint       tx_used [3]           = '{default: 0};
  int           credit_log_class      = -1;
  longint       credit_log [$];
  int           tx_class              = 0;
  int           tx_left               = 0;

  // Mesh stop, mesh_rx side
  liq_msg_queue mesh_queue [3];
  liq_msg       mrx_message [3];
  int           mrx_flit [3]          = '{default: 0};
  int           mrx_class             = -1;
  int           mrx_gap_pct           = 0;
  int           mrx_stray_pct         = 0;
  bit           mrx_whole             = 0;
  int           mrx_last              = -1;

  // Mesh stop, mesh_tx side
  int           mtx_ready_pct [3]     = '{default: 0};
  int           mtx_hold_max [3]      = '{default: 0};
  int           mtx_hold [3]          = '{default: 0};
  bit           offer_held            = 0;
  flit_t        offer_flit            = '0;
  bit           offer_head            = 0;
  bit           offer_inside          = 0;
  longint       offer_since           = 0;
  longint       offers_inside         = 0;
  longint       offers_gave_way       = 0;
  bit           settled_valid         = 0;
  int           link_rx_left          = 0;
  int           mesh_rx_left [3]      = '{default: 0};

  // Peer unit and local agents
  liq_msg       peer_pending [$];
  liq_entry     held [$];
  bit [15:0]    hold_parts            = 0;
  int           peer_delay_min        = 0;
  int           peer_delay_max        = 0;
  int           peer_len2_pct         = 0;
  int           peer_dup_pct          = 0;
  int           peer_stale_pct        = 0;
  liq_msg       local_pending [$];
  int           local_delay_min       = 0;
  int           local_delay_max       = 0;
  bit           used_key [int];

  // Traffic generation
  bit           generate_on           = 0;
  int           remote_pct [2]        = '{default: 0};
  int           local_pct [2]         = '{default: 0};
  int           len2_pct              = 0;
  bit [15:0]    healthy_parts         = 0;
  bit [15:0]    blocked_parts         = 0;
  int           blocked_pct           = 0;
  int           unmapped_pct          = 0;
  int           outstanding_cap       = 0;
  bit [33:0]    part_base [16]        = '{default: 0};
  bit [33:0]    part_span [16]        = '{default: 0};

  // Statistics
  longint       mesh_flits            = 0;
  longint       mesh_headers [3]      = '{default: 0};
  longint       link_flits            = 0;
  longint       link_headers [3]      = '{default: 0};
  longint       rsp_slots             = 0;
  longint       rsp_healthy           = 0;
  longint       rsp_errors            = 0;
  longint       rsp_idle              = 0;
  longint       rsp_healthy_pairs     = 0;
  bit           prev_slot_error       = 0;
  bit           prev_slot_healthy     = 0;
  int           backlog_low           = 0;
  longint       blocked_arrivals      = 0;
  bit           measure_on            = 0;
  longint       measure_in [3]        = '{default: 0};
  longint       measure_out [3]       = '{default: 0};
  longint       measure_offer [3]     = '{default: 0};
  longint       late_sent             = 0;
  longint       late_reused           = 0;
  longint       stale_sent            = 0;

  // Register port
  bit           reg_busy              = 0;
  bit           reg_abort             = 0;
  longint       reg_req_cycle         = 0;
  longint       reg_ack_cycle         = 0;
  bit [31:0]    stage_shadow [5]      = '{default: 0};
  bit [33:0]    range_base [64]       = '{default: 0};
  bit [33:0]    range_limit [64]      = '{default: 0};
  bit [3:0]     range_part [64]       = '{default: 0};
  bit           range_enable [64]     = '{default: 0};
  int           ranges_built          = 32;

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  function automatic void fail(string text);
    model.now = cycle;
    model.fail(text);
  endfunction

  function automatic void print_failures();
    while (model.failures.size() > 0) begin
      string text = model.failures.pop_front();
      if (printed < 200) $display("BENCH FAIL %s", text);
      printed++;
    end
  endfunction

  // ==========================================================================
  // Random picks
  // ==========================================================================

  function automatic int chance(int pct);
    return ($urandom % 100) < pct;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit [179:0] random_other();
    bit [191:0] bits = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    bits[0] = 1'b1;
    return bits[179:0];
  endfunction

  function automatic flit_t random_flit();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int random_part(bit [15:0] mask);
    int choices[$];
    for (int p = 0; p < 16; p++) if (mask[p]) choices.push_back(p);
    if (choices.size() == 0) return -1;
    return choices[$urandom % choices.size()];
  endfunction

  function automatic bit [33:0] address_in(int partition);
    if (partition < 0) return {2'b11, 32'($urandom)} | 34'h1_0000_0000;
    return part_base[partition] + 34'($urandom % part_span[partition]);
  endfunction

  // ==========================================================================
  // Agent queues
  // ==========================================================================

  function automatic void to_adapter(liq_msg m);
    liq_msg_queue queue = adapter_queue[m.cls];
    queue.items.push_back(m);
  endfunction

  function automatic void to_mesh(liq_msg m);
    liq_msg_queue queue = mesh_queue[m.cls];
    queue.items.push_back(m);
  endfunction

  function automatic int adapter_depth(int cls);
    liq_msg_queue queue = adapter_queue[cls];
    return queue.items.size();
  endfunction

  function automatic int mesh_depth(int cls);
    liq_msg_queue queue = mesh_queue[cls];
    return queue.items.size();
  endfunction

  // ==========================================================================
  // Message builders
  // ==========================================================================

  function automatic liq_msg add_data(liq_msg m, int length);
    for (int k = 0; k < length; k++) m.flits.push_back(random_flit());
    return m;
  endfunction

  function automatic int random_length(int pct);
    return chance(pct) ? 2 : 0;
  endfunction

  function automatic liq_msg remote_request(int cls, bit [33:0] addr, int length);
    liq_msg m = new(cls, 1'b0);
    m.flits.push_back(make_header(cls, 6'($urandom), 12'($urandom), 8'h80 | 8'($urandom % 16),
                                  8'($urandom), addr, length, 3'($urandom), random_other()));
    return add_data(m, length);
  endfunction

  function automatic liq_msg local_request(int cls, bit [33:0] addr, int length);
    liq_msg    m       = new(cls, 1'b1);
    int        tracker = cls == SNP ? SNP_TRACKER : REQ_TRACKER;
    bit [7:0]  requester;
    bit [11:0] txn;
    do begin
      requester = 8'h10 | 8'($urandom % 16);
      txn       = 12'($urandom);
    end while (used_key.exists(entry_key(tracker, requester, txn)));
    used_key[entry_key(tracker, requester, txn)] = 1'b1;
    m.flits.push_back(make_header(cls, 6'($urandom), txn, requester, 8'($urandom), addr, length,
                                  3'($urandom), random_other()));
    return add_data(m, length);
  endfunction

  function automatic liq_msg local_answer(liq_msg request, int length);
    liq_msg m    = new(RSP, 1'b1);
    flit_t  head = request.flits[0];
    m.flits.push_back(make_header(RSP, 6'($urandom), field_txn(head), 8'h10 | 8'($urandom % 16),
                                  field_source(head), field_addr(head), length, 3'($urandom),
                                  random_other()));
    return add_data(m, length);
  endfunction

  function automatic liq_msg peer_response(int tracker, bit [11:0] tag, int length);
    liq_msg   m      = new(RSP, 1'b0);
    bit [5:0] opcode = 6'($urandom);
    opcode[5] = tracker == SNP_TRACKER;
    m.flits.push_back(make_header(RSP, opcode, tag, 8'h80 | 8'($urandom % 16), 8'($urandom),
                                  34'({$urandom, $urandom}), length, 3'($urandom), random_other()));
    return add_data(m, length);
  endfunction

  function automatic liq_msg response_to(liq_entry entry, int length);
    return peer_response(entry.tracker, make_tag(entry.tracker, entry.index, entry.gen), length);
  endfunction

  // ==========================================================================
  // Peer unit and local agents
  // ==========================================================================

  function automatic void schedule_response(liq_entry entry, longint due);
    liq_msg m = response_to(entry, random_length(peer_len2_pct));
    m.due = due;
    peer_pending.push_back(m);

    // A duplicate follows its original in the RSP class, so it is stale.
    if (chance(peer_dup_pct)) begin
      liq_msg copy = new(RSP, 1'b0);
      copy.flits = m.flits;
      copy.due   = due;
      peer_pending.push_back(copy);
    end
  endfunction

  // A wrong generation on a busy entry whose own response is still withheld
  function automatic void inject_stale(liq_entry entry);
    liq_tracker_state state = model.trackers[entry.tracker];
    for (int step = 2; step < state.gens; step++) begin
      int gen = (entry.gen + step) % state.gens;
      if (!state.owed[entry.index][gen]) begin
        liq_msg m = peer_response(entry.tracker, make_tag(entry.tracker, entry.index, gen), 0);
        to_adapter(m);
        stale_sent++;
        return;
      end
    end
  endfunction

  function automatic void release_held(int partition, int count, int spacing, int length);
    liq_entry keep[$];
    longint   due = cycle + 1;
    foreach (held[k]) begin
      liq_entry entry = held[k];
      if ((partition < 0 || entry.partitions[partition]) && count != 0) begin
        liq_msg m = response_to(entry, length < 0 ? random_length(peer_len2_pct) : length);
        m.due = due;
        due  += spacing;
        peer_pending.push_back(m);
        if (entry.completion == BY_WALK) begin
          liq_tracker_state state = model.trackers[entry.tracker];
          late_sent++;
          if (state.occupant[entry.index] != null || state.gen[entry.index] != state.next_gen(entry.gen))
            late_reused++;
        end
        count--;
      end
      else keep.push_back(entry);
    end
    held = keep;
  endfunction

  function automatic void release_bank(int tracker, int bank, int banks);
    liq_entry keep[$];
    foreach (held[k]) begin
      liq_entry entry = held[k];
      if (entry.tracker == tracker && entry.index % banks == bank) begin
        liq_msg m = response_to(entry, 0);
        m.due = cycle + 1;
        peer_pending.push_back(m);
      end
      else keep.push_back(entry);
    end
    held = keep;
  endfunction

  function automatic bit [33:0] pick_target();
    if (chance(blocked_pct)) begin
      if (blocked_parts == '0 || chance(unmapped_pct)) return address_in(-1);
      return address_in(random_part(blocked_parts));
    end
    return address_in(random_part(healthy_parts));
  endfunction

  function automatic void agents_step();
    liq_msg keep[$];

    // Peer learns the tags of sent requests and snoops
    while (model.sent_entries.size() > 0) begin
      liq_entry entry = model.sent_entries.pop_front();
      if ((hold_parts & entry.partitions) != '0) begin
        held.push_back(entry);
        if (chance(peer_stale_pct)) inject_stale(entry);
      end
      else schedule_response(entry, cycle + pick(peer_delay_min, peer_delay_max));
    end

    // Peer responses that are due
    keep.delete();
    foreach (peer_pending[k])
      if (peer_pending[k].due <= cycle) to_adapter(peer_pending[k]);
      else keep.push_back(peer_pending[k]);
    peer_pending = keep;

    // Local agent answers delivered requests and snoops
    while (model.delivered.size() > 0) begin
      liq_msg request = model.delivered.pop_front();
      liq_msg answer  = local_answer(request, random_length(len2_pct));
      answer.due = cycle + pick(local_delay_min, local_delay_max);
      local_pending.push_back(answer);
    end
    keep.delete();
    foreach (local_pending[k])
      if (local_pending[k].due <= cycle) to_mesh(local_pending[k]);
      else keep.push_back(local_pending[k]);
    local_pending = keep;

    // Keys of completed entries are free again
    while (model.finished.size() > 0) begin
      liq_entry entry = model.finished.pop_front();
      used_key.delete(entry.key());
    end

    // Background traffic
    if (generate_on) begin
      for (int cls = REQ; cls <= SNP; cls++) begin
        if (adapter_depth(cls) < 4 && chance(remote_pct[cls]))
          to_adapter(remote_request(cls, pick_target(), random_length(len2_pct)));
        if (mesh_depth(cls) < 4 && used_key.size() < outstanding_cap && chance(local_pct[cls]))
          to_mesh(local_request(cls, pick_target(), random_length(len2_pct)));
      end
    end
  endfunction

  // ==========================================================================
  // Monitor, at the rising edge of clk
  // ==========================================================================

  always @(posedge clk) monitor_cycle();

  function automatic void monitor_cycle();
    model.now = cycle;

    // Nothing may transfer while the core is in reset and two cycles after
    if (cycle >= reset_fall + 4 && cycle <= reset_rise + 2) begin
      if (link_rx_credit != '0 || link_tx_valid || mesh_tx_valid != '0 || mesh_rx_ready != '0)
        fail($sformatf("transfer during core reset: link_rx_credit %b link_tx_valid %b mesh_tx_valid %b mesh_rx_ready %b",
                       link_rx_credit, link_tx_valid, mesh_tx_valid, mesh_rx_ready));
    end

    if (!link_up && rst_n && cycle >= reset_rise + 2) begin
      link_up = 1'b1;
      for (int c = 0; c < 3; c++) tx_given[c] = 0;
    end

    if (link_up && cycle > reset_rise + 2) begin
      check_settled();
      check_input_framing();

      // Receive credits
      for (int c = 0; c < 3; c++) begin
        if (link_rx_credit[c]) begin
          rx_returned[c]++;
          rx_credits[c]++;
          if (rx_returned[c] > region_size(c) + rx_sent[c])
            fail($sformatf("link_rx_credit[%0d] returned more credits than the region and the flits sent", c));
        end
      end
      if (rx_class >= 0) rx_sent[rx_class]++;

      // Link transmit side
      if (link_tx_valid) begin
        link_flits++;
        if (measure_on) begin
          if (measure_out[0] < 0) measure_out[0] = cycle;
          measure_out[1] = cycle;
          measure_out[2]++;
        end
        if (tx_left == 0) begin
          tx_class = field_class(link_tx_flit);
          tx_left  = field_length(link_tx_flit);
          if (tx_class < 3) begin
            link_headers[tx_class]++;
            if (tx_given[tx_class] - tx_used[tx_class] < 1 + tx_left)
              fail($sformatf("link_tx started a %0d-flit message of class %0d holding %0d credits",
                             1 + tx_left, tx_class, tx_given[tx_class] - tx_used[tx_class]));
          end
          if (tx_left != 0 && tx_left != 2) tx_left = 0;
        end
        else tx_left--;
        if (tx_class < 3) tx_used[tx_class]++;
        model.observe_link(link_tx_flit, cycle);
      end
      for (int c = 0; c < 3; c++)
        if (link_tx_credit[c]) begin
          tx_given[c]++;
          if (c == credit_log_class) credit_log.push_back(cycle);
        end

      // Mesh transmit side
      if (measure_on && (mesh_tx_valid & mesh_tx_ready) != '0) begin
        if (measure_in[0] < 0) measure_in[0] = cycle;
        measure_in[1] = cycle;
        for (int c = 0; c < 3; c++) measure_in[2] += longint'(mesh_tx_valid[c] & mesh_tx_ready[c]);
      end
      if (mesh_tx_valid[0] && mesh_tx_valid[1])
        fail("mesh_tx_valid[0] and mesh_tx_valid[1] both high");
      for (int c = REQ; c <= SNP; c++)
        if (mesh_tx_valid[c] && mesh_tx_ready[c]) begin
          mesh_flits++;
          if (model.mesh_message[c] == null) mesh_headers[c]++;
          model.observe_mesh(c, mesh_tx_flit, cycle);
        end
      check_rsp_offer();
      if (mesh_tx_ready[RSP]) begin
        bit error = 1'b0;
        rsp_slots++;
        model.rsp_slots++;
        if (mesh_tx_valid[RSP]) begin
          mesh_flits++;
          error = mesh_tx_rsp_head && field_header(mesh_tx_rsp_flit) && looks_like_error(mesh_tx_rsp_flit);
          if (mesh_tx_rsp_head) mesh_headers[RSP]++;
          if (error) rsp_errors++;
          else begin
            rsp_healthy++;
            if (prev_slot_healthy) rsp_healthy_pairs++;
          end
          model.observe_rsp(mesh_tx_rsp_flit, mesh_tx_rsp_head, cycle);
        end
        else rsp_idle++;
        if (error && prev_slot_error)
          fail($sformatf("error responses in two consecutive RSP slots, the second %s", describe(mesh_tx_rsp_flit)));
        prev_slot_error   = error;
        prev_slot_healthy = mesh_tx_valid[RSP] && !error;
      end
      if (adapter_depth(RSP) < backlog_low) backlog_low = adapter_depth(RSP);

      // Mesh receive side
      if (measure_on) begin
        if (mrx_class < 0 && (mrx_message[0] != null || mrx_message[1] != null || mrx_message[2] != null ||
                              mesh_depth(0) > 0 || mesh_depth(1) > 0 || mesh_depth(2) > 0)) measure_offer[1]++;
        else if (mrx_class < 0) measure_offer[0]++;
        else if (!mesh_rx_ready[mrx_class]) measure_offer[1]++;
        else measure_offer[2]++;
      end
      if (mrx_class >= 0 && mesh_rx_ready[mrx_class]) begin
        liq_msg m = mrx_message[mrx_class];
        if (mrx_flit[mrx_class] == 0) begin
          m.t_head = cycle;
          model.outbound_header(m);
          if (m.cls != RSP && field_addr(m.flits[0]) < 34'h1000_0000 && blocked_parts[field_addr(m.flits[0]) >> 24])
            blocked_arrivals++;
        end
        mrx_flit[mrx_class]++;
        if (mrx_flit[mrx_class] == m.flits.size()) begin
          m.t_last = cycle;
          mrx_message[mrx_class] = null;
        end
      end

      model.sample_fence(cycle, ras_fence, ras_done);
      model.purge();
      agents_step();
    end
    else if (cycle > reset_fall + 4) model.sample_fence(cycle, ras_fence, ras_done);

    if (trace && cycle % 500 == 0)
      $display("trace %0d: link_tx %0d mesh_tx %0d rx credits %0d %0d %0d tx credits %0d %0d %0d fence %h done %h open %0d ready %b %b",
               cycle, link_flits, mesh_flits, rx_credits[0], rx_credits[1], rx_credits[2],
               tx_given[0] - tx_used[0], tx_given[1] - tx_used[1], tx_given[2] - tx_used[2],
               ras_fence, ras_done, model.pending_work(), mesh_rx_ready, mesh_tx_ready);

    print_failures();
    cycle++;
  endfunction

  // An RSP flit that is offered stays on mesh_tx_rsp_flit until it is
  // transferred. The exception is an error header offered inside an open
  // healthy message: after 16 cycles without a transfer it may give way to
  // that message's next data flit, and it may leave the port empty until
  // that flit is there.
  function automatic void check_rsp_offer();
    flit_t next_data;
    bit    open    = model.rsp_next_data(next_data);
    bit    offered = mesh_tx_valid[RSP];
    bit    head    = mesh_tx_rsp_head;
    flit_t flit    = mesh_tx_rsp_flit;
    bit    same    = offer_held && offered && head == offer_head && flit === offer_flit;
    bit    hidden  = 1'b0;

    if (!offered && head) fail("mesh_tx_rsp_head high while mesh_tx_valid[2] is low");

    if (offer_held && !same) begin
      bit may_yield = offer_inside && cycle - offer_since >= 16;
      if (may_yield && offered && !head && open && flit === next_data) offers_gave_way++;
      else if (may_yield && !offered) hidden = 1'b1;
      else
        fail($sformatf("RSP %s offered since cycle %0d withdrawn before it was transferred (%s); now valid %b head %b %s",
                       offer_head ? string'("header") : string'("data flit"), offer_since, describe(offer_flit),
                       offered, head, describe(flit)));
    end

    // Head bit of a waiting flit
    if (offered && !mesh_tx_ready[RSP]) begin
      if (!head && !(open && flit === next_data))
        fail($sformatf("mesh_tx_rsp_head low on a waiting flit that is not the next data flit of an open RSP message: %s",
                       describe(flit)));
      else if (head && open && flit === next_data)
        fail("mesh_tx_rsp_head high on the waiting data flit of the open RSP message");
      else if (head && !(field_header(flit) && field_class(flit) == RSP))
        fail($sformatf("mesh_tx_rsp_head high on a waiting flit that is no RSP header: %s", describe(flit)));
    end

    if (offered && !mesh_tx_ready[RSP]) begin
      if (!same) begin
        offer_since  = cycle;
        offer_inside = head && open && looks_like_error(flit);
        if (offer_inside) offers_inside++;
      end
      offer_held = 1'b1;
      offer_flit = flit;
      offer_head = head;
    end
    else offer_held = hidden;
  endfunction

  // The adapter and the mesh stop keep each message's flits contiguous
  // within its class, as the unit expects of them.
  function automatic void check_input_framing();
    if (link_rx_valid) begin
      if (link_rx_left > 0) link_rx_left--;
      else if (!field_header(link_rx_flit) || field_class(link_rx_flit) == 3 || field_length(link_rx_flit) % 2 == 1)
        fail($sformatf("adapter sent %s on link_rx where a header was due", describe(link_rx_flit)));
      else link_rx_left = field_length(link_rx_flit);
    end

    if ($countones(mesh_rx_valid) > 1) fail($sformatf("mesh stop raised mesh_rx_valid %b", mesh_rx_valid));
    for (int c = 0; c < 3; c++)
      if (mesh_rx_valid[c] && mesh_rx_ready[c]) begin
        if (mesh_rx_left[c] > 0) mesh_rx_left[c]--;
        else if (!field_header(mesh_rx_flit) || field_class(mesh_rx_flit) != c || field_length(mesh_rx_flit) % 2 == 1)
          fail($sformatf("mesh stop sent %s on mesh_rx class %0d where a header was due", describe(mesh_rx_flit), c));
        else mesh_rx_left[c] = field_length(mesh_rx_flit);
      end
  endfunction

  // Outputs of the clk domain change only at its rising edge, so a sample
  // taken in the high phase must still hold at the next rising edge. This
  // also shows that mesh_tx_ready reaches no output in its own cycle.
  function automatic bit [794:0] clk_outputs();
    return {link_rx_credit, link_tx_valid, link_tx_flit, mesh_rx_ready, mesh_tx_valid, mesh_tx_flit,
            mesh_tx_rsp_flit, mesh_tx_rsp_head, ras_done};
  endfunction

  bit [794:0] settled_outputs = '0;

  always @(posedge clk) begin
    #(clk_high_ns / 2.0);
    settled_outputs = clk_outputs();
    settled_valid   = link_up && rst_n;
  end

  function automatic void check_settled();
    bit [794:0] now_outputs = clk_outputs();
    string      names[9]    = '{"link_rx_credit", "link_tx_valid", "link_tx_flit", "mesh_rx_ready", "mesh_tx_valid",
                                "mesh_tx_flit", "mesh_tx_rsp_flit", "mesh_tx_rsp_head", "ras_done"};
    int         widths[9]   = '{3, 1, 256, 3, 3, 256, 256, 1, 16};
    int         low         = 795;
    string      changed     = "";
    if (!settled_valid || !rst_n || now_outputs === settled_outputs) return;
    for (int k = 0; k < 9; k++) begin
      low -= widths[k];
      if (((now_outputs ^ settled_outputs) >> low) & ((795'(1) << widths[k]) - 1))
        changed = {changed, changed == "" ? "" : ", ", names[k]};
    end
    fail($sformatf("%s changed between two rising edges of clk", changed));
  endfunction

  function automatic int region_size(int cls);
    return cls == SNP ? 32 : 48;
  endfunction

  // ==========================================================================
  // Drivers, at the falling edge of clk
  // ==========================================================================

  always @(negedge clk) drive_cycle();

  function automatic void drive_cycle();

    // Adapter sends a flit on link_rx
    link_rx_valid = 1'b0;
    rx_class      = -1;
    if (link_up && rst_n) begin
      if (rx_message == null && !chance(rx_gap_pct)) begin
        int choices[$];
        for (int c = 0; c < 3; c++) begin
          liq_msg_queue queue = adapter_queue[c];
          if (queue.items.size() > 0 && rx_credits[c] >= queue.items[0].flits.size()) choices.push_back(c);
        end
        if (choices.size() > 0) begin
          int           c = choices[$urandom % choices.size()];
          liq_msg_queue queue;
          foreach (choices[k]) if (choices[k] == RSP && chance(rx_rsp_pct)) c = RSP;
          queue      = adapter_queue[c];
          rx_message = queue.items.pop_front();
          rx_flit    = 0;
        end
      end
      if (rx_message != null && (rx_flit == 0 || !chance(rx_gap_pct))) begin
        link_rx_valid = 1'b1;
        link_rx_flit  = rx_message.flits[rx_flit];
        rx_class      = rx_message.cls;
        rx_credits[rx_class]--;
        if (rx_flit == 0) begin
          rx_message.t_head = cycle;
          model.now = cycle;
          model.inbound_sent(rx_message);
        end
        rx_flit++;
        if (rx_flit == rx_message.flits.size()) rx_message = null;
      end
    end

    // Adapter returns transmit credits
    for (int c = 0; c < 3; c++) begin
      link_tx_credit[c] = 1'b0;
      if (link_up && rst_n && !tx_hold[c] && tx_given[c] - tx_used[c] < tx_cap[c] && chance(tx_credit_pct) &&
          cycle % tx_credit_every[c] == 0)
        link_tx_credit[c] = 1'b1;
    end

    // Mesh stop offers a flit on mesh_rx
    mesh_rx_valid = '0;
    mrx_class     = -1;
    if (!chance(mrx_gap_pct)) begin
      int  choices[$];
      bit  stray = chance(mrx_stray_pct);
      for (int c = 0; c < 3; c++)
        if ((mrx_message[c] != null || mesh_depth(c) > 0) && (mesh_rx_ready[c] || stray))
          choices.push_back(c);
      if (choices.size() > 0) begin
        int c = choices[$urandom % choices.size()];
        if (mrx_whole && mrx_last >= 0 && mrx_message[mrx_last] != null && mesh_rx_ready[mrx_last]) c = mrx_last;
        mrx_last = c;
        if (mrx_message[c] == null) begin
          liq_msg_queue queue = mesh_queue[c];
          mrx_message[c] = queue.items.pop_front();
          mrx_flit[c]    = 0;
        end
        mesh_rx_valid[c] = 1'b1;
        mesh_rx_flit     = mrx_message[c].flits[mrx_flit[c]];
        mrx_class        = c;
      end
    end

    // Mesh stop readiness, drawn without regard to what is offered. A drawn
    // value may be held for a few cycles to make longer waits.
    for (int c = 0; c < 3; c++)
      if (mtx_hold[c] > 0) mtx_hold[c]--;
      else begin
        mesh_tx_ready[c] = chance(mtx_ready_pct[c]);
        mtx_hold[c]      = pick(0, mtx_hold_max[c]);
      end
  endfunction

  // ==========================================================================
  // Register port
  // ==========================================================================

  bit reg_ack_seen     = 1'b0;
  bit reg_req_released = 1'b0;
  int reg_reset_cycles = 0;

  // The port reset passes a synchronizer, so reg_ack may still rise in the
  // first cycles after reg_rst_n falls.
  always @(posedge reg_clk) begin
    if (reg_observe) begin
      if (!reg_ack && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata is %h while reg_ack is low", reg_rdata));
      if (reg_ack && !reg_ack_seen && !reg_req && reg_rst_n && reg_reset_cycles == 0)
        fail("reg_ack rose with no request");
      if (reg_ack && !reg_rst_n && reg_reset_cycles >= 3)
        fail($sformatf("reg_ack high %0d cycles into a port reset", reg_reset_cycles));
      if (!reg_ack && reg_ack_seen && !reg_req_released && reg_rst_n)
        fail("reg_ack fell while reg_req was still high");
    end
    reg_req_released = reg_ack && ((reg_ack_seen && reg_req_released) || !reg_req);
    reg_ack_seen     = reg_ack;
    reg_reset_cycles = !reg_rst_n ? reg_reset_cycles + 1 : 0;
  end

  // Register port across a core reset
  localparam realtime FOREVER = 1.0e18;

  bit        core_reset_seen = 1'b0;
  realtime   core_fall_time  = 0.0;
  realtime   ack_window_end  = 0.0;
  realtime   ack_quiet_end   = 0.0;
  bit        ack_sample      = 1'b0;
  bit [31:0] rdata_sample    = '0;

  // An acknowledge already crossing may rise up to and including the third
  // reg_clk edge after rst_n falls, so the window closes at that edge.
  always @(negedge rst_n) begin
    core_reset_seen = 1'b1;
    core_fall_time  = $realtime;
    ack_window_end  = FOREVER;
    ack_quiet_end   = FOREVER;
    repeat (3) @(posedge reg_clk);
    ack_window_end = $realtime;
  end

  always @(posedge rst_n) begin
    repeat (3) @(posedge clk);
    ack_quiet_end = $realtime;
  end

  realtime   ack_rise_time   = 0.0;

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    if (core_reset_seen && $realtime > ack_window_end && (!rst_n || $realtime < ack_quiet_end))
      fail($sformatf("reg_ack rose %0.3f ns after rst_n fell, %s", $realtime - core_fall_time,
                     !rst_n ? "past the third reg_clk edge of the core reset"
                            : "before the third clk edge after the core reset"));
  end

  // Sampled at both reg_clk edges, so a change between edges is seen too
  always @(reg_clk) begin
    if (reg_observe && reg_rst_n && reg_ack && ack_sample && reg_rdata !== rdata_sample)
      fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_sample, reg_rdata));
    ack_sample   = reg_ack;
    rdata_sample = reg_rdata;
  end

  task automatic reg_access(input bit we, input bit [15:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit done);
    int waited = 0;
    while (reg_busy) @(posedge reg_clk);
    reg_busy  = 1'b1;
    done      = 1'b0;
    rdata     = '0;
    @(negedge reg_clk);
    reg_we        = we;
    reg_addr      = addr;
    reg_wdata     = wdata;
    reg_req       = 1'b1;
    reg_req_cycle = cycle;

    forever begin
      @(posedge reg_clk);
      if (reg_abort) break;
      if (reg_ack) begin
        rdata         = reg_rdata;
        done          = 1'b1;
        reg_ack_cycle = cycle;
        if (cycle >= reset_fall + 4 && cycle <= reset_rise + 2 && reg_req_cycle >= reset_fall + 4)
          fail($sformatf("register access to %h acknowledged while the core is in reset", addr));
        break;
      end
      if (++waited > 300) begin
        fail($sformatf("no reg_ack for the access to %h", addr));
        break;
      end
    end

    @(negedge reg_clk);
    reg_req = 1'b0;
    if (done) begin
      waited = 0;
      while (!reg_abort) begin
        @(posedge reg_clk);
        if (!reg_ack) break;
        if (++waited > 300) begin
          fail($sformatf("reg_ack stayed high after the access to %h", addr));
          break;
        end
      end
    end
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(bit [15:0] addr, bit [31:0] data);
    bit [31:0] unused;
    bit        done;
    reg_access(1'b1, addr, data, unused, done);
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] data);
    bit done;
    reg_access(1'b0, addr, '0, data, done);
  endtask

  task automatic reg_expect(bit [15:0] addr, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
  endtask

  // ==========================================================================
  // Configuration helpers
  // ==========================================================================

  task automatic set_node_id(bit [7:0] id);
    reg_write(ADDR_CONFIG, {24'h0, id});
    model.node_id = id;
  endtask

  task automatic write_range(int index, bit [33:0] base, bit [33:0] limit, int partition, bit enable);
    bit [31:0] words[5];
    words[0] = base[31:0];
    words[1] = {30'h0, base[33:32]};
    words[2] = limit[31:0];
    words[3] = {30'h0, limit[33:32]};
    words[4] = {23'h0, enable, 4'h0, 4'(partition)};
    for (int k = 0; k < 5; k++)
      if (stage_shadow[k] != words[k]) begin
        reg_write(ADDR_RANGE_BASE_LO + 16'(4 * k), words[k]);
        stage_shadow[k] = words[k];
      end
    model.commit_begin(index, base, limit, 4'(partition), enable, cycle);
    reg_write(ADDR_RANGE_COMMIT, 32'(index));
    model.commit_end(reg_ack_cycle);
    if (index < 64) begin
      range_base[index]   = base;
      range_limit[index]  = limit;
      range_part[index]   = 4'(partition);
      range_enable[index] = enable;
    end
  endtask

  // Range r covers partition r's share of the address space.
  task automatic setup_ranges(int count);
    for (int r = 0; r < 16; r++) begin
      part_base[r] = 34'(r) << 24;
      part_span[r] = 34'h100_0000;
    end
    for (int r = 0; r < count; r++)
      write_range(r, part_base[r], part_base[r] + part_span[r] - 1, r, 1'b1);
  endtask

  task automatic owed_clear();
    model.owed_clear_begin();
    reg_write(ADDR_OWED_CLEAR, 32'h1);
    model.owed_clear_end();
  endtask

  task automatic set_fence(int partition, bit value);
    @(negedge clk);
    ras_fence[partition] = value;
  endtask

  task automatic set_fences(bit [15:0] value);
    @(negedge clk);
    ras_fence = value;
  endtask

  function automatic void clear_register_shadow();
    for (int k = 0; k < 5; k++) stage_shadow[k] = '0;
    for (int r = 0; r < 64; r++) begin
      range_base[r]   = '0;
      range_limit[r]  = '0;
      range_part[r]   = '0;
      range_enable[r] = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A core reset is a link restart: the adapter, the peer and the local
  // agents drop everything in flight along with the model.
  function automatic void link_restart();
    if (adapter_queue[0] == null)
      for (int c = 0; c < 3; c++) begin
        adapter_queue[c] = new();
        mesh_queue[c]    = new();
      end
    link_up    = 1'b0;
    rx_message = null;
    for (int c = 0; c < 3; c++) begin
      liq_msg_queue inbound  = adapter_queue[c];
      liq_msg_queue outbound = mesh_queue[c];
      inbound.items.delete();
      outbound.items.delete();
      mrx_message[c] = null;
      rx_credits[c]  = 0;
      rx_sent[c]     = 0;
      rx_returned[c] = 0;
      tx_given[c]    = 0;
      tx_used[c]     = 0;
    end
    tx_left = 0;
    peer_pending.delete();
    local_pending.delete();
    held.delete();
    used_key.delete();
    prev_slot_error   = 1'b0;
    prev_slot_healthy = 1'b0;
    offer_held        = 1'b0;
    link_rx_left      = 0;
    mesh_rx_left      = '{default: 0};
    model.reset_core();
    clear_register_shadow();
  endfunction

  task automatic core_reset_start();
    @(negedge clk);
    rst_n      = 1'b0;
    reset_fall = cycle;
    reset_rise = NEVER;
    link_restart();
  endtask

  task automatic core_reset_end();
    @(negedge clk);
    rst_n      = 1'b1;
    reset_rise = cycle;
  endtask

  task automatic core_reset(int cycles);
    core_reset_start();
    repeat (cycles - 1) @(negedge clk);
    core_reset_end();
  endtask

  task automatic port_reset(int cycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    reg_abort = 1'b1;
    reg_req   = 1'b0;
    repeat (cycles) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_abort = 1'b0;
  endtask

  task automatic wait_credits();
    int waited = 0;
    while (!(link_up && rx_returned[REQ] >= 48 && rx_returned[SNP] >= 32 && rx_returned[RSP] >= 48)) begin
      @(posedge clk);
      if (++waited > 400) begin
        fail("receive credits not returned after reset");
        break;
      end
    end
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  function automatic void default_knobs();
    rx_gap_pct      = 0;
    rx_rsp_pct      = 50;
    tx_credit_pct   = 100;
    tx_credit_every = '{1, 1, 1};
    mrx_gap_pct     = 0;
    mrx_stray_pct   = 0;
    mrx_whole       = 1'b0;
    peer_delay_min  = 2;
    peer_delay_max  = 20;
    peer_len2_pct   = 40;
    peer_dup_pct    = 0;
    peer_stale_pct  = 0;
    local_delay_min = 1;
    local_delay_max = 12;
    len2_pct        = 30;
    generate_on     = 1'b0;
    healthy_parts   = 16'hFFFF;
    blocked_parts   = '0;
    blocked_pct     = 0;
    unmapped_pct    = 0;
    outstanding_cap = 128;
    hold_parts      = '0;
    for (int c = 0; c < 3; c++) begin
      tx_cap[c]        = 48;
      tx_hold[c]       = 1'b0;
      mtx_ready_pct[c] = 100;
      mtx_hold_max[c]  = 0;
      mtx_hold[c]      = 0;
    end
    for (int c = 0; c < 2; c++) begin
      remote_pct[c] = 0;
      local_pct[c]  = 0;
    end
  endfunction

  task automatic start_run();
    default_knobs();
    if (test_name == "registers") tx_hold = '{1'b1, 1'b1, 1'b1};
    clear_register_shadow();
    for (int r = 0; r < 16; r++) begin
      part_base[r] = 34'(r) << 24;
      part_span[r] = 34'h100_0000;
    end
    link_restart();
    reset_fall = 0;
    repeat (6) @(negedge reg_clk);
    reg_rst_n   = 1'b1;
    core_reset_end();
    repeat (3) @(posedge reg_clk);
    reg_observe = 1'b1;
    wait_credits();
  endtask

  task automatic run_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit, string what);
    int waited = 0;
    forever begin
      bit busy = rx_message != null || peer_pending.size() > 0 || local_pending.size() > 0;
      for (int c = 0; c < 3; c++)
        busy |= adapter_depth(c) > 0 || mesh_depth(c) > 0 || mrx_message[c] != null;
      if (!busy && model.pending_work() == 0) break;
      run_cycles(8);
      waited += 8;
      if (waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles (%0d items open in the model)",
                       what, limit, model.pending_work()));
        break;
      end
    end
  endtask

  task automatic wait_done(int partition, int limit);
    int waited = 0;
    @(negedge clk);
    while (!ras_done[partition]) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("ras_done[%0d] not high %0d cycles after the fence", partition, limit));
        break;
      end
    end
  endtask

  task automatic wait_open_entries(int tracker, int partition, int count, int limit);
    int waited = 0;
    while (model.open_entries(tracker, partition) < count) begin
      run_cycles(4);
      waited += 4;
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d entries of partition %0d allocated",
                       model.open_entries(tracker, partition), count, partition));
        break;
      end
    end
  endtask

  task automatic check_counters(string what);
    bit [31:0] value[3];
    int        low[6];
    int        high[6];
    int        seen[6];
    string     names[6] = '{"STALE_RSP request", "STALE_RSP snoop", "LATE_RSP request",
                            "LATE_RSP snoop", "BLOCKED inbound", "BLOCKED outbound"};
    reg_read(ADDR_STALE_RSP, value[0]);
    reg_read(ADDR_LATE_RSP, value[1]);
    reg_read(ADDR_BLOCKED, value[2]);
    model.expected_counters(low, high);
    if (trace || what == "end of run")
      $display("%s: STALE_RSP %h LATE_RSP %h BLOCKED %h", what, value[0], value[1], value[2]);
    for (int k = 0; k < 6; k++) begin
      seen[k] = k % 2 == 0 ? int'(value[k / 2][15:0]) : int'(value[k / 2][31:16]);
      if (seen[k] < low[k] || seen[k] > high[k])
        fail($sformatf("%s: %s counter is %0d, expected %0d to %0d", what, names[k], seen[k], low[k], high[k]));
    end
  endtask

  task automatic check_tx_credits(string what);
    bit [31:0] value;
    bit [31:0] expected;
    reg_read(ADDR_TX_CREDITS, value);
    expected = {9'h0, 7'(tx_given[RSP] - tx_used[RSP]), 1'b0, 7'(tx_given[SNP] - tx_used[SNP]),
                1'b0, 7'(tx_given[REQ] - tx_used[REQ])};
    if (value !== expected)
      fail($sformatf("%s: TX_CREDITS reads %h, the adapter expects %h", what, value, expected));
  endtask

  task automatic drain(string what);
    generate_on = 1'b0;
    rx_gap_pct  = 0;
    mrx_gap_pct = 0;
    tx_credit_pct = 100;
    tx_credit_every = '{1, 1, 1};
    for (int c = 0; c < 3; c++) begin
      mtx_ready_pct[c] = 100;
      mtx_hold_max[c]  = 0;
      tx_hold[c]       = 1'b0;
    end
    wait_idle(20000, what);
    run_cycles(64);
    model.now = cycle;
    model.final_check();
    print_failures();
  endtask

  task automatic finish_run();
    bit [31:0] status;
    if (held.size() > 0) release_held(-1, -1, 1, -1);
    drain("end of run");
    check_counters("end of run");
    run_cycles(16);
    check_tx_credits("end of run");
    for (int c = 0; c < 3; c++)
      if (rx_returned[c] != region_size(c) + rx_sent[c])
        fail($sformatf("receive credits of class %0d do not balance: %0d returned, %0d region and %0d flits",
                       c, rx_returned[c], region_size(c), rx_sent[c]));
    reg_read(ADDR_FENCE_STATUS, status);
    if (status !== {ras_done, ras_fence})
      fail($sformatf("FENCE_STATUS reads %h with ras_fence %h and ras_done %h", status, ras_fence, ras_done));
    print_failures();
    $display("checks done: %0d failures, link_tx %0d flits, mesh_tx %0d flits, cycles %0d",
             model.failure_count, link_flits, mesh_flits, cycle);
    $display("walk errors %0d, unsent entries %0d and %0d, races forwarded %0d and dropped %0d, stale injected %0d",
             model.walk_errors, model.trackers[REQ_TRACKER].unsent, model.trackers[SNP_TRACKER].unsent,
             model.races_forwarded, model.races_dropped, stale_sent);
    $display("tag generation skips %0d and %0d (request, snoop)",
             model.trackers[REQ_TRACKER].unexplained, model.trackers[SNP_TRACKER].unexplained);
    $display("error responses inside healthy RSP messages %0d, of which %0d waited for ready and %0d gave way to a data flit",
             model.inserted_errors, offers_inside, offers_gave_way);
    if (model.failure_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", model.failure_count);
    $finish;
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  // One SNP header offered on mesh_rx in every cycle, each answered by the
  // peer with a header-only snoop response, must fill both directions.
  task automatic snoop_stream(int warm_up, int window);
    longint inbound  = 0;
    longint outbound = 0;
    int     backlog  = 1 << 30;
    int     initial_backlog;

    generate_on = 1'b0;
    wait_idle(6000, "workload traffic");
    default_knobs();
    tx_cap          = '{100, 100, 100};
    healthy_parts   = 16'h00FF;
    local_pct       = '{0, 100};
    len2_pct        = 0;
    peer_len2_pct   = 0;
    peer_delay_min  = 8;
    peer_delay_max  = 30;
    outstanding_cap = 256;

    // The adapter holds its first answers back. With random delays it would
    // otherwise run dry now and then, and the gap would count against the
    // unit. The number of snoops waiting at the peer varies by at most 22,
    // so a backlog of more than that never empties at one flit per cycle.
    rx_gap_pct  = 100;
    generate_on = 1'b1;
    run_cycles(100);
    rx_gap_pct = 0;
    run_cycles(warm_up - 100);

    initial_backlog = adapter_depth(RSP);
    repeat (window) begin
      @(posedge clk);
      inbound  += mesh_tx_valid[RSP] && mesh_tx_ready[RSP];
      outbound += link_tx_valid;
      if (adapter_depth(RSP) < backlog) backlog = adapter_depth(RSP);
    end
    generate_on = 1'b0;

    $display("FIGURE snoop_stream_inbound_flits_per_cycle %0.3f", real'(inbound) / window);
    $display("FIGURE snoop_stream_outbound_flits_per_cycle %0.3f", real'(outbound) / window);
    $display("snoop stream: %0d snoop responses into the mesh and %0d snoops onto the link in %0d cycles, adapter backlog %0d at the start and at least %0d",
             inbound, outbound, window, initial_backlog, backlog);
    if (inbound < window || outbound < window)
      fail($sformatf("snoop stream carried %0d flits inbound and %0d outbound in %0d cycles, one flit per cycle each way expected",
                     inbound, outbound, window));
    if (backlog == 0)
      fail("the adapter ran out of snoop responses during the snoop stream, so the inbound rate was not measured at saturation");
    wait_idle(6000, "snoop stream");
  endtask

  task automatic test_workload();
    real inbound_gbps, outbound_gbps;

    set_node_id(8'h5A);
    setup_ranges(8);
    healthy_parts      = 16'h00FF;
    generate_on        = 1'b1;
    remote_pct         = '{100, 100};
    local_pct          = '{100, 100};
    len2_pct           = 30;
    peer_len2_pct      = 50;
    peer_delay_min     = 2;
    peer_delay_max     = 10;
    local_delay_min    = 1;
    local_delay_max    = 6;
    outstanding_cap    = 600;
    rx_rsp_pct         = 70;
    mrx_whole          = 1'b1;
    run_cycles(1000);

    // Steady window, from the first to the last transfer in it
    @(negedge clk);
    measure_in  = '{-1, -1, 0};
    measure_out = '{-1, -1, 0};
    measure_offer = '{0, 0, 0};
    measure_on  = 1'b1;
    run_cycles(3000);
    @(negedge clk);
    measure_on  = 1'b0;
    inbound_gbps  = measure_in[0] < 0 ? 0.0 :
                    measure_in[2] * 256.0 / ((measure_in[1] - measure_in[0] + 1) * period_ns);
    outbound_gbps = measure_out[0] < 0 ? 0.0 :
                    measure_out[2] * 256.0 / ((measure_out[1] - measure_out[0] + 1) * period_ns);
    $display("FIGURE inbound_gbps %0.2f", inbound_gbps);
    $display("FIGURE outbound_gbps %0.2f", outbound_gbps);
    $display("workload window: %0d inbound flits in %0d cycles, %0d outbound flits in %0d cycles",
             measure_in[2], measure_in[1] - measure_in[0] + 1, measure_out[2], measure_out[1] - measure_out[0] + 1);
    $display("workload window: mesh_rx accepted %0d flits, %0d cycles waiting for ready, %0d cycles with nothing to offer",
             measure_offer[2], measure_offer[1], measure_offer[0]);
    snoop_stream(500, 2000);
    finish_run();
  endtask

  // ==========================================================================
  // Test: latency
  // ==========================================================================

  task automatic wait_out(liq_msg m, int limit);
    int waited = 0;
    while (m.t_out < 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  function automatic liq_msg outbound_message(int cls, int length);
    if (cls == RSP) return local_answer(remote_request(REQ, address_in(1), 0), length);
    return local_request(cls, address_in(1), length);
  endfunction

  // Hold back the adapter's credits of one class and use up the unit's
  task automatic spend_credits(int cls);
    int held_credits;
    tx_hold[cls] = 1'b1;
    run_cycles(2);
    held_credits = int'(tx_given[cls] - tx_used[cls]);
    for (int k = 0; k < held_credits / 3; k++) to_mesh(outbound_message(cls, 2));
    for (int k = 0; k < held_credits % 3; k++) to_mesh(outbound_message(cls, 0));
    wait_idle(2000, "spending link credits");
    if (tx_given[cls] != tx_used[cls])
      fail($sformatf("class %0d still holds %0d link credits after spending them",
                     cls, tx_given[cls] - tx_used[cls]));
  endtask

  // A three-flit and a one-flit message of one class wait for link credits,
  // which the adapter then gives one per cycle, four or five in all. The
  // first leaves nine cycles after its third credit. The second can use its
  // credit before the link frees and must follow with no gap, although the
  // unit holds only one or two credits at the first message's last flit.
  task automatic check_credit_wait(int cls, int spare);
    liq_msg first;
    liq_msg second;
    longint expected;
    int     waited = 0;

    spend_credits(cls);
    tx_cap[cls] = 4 + spare;
    first  = outbound_message(cls, 2);
    second = outbound_message(cls, 0);
    to_mesh(first);
    to_mesh(second);
    while (second.t_last < 0 && waited < 200) begin
      run_cycles(1);
      waited++;
    end
    run_cycles(20);

    credit_log.delete();
    credit_log_class = cls;
    tx_hold[cls]     = 1'b0;
    wait_out(second, 200);
    credit_log_class = -1;
    tx_hold[cls]     = 1'b1;

    if (credit_log.size() < 4 || first.t_out < 0 || second.t_out < 0) begin
      fail($sformatf("class %0d messages waiting on credits: %0d credits given, messages out in cycles %0d and %0d",
                     cls, credit_log.size(), first.t_out, second.t_out));
      return;
    end
    if (first.t_out != credit_log[2] + 9)
      fail($sformatf("class %0d three-flit message left %0d cycles after its last credit, 9 expected",
                     cls, first.t_out - credit_log[2]));
    expected = credit_log[3] + 9;
    if (expected < first.t_out + 3) expected = first.t_out + 3;
    if (second.t_out != expected)
      fail($sformatf("class %0d one-flit message behind a three-flit one, %0d credits to spare, left in cycle %0d, %0d expected",
                     cls, spare + 1, second.t_out, expected));
  endtask

  task automatic test_latency();
    liq_msg m;
    int     inbound_worst = 0;
    int     latency;
    string  names[3] = '{"REQ", "SNP", "RSP"};

    set_node_id(8'h21);
    setup_ranges(2);
    hold_parts = 16'h0001;

    // Inbound REQ and SNP
    for (int cls = REQ; cls <= SNP; cls++) begin
      run_cycles(40);
      m = remote_request(cls, address_in(1), 0);
      to_adapter(m);
      wait_out(m, 200);
      latency = int'(m.t_out - m.t_head);
      $display("inbound %s latency %0d cycles", names[cls], latency);
      if (m.t_out < 0 || latency != 7)
        fail($sformatf("inbound %s latency %0d cycles, the idle unit must take 7", names[cls], latency));
      if (latency > inbound_worst) inbound_worst = latency;
    end

    // Outbound REQ, SNP and RSP
    for (int cls = REQ; cls <= RSP; cls++) begin
      run_cycles(40);
      if (cls == RSP) m = local_answer(remote_request(REQ, address_in(1), 0), 0);
      else m = local_request(cls, address_in(0), 0);
      to_mesh(m);
      wait_out(m, 200);
      latency = int'(m.t_out - m.t_last);
      $display("outbound %s latency %0d cycles", names[cls], latency);
      if (m.t_out < 0 || latency != 7)
        fail($sformatf("outbound %s latency %0d cycles, the idle unit must take 7", names[cls], latency));
    end

    // Inbound RSP to each of the held entries
    run_cycles(40);
    while (held.size() > 0) begin
      liq_entry entry = held.pop_front();
      run_cycles(40);
      m = response_to(entry, 0);
      to_adapter(m);
      wait_out(m, 200);
      latency = int'(m.t_out - m.t_head);
      $display("inbound RSP latency %0d cycles", latency);
      if (m.t_out < 0 || latency != 7)
        fail($sformatf("inbound RSP latency %0d cycles, the idle unit must take 7", latency));
      if (latency > inbound_worst) inbound_worst = latency;
    end

    $display("FIGURE uncontended_latency_cycles %0d", inbound_worst);

    // Messages waiting on link credits
    for (int cls = REQ; cls <= RSP; cls++)
      for (int spare = 0; spare < 2; spare++) check_credit_wait(cls, spare);
    for (int c = 0; c < 3; c++) begin
      tx_cap[c]  = 48;
      tx_hold[c] = 1'b0;
    end
    finish_run();
  endtask

  // ==========================================================================
  // Test: quarantine
  // ==========================================================================

  // Fill the request tracker with one partition, then walk it
  task automatic fill_and_walk(int partition);
    for (int k = 0; k < 1024; k++) to_mesh(local_request(REQ, address_in(partition), 0));
    wait_open_entries(REQ_TRACKER, partition, 1024, 3000);
    run_cycles(20);
    set_fence(partition, 1'b1);
    wait_done(partition, 4000);
    set_fence(partition, 1'b0);
    wait_idle(2000, "walk of a full request tracker");
  endtask

  // One quarantine of a full request tracker, from the fence to ras_done.
  // Healthy responses of one length wait throughout: first a backlog of
  // staged snoop responses, then the answers to live requests. A share of
  // the live REQ and SNP headers goes to the fenced partition and is
  // blocked, and the mesh stop offers a header in every cycle that the unit
  // takes one. Blocked headers hold the entries they take until the circle
  // ends, so header-only healthy traffic, which needs twice the entries of
  // three-flit traffic, runs dry above a blocked share of about half.
  task automatic measure_quarantine(int fenced, int length, int blocked_share, string cycles_name,
                                    string share_name);
    int     staged = fenced + 1;
    longint fence_cycle;
    longint cycles;
    longint at_fence[8];
    longint window[8];
    real    share;
    string  kind = length == 0 ? string'("header-only") : string'("three-flit");

    // Request tracker full with the fenced partition
    hold_parts = 16'(1 << fenced) | 16'(1 << staged);
    for (int k = 0; k < 1024; k++) to_mesh(local_request(REQ, address_in(fenced), 0));
    wait_open_entries(REQ_TRACKER, fenced, 1024, 4000);

    // Snoop tracker nearly full with healthy snoops whose responses wait
    for (int k = 0; k < 240; k++) to_mesh(local_request(SNP, address_in(staged), 0));
    wait_open_entries(SNP_TRACKER, staged, 240, 2000);
    run_cycles(20);
    if (model.open_entries(REQ_TRACKER, -1) != 1024)
      fail($sformatf("request tracker holds %0d entries before the fence, 1,024 expected",
                     model.open_entries(REQ_TRACKER, -1)));

    // Live traffic, and the staged responses to fill the RSP path
    healthy_parts   = 16'hFFFF & ~hold_parts;
    blocked_parts   = 16'(1 << fenced);
    blocked_pct     = 0;
    unmapped_pct    = 0;
    generate_on     = 1'b1;
    remote_pct      = '{0, 0};
    local_pct       = '{100, 100};
    len2_pct        = 0;
    peer_len2_pct   = length == 2 ? 100 : 0;
    peer_delay_min  = 0;
    peer_delay_max  = 4;
    rx_rsp_pct      = 100;
    mrx_gap_pct     = 0;
    outstanding_cap = 4000;
    release_held(staged, -1, 0, length);
    run_cycles(60);

    // Fence and measure
    set_fence(fenced, 1'b1);
    fence_cycle = cycle;
    blocked_pct = blocked_share;
    backlog_low = 1 << 30;
    at_fence = '{rsp_slots, rsp_healthy, rsp_errors, rsp_idle, rsp_healthy_pairs, model.inserted_errors,
               blocked_arrivals, 0};
    wait_done(fenced, 5000);
    window   = '{rsp_slots, rsp_healthy, rsp_errors, rsp_idle, rsp_healthy_pairs, model.inserted_errors,
               blocked_arrivals, 0};
    for (int k = 0; k < 8; k++) window[k] -= at_fence[k];
    cycles = (model.done_rise[fenced] >= 0 ? model.done_rise[fenced] : cycle) - fence_cycle;
    share  = window[0] == 0 ? 0.0 : 100.0 * window[1] / window[0];

    $display("FIGURE %s %0d", cycles_name, cycles);
    $display("FIGURE %s %0.1f", share_name, share);
    $display("quarantine with %s healthy responses: %0d RSP slots, %0d healthy flits, %0d error responses",
             kind, window[0], window[1], window[2]);
    $display("  %0d errors inside healthy messages, %0d idle slots, %0d healthy flits back to back, %0d blocked headers accepted, response backlog at least %0d",
             window[5], window[3], window[4], window[6], backlog_low);
    if (cycles > 2400)
      fail($sformatf("quarantine of 1,024 entries with %s healthy responses took %0d cycles, the limit is 2,400",
                     kind, cycles));
    if (share < 50.0)
      fail($sformatf("%s healthy responses took %0.1f%% of the RSP slots during the quarantine, at least 50%% expected",
                     kind, share));
    if (window[3] > 0)
      fail($sformatf("%0d RSP slots carried nothing while healthy responses waited", window[3]));
    if (window[2] < 1024)
      fail($sformatf("only %0d error responses before ras_done", window[2]));
    if (backlog_low == 0)
      fail("the adapter ran out of healthy responses during the quarantine, so the share was not measured at saturation");
    if (window[6] < 200)
      fail($sformatf("only %0d blocked headers accepted during the quarantine", window[6]));

    // Unsent entries are answered after the circle
    blocked_pct = 0;
    generate_on = 1'b0;
    wait_idle(8000, "unsent entries after the quarantine");
    default_knobs();
    hold_parts = 16'(1 << fenced);
  endtask

  task automatic test_quarantine();
    int     fenced = 5;
    longint link_before[3];

    set_node_id(8'h3C);
    setup_ranges(16);
    measure_quarantine(fenced, 2, 75, "quarantine_cycles", "healthy_response_pct");

    // Late responses, then stale ones after OWED_CLEAR
    set_fence(fenced, 1'b0);
    run_cycles(8);
    release_held(fenced, 96, 2, -1);
    wait_idle(2000, "late responses");
    owed_clear();
    release_held(fenced, 32, 2, -1);
    wait_idle(2000, "stale responses");
    held.delete();
    check_counters("after late and stale responses");

    // Each walk from here on marks one more generation of every entry owed.
    // The late responses are withheld so that the marks stay.
    measure_quarantine(fenced, 0, 50, "quarantine_header_only_cycles", "healthy_response_header_only_pct");
    set_fence(fenced, 1'b0);
    held.delete();
    for (int round = 0; round < 2; round++) begin
      fill_and_walk(fenced);
      held.delete();
    end
    fill_and_walk(fenced);

    // Every entry fully owed: REQ headers wait, SNP headers pass
    link_before = link_headers;
    for (int k = 0; k < 8; k++) begin
      to_mesh(local_request(REQ, address_in(fenced + 1), 0));
      to_mesh(local_request(SNP, address_in(fenced + 1), 0));
    end
    run_cycles(400);
    if (link_headers[REQ] != link_before[REQ])
      fail($sformatf("%0d REQ headers sent with every request entry fully owed", link_headers[REQ] - link_before[REQ]));
    if (link_headers[SNP] - link_before[SNP] < 8)
      fail($sformatf("only %0d of 8 SNP headers sent while REQ headers waited", link_headers[SNP] - link_before[SNP]));

    // Late responses clear one mark each and the waiting headers go
    release_held(fenced, 8, 2, 0);
    wait_idle(2000, "requests after late responses");
    if (link_headers[REQ] - link_before[REQ] != 8)
      fail($sformatf("%0d of 8 waiting REQ headers sent after late responses", link_headers[REQ] - link_before[REQ]));
    finish_run();
  endtask

  // ==========================================================================
  // Test: fences
  // ==========================================================================

  task automatic fill_held(int partition, int requests, int snoops);
    for (int k = 0; k < requests; k++)
      to_mesh(local_request(REQ, address_in(partition), random_length(30)));
    for (int k = 0; k < snoops; k++)
      to_mesh(local_request(SNP, address_in(partition), random_length(30)));
  endtask

  task automatic test_fences();
    bit [31:0] status;

    set_node_id(8'h44);
    setup_ranges(16);
    hold_parts = 16'hFC3E;
    for (int p = 1; p <= 5; p++) fill_held(p, 40, 12);
    for (int p = 10; p <= 15; p++) fill_held(p, 10, 4);
    for (int p = 1; p <= 5; p++) begin
      wait_open_entries(REQ_TRACKER, p, 40, 3000);
      wait_open_entries(SNP_TRACKER, p, 12, 3000);
    end
    for (int p = 10; p <= 15; p++) begin
      wait_open_entries(REQ_TRACKER, p, 10, 3000);
      wait_open_entries(SNP_TRACKER, p, 4, 3000);
    end

    // Fences that fall early in their circle: unvisited entries stay busy
    set_fences(16'hFC00);
    run_cycles(100);
    set_fences(16'h0000);

    // Healthy background traffic on partitions 6 to 9
    healthy_parts   = 16'h03C0;
    generate_on     = 1'b1;
    remote_pct      = '{10, 10};
    local_pct       = '{10, 10};
    outstanding_cap = 5 * 52 + 6 * 14 + 64;
    run_cycles(200);

    // Two fences one cycle apart
    set_fence(1, 1'b1);
    set_fence(2, 1'b1);
    run_cycles(300);

    // A fence joining mid-walk
    set_fence(3, 1'b1);
    run_cycles(150);

    // A fence that falls and rises again during the walk
    set_fence(4, 1'b1);
    run_cycles(200);
    set_fence(4, 1'b0);
    run_cycles(40);
    set_fence(4, 1'b1);

    for (int p = 1; p <= 4; p++) wait_done(p, 6000);

    // Responses racing the walk, spread over its circle
    generate_on = 1'b0;
    set_fence(5, 1'b1);
    release_held(5, -1, 20, -1);
    wait_done(5, 4000);
    generate_on = 1'b1;
    run_cycles(4);
    reg_read(ADDR_FENCE_STATUS, status);
    if (status !== 32'h003E_003E)
      fail($sformatf("FENCE_STATUS reads %h with partitions 1 to 5 fenced and done", status));

    // Late responses before reuse of their entries
    set_fence(1, 1'b0);
    release_held(1, -1, 3, -1);
    for (int p = 10; p <= 15; p++) release_held(p, -1, 3, -1);
    run_cycles(200);

    // Reuse, then late responses and their duplicates
    local_pct = '{100, 60};
    run_cycles(600);
    local_pct = '{10, 10};
    set_fence(2, 1'b0);
    peer_dup_pct = 50;
    release_held(2, -1, 3, -1);
    run_cycles(300);
    peer_dup_pct = 0;
    set_fence(4, 1'b0);
    release_held(4, -1, 3, -1);

    // OWED_CLEAR meets some late responses in flight and turns the rest stale
    generate_on = 1'b0;
    wait_idle(8000, "before OWED_CLEAR");
    check_counters("before OWED_CLEAR");
    set_fence(3, 1'b0);
    set_fence(5, 1'b0);
    release_held(3, 16, 2, 0);
    run_cycles(pick(10, 30));
    owed_clear();
    release_held(3, -1, 2, -1);
    wait_idle(4000, "after OWED_CLEAR");
    $display("late responses %0d, of which %0d to reused entries", late_sent, late_reused);
    finish_run();
  endtask

  // ==========================================================================
  // Test: blocked
  // ==========================================================================

  // An error response waits on mesh_tx_rsp_flit with mesh_tx_ready[2] low
  // while NODE_ID is rewritten. The offered flit must not change.
  task automatic held_error_and_node_id();
    int fenced = 5;

    set_node_id(8'h11);
    hold_parts = 16'(1 << fenced);
    for (int k = 0; k < 40; k++) to_mesh(local_request(REQ, address_in(fenced), 0));
    wait_open_entries(REQ_TRACKER, fenced, 40, 2000);
    run_cycles(20);

    mtx_ready_pct[RSP] = 0;
    set_fence(fenced, 1'b1);
    run_cycles(1200);
    if (!mesh_tx_valid[RSP])
      fail($sformatf("no error response offered 1,200 cycles after the fence of partition %0d", fenced));

    model.earlier_node_ids = '{8'h11, 8'h20, 8'h21, 8'h22};
    for (int k = 0; k < 4; k++) begin
      set_node_id(8'h20 + 8'(k));
      run_cycles(50);
    end

    mtx_ready_pct[RSP] = 100;
    wait_done(fenced, 4000);
    set_fence(fenced, 1'b0);
    wait_idle(4000, "error responses held across NODE_ID writes");
    model.earlier_node_ids.delete();
  endtask

  task automatic test_blocked();
    longint link_before[3], mesh_before[3];

    set_node_id(8'h66);
    setup_ranges(8);
    set_fence(2, 1'b1);
    healthy_parts   = 16'h00FB;
    blocked_parts   = 16'h0004;
    blocked_pct     = 40;
    unmapped_pct    = 50;
    generate_on     = 1'b1;
    remote_pct      = '{60, 60};
    local_pct       = '{60, 60};
    outstanding_cap = 900;
    run_cycles(300);

    // Mesh RSP held low: walk errors pile up, REQ and SNP keep flowing
    mtx_ready_pct[RSP] = 0;
    link_before = link_headers;
    mesh_before = mesh_headers;
    run_cycles(500);
    for (int c = REQ; c <= SNP; c++) begin
      if (link_headers[c] - link_before[c] < 10)
        fail($sformatf("only %0d class %0d headers on link_tx while mesh RSP was held", link_headers[c] - link_before[c], c));
      if (mesh_headers[c] - mesh_before[c] < 10)
        fail($sformatf("only %0d class %0d headers on mesh_tx while mesh RSP was held", mesh_headers[c] - mesh_before[c], c));
    end

    // RSP credits withheld as well
    tx_hold[RSP] = 1'b1;
    link_before  = link_headers;
    run_cycles(400);
    for (int c = REQ; c <= SNP; c++)
      if (link_headers[c] - link_before[c] < 10)
        fail($sformatf("only %0d class %0d headers on link_tx while RSP credits were withheld",
                       link_headers[c] - link_before[c], c));

    // Mesh RSP released, credits still withheld
    mtx_ready_pct[RSP] = 100;
    run_cycles(300);
    tx_hold[RSP] = 1'b0;
    run_cycles(400);

    generate_on = 1'b0;
    wait_idle(12000, "blocked traffic");
    check_counters("after blocked traffic");
    set_fence(2, 1'b0);
    held_error_and_node_id();
    finish_run();
  endtask

  // ==========================================================================
  // Test: framing
  // ==========================================================================

  task automatic test_framing();
    set_node_id(8'h77);
    setup_ranges(4);
    healthy_parts   = 16'h000F;
    generate_on     = 1'b1;
    remote_pct      = '{50, 50};
    local_pct       = '{50, 50};
    len2_pct        = 50;
    peer_len2_pct   = 50;
    rx_gap_pct      = 25;
    mrx_gap_pct     = 20;
    mrx_stray_pct   = 30;
    mtx_ready_pct   = '{60, 60, 60};
    mtx_hold_max    = '{0, 0, 3};
    tx_credit_pct   = 50;
    tx_cap          = '{3, 3, 3};
    run_cycles(2500);

    // Back-to-back messages of every length in every class
    generate_on   = 1'b0;
    rx_gap_pct    = 0;
    mrx_gap_pct   = 0;
    mrx_stray_pct = 0;
    mtx_ready_pct = '{100, 100, 100};
    tx_credit_pct = 100;
    tx_cap        = '{48, 48, 48};
    wait_idle(4000, "framing traffic");
    peer_delay_min = 0;
    peer_delay_max = 0;
    for (int k = 0; k < 12; k++)
      for (int cls = REQ; cls <= SNP; cls++) begin
        to_adapter(remote_request(cls, address_in(k % 4), (k % 2) * 2));
        to_mesh(local_request(cls, address_in(k % 4), (k % 2) * 2));
      end
    run_cycles(300);

    // Mesh flits of one message withdrawn and offered again in other classes
    mrx_stray_pct = 60;
    mtx_ready_pct = '{30, 30, 30};
    mtx_hold_max  = '{0, 0, 6};
    generate_on   = 1'b1;
    run_cycles(1500);
    finish_run();
  endtask

  // ==========================================================================
  // Test: ranges
  // ==========================================================================

  int probed[$];

  task automatic probe_range(int index, output bit built);
    bit [31:0] value;
    probed.push_back(index);
    write_range(index, 34'h1000 + 34'(index), 34'h1000 + 34'(index), 1, 1'b0);
    reg_read(ADDR_RANGE_TABLE + 16'(32 * index), value);
    built = value != 0;
  endtask

  task automatic check_range_readback(int index);
    bit [31:0] expected[5];
    if (index < ranges_built) begin
      expected[0] = range_base[index][31:0];
      expected[1] = {30'h0, range_base[index][33:32]};
      expected[2] = range_limit[index][31:0];
      expected[3] = {30'h0, range_limit[index][33:32]};
      expected[4] = {23'h0, range_enable[index], 4'h0, range_part[index]};
    end
    else expected = '{default: 32'h0};
    for (int k = 0; k < 5; k++)
      reg_expect(ADDR_RANGE_TABLE + 16'(32 * index + 4 * k), expected[k], $sformatf("RANGE_%0d word %0d", index, k));
  endtask

  // Keeps both directions busy with headers to two addresses in turn
  bit        alternate_on      = 1'b0;
  bit [33:0] alternate_addr[2] = '{default: 0};

  always @(posedge clk) begin
    if (alternate_on && link_up) begin
      for (int cls = REQ; cls <= SNP; cls++)
        if (adapter_depth(cls) < 2)
          to_adapter(remote_request(cls, alternate_addr[$urandom % 2], 0));
      if (mesh_depth(REQ) < 2 && used_key.size() < 200)
        to_mesh(local_request(REQ, alternate_addr[$urandom % 2], 0));
    end
  end

  task automatic test_ranges();
    int        low, high;
    bit        built;
    bit [31:0] pattern;

    set_node_id(8'h99);

    // Number of ranges in this build
    probed.delete();
    probe_range(15, built);
    if (!built) fail("RANGE_15 does not read back");
    low  = 16;
    high = 49;
    while (low < high) begin
      int middle = (low + high) / 2;
      probe_range(middle, built);
      if (built) low = middle + 1;
      else high = middle;
    end
    ranges_built = low;
    model.ranges = low;
    $display("ranges in this build: %0d", low);
    if (low < 16 || low > 48) fail($sformatf("%0d ranges read back, the build allows 16 to 48", low));
    foreach (probed[k]) write_range(probed[k], 34'h0, 34'h0, 0, 1'b0);

    // Staging registers read back
    for (int k = 0; k < 5; k++) begin
      bit [31:0] mask = k == 4 ? 32'h0000_010F : (k % 2 == 1 ? 32'h0000_0003 : 32'hFFFF_FFFF);
      pattern = $urandom;
      reg_write(ADDR_RANGE_BASE_LO + 16'(4 * k), pattern);
      reg_expect(ADDR_RANGE_BASE_LO + 16'(4 * k), pattern & mask, "staging register");
      stage_shadow[k] = pattern & mask;
    end

    // Whole table read back, then again with every bit inverted
    for (int r = 0; r < ranges_built; r++)
      write_range(r, {2'($urandom), 32'($urandom)}, {2'($urandom), 32'($urandom)}, pick(0, 15), 1'($urandom));
    for (int r = 0; r < ranges_built; r++) check_range_readback(r);
    for (int r = 0; r < ranges_built; r++)
      write_range(r, ~range_base[r], ~range_limit[r], ~range_part[r], !range_enable[r]);
    for (int r = 0; r < ranges_built; r++) check_range_readback(r);
    for (int r = 0; r < ranges_built; r++) write_range(r, 34'h0, 34'h0, 0, 1'b0);

    // Commits while headers flow, with partition 9 fenced to expose the partition
    set_fence(9, 1'b1);
    part_base[1] = 34'h1000;
    part_span[1] = 34'h1000;
    alternate_addr[0] = 34'h1800;
    alternate_addr[1] = 34'h2800;
    alternate_on = 1'b1;
    for (int k = 0; k < 24; k++) begin
      case (k % 6)
        0: write_range(0, 34'h1000, 34'h1FFF, 1, 1'b1);
        1: write_range(0, 34'h2000, 34'h2FFF, 1, 1'b1);
        2: write_range(0, 34'h2000, 34'h2FFF, 9, 1'b1);
        3: write_range(0, 34'h1000, 34'h1FFF, 1, 1'b1);
        4: write_range(0, 34'h1000, 34'h1FFF, 1, 1'b0);
        default: write_range(0, 34'h1000, 34'h2FFF, 9, 1'b1);
      endcase
      run_cycles(pick(0, 7));
    end
    alternate_on = 1'b0;
    wait_idle(6000, "commits under traffic");

    // Overlapping ranges: the lowest-numbered enabled range wins
    write_range(2, 34'h1_0000, 34'h1_FFFF, 2, 1'b1);
    write_range(5, 34'h1_8000, 34'h2_FFFF, 9, 1'b1);
    alternate_addr[0] = 34'h1_9000;
    alternate_addr[1] = 34'h2_1000;
    alternate_on = 1'b1;
    run_cycles(200);
    write_range(2, 34'h1_0000, 34'h1_FFFF, 2, 1'b0);
    run_cycles(200);
    write_range(2, 34'h1_0000, 34'h1_FFFF, 2, 1'b1);
    write_range(1, 34'h1_8800, 34'h1_9FFF, 9, 1'b1);
    run_cycles(200);
    alternate_on = 1'b0;
    wait_idle(6000, "overlapping ranges");

    // Indices at or above RANGES are ignored
    write_range(ranges_built, 34'h4_0000, 34'h4_FFFF, 0, 1'b1);
    write_range(63, 34'h4_0000, 34'h4_FFFF, 0, 1'b1);
    check_range_readback(ranges_built);
    alternate_addr[0] = 34'h4_1000;
    alternate_addr[1] = 34'h4_8000;
    alternate_on = 1'b1;
    run_cycles(150);
    alternate_on = 1'b0;
    for (int r = 0; r < 6; r++) check_range_readback(r);
    check_range_readback(ranges_built - 1);

    wait_idle(6000, "ignored commits");
    check_counters("after the range table checks");
    set_fence(9, 1'b0);
    finish_run();
  endtask

  // ==========================================================================
  // Test: banks
  // ==========================================================================

  // Stale responses to one held entry keep its bank busy with lookups
  // while requests flow with gaps, so the bank's posted writes back up.
  task automatic hammer_banks(int lookups);
    hold_parts = 16'h0100;
    for (int k = 0; k < 16; k++) to_mesh(local_request(REQ, address_in(8), 0));
    wait_open_entries(REQ_TRACKER, 8, 16, 2000);
    run_cycles(40);

    healthy_parts   = 16'h0200;
    remote_pct      = '{0, 0};
    local_pct       = '{50, 0};
    len2_pct        = 0;
    outstanding_cap = 400;
    for (int bank = 0; bank < 4; bank++) begin
      int target = -1;
      foreach (held[k])
        if (target < 0 && held[k].tracker == REQ_TRACKER && held[k].index % 4 == bank) target = k;
      if (target < 0) begin
        $display("no held request entry in bank %0d", bank);
        continue;
      end
      for (int k = 0; k < lookups; k++) inject_stale(held[target]);
      generate_on = 1'b1;
      while (adapter_depth(RSP) > 0) run_cycles(4);
      generate_on = 1'b0;
    end

    release_held(-1, -1, 1, 0);
    wait_idle(4000, "lookups on busy banks");
  endtask

  task automatic test_banks();
    set_node_id(8'hB5);
    setup_ranges(16);
    hold_parts = 16'h00FF;
    for (int k = 0; k < 1000; k++)
      to_mesh(local_request(REQ, address_in(k % 8), 0));
    for (int k = 0; k < 240; k++)
      to_mesh(local_request(SNP, address_in(k % 8), 0));
    wait_open_entries(REQ_TRACKER, -1, 1000, 4000);
    wait_open_entries(SNP_TRACKER, -1, 240, 4000);

    // Full REQ and RSP traffic through the few free entries
    healthy_parts   = 16'hFF00;
    generate_on     = 1'b1;
    local_pct       = '{100, 100};
    remote_pct      = '{30, 30};
    len2_pct        = 20;
    peer_delay_min  = 0;
    peer_delay_max  = 3;
    outstanding_cap = 1240 + 40;
    run_cycles(300);

    // Back-to-back lookups on one bank while allocations and the walk go on
    set_fence(3, 1'b1);
    for (int bank = 0; bank < 4; bank++) begin
      release_bank(REQ_TRACKER, bank, 4);
      run_cycles(250);
    end
    for (int bank = 0; bank < 2; bank++) begin
      release_bank(SNP_TRACKER, bank, 2);
      run_cycles(100);
    end
    wait_done(3, 6000);
    run_cycles(100);
    set_fence(3, 1'b0);
    generate_on = 1'b0;
    release_held(-1, -1, 1, -1);
    wait_idle(8000, "released responses");

    // Two more rounds over the whole request tracker
    // The model learns an index's generation from its first tag after reset,
    // so a wrong generation shows only when the index is given out again.
    // This run has no unsent entry to excuse a skip. Two rounds take an index
    // from generation 0 to 2, so a candidate generation bit stuck either way
    // is seen.
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < 1024; k++) to_mesh(local_request(REQ, address_in(k % 8), 0));
      wait_open_entries(REQ_TRACKER, -1, 1024, 4000);
      release_held(-1, -1, 1, -1);
      wait_idle(8000, "responses to a full request tracker");
    end

    // Rounds over the whole snoop tracker
    // A stuck bit of a 4-bit generation can stay hidden for up to eight
    // reuses, so nine rounds are run. The first may be the one that teaches
    // the model an index's generation.
    for (int round = 0; round < 9; round++) begin
      for (int k = 0; k < 256; k++) to_mesh(local_request(SNP, address_in(k % 8), 0));
      wait_open_entries(SNP_TRACKER, -1, 256, 2000);
      release_held(-1, -1, 1, -1);
      wait_idle(4000, "responses to a full snoop tracker");
    end
    hammer_banks(300);
    finish_run();
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  bit        write_result_done;

  task automatic background_write(bit [15:0] addr, bit [31:0] data);
    fork
      begin
        bit [31:0] unused;
        reg_access(1'b1, addr, data, unused, write_result_done);
      end
    join_none
    #0;
  endtask

  task automatic background_read(bit [15:0] addr);
    fork
      begin
        bit [31:0] unused;
        reg_access(1'b0, addr, '0, unused, write_result_done);
      end
    join_none
    #0;
  endtask

  task automatic wait_register_idle();
    int waited = 0;
    while (reg_busy && waited < 600) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_busy) fail("register access never finished");
  endtask

  task automatic check_reset_values(string what);
    reg_expect(ADDR_ID, ID_VALUE, what);
    reg_expect(ADDR_RANGE_BASE_LO, 32'h0, what);
    reg_expect(ADDR_RANGE_ATTR, 32'h0, what);
    reg_expect(ADDR_RANGE_TABLE, 32'h0, what);
    reg_expect(ADDR_RANGE_TABLE + 16'h10, 32'h0, what);
    reg_expect(ADDR_BLOCKED, 32'h0, what);
  endtask

  // Every tag of both trackers, as a response with no data
  task automatic stale_sweep();
    for (int tracker = REQ_TRACKER; tracker <= SNP_TRACKER; tracker++)
      for (int tag = 0; tag < 4096; tag++) begin
        while (adapter_depth(RSP) >= 8) @(posedge clk);
        to_adapter(peer_response(tracker, 12'(tag), 0));
      end
    wait_idle(2000, "stale sweep");
  endtask

  task automatic traffic_burst(int count);
    generate_on = 1'b1;
    run_cycles(count);
    generate_on = 1'b0;
    wait_idle(6000, "traffic burst");
  endtask

  bit timed_reset_busy = 1'b0;

  task automatic core_reset_after(realtime delay);
    timed_reset_busy = 1'b1;
    #(delay);
    rst_n      = 1'b0;
    reset_fall = cycle;
    reset_rise = NEVER;
    link_restart();
    #(8 * period_ns + 0.2);
    rst_n      = 1'b1;
    reset_rise = cycle;
    timed_reset_busy = 1'b0;
  endtask

  // A CONFIG access whose request rises at a reg_clk edge, with a core reset
  // of the minimum length falling a given time after that edge. The
  // requester drives its inputs 1 ps after an edge, as a flop would, and
  // drops reg_req at the edge at which it sees reg_ack.
  task automatic config_across_reset(bit we, bit [31:0] wdata, realtime offset, output bit [31:0] rdata,
                                     output bit acked_before_reset);
    realtime start;
    realtime seen = FOREVER;
    int      waited = 0;

    while (reg_busy) @(posedge reg_clk);
    reg_busy = 1'b1;
    rdata    = '0;
    @(posedge reg_clk);
    start         = $realtime;
    ack_rise_time = FOREVER;
    fork
      core_reset_after(offset);
    join_none
    #0.001;
    reg_we    = we;
    reg_addr  = ADDR_CONFIG;
    reg_wdata = wdata;
    reg_req   = 1'b1;

    forever begin
      @(posedge reg_clk);
      if (reg_ack) begin
        seen  = $realtime;
        rdata = reg_rdata;
        #0.001;
        reg_req = 1'b0;
        break;
      end
      if (++waited > 300) begin
        fail($sformatf("no reg_ack for a CONFIG %s with a core reset %0.2f ns after its request",
                       we ? "write" : "read", offset));
        #0.001;
        reg_req = 1'b0;
        break;
      end
    end

    waited = 0;
    while (seen < FOREVER && reg_ack) begin
      @(posedge reg_clk);
      if (++waited > 300) begin
        fail("reg_ack stayed high after a CONFIG access across a core reset");
        break;
      end
    end
    wait (!timed_reset_busy);
    acked_before_reset = ack_rise_time < start + offset;
    reg_busy = 1'b0;
  endtask

  // Core resets falling at every moment of a CONFIG write, then of a read.
  // A write whose reg_ack had not risen when rst_n fell is performed after
  // the reset, so CONFIG then holds the written value. One acknowledged
  // before the fall may be performed again while reg_req is still high.
  task automatic sweep_config_resets(int offsets, realtime step);
    bit [31:0] written = 32'h9F;
    bit [31:0] previous;
    bit [31:0] value;
    bit        acked;
    int        writes_acked = 0;
    int        reads_acked  = 0;

    for (int k = 0; k < offsets; k++) begin
      realtime offset = 0.1 + step * k;

      config_across_reset(1'b1, written, offset, value, acked);
      writes_acked += acked;
      reg_read(ADDR_CONFIG, previous);
      if (previous !== written && (!acked || previous !== 32'h0))
        fail($sformatf("CONFIG reads %h after a core reset %0.2f ns into its write of %h, %h%s expected",
                       previous, offset, written, written, acked ? " or 0" : ""));

      config_across_reset(1'b0, '0, offset, value, acked);
      reads_acked += acked;
      if (value !== previous && (acked || value !== 32'h0))
        fail($sformatf("CONFIG read with a core reset %0.2f ns into it returned %h, %h%s expected",
                       offset, value, previous, acked ? "" : " or 0"));
    end
    $display("core resets at %0d offsets from 0.10 to %0.2f ns into a CONFIG handshake: %0d writes and %0d reads acknowledged before rst_n fell",
             offsets, 0.1 + step * (offsets - 1), writes_acked, reads_acked);
    wait_credits();
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] new_value;
    longint    fall, write_ack;

    // Link restarts in mid-traffic
    for (int round = 0; round < 2; round++) begin
      set_node_id(8'h30 + 8'(round));
      setup_ranges(4);
      healthy_parts   = 16'h000F;
      hold_parts      = 16'h0001;
      remote_pct      = '{50, 50};
      local_pct       = '{50, 50};
      generate_on     = 1'b1;
      run_cycles(500 + pick(0, 50));
      core_reset(8 + round);
      generate_on = 1'b0;
      default_knobs();
      reg_read(ADDR_ID, value);
      if (value !== ID_VALUE) fail($sformatf("ID reads %h right after a core reset", value));
      wait_credits();
      check_reset_values("after a link restart");
    end

    // Entries busy at the reset are free, and no generation is owed
    stale_sweep();
    check_counters("after a response to every tag");
    set_node_id(8'h3F);
    setup_ranges(4);
    healthy_parts = 16'h000F;
    remote_pct    = '{50, 50};
    local_pct     = '{50, 50};
    traffic_burst(400);

    // Register port reset alone, in each cycle of a write
    old_value = 32'h11;
    reg_write(ADDR_CONFIG, old_value);
    for (int offset = 0; offset < 36; offset++) begin
      new_value = offset % 2 == 0 ? 32'h40 + 32'(offset) : old_value;
      if (offset % 2 == 0) background_write(ADDR_CONFIG, new_value);
      else background_read(ADDR_ID);
      repeat (offset) @(negedge clk);
      port_reset(4);
      reg_read(ADDR_CONFIG, value);
      if (value !== old_value && value !== new_value)
        fail($sformatf("CONFIG reads %h after a port reset during an access, %h or %h expected", value, old_value, new_value));
      reg_expect(ADDR_CONFIG, value, "second read after a port reset");
      old_value = value;
    end
    model.node_id = old_value[7:0];

    // Core reset alone, in each cycle of a write
    for (int offset = 0; offset < 36; offset++) begin
      new_value = 32'h80 + 32'(offset);
      reg_write(ADDR_CONFIG, 32'h5);
      background_write(ADDR_CONFIG, new_value);
      repeat (offset) @(negedge clk);
      fall = cycle;
      core_reset(8);
      wait_register_idle();
      write_ack = write_result_done ? reg_ack_cycle : NEVER;
      reg_read(ADDR_CONFIG, value);
      if (write_ack < fall && value !== 32'h0)
        fail($sformatf("CONFIG reads %h after a core reset that followed its acknowledged write", value));
      else if (value !== 32'h0 && value !== new_value)
        fail($sformatf("CONFIG reads %h after a core reset during its write of %h", value, new_value));
      wait_credits();
    end

    // Core reset at any moment of a CONFIG handshake
    sweep_config_resets(160, 0.25);

    // Both resets together
    for (int offset = 0; offset < 36; offset += 3) begin
      new_value = 32'hC0 + 32'(offset);
      background_write(ADDR_CONFIG, new_value);
      repeat (offset) @(negedge clk);
      fork
        core_reset(8);
        port_reset(4);
      join
      reg_read(ADDR_CONFIG, value);
      if (value !== 32'h0 && value !== new_value)
        fail($sformatf("CONFIG reads %h after both resets during its write of %h", value, new_value));
      wait_credits();
      check_reset_values("after both resets");
    end

    // A random state, then a reset, then traffic again
    set_node_id(8'($urandom));
    write_range(3, 34'($urandom), 34'h3_FFFF_FFFF, pick(0, 15), 1'b1);
    reg_write(ADDR_RANGE_ATTR, 32'h0000_01FF);
    core_reset(8);
    default_knobs();
    wait_credits();
    check_reset_values("after a reset from a random state");
    reg_expect(ADDR_CONFIG, 32'h0, "CONFIG after a reset from a random state");
    set_node_id(8'h3E);
    setup_ranges(4);
    healthy_parts = 16'h000F;
    remote_pct    = '{50, 50};
    local_pct     = '{50, 50};
    traffic_burst(400);
    finish_run();
  endtask

  // ==========================================================================
  // Test: random
  // ==========================================================================

  task automatic test_random();
    set_node_id(8'($urandom) | 8'h01);
    setup_ranges(16);
    generate_on = 1'b1;
    for (int phase = 0; phase < 8; phase++) begin
      for (int c = REQ; c <= SNP; c++) begin
        remote_pct[c] = pick(10, 70);
        local_pct[c]  = pick(10, 70);
      end
      len2_pct           = pick(0, 60);
      peer_len2_pct      = pick(0, 60);
      rx_gap_pct         = pick(0, 30);
      mrx_gap_pct        = pick(0, 30);
      mrx_stray_pct      = pick(0, 20);
      for (int c = 0; c < 3; c++) begin
        mtx_ready_pct[c] = pick(40, 100);
        tx_cap[c]        = pick(3, 64);
      end
      mtx_hold_max[RSP]  = chance(30) ? 20 : pick(0, 4);
      tx_credit_pct      = pick(50, 100);
      blocked_pct        = pick(0, 20);
      unmapped_pct       = 50;
      blocked_parts      = ras_fence;
      peer_dup_pct       = pick(0, 10);
      peer_stale_pct     = pick(0, 10);
      hold_parts         = 16'($urandom) & 16'h0F0F;
      outstanding_cap    = 300;

      run_cycles(pick(200, 400));
      if (chance(50)) begin
        int p = pick(0, 15);
        set_fence(p, !ras_fence[p]);
      end
      if (chance(40)) begin
        int r = pick(8, 15);
        write_range(r, part_base[r], part_base[r] + part_span[r] - 1, pick(0, 15), 1'($urandom));
      end
      run_cycles(pick(200, 400));
      if (held.size() > 0) release_held(-1, pick(1, 40), 3, -1);
    end

    set_fences('0);
    hold_parts  = '0;
    generate_on = 1'b0;
    release_held(-1, -1, 2, -1);
    wait_idle(12000, "random traffic");
    check_counters("after random traffic");
    finish_run();
  endtask

  // ==========================================================================
  // Test: mesh_share
  // ==========================================================================

  function automatic string class_list(int classes[$]);
    string text = "";
    foreach (classes[k]) text = {text, k > 0 ? " " : "", classes[k] == REQ ? "REQ" : "SNP"};
    return text;
  endfunction

  // REQ and SNP flits that wait together take turns on mesh_tx_flit, with
  // both readies high one cycle in every few
  task automatic check_turns(int per_class, int every);
    int order[$];
    int run = 0;
    mtx_ready_pct[REQ] = 0;
    mtx_ready_pct[SNP] = 0;
    for (int k = 0; k < per_class; k++)
      for (int cls = REQ; cls <= SNP; cls++) to_adapter(remote_request(cls, address_in(1), 0));
    run_cycles(60);

    for (int step = 0; order.size() < 2 * per_class && step < 200; step++) begin
      mtx_ready_pct[REQ] = step % every == 0 ? 100 : 0;
      mtx_ready_pct[SNP] = mtx_ready_pct[REQ];
      @(posedge clk);
      for (int cls = REQ; cls <= SNP; cls++)
        if (mesh_tx_valid[cls] && mesh_tx_ready[cls]) order.push_back(cls);
    end
    mtx_ready_pct[REQ] = 100;
    mtx_ready_pct[SNP] = 100;
    $display("mesh_tx order, readies high one cycle in %0d: %s", every, class_list(order));

    if (order.size() < 2 * per_class)
      fail($sformatf("only %0d of %0d waiting REQ and SNP flits left on mesh_tx", order.size(), 2 * per_class));
    foreach (order[k]) begin
      run = k > 0 && order[k] == order[k - 1] ? run + 1 : 1;
      if (run > 2) begin
        fail($sformatf("mesh_tx_flit carried %0d %s flits in a row while both classes waited",
                       run, order[k] == REQ ? "REQ" : "SNP"));
        break;
      end
    end
    wait_idle(1000, "REQ and SNP turns");
  endtask

  // Outbound RSP messages and the error completions of blocked inbound
  // headers compete for scarce RSP link credits
  task automatic check_rsp_credit_share(int cycles);
    liq_msg outbound[$];
    longint start;
    longint headers;
    int     messages = 0;
    int     errors;
    int     flits;

    generate_on = 1'b0;
    release_held(-1, -1, 1, -1);
    wait_idle(6000, "traffic before the RSP credit share");
    default_knobs();
    spend_credits(RSP);

    tx_hold[RSP]         = 1'b0;
    tx_cap[RSP]          = 127;
    tx_credit_every[RSP] = 8;
    start   = cycle;
    headers = link_headers[RSP];
    repeat (cycles) begin
      if (adapter_depth(REQ) < 16 && chance(30)) to_adapter(remote_request(REQ, address_in(-1), 0));
      if (mesh_depth(RSP) < 16 && chance(20)) begin
        liq_msg m = outbound_message(RSP, 2);
        to_mesh(m);
        outbound.push_back(m);
      end
      @(posedge clk);
    end

    foreach (outbound[k])
      if (outbound[k].t_out >= start && outbound[k].t_out < cycle) messages++;
    errors = int'(link_headers[RSP] - headers) - messages;
    flits  = errors + 3 * messages;
    $display("RSP credit share: %0d outbound RSP messages and %0d error completions on link_tx in %0d cycles",
             messages, errors, cycles);

    // Round-robin at O0 gives the outbound RSP queue a turn between any two
    // error completions while both wait. Each of its turns carries three
    // flits, so its share of the RSP flits should be near three quarters.
    // The bound of a quarter also passes an arbiter that shares the credits
    // evenly instead of the turns, which would give half.
    if (4 * 3 * messages < flits)
      fail($sformatf("outbound RSP messages took %0d of %0d RSP flits on link_tx while error completions waited, at least a quarter expected",
                     3 * messages, flits));

    tx_credit_every[RSP] = 1;
    wait_idle(8000, "RSP credit share");
  endtask

  task automatic test_mesh_share();
    int     fenced = 6;
    longint fence_cycle;
    longint mesh_before[3];
    longint slots, healthy;

    set_node_id(8'h5E);
    setup_ranges(16);
    check_turns(4, 1);
    check_turns(4, 3);
    hold_parts = 16'(1 << fenced);
    for (int k = 0; k < 300; k++) to_mesh(local_request(REQ, address_in(fenced), 0));
    for (int k = 0; k < 40; k++) to_mesh(local_request(SNP, address_in(fenced), 0));
    wait_open_entries(REQ_TRACKER, fenced, 300, 3000);
    wait_open_entries(SNP_TRACKER, fenced, 40, 3000);

    healthy_parts   = 16'hFFFF & ~16'(1 << fenced);
    generate_on     = 1'b1;
    remote_pct      = '{100, 100};
    local_pct       = '{60, 80};
    len2_pct        = 30;
    peer_len2_pct   = 70;
    peer_delay_min  = 0;
    peer_delay_max  = 4;
    mtx_ready_pct   = '{50, 50, 50};
    mtx_hold_max    = '{0, 0, 20};
    outstanding_cap = 340 + 200;
    run_cycles(300);

    set_fence(fenced, 1'b1);
    fence_cycle = cycle;
    mesh_before = mesh_headers;
    slots       = rsp_slots;
    healthy     = rsp_healthy;
    wait_done(fenced, 8000);
    $display("mesh_share: ras_done %0d cycles after the fence", cycle - fence_cycle);
    slots   = rsp_slots - slots;
    healthy = rsp_healthy - healthy;
    for (int c = REQ; c <= SNP; c++)
      if (mesh_headers[c] - mesh_before[c] < 50)
        fail($sformatf("only %0d class %0d headers on mesh_tx during the quarantine", mesh_headers[c] - mesh_before[c], c));
    $display("FIGURE mesh_share_healthy_pct %0.1f", slots == 0 ? 0.0 : 100.0 * healthy / slots);
    set_fence(fenced, 1'b0);
    check_rsp_credit_share(3000);
    finish_run();
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================

  task automatic blocked_stream(int count);
    int sent = 0;
    while (sent < count) begin
      for (int cls = REQ; cls <= SNP; cls++)
        if (adapter_depth(cls) < 8 && sent < count) begin
          to_adapter(remote_request(cls, address_in(-1), 0));
          sent++;
        end
      @(posedge clk);
    end
  endtask

  task automatic test_registers();
    bit [15:0] unmapped[$] = '{16'h0024, 16'h0028, 16'h003C, 16'h0058, 16'h005C, 16'h00FC, 16'h0114,
                               16'h011C, 16'h0800, 16'h1000, 16'h8000, 16'hFFFC};
    bit [15:0] mapped[$]   = '{ADDR_ID, ADDR_CONFIG, ADDR_FENCE_STATUS, ADDR_TX_CREDITS, ADDR_STALE_RSP,
                               ADDR_LATE_RSP, ADDR_BLOCKED, ADDR_RANGE_BASE_LO, ADDR_RANGE_BASE_HI,
                               ADDR_RANGE_LIMIT_LO, ADDR_RANGE_LIMIT_HI, ADDR_RANGE_ATTR,
                               ADDR_RANGE_TABLE, ADDR_RANGE_TABLE + 16'h10};
    bit [31:0] snapshot[$];
    bit [31:0] value;
    longint    before_clear;
    longint    after_clear;

    // Reset values, with the transmit credits still withheld
    run_cycles(20);
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    foreach (mapped[k])
      if (mapped[k] != ADDR_ID) reg_expect(mapped[k], 32'h0, "reset value");
    for (int r = 0; r < 3; r++) check_range_readback(r * 15);

    // Address bits 1:0 are ignored
    for (int k = 1; k < 4; k++) reg_expect(16'(k), ID_VALUE, "ID at an unaligned address");
    reg_write(ADDR_CONFIG | 16'h3, 32'h12);
    reg_expect(ADDR_CONFIG | 16'h1, 32'h12, "CONFIG at an unaligned address");

    // CONFIG holds NODE_ID only
    reg_write(ADDR_CONFIG, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONFIG, 32'h0000_00FF, "CONFIG width");

    // Write-then-read ordering
    for (int k = 0; k < 16; k++) begin
      value = $urandom;
      reg_write(ADDR_CONFIG, value);
      reg_expect(ADDR_CONFIG, {24'h0, value[7:0]}, "read after write");
    end
    set_node_id(8'hA7);

    // Read-only and unmapped addresses ignore writes and read zero
    snapshot.delete();
    foreach (mapped[k]) begin
      reg_read(mapped[k], value);
      snapshot.push_back(value);
    end
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], 32'hFFFF_FFFF);
      reg_expect(unmapped[k], 32'h0, "unmapped address");
    end
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_FENCE_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_TX_CREDITS, 32'hFFFF_FFFF);
    reg_write(ADDR_BLOCKED, 32'hFFFF_FFFF);
    reg_write(ADDR_RANGE_TABLE, 32'hFFFF_FFFF);
    foreach (mapped[k]) reg_expect(mapped[k], snapshot[k], "after writes to other addresses");

    // FENCE_STATUS follows the pins and ras_done, with every fence falling
    // and rising again during its circle
    set_fences(16'hFFFF);
    run_cycles(300);
    reg_expect(ADDR_FENCE_STATUS, 32'h0000_FFFF, "FENCE_STATUS while walking");
    set_fences(16'h0000);
    run_cycles(40);
    reg_expect(ADDR_FENCE_STATUS, 32'h0, "FENCE_STATUS after the fences fall");
    set_fences(16'hFFFF);
    for (int p = 0; p < 16; p++) wait_done(p, 3000);
    run_cycles(4);
    reg_expect(ADDR_FENCE_STATUS, 32'hFFFF_FFFF, "FENCE_STATUS when done");
    set_fences('0);
    run_cycles(8);
    reg_expect(ADDR_FENCE_STATUS, 32'h0, "FENCE_STATUS after the fences fall");

    // TX_CREDITS counts the adapter's credits
    tx_cap  = '{5, 17, 127};
    tx_hold = '{1'b0, 1'b0, 1'b0};
    run_cycles(160);
    check_tx_credits("TX_CREDITS");

    // Counters: stale responses and blocked outbound headers
    for (int k = 0; k < 5; k++) to_adapter(peer_response(REQ_TRACKER, 12'($urandom), 0));
    for (int k = 0; k < 3; k++) to_adapter(peer_response(SNP_TRACKER, 12'($urandom), 2));
    for (int k = 0; k < 7; k++) to_mesh(local_request(k % 2, address_in(-1), 0));
    wait_idle(4000, "stale and blocked");
    check_counters("stale and blocked");
    reg_write(ADDR_COUNTER_CLEAR, 32'hFFFF_FFFE);
    check_counters("after a clear write without bit 0");

    // BLOCKED saturates at 0xFFFF
    blocked_stream(65540);
    wait_idle(4000, "saturating stream");
    check_counters("saturated");
    reg_expect(ADDR_BLOCKED, 32'h0007_FFFF, "BLOCKED saturated");
    reg_write(ADDR_COUNTER_CLEAR, 32'h1);
    model.counters_cleared();
    check_counters("after COUNTER_CLEAR");

    // A clear under traffic leaves at most what arrived after its request
    fork
      blocked_stream(600);
      begin
        run_cycles(100);
        before_clear = rx_sent[REQ] + rx_sent[SNP];
        reg_write(ADDR_COUNTER_CLEAR, 32'h1);
        after_clear = rx_sent[REQ] + rx_sent[SNP];
      end
    join
    wait_idle(4000, "clear under traffic");
    reg_read(ADDR_BLOCKED, value);
    if (longint'(value[15:0]) > rx_sent[REQ] + rx_sent[SNP] - before_clear + 80 ||
        longint'(value[15:0]) < rx_sent[REQ] + rx_sent[SNP] - after_clear)
      fail($sformatf("BLOCKED reads %0d after a clear under traffic: %0d headers sent after its request, %0d after its acknowledge",
                     value[15:0], rx_sent[REQ] + rx_sent[SNP] - before_clear, rx_sent[REQ] + rx_sent[SNP] - after_clear));
    reg_write(ADDR_COUNTER_CLEAR, 32'h1);
    model.counters_cleared();
    finish_run();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    #0;
    start_run();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "quarantine": test_quarantine();
      "fences":     test_fences();
      "blocked":    test_blocked();
      "framing":    test_framing();
      "ranges":     test_ranges();
      "banks":      test_banks();
      "resets":     test_resets();
      "random":     test_random();
      "mesh_share": test_mesh_share();
      "registers":  test_registers();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // Watchdog
  initial begin
    longint limit;
    #1;
    case (test_name)
      "latency":    limit = 4000;
      "quarantine": limit = 40000;
      "blocked":    limit = 12000;
      "framing":    limit = 14000;
      "ranges":     limit = 70000;
      "banks":      limit = 40000;
      "resets":     limit = 70000;
      "random":     limit = 40000;
      "registers":  limit = 120000;
      default:      limit = 20000;
    endcase
    while (cycle < limit) #1000;
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
    print_failures();
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
