// ----------------------------------------------------------------------------
// naseberry_liq.sv
// Naseberry-LIQ top level
// ----------------------------------------------------------------------------

module naseberry_liq #(
  parameter int RANGES = 16
) (
  input  logic         link_rx_valid,
  input  logic [255:0] link_rx_flit,
  output logic [2:0]   link_rx_credit,
  input  logic [2:0]   link_tx_credit,
  output logic         link_tx_valid,
  output logic [255:0] link_tx_flit,
  input  logic [2:0]   mesh_rx_valid,
  input  logic [255:0] mesh_rx_flit,
  output logic [2:0]   mesh_rx_ready,
  input  logic [2:0]   mesh_tx_ready,
  output logic [2:0]   mesh_tx_valid,
  output logic [255:0] mesh_tx_flit,
  output logic [255:0] mesh_tx_rsp_flit,
  output logic         mesh_tx_rsp_head,
  input  logic [15:0]  ras_fence,
  output logic [15:0]  ras_done,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Resets and scan
  // ==========================================================================

  logic rst;
  logic reg_rst;

  liq_reset_sync core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst)
  );

  liq_reset_sync port_reset (
    .clk         (reg_clk),
    .rst_n_async (reg_rst_n),
    .rst         (reg_rst)
  );

  // The chains are stitched after synthesis.
  assign scan_out = 16'd0;

  // ==========================================================================
  // Nets
  // ==========================================================================

  // Link receive to buffer
  logic         write_valid;
  logic [2:0]   write_class;
  logic         write_header;
  logic [255:0] write_flit;
  logic         in_check_valid;
  logic [33:0]  in_check_address;
  logic [2:0]   slot_freed;

  // Inbound range decision
  logic         in_range_valid;
  logic         in_range_hit;
  logic [3:0]   in_range_partition;

  // Buffer to mesh transmit
  logic         i4_valid;
  logic [2:0]   i4_class;
  logic         i4_header;
  logic         i4_lookup;
  logic         i4_snoop;
  logic [255:0] i4_flit;
  logic [8:0]   queue_count;
  logic         blocked_in;
  logic         blocked_in_snoop;

  // Mesh receive to link transmit
  logic         o1_valid;
  logic         o1_header;
  logic         o1_check;
  logic         o1_snoop;
  logic [255:0] o1_flit;
  logic [20:0]  credit_count;
  logic [2:0]   credit_take;
  logic [2:0]   credit_amount;
  logic         completion_valid;
  logic [75:0]  completion_flit;
  logic         completion_taken;
  logic [2:0]   completion_count;
  logic         blocked_out;

  // Outbound range decision
  logic         out_range_valid;
  logic         out_range_hit;
  logic [3:0]   out_range_partition;

  // Range table
  logic                 commit;
  logic [5:0]           commit_index;
  logic [33:0]          stage_base;
  logic [33:0]          stage_limit;
  logic [3:0]           stage_partition;
  logic                 stage_enable;
  logic [RANGES*34-1:0] range_base;
  logic [RANGES*34-1:0] range_limit;
  logic [RANGES*4-1:0]  range_partition;
  logic [RANGES-1:0]    range_enable;

  // Request tracker
  logic         req_reserve_ready;
  logic         req_reserve;
  logic         req_alloc_valid;
  logic [11:0]  req_alloc_tag;
  logic         req_lookup_valid;
  logic         req_lookup_hit;
  logic [19:0]  req_lookup_entry;
  logic         req_count_stale;
  logic         req_count_late;
  logic [3:0]   req_walk_found;
  logic [3:0]   req_walk_unsent;
  logic [255:0] req_walk_entry;
  logic         req_unsent_any;

  // Snoop tracker
  logic         snp_reserve_ready;
  logic         snp_reserve;
  logic         snp_alloc_valid;
  logic [11:0]  snp_alloc_tag;
  logic         snp_lookup_valid;
  logic         snp_lookup_hit;
  logic [19:0]  snp_lookup_entry;
  logic         snp_count_stale;
  logic         snp_count_late;
  logic [1:0]   snp_walk_found;
  logic [1:0]   snp_walk_unsent;
  logic [127:0] snp_walk_entry;
  logic         snp_unsent_any;

  // Shared by both trackers
  logic         alloc_unsent;
  logic [63:0]  alloc_entry;
  logic [11:0]  lookup_tag;
  logic         walk_valid;
  logic [7:0]   walk_row;
  logic         snp_walk_valid;
  logic [6:0]   snp_walk_row;
  logic [1:0]   walk_take_unsent;
  logic [15:0]  walk_mask;
  logic         owed_clear;

  // Only the low 76 bits of an error response are used
  // verilator lint_off UNUSEDSIGNAL
  logic [255:0] err_flit;
  // verilator lint_on UNUSEDSIGNAL

  // Sequencer and registers
  logic [15:0]  fenced;
  logic         walk_slot_ahead;
  logic         err_valid;
  logic         err_taken;
  logic [7:0]   node_id;

  // Register access
  logic         access_valid;
  logic         access_we;
  logic [15:0]  access_addr;
  logic [31:0]  access_wdata;
  logic [31:0]  access_rdata;

  // ==========================================================================
  // Inbound pipeline
  // ==========================================================================

  liq_link_rx link_rx (
    .clk            (clk),
    .rst            (rst),
    .link_rx_valid  (link_rx_valid),
    .link_rx_flit   (link_rx_flit),
    .link_rx_credit (link_rx_credit),
    .write_valid    (write_valid),
    .write_class    (write_class),
    .write_header   (write_header),
    .write_flit     (write_flit),
    .check_valid    (in_check_valid),
    .check_address  (in_check_address),
    .slot_freed     (slot_freed)
  );

  liq_range_filter #(
    .RANGES (RANGES)
  ) in_filter (
    .clk             (clk),
    .rst             (rst),
    .in_valid        (in_check_valid),
    .in_address      (in_check_address),
    .range_base      (range_base),
    .range_limit     (range_limit),
    .range_partition (range_partition),
    .range_enable    (range_enable),
    .out_valid       (in_range_valid),
    .out_hit         (in_range_hit),
    .out_partition   (in_range_partition)
  );

  liq_rx_buffer rx_buffer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .write_valid      (write_valid),
    .write_class      (write_class),
    .write_header     (write_header),
    .write_flit       (write_flit),
    .range_valid      (in_range_valid),
    .range_hit        (in_range_hit),
    .range_partition  (in_range_partition),
    .queue_count      (queue_count),
    .completion_count (completion_count),
    .walk_slot_ahead  (walk_slot_ahead),
    .fenced           (fenced),
    .slot_freed       (slot_freed),
    .req_lookup_valid (req_lookup_valid),
    .snp_lookup_valid (snp_lookup_valid),
    .lookup_tag       (lookup_tag),
    .out_valid        (i4_valid),
    .out_class        (i4_class),
    .out_header       (i4_header),
    .out_lookup       (i4_lookup),
    .out_snoop        (i4_snoop),
    .out_flit         (i4_flit),
    .blocked          (blocked_in),
    .blocked_snoop    (blocked_in_snoop)
  );

  liq_mesh_tx mesh_tx (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_valid         (i4_valid),
    .in_class         (i4_class),
    .in_header        (i4_header),
    .in_lookup        (i4_lookup),
    .in_snoop         (i4_snoop),
    .in_flit          (i4_flit),
    .req_lookup_hit   (req_lookup_hit),
    .req_lookup_entry (req_lookup_entry),
    .snp_lookup_hit   (snp_lookup_hit),
    .snp_lookup_entry (snp_lookup_entry),
    .queue_count      (queue_count),
    .err_valid        (err_valid),
    .err_header       (err_flit[75:0]),
    .err_taken        (err_taken),
    .mesh_tx_ready    (mesh_tx_ready),
    .mesh_tx_valid    (mesh_tx_valid),
    .mesh_tx_flit     (mesh_tx_flit),
    .mesh_tx_rsp_flit (mesh_tx_rsp_flit),
    .mesh_tx_rsp_head (mesh_tx_rsp_head)
  );

  // ==========================================================================
  // Outbound pipeline
  // ==========================================================================

  liq_mesh_rx mesh_rx (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .mesh_rx_valid     (mesh_rx_valid),
    .mesh_rx_flit      (mesh_rx_flit),
    .mesh_rx_ready     (mesh_rx_ready),
    .credit_count      (credit_count),
    .credit_take       (credit_take),
    .credit_amount     (credit_amount),
    .req_reserve_ready (req_reserve_ready),
    .req_reserve       (req_reserve),
    .snp_reserve_ready (snp_reserve_ready),
    .snp_reserve       (snp_reserve),
    .completion_valid  (completion_valid),
    .completion_flit   (completion_flit),
    .completion_taken  (completion_taken),
    .out_valid         (o1_valid),
    .out_header        (o1_header),
    .out_check         (o1_check),
    .out_snoop         (o1_snoop),
    .out_flit          (o1_flit)
  );

  liq_range_filter #(
    .RANGES (RANGES)
  ) out_filter (
    .clk             (clk),
    .rst             (rst),
    .in_valid        (o1_check),
    .in_address      (o1_flit[70:37]),
    .range_base      (range_base),
    .range_limit     (range_limit),
    .range_partition (range_partition),
    .range_enable    (range_enable),
    .out_valid       (out_range_valid),
    .out_hit         (out_range_hit),
    .out_partition   (out_range_partition)
  );

  liq_link_tx link_tx (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .in_valid           (o1_valid),
    .in_header          (o1_header),
    .in_snoop           (o1_snoop),
    .in_flit            (o1_flit),
    .range_valid        (out_range_valid),
    .range_hit          (out_range_hit),
    .range_partition    (out_range_partition),
    .fenced             (fenced),
    .req_alloc_valid    (req_alloc_valid),
    .snp_alloc_valid    (snp_alloc_valid),
    .alloc_unsent       (alloc_unsent),
    .alloc_entry        (alloc_entry),
    .req_alloc_tag      (req_alloc_tag),
    .snp_alloc_tag      (snp_alloc_tag),
    .blocked            (blocked_out),
    .link_tx_credit     (link_tx_credit),
    .credit_take        (credit_take),
    .credit_amount      (credit_amount),
    .credit_count       (credit_count),
    .completion_push    (blocked_in),
    .completion_snoop   (blocked_in_snoop),
    .completion_txn_id  (i4_flit[20:9]),
    .completion_source  (i4_flit[28:21]),
    .completion_address (i4_flit[70:37]),
    .node_id            (node_id),
    .completion_taken   (completion_taken),
    .completion_valid   (completion_valid),
    .completion_flit    (completion_flit),
    .completion_count   (completion_count),
    .link_tx_valid      (link_tx_valid),
    .link_tx_flit       (link_tx_flit)
  );

  // ==========================================================================
  // Trackers and sequencer
  // ==========================================================================

  liq_req_tracker req_tracker (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .reserve_ready (req_reserve_ready),
    .reserve       (req_reserve),
    .alloc_valid   (req_alloc_valid),
    .alloc_unsent  (alloc_unsent),
    .alloc_entry   (alloc_entry),
    .alloc_tag     (req_alloc_tag),
    .lookup_valid  (req_lookup_valid),
    .lookup_tag    (lookup_tag),
    .lookup_hit    (req_lookup_hit),
    .lookup_entry  (req_lookup_entry),
    .count_stale   (req_count_stale),
    .count_late    (req_count_late),
    .walk_valid    (walk_valid),
    .walk_take_unsent (walk_take_unsent[0]),
    .walk_row      (walk_row),
    .walk_mask     (walk_mask),
    .walk_found    (req_walk_found),
    .walk_unsent   (req_walk_unsent),
    .walk_entry    (req_walk_entry),
    .unsent_any    (req_unsent_any),
    .owed_clear    (owed_clear)
  );

  liq_snoop_tracker snp_tracker (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .reserve_ready (snp_reserve_ready),
    .reserve       (snp_reserve),
    .alloc_valid   (snp_alloc_valid),
    .alloc_unsent  (alloc_unsent),
    .alloc_entry   (alloc_entry),
    .alloc_tag     (snp_alloc_tag),
    .lookup_valid  (snp_lookup_valid),
    .lookup_tag    (lookup_tag),
    .lookup_hit    (snp_lookup_hit),
    .lookup_entry  (snp_lookup_entry),
    .count_stale   (snp_count_stale),
    .count_late    (snp_count_late),
    .walk_valid    (snp_walk_valid),
    .walk_take_unsent (walk_take_unsent[1]),
    .walk_row      (snp_walk_row),
    .walk_mask     (walk_mask),
    .walk_found    (snp_walk_found),
    .walk_unsent   (snp_walk_unsent),
    .walk_entry    (snp_walk_entry),
    .unsent_any    (snp_unsent_any),
    .owed_clear    (owed_clear)
  );

  liq_quarantine_seq sequencer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ras_fence       (ras_fence),
    .ras_done        (ras_done),
    .fenced          (fenced),
    .walk_slot_ahead (walk_slot_ahead),
    .walk_valid      (walk_valid),
    .walk_row        (walk_row),
    .snp_walk_valid  (snp_walk_valid),
    .snp_walk_row    (snp_walk_row),
    .walk_take_unsent (walk_take_unsent),
    .walk_mask       (walk_mask),
    .req_walk_found  (req_walk_found),
    .req_walk_unsent (req_walk_unsent),
    .req_walk_entry  (req_walk_entry),
    .snp_walk_found  (snp_walk_found),
    .snp_walk_unsent (snp_walk_unsent),
    .snp_walk_entry  (snp_walk_entry),
    .req_unsent_any  (req_unsent_any),
    .snp_unsent_any  (snp_unsent_any),
    .node_id         (node_id),
    .err_valid       (err_valid),
    .err_flit        (err_flit),
    .err_taken       (err_taken)
  );

  // ==========================================================================
  // Ranges and registers
  // ==========================================================================

  liq_range_table #(
    .RANGES (RANGES)
  ) range_table (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .commit          (commit),
    .commit_index    (commit_index),
    .stage_base      (stage_base),
    .stage_limit     (stage_limit),
    .stage_partition (stage_partition),
    .stage_enable    (stage_enable),
    .range_base      (range_base),
    .range_limit     (range_limit),
    .range_partition (range_partition),
    .range_enable    (range_enable)
  );

  liq_reg_port reg_port (
    .scan_en      (scan_en),
    .reg_clk      (reg_clk),
    .reg_rst      (reg_rst),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk          (clk),
    .rst          (rst),
    .rst_n        (rst_n),
    .access_valid (access_valid),
    .access_we    (access_we),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  liq_regs #(
    .RANGES (RANGES)
  ) regs (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .access_valid    (access_valid),
    .access_we       (access_we),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .fenced          (fenced),
    .done            (ras_done),
    .tx_credit_req   (credit_count[6:0]),
    .tx_credit_snp   (credit_count[13:7]),
    .tx_credit_rsp   (credit_count[20:14]),
    .stale_req       (req_count_stale),
    .stale_snp       (snp_count_stale),
    .late_req        (req_count_late),
    .late_snp        (snp_count_late),
    .blocked_in      (blocked_in),
    .blocked_out     (blocked_out),
    .node_id         (node_id),
    .owed_clear      (owed_clear),
    .commit          (commit),
    .commit_index    (commit_index),
    .stage_base      (stage_base),
    .stage_limit     (stage_limit),
    .stage_partition (stage_partition),
    .stage_enable    (stage_enable),
    .range_base      (range_base),
    .range_limit     (range_limit),
    .range_partition (range_partition),
    .range_enable    (range_enable)
  );

endmodule
