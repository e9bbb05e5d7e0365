// ----------------------------------------------------------------------------
// liq_link_tx.sv
// Outbound fence check, link credits, error completions and link registers
// ----------------------------------------------------------------------------

module liq_link_tx (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_header,
  input  logic         in_snoop,
  input  logic [255:0] in_flit,

  input  logic         range_valid,
  input  logic         range_hit,
  input  logic [3:0]   range_partition,
  input  logic [15:0]  fenced,

  output logic         req_alloc_valid,
  output logic         snp_alloc_valid,
  output logic         alloc_unsent,
  output logic [63:0]  alloc_entry,
  input  logic [11:0]  req_alloc_tag,
  input  logic [11:0]  snp_alloc_tag,
  output logic         blocked,

  input  logic [2:0]   link_tx_credit,
  input  logic [2:0]   credit_take,
  input  logic [2:0]   credit_amount,
  output logic [20:0]  credit_count,

  input  logic         completion_push,
  input  logic         completion_snoop,
  input  logic [11:0]  completion_txn_id,
  input  logic [7:0]   completion_source,
  input  logic [33:0]  completion_address,
  input  logic [7:0]   node_id,
  input  logic         completion_taken,
  output logic         completion_valid,
  output logic [75:0]  completion_flit,
  output logic [2:0]   completion_count,

  output logic         link_tx_valid,
  output logic [255:0] link_tx_flit
);

  localparam int COMPLETIONS = 4;

  // ==========================================================================
  // O1 and O2 registers
  // ==========================================================================

  logic         o2_valid;
  logic         o2_header;
  logic         o2_snoop;
  logic [255:0] o2_flit;
  logic         o2_clk;
  logic         o3_valid;
  logic         o3_header;
  logic         o3_snoop;
  logic         o3_check;
  logic         o3_hit;
  logic [3:0]   o3_partition;
  logic [255:0] o3_flit;
  logic         o3_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      o2_valid <= 1'b0;
      o3_valid <= 1'b0;
      o3_check <= 1'b0;
    end
    else begin
      o2_valid <= in_valid;
      o3_valid <= o2_valid;
      o3_check <= range_valid;
    end
  end

  always_ff @(posedge clk) begin
    o2_header    <= in_header;
    o2_snoop     <= in_snoop;
    o3_header    <= o2_header;
    o3_snoop     <= o2_snoop;
    o3_hit       <= range_hit;
    o3_partition <= range_partition;
  end

  liq_clock_gate o2_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (o2_clk)
  );

  always_ff @(posedge o2_clk) begin
    o2_flit <= in_flit;
  end

  liq_clock_gate o3_gate (
    .clk         (clk),
    .enable      (o2_valid),
    .test_enable (scan_en),
    .gated_clk   (o3_clk)
  );

  always_ff @(posedge o3_clk) begin
    o3_flit <= o2_flit;
  end

  // ==========================================================================
  // O3 fence check and allocation
  // ==========================================================================

  logic        o3_blocked;
  logic        dropping;
  logic        o3_forward;

  assign o3_blocked = o3_check & (~o3_hit | fenced[o3_partition]);

  // Every checked header allocates, a blocked one as unsent
  assign req_alloc_valid = o3_check & ~o3_snoop;
  assign snp_alloc_valid = o3_check & o3_snoop;
  assign alloc_unsent    = o3_blocked;
  assign alloc_entry     = {o3_flit[70:37], o3_partition, o3_flit[8:3], o3_flit[28:21], o3_flit[20:9]};

  always_ff @(posedge clk) begin
    if (rst) begin
      dropping <= 1'b0;
    end
    else if (o3_valid & o3_header) begin
      dropping <= o3_blocked;
    end
  end

  assign o3_forward = o3_valid & ~o3_blocked & (o3_header | ~dropping);

  // ==========================================================================
  // O4, O5 and link registers
  // ==========================================================================

  // The tag replaces the transaction ID of every checked header on its way
  // into O5. The trackers register the tag of an allocation at the end of
  // O3, so the tag crosses to this unit from flops.
  logic         o4_valid;
  logic [255:0] o4_flit;
  logic         o4_check;
  logic         o4_snoop;
  logic [11:0]  o4_tag;
  logic         o4_clk;
  logic         o5_valid;
  logic [255:0] o5_flit;
  logic         o5_clk;
  logic         link_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      o4_valid      <= 1'b0;
      o5_valid      <= 1'b0;
      link_tx_valid <= 1'b0;
    end
    else begin
      o4_valid      <= o3_forward;
      o5_valid      <= o4_valid;
      link_tx_valid <= o5_valid;
    end
  end

  liq_clock_gate o4_gate (
    .clk         (clk),
    .enable      (o3_forward),
    .test_enable (scan_en),
    .gated_clk   (o4_clk)
  );

  always_ff @(posedge o4_clk) begin
    o4_flit  <= o3_flit;
    o4_check <= o3_check;
    o4_snoop <= o3_snoop;
  end

  assign o4_tag = o4_snoop ? snp_alloc_tag : req_alloc_tag;

  liq_clock_gate o5_gate (
    .clk         (clk),
    .enable      (o4_valid),
    .test_enable (scan_en),
    .gated_clk   (o5_clk)
  );

  always_ff @(posedge o5_clk) begin
    o5_flit <= {o4_flit[255:21], o4_check ? o4_tag : o4_flit[20:9], o4_flit[8:0]};
  end

  liq_clock_gate link_gate (
    .clk         (clk),
    .enable      (o5_valid),
    .test_enable (scan_en),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_tx_flit <= o5_flit;
  end

  // ==========================================================================
  // Link credits
  // ==========================================================================

  // link_tx_credit is registered with nothing in front, because the west
  // edge leaves 301 ps, and is counted one cycle later. credit_live keeps a
  // credit sampled in reset out of the counts.
  logic [2:0] credit_in;
  logic       credit_live;
  logic [2:0] return_class;
  logic [2:0] return_amount;

  always_ff @(posedge clk) begin
    credit_in   <= link_tx_credit;
    credit_live <= ~rst;
  end

  // Credit return of blocked headers
  always_ff @(posedge clk) begin
    if (rst) begin
      return_class <= 3'b000;
      blocked      <= 1'b0;
    end
    else begin
      return_class <= {1'b0, o3_snoop, ~o3_snoop} & {3{o3_blocked}};
      blocked      <= o3_blocked;
    end
  end

  always_ff @(posedge clk) begin
    return_amount <= 3'd1 + 3'(o3_flit[72:71]);
  end

  for (genvar c = 0; c < 3; c++) begin : credit
    logic [6:0] count;
    logic [6:0] spent;
    logic [6:0] returned;

    assign spent    = credit_take[c] ? 7'(credit_amount) : 7'd0;
    assign returned = return_class[c] ? 7'(return_amount) : 7'd0;

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= 7'd0;
      end
      else begin
        count <= count + 7'(credit_in[c] & credit_live) + returned - spent;
      end
    end

    assign credit_count[7*c +: 7] = count;
  end

  // ==========================================================================
  // Error completions
  // ==========================================================================

  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [54:0] entry [COMPLETIONS];
  logic [54:0] head;
  logic        head_snoop;

  for (genvar e = 0; e < COMPLETIONS; e++) begin : slot
    logic        entry_clk;
    logic [54:0] data;

    liq_clock_gate gate (
      .clk         (clk),
      .enable      (completion_push && write_pointer == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {completion_snoop, completion_address, completion_source, completion_txn_id};
    end

    assign entry[e] = data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer    <= 2'd0;
      read_pointer     <= 2'd0;
      completion_count <= 3'd0;
    end
    else begin
      if (completion_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (completion_taken) begin
        read_pointer <= read_pointer + 2'd1;
      end
      completion_count <= completion_count + 3'(completion_push) - 3'(completion_taken);
    end
  end

  assign head             = entry[read_pointer];
  assign head_snoop       = head[54];
  assign completion_valid = completion_count != 3'd0;

  // Error completion header
  assign completion_flit = {head_snoop ? 3'd2 : 3'd1,
                            2'd0,
                            head[53:20],
                            head[19:12],
                            node_id,
                            head[11:0],
                            head_snoop ? 6'h20 : 6'h00,
                            1'b1,
                            2'd2};

endmodule
