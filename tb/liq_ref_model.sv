// ----------------------------------------------------------------------------
// liq_ref_model.sv
// Transaction-level reference model and scoreboard of naseberry_liq
// ----------------------------------------------------------------------------

package liq_ref_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Message format
  // ==========================================================================

  typedef logic [255:0] flit_t;

  localparam int REQ = 0;
  localparam int SNP = 1;
  localparam int RSP = 2;

  localparam int REQ_TRACKER = 0;
  localparam int SNP_TRACKER = 1;

  localparam bit [5:0] OPCODE_ERROR   = 6'h00;
  localparam bit [5:0] OPCODE_INVALID = 6'h20;
  localparam bit [2:0] STATUS_ERROR   = 3'd1;
  localparam bit [2:0] STATUS_INVALID = 3'd2;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // A circle is 256 walk steps at most one every four cycles.
  localparam longint WALK_MIN_CYCLES = 1020;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam bit [15:0] ADDR_ID             = 16'h0000;
  localparam bit [15:0] ADDR_CONFIG         = 16'h0004;
  localparam bit [15:0] ADDR_FENCE_STATUS   = 16'h0008;
  localparam bit [15:0] ADDR_TX_CREDITS     = 16'h000C;
  localparam bit [15:0] ADDR_STALE_RSP      = 16'h0010;
  localparam bit [15:0] ADDR_LATE_RSP       = 16'h0014;
  localparam bit [15:0] ADDR_BLOCKED        = 16'h0018;
  localparam bit [15:0] ADDR_COUNTER_CLEAR  = 16'h001C;
  localparam bit [15:0] ADDR_OWED_CLEAR     = 16'h0020;
  localparam bit [15:0] ADDR_RANGE_BASE_LO  = 16'h0040;
  localparam bit [15:0] ADDR_RANGE_BASE_HI  = 16'h0044;
  localparam bit [15:0] ADDR_RANGE_LIMIT_LO = 16'h0048;
  localparam bit [15:0] ADDR_RANGE_LIMIT_HI = 16'h004C;
  localparam bit [15:0] ADDR_RANGE_ATTR     = 16'h0050;
  localparam bit [15:0] ADDR_RANGE_COMMIT   = 16'h0054;
  localparam bit [15:0] ADDR_RANGE_TABLE    = 16'h0100;

  localparam bit [31:0] ID_VALUE            = 32'h4C49_5101;

  // ==========================================================================
  // Outcomes and states
  // ==========================================================================

  // Message outcome
  localparam int OPEN      = 0;
  localparam int FORWARDED = 1;
  localparam int BLOCKED   = 2;     // a REQ or SNP header blocked, or a response dropped

  // Decision sets
  localparam bit [1:0] CAN_FORWARD = 2'b01;
  localparam bit [1:0] CAN_BLOCK   = 2'b10;

  // Inbound response kinds
  localparam int HIT           = 0;
  localparam int RACE          = 1; // forwarded, or late if the walk reaches the entry first
  localparam int LATE          = 2;
  localparam int STALE         = 3;
  localparam int LATE_OR_STALE = 4; // in flight across an OWED_CLEAR write

  // Entry states
  localparam int ENTRY_PENDING  = 0; // header accepted, not yet seen on the link
  localparam int ENTRY_ACTIVE   = 1; // busy and sent
  localparam int ENTRY_UNSENT   = 2; // header blocked, index unknown
  localparam int ENTRY_RELEASED = 3; // freed in the model, completion still to be seen

  // Entry completions
  localparam int NOT_DONE    = 0;
  localparam int BY_RESPONSE = 1;
  localparam int BY_WALK     = 2;

  // ==========================================================================
  // Header fields and tags
  // ==========================================================================

  function automatic flit_t make_header(input int cls, input bit [5:0] opcode,
                                        input bit [11:0] txn, input bit [7:0] source,
                                        input bit [7:0] destination, input bit [33:0] addr,
                                        input int length, input bit [2:0] status,
                                        input bit [179:0] other);
    flit_t flit;
    flit          = '0;
    flit[1:0]     = 2'(cls);
    flit[2]       = 1'b1;
    flit[8:3]     = opcode;
    flit[20:9]    = txn;
    flit[28:21]   = source;
    flit[36:29]   = destination;
    flit[70:37]   = addr;
    flit[72:71]   = 2'(length);
    flit[75:73]   = status;
    flit[255:76]  = other;
    return flit;
  endfunction

  function automatic int        field_class  (flit_t flit); return int'(flit[1:0]);   endfunction
  function automatic bit        field_header (flit_t flit); return flit[2];           endfunction
  function automatic bit [5:0]  field_opcode (flit_t flit); return flit[8:3];         endfunction
  function automatic bit [11:0] field_txn    (flit_t flit); return flit[20:9];        endfunction
  function automatic bit [7:0]  field_source (flit_t flit); return flit[28:21];       endfunction
  function automatic bit [7:0]  field_dest   (flit_t flit); return flit[36:29];       endfunction
  function automatic bit [33:0] field_addr   (flit_t flit); return flit[70:37];       endfunction
  function automatic int        field_length (flit_t flit); return int'(flit[72:71]); endfunction
  function automatic bit [2:0]  field_status (flit_t flit); return flit[75:73];       endfunction

  function automatic int tracker_entries(int tracker);
    return tracker == REQ_TRACKER ? 1024 : 256;
  endfunction

  function automatic int tracker_gens(int tracker);
    return tracker == REQ_TRACKER ? 4 : 16;
  endfunction

  function automatic int tag_index(int tracker, bit [11:0] tag);
    return tracker == REQ_TRACKER ? int'(tag[9:0]) : int'(tag[7:0]);
  endfunction

  function automatic int tag_gen(int tracker, bit [11:0] tag);
    return tracker == REQ_TRACKER ? int'(tag[11:10]) : int'(tag[11:8]);
  endfunction

  function automatic bit [11:0] make_tag(int tracker, int index, int gen);
    if (tracker == REQ_TRACKER) return {2'(gen), 10'(index)};
    return {4'(gen), 8'(index)};
  endfunction

  function automatic int entry_key(int tracker, bit [7:0] requester, bit [11:0] txn);
    return (tracker << 20) | (int'(requester) << 12) | int'(txn);
  endfunction

  function automatic flit_t error_response(int tracker, bit [11:0] txn, bit [7:0] node_id,
                                           bit [7:0] requester, bit [33:0] addr);
    if (tracker == SNP_TRACKER)
      return make_header(RSP, OPCODE_INVALID, txn, node_id, requester, addr, 0, STATUS_INVALID, '0);
    return make_header(RSP, OPCODE_ERROR, txn, node_id, requester, addr, 0, STATUS_ERROR, '0);
  endfunction

  // Walk errors are the only RSP headers with a zero upper part and an error opcode.
  function automatic bit looks_like_error(flit_t flit);
    return flit[255:76] == '0 && flit[72:71] == 2'd0 &&
           ((flit[8:3] == OPCODE_ERROR && flit[75:73] == STATUS_ERROR) ||
            (flit[8:3] == OPCODE_INVALID && flit[75:73] == STATUS_INVALID));
  endfunction

  function automatic string describe(flit_t flit);
    return $sformatf("cls %0d hdr %0d op %02h txn %03h src %02h dst %02h addr %09h len %0d st %0d",
                     flit[1:0], flit[2], flit[8:3], flit[20:9], flit[28:21], flit[36:29],
                     flit[70:37], flit[72:71], flit[75:73]);
  endfunction

  int unsigned message_serial;

  typedef class liq_entry;

  // ==========================================================================
  // Message
  // ==========================================================================

  class liq_msg;
    int unsigned serial;
    int          cls;
    bit          outbound;
    flit_t       flits[$];
    longint      t_head;      // link cycle (inbound) or mesh acceptance (outbound) of the header
    longint      t_last;      // mesh acceptance of the last flit
    longint      t_out;       // cycle the header left the unit
    longint      decide_hi;   // latest possible fence-check cycle learned so far
    int          outcome;
    int          kind;
    int          tracker;
    liq_entry    entry;
    flit_t       restored;
    longint      due;         // cycle at which an agent may send it

    function new(int cls, bit outbound);
      this.cls      = cls;
      this.outbound = outbound;
      serial        = message_serial++;
      outcome       = OPEN;
      decide_hi     = NEVER;
      t_head        = -1;
      t_last        = -1;
      t_out         = -1;
      kind          = HIT;
      tracker       = REQ_TRACKER;
      due           = 0;
      restored      = '0;
    endfunction

    function flit_t header();
      return flits[0];
    endfunction

    function string name();
      return $sformatf("%s %s #%0d (%s)", outbound ? "outbound" : "inbound",
                       cls == REQ ? "REQ" : cls == SNP ? "SNP" : "RSP", serial, describe(flits[0]));
    endfunction
  endclass

  // ==========================================================================
  // Tracker entry
  // ==========================================================================

  class liq_entry;
    int        tracker;
    int        index;
    int        gen;
    bit [11:0] txn;
    bit [7:0]  requester;
    bit [33:0] addr;
    bit [15:0] partitions;    // partitions the range table may have given
    liq_msg    msg;
    liq_msg    response;
    int        state;
    int        completion;
    bit        eligible;
    bit        walk_implicit;

    function new(liq_msg msg);
      flit_t head;
      head       = msg.flits[0];
      this.msg   = msg;
      tracker    = msg.cls == SNP ? SNP_TRACKER : REQ_TRACKER;
      txn        = field_txn(head);
      requester  = field_source(head);
      addr       = field_addr(head);
      index         = -1;
      gen           = -1;
      partitions    = '0;
      state         = ENTRY_PENDING;
      completion    = NOT_DONE;
      eligible      = 1'b0;
      walk_implicit = 1'b0;
    endfunction

    function int key();
      return entry_key(tracker, requester, txn);
    endfunction

    function string name();
      return $sformatf("%s entry %0d gen %0d (txn %03h requester %02h addr %09h)",
                       tracker == REQ_TRACKER ? "request" : "snoop", index, gen, txn, requester, addr);
    endfunction
  endclass

  // ==========================================================================
  // Queues
  // ==========================================================================

  // Unpacked arrays of queues are avoided: Verilator 5.046 mixes up their
  // elements when a loop variable indexes them, so each queue sits in an object.
  class liq_msg_queue;
    liq_msg items[$];
  endclass

  class liq_entry_queue;
    liq_entry items[$];
  endclass

  class liq_fence_edges;
    longint cycles[$];
    bit     values[$];

    function new();
      cycles.push_back(-1);
      values.push_back(1'b0);
    endfunction

    function bit raw_at(longint cycle);
      for (int k = cycles.size() - 1; k >= 0; k--)
        if (cycles[k] <= cycle) return values[k];
      return 1'b0;
    endfunction
  endclass

  // ==========================================================================
  // Range table version
  // ==========================================================================

  class liq_range_version;
    bit [33:0] base      [64];
    bit [33:0] limit     [64];
    bit [3:0]  partition [64];
    bit        enable    [64];
    longint    edge_lo;
    longint    edge_hi;

    function new();
      for (int r = 0; r < 64; r++) begin
        base[r]      = '0;
        limit[r]     = '0;
        partition[r] = '0;
        enable[r]    = 1'b0;
      end
      edge_lo = -1;
      edge_hi = -1;
    endfunction

    function liq_range_version copy();
      liq_range_version other = new();
      other.base      = base;
      other.limit     = limit;
      other.partition = partition;
      other.enable    = enable;
      return other;
    endfunction

    function int lookup(bit [33:0] addr, int ranges);
      for (int r = 0; r < ranges; r++)
        if (enable[r] && base[r] <= addr && addr <= limit[r])
          return int'(partition[r]);
      return -1;
    endfunction
  endclass

  // ==========================================================================
  // Tracker state
  // ==========================================================================

  class liq_tracker_state;
    int        tracker;
    int        entries;
    int        gens;
    liq_entry  occupant  [];
    int        gen       [];
    bit        gen_known [];
    bit [15:0] owed      [];
    bit [15:0] clearing  [];
    bit [15:0] owed_seen [];   // marks held at any time since the last tag
    int        clear_index[$];
    longint    clear_cycle[$];
    int        unexplained;
    int        unsent;
    string     first_skip;

    function new(int tracker);
      this.tracker = tracker;
      entries      = tracker_entries(tracker);
      gens         = tracker_gens(tracker);
      occupant     = new[entries];
      gen          = new[entries];
      gen_known    = new[entries];
      owed         = new[entries];
      clearing     = new[entries];
      owed_seen    = new[entries];
      reset();
    endfunction

    // The generation that follows reset is not specified, so it is learned.
    function void reset();
      for (int i = 0; i < entries; i++) begin
        occupant[i]  = null;
        gen[i]       = 0;
        gen_known[i] = 1'b0;
        owed[i]      = '0;
        clearing[i]  = '0;
        owed_seen[i] = '0;
      end
      clear_index.delete();
      clear_cycle.delete();
      unexplained = 0;
      unsent      = 0;
      first_skip  = "";
    endfunction

    function int next_gen(int value);
      return (value + 1) % gens;
    endfunction

    // -1 unknown, -2 every generation owed
    function int expected_gen(int index, bit [15:0] mask);
      if (!gen_known[index]) return -1;
      for (int step = 0; step < gens; step++) begin
        int candidate = (gen[index] + step) % gens;
        if (!mask[candidate]) return candidate;
      end
      return -2;
    endfunction

    // A late response clears its mark at its lookup, some cycles after it is
    // sent, so the mark stays possible until a younger response is seen.
    function void clear_owed(int index, int value, longint sent);
      owed[index][value]     = 1'b0;
      clearing[index][value] = 1'b1;
      clear_index.push_back(index);
      clear_cycle.push_back(sent);
    endfunction

    function void lookups_passed(longint sent);
      while (clear_cycle.size() > 0 && clear_cycle[0] < sent) begin
        clearing[clear_index[0]] = '0;
        void'(clear_index.pop_front());
        void'(clear_cycle.pop_front());
      end
    endfunction

    function void release_entry(int index, bit mark_owed);
      if (mark_owed && gen_known[index]) begin
        owed[index][gen[index]]      = 1'b1;
        owed_seen[index][gen[index]] = 1'b1;
      end
      gen[index]      = next_gen(gen[index]);
      occupant[index] = null;
    endfunction

    function int busy_count(int partition);
      int count = 0;
      for (int i = 0; i < entries; i++)
        if (occupant[i] != null && (partition < 0 || occupant[i].partitions[partition]))
          count++;
      return count;
    endfunction
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================

  class liq_ref_model;

    // Reporting
    string             failures[$];
    int                failure_count;
    longint            now;

    // Configuration
    bit [7:0]          node_id;
    bit [7:0]          earlier_node_ids[$];
    int                ranges;

    // Range table and fences
    liq_range_version  versions[$];
    liq_range_version  commit_open;
    liq_fence_edges    fence_edges  [16];
    bit [15:0]         fence_now;
    bit [15:0]         done_now;
    longint            circle_start [16];
    longint            done_rise    [16];
    liq_entry_queue    must_walk    [16];
    longint            fall_slot    [16];
    longint            rsp_slots;

    // Trackers
    liq_tracker_state  trackers[2];
    liq_entry          by_key[int];
    bit                owed_clear_open;

    // Expected streams
    liq_msg_queue      mesh_expect  [3];
    liq_msg_queue      error_expect [2];
    liq_msg_queue      link_expect  [3];

    // Framing of the observed streams
    liq_msg            mesh_message [3];
    int                mesh_flit    [3];
    liq_msg            link_message;
    int                link_flit;
    longint            link_last;

    // Counter epoch
    liq_msg_queue      counted_blocked [2];
    liq_msg            counted_rsp[$];

    // Statistics
    bit                verbose;
    int                walk_errors;
    int                inserted_errors;
    int                races_forwarded;
    int                races_dropped;

    // Hand-over to the agents
    liq_entry          sent_entries[$];
    liq_msg            delivered[$];
    liq_entry          finished[$];

    function new();
      trackers[REQ_TRACKER] = new(REQ_TRACKER);
      trackers[SNP_TRACKER] = new(SNP_TRACKER);
      ranges          = 32;
      fence_now       = '0;
      done_now        = '0;
      failure_count   = 0;
      now             = 0;
      verbose         = 1'b0;
      walk_errors     = 0;
      inserted_errors = 0;
      races_forwarded = 0;
      races_dropped   = 0;
      rsp_slots = 0;
      for (int p = 0; p < 16; p++) begin
        fence_edges[p] = new();
        must_walk[p]   = new();
        fall_slot[p]   = -1;
      end
      for (int c = 0; c < 3; c++) begin
        mesh_expect[c] = new();
        link_expect[c] = new();
      end
      for (int c = 0; c < 2; c++) begin
        error_expect[c]    = new();
        counted_blocked[c] = new();
      end
      reset_core();
    endfunction

    function void fail(string text);
      failure_count++;
      failures.push_back($sformatf("cycle %0d: %s", now, text));
    endfunction

    // ------------------------------------------------------------------------
    // Core reset (link restart)
    // ------------------------------------------------------------------------

    function void reset_core();
      liq_range_version empty = new();
      versions.delete();
      versions.push_back(empty);
      commit_open = null;
      node_id     = '0;
      earlier_node_ids.delete();
      for (int t = 0; t < 2; t++) trackers[t].reset();
      by_key.delete();
      owed_clear_open = 1'b0;
      for (int c = 0; c < 3; c++) begin
        liq_msg_queue forwarded  = mesh_expect[c];
        liq_msg_queue sent_queue = link_expect[c];
        forwarded.items.delete();
        sent_queue.items.delete();
        mesh_message[c] = null;
        mesh_flit[c]    = 0;
      end
      for (int c = 0; c < 2; c++) begin
        liq_msg_queue errors  = error_expect[c];
        liq_msg_queue counted = counted_blocked[c];
        errors.items.delete();
        counted.items.delete();
      end
      counted_rsp.delete();
      link_message = null;
      link_flit    = 0;
      link_last    = -1;
      for (int p = 0; p < 16; p++) begin
        liq_entry_queue walk = must_walk[p];
        circle_start[p] = -1;
        done_rise[p]    = -1;
        fall_slot[p]    = -1;
        walk.items.delete();
      end
      sent_entries.delete();
      delivered.delete();
      finished.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Range table history
    // ------------------------------------------------------------------------

    function void commit_begin(int index, bit [33:0] base, bit [33:0] limit,
                               bit [3:0] partition, bit enable, longint cycle);
      liq_range_version next;
      commit_open = null;
      if (index >= ranges) return;
      next                  = versions[$].copy();
      next.base[index]      = base;
      next.limit[index]     = limit;
      next.partition[index] = partition;
      next.enable[index]    = enable;
      next.edge_lo          = cycle;
      next.edge_hi          = NEVER;
      versions.push_back(next);
      commit_open = next;
    endfunction

    function void commit_end(longint cycle);
      if (commit_open != null) commit_open.edge_hi = cycle;
      commit_open = null;
    endfunction

    // Newest version certainly in force for a compare in cycle x
    function int version_floor(longint x);
      for (int v = versions.size() - 1; v > 0; v--)
        if (versions[v].edge_hi < x) return v;
      return 0;
    endfunction

    // Newest version possibly in force for a compare in cycle x
    function int version_ceiling(longint x);
      for (int v = versions.size() - 1; v > 0; v--)
        if (versions[v].edge_lo < x) return v;
      return 0;
    endfunction

    function bit [15:0] possible_partitions(bit [33:0] addr, longint cmp_lo, longint cmp_hi);
      bit [15:0] mask = '0;
      int        low  = version_floor(cmp_lo);
      int        high = version_ceiling(cmp_hi);
      for (int v = low; v <= high; v++) begin
        int partition = versions[v].lookup(addr, ranges);
        if (partition >= 0) mask[partition] = 1'b1;
      end
      return mask;
    endfunction

    // ------------------------------------------------------------------------
    // Fence history
    // ------------------------------------------------------------------------

    function bit fence_raw_at(int p, longint cycle);
      liq_fence_edges edges = fence_edges[p];
      return edges.raw_at(cycle);
    endfunction

    // A check in cycle k sees the pin as sampled at the end of cycle k-1.
    function bit fence_possible(int p, longint lo, longint hi, bit value);
      liq_fence_edges edges = fence_edges[p];
      if (hi > now + 1) hi = now + 1;
      if (hi < lo) hi = lo;
      if (edges.raw_at(lo - 1) == value) return 1'b1;
      for (int k = 0; k < edges.cycles.size(); k++)
        if (edges.cycles[k] > lo - 1 && edges.cycles[k] <= hi - 1 && edges.values[k] == value)
          return 1'b1;
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Decisions on REQ and SNP headers
    // ------------------------------------------------------------------------

    function void windows(liq_msg m, longint hi, output longint cmp_lo, output longint cmp_hi,
                          output longint chk_lo, output longint chk_hi);
      if (!m.outbound) begin
        cmp_lo = m.t_head + 1;
        cmp_hi = cmp_lo;
        chk_lo = m.t_head + 3;
        chk_hi = hi;
      end
      else begin
        cmp_lo = m.t_last + 2;
        cmp_hi = hi - 2;
        chk_lo = m.t_last + 4;
        chk_hi = hi;
      end
      if (chk_hi > now + 1) chk_hi = now + 1;
      if (cmp_hi > now + 1) cmp_hi = now + 1;
      if (chk_hi < chk_lo) chk_lo = chk_hi;
      if (cmp_hi < cmp_lo) cmp_lo = cmp_hi;
    endfunction

    function bit [1:0] version_outcomes(int v, bit [33:0] addr, longint chk_lo, longint chk_hi);
      int partition = versions[v].lookup(addr, ranges);
      bit [1:0] result = '0;
      if (partition < 0) return CAN_BLOCK;
      if (fence_possible(partition, chk_lo, chk_hi, 1'b1)) result |= CAN_BLOCK;
      if (fence_possible(partition, chk_lo, chk_hi, 1'b0)) result |= CAN_FORWARD;
      return result;
    endfunction

    function bit [1:0] possible(liq_msg m, longint hi);
      longint   cmp_lo, cmp_hi, chk_lo, chk_hi;
      bit [1:0] result = '0;
      bit [33:0] addr;
      if (m.cls == RSP) begin
        if (m.outbound) return CAN_FORWARD;
        case (m.kind)
          HIT:     return CAN_FORWARD;
          RACE:    return CAN_FORWARD | CAN_BLOCK;
          default: return CAN_BLOCK;
        endcase
      end
      if (hi > m.decide_hi) hi = m.decide_hi;
      windows(m, hi, cmp_lo, cmp_hi, chk_lo, chk_hi);
      addr = field_addr(m.flits[0]);
      for (int v = version_floor(cmp_lo); v <= version_ceiling(cmp_hi); v++)
        result |= version_outcomes(v, addr, chk_lo, chk_hi);
      return result;
    endfunction

    // An inbound compare happens in a known cycle, so each decision narrows
    // the edge window of the commits around it.
    function void narrow_commits(liq_msg m, int outcome);
      longint cmp_lo, unused, chk_lo, chk_hi;
      longint x;
      int     low, high, first, last;
      bit [33:0] addr;
      windows(m, m.decide_hi, cmp_lo, unused, chk_lo, chk_hi);
      x     = cmp_lo;
      low   = version_floor(x);
      high  = version_ceiling(x);
      addr  = field_addr(m.flits[0]);
      first = -1;
      last  = -1;
      if (low == high) return;
      for (int v = low; v <= high; v++) begin
        bit [1:0] set = version_outcomes(v, addr, chk_lo, chk_hi);
        if ((outcome == FORWARDED && set[0]) || (outcome == BLOCKED && set[1])) begin
          if (first < 0) first = v;
          last = v;
        end
      end
      if (first < 0) return;
      for (int v = 1; v <= first; v++)
        if (versions[v].edge_hi > x - 1) versions[v].edge_hi = x - 1;
      for (int v = last + 1; v < versions.size(); v++)
        if (versions[v].edge_lo < x) versions[v].edge_lo = x;
      for (int v = 1; v < versions.size(); v++)
        if (versions[v].edge_lo > versions[v].edge_hi) begin
          fail($sformatf("range commit %0d seen partly or out of order: %s in cycle %0d was %s",
                         v, m.name(), x, outcome == FORWARDED ? "forwarded" : "blocked"));
          versions[v].edge_lo = versions[v].edge_hi;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Resolution of a message's outcome
    // ------------------------------------------------------------------------

    function void resolve(liq_msg m, int outcome, longint hi);
      bit [1:0] set;
      if (m.outcome != OPEN && m.outcome != outcome) begin
        fail($sformatf("%s both forwarded and %s", m.name(), m.cls == RSP ? "dropped" : "blocked"));
        return;
      end
      if (hi < m.decide_hi) m.decide_hi = hi;
      set = possible(m, m.decide_hi);
      if (outcome == FORWARDED && !set[0])
        fail($sformatf("%s forwarded but should be %s", m.name(), m.cls == RSP ? "dropped" : "blocked"));
      if (outcome == BLOCKED && !set[1])
        fail($sformatf("%s %s but should be forwarded", m.name(), m.cls == RSP ? "dropped" : "blocked"));
      if (m.cls != RSP && !m.outbound) narrow_commits(m, outcome);
      if (m.outcome != OPEN) return;
      m.outcome = outcome;
      if (m.cls == RSP && m.kind == RACE) begin
        if (outcome == FORWARDED) races_forwarded++;
        else races_dropped++;
      end

      // Blocked outbound header: its entry waits for the walk
      if (m.outbound && m.cls != RSP && outcome == BLOCKED && m.entry != null &&
          m.entry.state == ENTRY_PENDING) begin
        m.entry.state = ENTRY_UNSENT;
        trackers[m.entry.tracker].unsent++;
      end

      // Forwarded response completes its entry
      if (!m.outbound && m.cls == RSP && outcome == FORWARDED && m.entry != null)
        complete(m.entry, BY_RESPONSE);
    endfunction

    function void complete(liq_entry entry, int how);
      if (entry.completion != NOT_DONE) begin
        fail($sformatf("%s completed twice", entry.name()));
        return;
      end
      entry.completion = how;
      if (by_key.exists(entry.key()) && by_key[entry.key()] == entry) by_key.delete(entry.key());
      finished.push_back(entry);
    endfunction

    // ------------------------------------------------------------------------
    // Fences and ras_done
    // ------------------------------------------------------------------------

    function void sample_fence(longint cycle, bit [15:0] fence, bit [15:0] done);
      now = cycle;
      for (int p = 0; p < 16; p++) begin
        liq_entry_queue walk  = must_walk[p];
        liq_fence_edges edges = fence_edges[p];

        // ras_done against the fence of the previous cycle
        if (done[p] && !fence_now[p])
          fail($sformatf("ras_done[%0d] high in the cycle after ras_fence[%0d] was sampled low", p, p));
        else if (done[p] && !done_now[p]) begin
          if (circle_start[p] < 0)
            fail($sformatf("ras_done[%0d] rose with no circle open", p));
          else begin
            if (cycle < circle_start[p] + WALK_MIN_CYCLES)
              fail($sformatf("ras_done[%0d] rose %0d cycles into its circle, a circle takes at least %0d",
                             p, cycle - circle_start[p], WALK_MIN_CYCLES));
            foreach (walk.items[k]) begin
              liq_entry entry = walk.items[k];
              if (entry.completion != BY_WALK && entry.response == null)
                fail($sformatf("ras_done[%0d] rose before the error response of %s", p, entry.name()));
            end
            walk.items.delete();
            done_rise[p]    = cycle;
            circle_start[p] = -1;
          end
        end
        else if (!done[p] && done_now[p] && fence_now[p])
          fail($sformatf("ras_done[%0d] fell while ras_fence[%0d] stayed high", p, p));

        // Fence edges
        if (fence[p] != fence_now[p]) begin
          edges.cycles.push_back(cycle);
          edges.values.push_back(fence[p]);
          if (fence[p]) begin
            fall_slot[p]    = -1;
            circle_start[p] = cycle + 1;
            done_rise[p]    = -1;
            fence_raised(p);
          end
          else begin
            fall_slot[p]    = rsp_slots;
            circle_start[p] = -1;
            walk.items.delete();
          end
        end
      end
      fence_now = fence;
      done_now  = done;
    endfunction

    function void fence_raised(int p);
      liq_entry_queue walk      = must_walk[p];
      liq_msg_queue   responses = mesh_expect[RSP];
      for (int t = 0; t < 2; t++) begin
        liq_tracker_state state = trackers[t];
        for (int i = 0; i < state.entries; i++) begin
          liq_entry entry = state.occupant[i];
          if (entry != null && entry.partitions[p]) begin
            entry.eligible = 1'b1;
            if (entry.partitions == 16'(1 << p)) walk.items.push_back(entry);
          end
        end
      end
      foreach (responses.items[k]) begin
        liq_msg m = responses.items[k];
        if (m.outcome == OPEN && m.kind == HIT && m.entry != null && m.entry.partitions[p]) begin
          m.kind = RACE;
          m.entry.eligible = 1'b1;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Inbound messages (link to mesh)
    // ------------------------------------------------------------------------

    function void inbound_sent(liq_msg m);
      liq_msg_queue forwarded = mesh_expect[m.cls];
      forwarded.items.push_back(m);
      if (m.cls == RSP) begin
        classify_response(m);
        counted_rsp.push_back(m);
      end
      else begin
        liq_msg_queue errors  = error_expect[m.cls];
        liq_msg_queue counted = counted_blocked[0];
        errors.items.push_back(m);
        counted.items.push_back(m);
      end
    endfunction

    function void classify_response(liq_msg m);
      flit_t            head    = m.flits[0];
      int               tracker = head[8] ? SNP_TRACKER : REQ_TRACKER;
      liq_tracker_state state   = trackers[tracker];
      int               index   = tag_index(tracker, field_txn(head));
      int               gen     = tag_gen(tracker, field_txn(head));
      liq_entry         entry   = state.occupant[index];
      m.tracker = tracker;
      if (entry != null && entry.gen == gen) begin
        m.entry           = entry;
        m.kind            = entry.eligible ? RACE : HIT;
        m.restored        = head;
        m.restored[20:9]  = entry.txn;
        m.restored[36:29] = entry.requester;
        entry.response    = m;
        entry.state       = ENTRY_RELEASED;
        state.release_entry(index, 1'b0);
      end
      else if (state.owed[index][gen]) begin
        m.kind    = owed_clear_open ? LATE_OR_STALE : LATE;
        m.outcome = BLOCKED;
        state.clear_owed(index, gen, m.t_head);
      end
      else begin
        m.kind    = STALE;
        m.outcome = BLOCKED;
      end
      if (verbose) $display("response %0d cycle %0d tracker %0d index %0d gen %0d kind %0d", m.serial, now, tracker, index, gen, m.kind);
    endfunction

    // ------------------------------------------------------------------------
    // Outbound messages (mesh to link)
    // ------------------------------------------------------------------------

    function void outbound_header(liq_msg m);
      liq_msg_queue sent_queue = link_expect[m.cls];
      liq_msg_queue counted    = counted_blocked[1];
      sent_queue.items.push_back(m);
      if (m.cls != RSP) begin
        liq_entry entry = new(m);
        m.entry = entry;
        if (by_key.exists(entry.key()))
          fail($sformatf("testbench reused the key of an open entry: %s", entry.name()));
        by_key[entry.key()] = entry;
        counted.items.push_back(m);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Observed mesh_tx flits
    // ------------------------------------------------------------------------

    function int find_forwarded(int cls, flit_t flit, longint cycle);
      liq_msg_queue queue = mesh_expect[cls];
      bit [1:0]     set;
      for (int j = 0; j < queue.items.size(); j++) begin
        liq_msg m = queue.items[j];
        flit_t  expected;
        if (m.outcome == BLOCKED) continue;
        if (cls == RSP) begin
          if (m.kind != HIT && m.kind != RACE) continue;
          expected = m.restored;
        end
        else expected = m.flits[0];
        if (flit === expected) return j;
        if (m.outcome == FORWARDED) return -1;
        set = possible(m, cycle - 5);
        if (!set[1]) return -1;
      end
      return -1;
    endfunction

    // Data flit of the open message of a class
    function void observe_data(int cls, flit_t flit);
      liq_msg m = mesh_message[cls];
      if (flit !== m.flits[mesh_flit[cls]])
        fail($sformatf("mesh_tx class %0d data flit %0d of %s differs", cls, mesh_flit[cls], m.name()));
      mesh_flit[cls]++;
      if (mesh_flit[cls] == m.flits.size()) begin
        mesh_message[cls] = null;
        if (cls != RSP) delivered.push_back(m);
      end
    endfunction

    // Header of a forwarded message
    function void observe_header(int cls, flit_t flit, longint cycle);
      liq_msg_queue queue = mesh_expect[cls];
      liq_msg       m;
      int           j;

      j = find_forwarded(cls, flit, cycle);
      if (j < 0) begin
        string expected = "nothing";
        foreach (queue.items[k])
          if (queue.items[k].outcome != BLOCKED) begin
            expected = queue.items[k].name();
            break;
          end
        fail($sformatf("mesh_tx class %0d unexpected header %s, next expected %s", cls, describe(flit), expected));
        return;
      end

      for (int k = 0; k < j; k++)
        if (queue.items[k].outcome == OPEN) resolve(queue.items[k], BLOCKED, cycle - 5);
      m = queue.items[j];
      resolve(m, FORWARDED, cycle - 4);
      m.t_out = cycle;
      if (cls == RSP)
        for (int t = 0; t < 2; t++) trackers[t].lookups_passed(m.t_head);
      for (int k = 0; k <= j; k++) void'(queue.items.pop_front());

      if (m.flits.size() > 1) begin
        mesh_message[cls] = m;
        mesh_flit[cls]    = 1;
      end
      else if (cls != RSP) delivered.push_back(m);
    endfunction

    // REQ and SNP flits on mesh_tx_flit
    function void observe_mesh(int cls, flit_t flit, longint cycle);
      now = cycle;
      if (mesh_message[cls] != null) begin
        observe_data(cls, flit);
        return;
      end
      if (!field_header(flit) || field_class(flit) != cls) begin
        fail($sformatf("mesh_tx class %0d expected a header, saw %s", cls, describe(flit)));
        return;
      end
      observe_header(cls, flit, cycle);
    endfunction

    // The next data flit of the open RSP message, if one is open
    function bit rsp_next_data(output flit_t flit);
      flit = '0;
      if (mesh_message[RSP] == null) return 1'b0;
      flit = mesh_message[RSP].flits[mesh_flit[RSP]];
      return 1'b1;
    endfunction

    // RSP flits on mesh_tx_rsp_flit, framed by mesh_tx_rsp_head. A
    // header-only error response may stand between two flits of a healthy
    // message; no other message may start inside one.
    function void observe_rsp(flit_t flit, bit head, longint cycle);
      liq_msg open = mesh_message[RSP];
      now = cycle;

      if (!head) begin
        if (open == null) begin
          fail($sformatf("mesh_tx_rsp_head low with no RSP message open: %s", describe(flit)));
          if (field_header(flit) && field_class(flit) == RSP && looks_like_error(flit))
            observe_walk_error(flit, cycle);
          return;
        end
        observe_data(RSP, flit);
        return;
      end

      if (open != null && flit === open.flits[mesh_flit[RSP]]) begin
        fail($sformatf("mesh_tx_rsp_head high on data flit %0d of %s", mesh_flit[RSP], open.name()));
        observe_data(RSP, flit);
        return;
      end
      if (!field_header(flit) || field_class(flit) != RSP) begin
        fail($sformatf("mesh_tx_rsp_head high on a flit that is no RSP header: %s", describe(flit)));
        return;
      end

      if (looks_like_error(flit)) begin
        if (open != null) inserted_errors++;
        observe_walk_error(flit, cycle);
        return;
      end

      // The open message loses its framing, so its remaining flits are not checked.
      if (open != null) begin
        fail($sformatf("RSP message %s starts after data flit %0d of %s", describe(flit),
                       mesh_flit[RSP] - 1, open.name()));
        mesh_message[RSP] = null;
      end
      observe_header(RSP, flit, cycle);
    endfunction

    // A partition leaves the walk when its fence falls. Its error responses
    // already queued then leave within two RSP slots each.
    function void check_unfenced_walk(liq_entry entry);
      for (int p = 0; p < 16; p++)
        if (entry.partitions[p] && (fence_now[p] || fall_slot[p] < 0 || rsp_slots - fall_slot[p] <= 64))
          return;
      fail($sformatf("walk answered %s long after the fence of its partition fell", entry.name()));
    endfunction

    function void observe_walk_error(flit_t flit, longint cycle);
      int       tracker = field_opcode(flit) == OPCODE_INVALID ? SNP_TRACKER : REQ_TRACKER;
      int       key     = entry_key(tracker, field_dest(flit), field_txn(flit));
      liq_entry entry;
      flit_t    expected;
      if (!by_key.exists(key)) begin
        fail($sformatf("error response on mesh_tx_rsp_flit for no open entry: %s", describe(flit)));
        return;
      end
      entry    = by_key[key];
      expected = error_response(tracker, entry.txn, node_id, entry.requester, entry.addr);

      // An error response made before a NODE_ID write may carry the old value
      foreach (earlier_node_ids[k])
        if (flit === error_response(tracker, entry.txn, earlier_node_ids[k], entry.requester, entry.addr))
          expected = flit;

      if (flit !== expected)
        fail($sformatf("error response fields differ: saw %s, expected %s", describe(flit), describe(expected)));

      walk_errors++;
      if (verbose) $display("walk error cycle %0d %s", cycle, entry.name());
      case (entry.state)
        ENTRY_PENDING:
          resolve(entry.msg, BLOCKED, cycle - 1);
        ENTRY_UNSENT: ;
        ENTRY_ACTIVE: begin
          if (!entry.eligible)
            fail($sformatf("walk answered %s of a partition that was not fenced", entry.name()));
          else check_unfenced_walk(entry);
          trackers[tracker].release_entry(entry.index, 1'b1);
          entry.state = ENTRY_RELEASED;
        end
        default: begin
          if (entry.response != null) begin
            if (entry.response.kind != RACE)
              fail($sformatf("walk answered %s after its response had freed it", entry.name()));
            else begin
              check_unfenced_walk(entry);
              resolve(entry.response, BLOCKED, cycle);
            end
          end
          else check_unfenced_walk(entry);
        end
      endcase
      complete(entry, BY_WALK);
    endfunction

    // ------------------------------------------------------------------------
    // Observed link_tx flits
    // ------------------------------------------------------------------------

    function bit same_except_txn(flit_t a, flit_t b);
      a[20:9] = '0;
      b[20:9] = '0;
      return a === b;
    endfunction

    function int find_sent(int cls, flit_t flit, longint cycle);
      liq_msg_queue queue = link_expect[cls];
      bit [1:0]     set;
      for (int j = 0; j < queue.items.size(); j++) begin
        liq_msg m = queue.items[j];
        if (m.outcome == BLOCKED) continue;
        if (same_except_txn(flit, m.flits[0])) return j;
        if (m.outcome == FORWARDED || m.t_last < 0) return -1;
        set = possible(m, cycle - 4);
        if (!set[1]) return -1;
      end
      return -1;
    endfunction

    function int find_error(int cls, flit_t flit, longint cycle);
      liq_msg_queue queue = error_expect[cls];
      bit [1:0]     set;
      for (int j = 0; j < queue.items.size(); j++) begin
        liq_msg m = queue.items[j];
        if (m.outcome == FORWARDED) continue;
        if (flit === error_response(cls == SNP ? SNP_TRACKER : REQ_TRACKER, field_txn(m.flits[0]),
                                    node_id, field_source(m.flits[0]), field_addr(m.flits[0])))
          return j;
        if (m.outcome == BLOCKED) return -1;
        set = possible(m, cycle);
        if (!set[0]) return -1;
      end
      return -1;
    endfunction

    function void observe_link(flit_t flit, longint cycle);
      liq_msg_queue responses = link_expect[RSP];
      liq_msg       m;
      int           cls;
      int           j;
      now = cycle;

      // Data flit of the message in progress
      if (link_message != null) begin
        m = link_message;
        if (cycle != link_last + 1)
          fail($sformatf("link_tx data flit %0d of %s not in the cycle after the previous flit", link_flit, m.name()));
        if (flit !== m.flits[link_flit])
          fail($sformatf("link_tx data flit %0d of %s differs", link_flit, m.name()));
        link_flit++;
        link_last = cycle;
        if (link_flit == m.flits.size()) link_message = null;
        return;
      end

      if (!field_header(flit) || field_class(flit) == 3 || field_length(flit) == 1 || field_length(flit) == 3) begin
        fail($sformatf("link_tx expected a header, saw %s", describe(flit)));
        return;
      end
      cls = field_class(flit);

      // Outbound REQ and SNP headers carry their new tag
      if (cls != RSP) begin
        liq_msg_queue queue = link_expect[cls];
        j = find_sent(cls, flit, cycle);
        if (j < 0) begin
          fail($sformatf("link_tx unexpected header %s", describe(flit)));
          return;
        end
        for (int k = 0; k < j; k++)
          if (queue.items[k].outcome == OPEN) resolve(queue.items[k], BLOCKED, cycle - 4);
        m = queue.items[j];
        for (int k = 0; k <= j; k++) void'(queue.items.pop_front());
        resolve(m, FORWARDED, cycle - 3);
        sent(m, flit, cycle);
        return;
      end

      // Outbound response
      while (responses.items.size() > 0 && responses.items[0].outcome == BLOCKED)
        void'(responses.items.pop_front());
      if (responses.items.size() > 0 && flit === responses.items[0].flits[0]) begin
        m = responses.items.pop_front();
        m.outcome = FORWARDED;
        sent(m, flit, cycle);
        return;
      end

      // Error response of a blocked inbound header
      for (int source = REQ; source <= SNP; source++) begin
        liq_msg_queue errors = error_expect[source];
        j = find_error(source, flit, cycle);
        if (j >= 0) begin
          for (int k = 0; k < j; k++)
            if (errors.items[k].outcome == OPEN) resolve(errors.items[k], FORWARDED, cycle);
          m = errors.items[j];
          for (int k = 0; k <= j; k++) void'(errors.items.pop_front());
          resolve(m, BLOCKED, cycle - 2);
          return;
        end
      end
      fail($sformatf("link_tx unexpected RSP header %s, next outbound response %s", describe(flit),
                     responses.items.size() > 0 ? responses.items[0].name() : "nothing"));
    endfunction

    // Forwarded outbound message: start rule, tag and framing
    function void sent(liq_msg m, flit_t flit, longint cycle);
      m.t_out = cycle;
      if (m.t_last < 0 || cycle <= m.t_last)
        fail($sformatf("%s started on the link before all its flits were accepted", m.name()));
      if (m.cls != RSP) allocate(m.entry, field_txn(flit), cycle - 3);
      if (m.flits.size() > 1) begin
        link_message = m;
        link_flit    = 1;
        link_last    = cycle;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Allocation seen through the tag
    // ------------------------------------------------------------------------

    function void allocate(liq_entry entry, bit [11:0] tag, longint o3);
      liq_tracker_state state = trackers[entry.tracker];
      int               index = tag_index(entry.tracker, tag);
      int               gen   = tag_gen(entry.tracker, tag);
      liq_entry         current = state.occupant[index];
      int               expected;

      if (current != null) begin
        if (current.eligible) begin
          current.state         = ENTRY_RELEASED;
          current.walk_implicit = 1'b1;
          state.release_entry(index, 1'b1);
        end
        else begin
          fail($sformatf("tag %03h of %s given while %s is busy", tag, entry.name(), current.name()));
          state.occupant[index] = null;
        end
      end

      expected = state.expected_gen(index, state.owed[index]);
      if (state.owed[index][gen])
        fail($sformatf("tag %03h uses an owed generation of %s entry %0d", tag,
                       entry.tracker == REQ_TRACKER ? "request" : "snoop", index));
      else if (expected == -2)
        fail($sformatf("tag %03h allocates a fully owed entry %0d", tag, index));
      else if (gen == state.expected_gen(index, state.owed[index] | state.clearing[index])) ;
      else if (expected >= 0 && gen != expected) begin
        // An unsent entry takes one open generation, and allocation passes
        // over owed ones, so a generation owed at any time since the last
        // tag is not counted as a skip.
        bit [15:0] passed  = state.owed[index] | state.clearing[index] | state.owed_seen[index];
        int        skipped = 0;
        for (int value = expected; value != gen; value = state.next_gen(value))
          if (!passed[value]) skipped++;
        state.unexplained += skipped;
        if (skipped > 0 && state.first_skip == "")
          state.first_skip = $sformatf("tag %03h of entry %0d, generation %0d expected", tag, index, expected);
        if (verbose && skipped > 0)
          $display("generation skip: tag %03h of %s, expected generation %0d", tag, entry.name(), expected);
      end

      state.gen[index]       = gen;
      state.gen_known[index] = 1'b1;
      state.owed_seen[index] = state.owed[index];
      state.occupant[index]  = entry;
      entry.index            = index;
      entry.gen              = gen;
      entry.state            = ENTRY_ACTIVE;
      entry.partitions       = possible_partitions(entry.addr, o3 - 2, o3 - 2);

      for (int p = 0; p < 16; p++)
        if (entry.partitions[p] && fence_possible(p, o3 + 1, now + 1, 1'b1)) begin
          entry.eligible = 1'b1;
          if (circle_start[p] > o3 && entry.partitions == 16'(1 << p)) begin
            liq_entry_queue walk = must_walk[p];
            walk.items.push_back(entry);
          end
        end
      sent_entries.push_back(entry);
    endfunction

    // ------------------------------------------------------------------------
    // Register side effects
    // ------------------------------------------------------------------------

    // A late response still in flight may meet the clear before its lookup.
    function void owed_clear_begin();
      owed_clear_open = 1'b1;
      foreach (counted_rsp[k])
        if (counted_rsp[k].kind == LATE && counted_rsp[k].t_head >= now - 400)
          counted_rsp[k].kind = LATE_OR_STALE;
    endfunction

    function void owed_clear_end();
      owed_clear_open = 1'b0;
      for (int t = 0; t < 2; t++)
        for (int i = 0; i < trackers[t].entries; i++) trackers[t].owed[i] = '0;
    endfunction

    function void counters_cleared();
      liq_msg_queue inbound  = counted_blocked[0];
      liq_msg_queue outbound = counted_blocked[1];
      inbound.items.delete();
      outbound.items.delete();
      counted_rsp.delete();
    endfunction

    // Expected counter ranges: STALE req, STALE snp, LATE req, LATE snp, BLOCKED in, BLOCKED out
    function void expected_counters(output int low[6], output int high[6]);
      for (int k = 0; k < 6; k++) begin
        low[k]  = 0;
        high[k] = 0;
      end
      for (int d = 0; d < 2; d++) begin
        liq_msg_queue counted = counted_blocked[d];
        foreach (counted.items[k]) begin
          liq_msg m = counted.items[k];
          if (m.outcome == BLOCKED) begin
            low[4 + d]++;
            high[4 + d]++;
          end
          else if (m.outcome == OPEN) begin
            bit [1:0] set = possible(m, now);
            if (set[1]) high[4 + d]++;
            if (set == CAN_BLOCK) low[4 + d]++;
          end
        end
      end
      foreach (counted_rsp[k]) begin
        liq_msg m = counted_rsp[k];
        case (m.kind)
          STALE: begin
            low[m.tracker]++;
            high[m.tracker]++;
          end
          LATE: begin
            low[2 + m.tracker]++;
            high[2 + m.tracker]++;
          end
          LATE_OR_STALE: begin
            high[m.tracker]++;
            high[2 + m.tracker]++;
          end
          RACE: begin
            if (m.outcome == BLOCKED) low[2 + m.tracker]++;
            if (m.outcome != FORWARDED) high[2 + m.tracker]++;
          end
          default: ;
        endcase
      end
      for (int k = 0; k < 6; k++) begin
        if (low[k] > 65535) low[k] = 65535;
        if (high[k] > 65535) high[k] = 65535;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Housekeeping, drain and final check
    // ------------------------------------------------------------------------

    function void purge();
      for (int c = 0; c < 3; c++) begin
        liq_msg_queue forwarded = mesh_expect[c];
        liq_msg_queue sent_queue = link_expect[c];
        while (forwarded.items.size() > 0 && forwarded.items[0].outcome == BLOCKED)
          void'(forwarded.items.pop_front());
        while (sent_queue.items.size() > 0 && sent_queue.items[0].outcome == BLOCKED)
          void'(sent_queue.items.pop_front());
      end
      for (int c = 0; c < 2; c++) begin
        liq_msg_queue errors = error_expect[c];
        while (errors.items.size() > 0 && errors.items[0].outcome == FORWARDED)
          void'(errors.items.pop_front());
      end
    endfunction

    function int pending_work();
      int count = by_key.size();
      purge();
      for (int c = 0; c < 3; c++) begin
        liq_msg_queue forwarded  = mesh_expect[c];
        liq_msg_queue sent_queue = link_expect[c];
        foreach (forwarded.items[k]) if (forwarded.items[k].outcome != BLOCKED) count++;
        foreach (sent_queue.items[k]) if (sent_queue.items[k].outcome != BLOCKED) count++;
        if (mesh_message[c] != null) count++;
      end
      for (int c = 0; c < 2; c++) begin
        liq_msg_queue errors = error_expect[c];
        foreach (errors.items[k]) if (errors.items[k].outcome != FORWARDED) count++;
      end
      if (link_message != null) count++;
      return count;
    endfunction

    function int open_entries(int tracker, int partition);
      return trackers[tracker].busy_count(partition);
    endfunction

    function void final_check();
      for (int c = 0; c < 3; c++) begin
        liq_msg_queue forwarded  = mesh_expect[c];
        liq_msg_queue sent_queue = link_expect[c];
        foreach (forwarded.items[k]) begin
          liq_msg   m   = forwarded.items[k];
          bit [1:0] set = possible(m, now);
          if (m.outcome == FORWARDED || (m.outcome == OPEN && !set[1]))
            fail($sformatf("%s never delivered on the mesh", m.name()));
          else if (m.outcome == OPEN) resolve(m, BLOCKED, now);
        end
        foreach (sent_queue.items[k]) begin
          liq_msg   m   = sent_queue.items[k];
          bit [1:0] set = possible(m, now);
          if (m.outcome == FORWARDED || (m.outcome == OPEN && !set[1]))
            fail($sformatf("%s never sent on the link", m.name()));
          else if (m.outcome == OPEN) resolve(m, BLOCKED, now);
        end
        if (mesh_message[c] != null)
          fail($sformatf("%s cut short on the mesh", mesh_message[c].name()));
        forwarded.items.delete();
        sent_queue.items.delete();
        mesh_message[c] = null;
      end
      for (int c = 0; c < 2; c++) begin
        liq_msg_queue errors = error_expect[c];
        foreach (errors.items[k])
          if (errors.items[k].outcome != FORWARDED)
            fail($sformatf("no error response for the blocked %s", errors.items[k].name()));
        errors.items.delete();
      end
      if (link_message != null) fail($sformatf("%s cut short on the link", link_message.name()));
      link_message = null;
      foreach (by_key[key])
        fail($sformatf("%s never completed", by_key[key].name()));
      by_key.delete();

      // Only the walk's answer to an unsent entry advances a generation
      // unseen, and it does so in that entry's own tracker.
      foreach (trackers[t])
        if (trackers[t].unexplained > trackers[t].unsent)
          fail($sformatf("%0d tag generations skipped in the %s tracker (first %s), only %0d of its unsent entries can explain them",
                         trackers[t].unexplained, t == REQ_TRACKER ? string'("request") : string'("snoop"), trackers[t].first_skip,
                         trackers[t].unsent));
    endfunction

  endclass

endpackage
