// ----------------------------------------------------------------------------
// liq_regs.sv
// Control, status, counter and range staging registers
// ----------------------------------------------------------------------------

module liq_regs #(
  parameter int RANGES = 32
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 access_valid,
  input  logic                 access_we,
  input  logic [15:0]          access_addr,
  input  logic [31:0]          access_wdata,
  output logic [31:0]          access_rdata,

  input  logic [15:0]          fenced,
  input  logic [15:0]          done,
  input  logic [6:0]           tx_credit_req,
  input  logic [6:0]           tx_credit_snp,
  input  logic [6:0]           tx_credit_rsp,
  input  logic                 stale_req,
  input  logic                 stale_snp,
  input  logic                 late_req,
  input  logic                 late_snp,
  input  logic                 blocked_in,
  input  logic                 blocked_out,

  output logic [7:0]           node_id,
  output logic                 owed_clear,

  output logic                 commit,
  output logic [5:0]           commit_index,
  output logic [33:0]          stage_base,
  output logic [33:0]          stage_limit,
  output logic [3:0]           stage_partition,
  output logic                 stage_enable,
  input  logic [RANGES*34-1:0] range_base,
  input  logic [RANGES*34-1:0] range_limit,
  input  logic [RANGES*4-1:0]  range_partition,
  input  logic [RANGES-1:0]    range_enable
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ADDR_ID             = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG         = 16'h0004;
  localparam logic [15:0] ADDR_FENCE_STATUS   = 16'h0008;
  localparam logic [15:0] ADDR_TX_CREDITS     = 16'h000C;
  localparam logic [15:0] ADDR_STALE_RSP      = 16'h0010;
  localparam logic [15:0] ADDR_LATE_RSP       = 16'h0014;
  localparam logic [15:0] ADDR_BLOCKED        = 16'h0018;
  localparam logic [15:0] ADDR_COUNTER_CLEAR  = 16'h001C;
  localparam logic [15:0] ADDR_OWED_CLEAR     = 16'h0020;
  localparam logic [15:0] ADDR_RANGE_BASE_LO  = 16'h0040;
  localparam logic [15:0] ADDR_RANGE_BASE_HI  = 16'h0044;
  localparam logic [15:0] ADDR_RANGE_LIMIT_LO = 16'h0048;
  localparam logic [15:0] ADDR_RANGE_LIMIT_HI = 16'h004C;
  localparam logic [15:0] ADDR_RANGE_ATTR     = 16'h0050;
  localparam logic [15:0] ADDR_RANGE_COMMIT   = 16'h0054;
  localparam logic [10:0] RANGE_SLOT_FIRST    = 11'h008;

  localparam logic [31:0] ID_VALUE            = 32'h4C49_5101;

  localparam int          COUNTERS            = 6;

  logic [15:0] word_addr;
  logic [1:0]  unused_byte_offset;
  logic        write;

  assign word_addr          = {access_addr[15:2], 2'b00};
  assign unused_byte_offset = access_addr[1:0];
  assign write              = access_valid & access_we;

  // ==========================================================================
  // Control and staging
  // ==========================================================================

  logic write_config;
  logic write_base_lo;
  logic write_base_hi;
  logic write_limit_lo;
  logic write_limit_hi;
  logic write_attr;
  logic write_commit;
  logic write_counter_clear;
  logic write_owed_clear;
  logic config_clk;
  logic base_lo_clk;
  logic limit_lo_clk;
  logic counter_clear;

  logic [31:0] base_lo;
  logic [1:0]  base_hi;
  logic [31:0] limit_lo;
  logic [1:0]  limit_hi;

  assign write_config        = write && word_addr == ADDR_CONFIG;
  assign write_base_lo       = write && word_addr == ADDR_RANGE_BASE_LO;
  assign write_base_hi       = write && word_addr == ADDR_RANGE_BASE_HI;
  assign write_limit_lo      = write && word_addr == ADDR_RANGE_LIMIT_LO;
  assign write_limit_hi      = write && word_addr == ADDR_RANGE_LIMIT_HI;
  assign write_attr          = write && word_addr == ADDR_RANGE_ATTR;
  assign write_commit        = write && word_addr == ADDR_RANGE_COMMIT;
  assign write_counter_clear = write && word_addr == ADDR_COUNTER_CLEAR && access_wdata[0];
  assign write_owed_clear    = write && word_addr == ADDR_OWED_CLEAR && access_wdata[0];

  // CONFIG
  liq_clock_gate config_gate (
    .clk         (clk),
    .enable      (write_config | rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    node_id <= rst ? '0 : access_wdata[7:0];
  end

  // Staged base and limit, low words
  liq_clock_gate base_lo_gate (
    .clk         (clk),
    .enable      (write_base_lo | rst),
    .test_enable (scan_en),
    .gated_clk   (base_lo_clk)
  );

  always_ff @(posedge base_lo_clk) begin
    base_lo <= rst ? '0 : access_wdata;
  end

  liq_clock_gate limit_lo_gate (
    .clk         (clk),
    .enable      (write_limit_lo | rst),
    .test_enable (scan_en),
    .gated_clk   (limit_lo_clk)
  );

  always_ff @(posedge limit_lo_clk) begin
    limit_lo <= rst ? '0 : access_wdata;
  end

  // Staged high bits and attributes
  always_ff @(posedge clk) begin
    if (rst) begin
      base_hi         <= '0;
      limit_hi        <= '0;
      stage_partition <= '0;
      stage_enable    <= 1'b0;
    end
    else begin
      if (write_base_hi) begin
        base_hi <= access_wdata[1:0];
      end
      if (write_limit_hi) begin
        limit_hi <= access_wdata[1:0];
      end
      if (write_attr) begin
        stage_partition <= access_wdata[3:0];
        stage_enable    <= access_wdata[8];
      end
    end
  end

  assign stage_base  = {base_hi, base_lo};
  assign stage_limit = {limit_hi, limit_lo};

  // Command pulses
  // The pulses leave from flops one cycle after the access, so the table and
  // trackers see no path from the register port's bundle.
  always_ff @(posedge clk) begin
    if (rst) begin
      commit        <= 1'b0;
      owed_clear    <= 1'b0;
      counter_clear <= 1'b0;
    end
    else begin
      commit        <= write_commit;
      owed_clear    <= write_owed_clear;
      counter_clear <= write_counter_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_index <= '0;
    end
    else if (write_commit) begin
      commit_index <= access_wdata[5:0];
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Saturation stops the gate rather than muxing the old value back, and
  // counter_clear wins over an increment in the same cycle.
  logic [COUNTERS-1:0] increment;
  logic [15:0]         count [COUNTERS];

  assign increment = {blocked_out, blocked_in, late_snp, late_req, stale_snp, stale_req};

  for (genvar i = 0; i < COUNTERS; i++) begin : counter
    logic        counter_clk;
    logic [15:0] value;

    liq_clock_gate clock_gate (
      .clk         (clk),
      .enable      (rst | counter_clear | (increment[i] & ~&value)),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      value <= (rst | counter_clear) ? '0 : value + 16'd1;
    end

    assign count[i] = value;
  end

  // ==========================================================================
  // Read
  // ==========================================================================

  // Range read-back
  // RANGE_n words sit at 0x0100 + 0x20 n. Each range compares the slot
  // with its own address, so a slot below 0x0100 or of RANGES or more
  // selects no range and reads as zero.
  logic [RANGES-1:0] range_select;
  logic [33:0]       read_base;
  logic [33:0]       read_limit;
  logic [3:0]        read_partition;
  logic              read_enable;
  logic [31:0]       range_rdata;

  always_comb begin
    read_base      = '0;
    read_limit     = '0;
    read_partition = '0;
    read_enable    = 1'b0;
    for (int n = 0; n < RANGES; n++) begin
      range_select[n] = access_addr[15:5] == RANGE_SLOT_FIRST + 11'(n);
      read_base       = read_base | (range_base[n*34 +: 34] & {34{range_select[n]}});
      read_limit      = read_limit | (range_limit[n*34 +: 34] & {34{range_select[n]}});
      read_partition  = read_partition | (range_partition[n*4 +: 4] & {4{range_select[n]}});
      read_enable     = read_enable | (range_enable[n] & range_select[n]);
    end
  end

  always_comb begin
    case (access_addr[4:2])
      3'd0:    range_rdata = read_base[31:0];
      3'd1:    range_rdata = {30'd0, read_base[33:32]};
      3'd2:    range_rdata = read_limit[31:0];
      3'd3:    range_rdata = {30'd0, read_limit[33:32]};
      3'd4:    range_rdata = {23'd0, read_enable, 4'd0, read_partition};
      default: range_rdata = '0;
    endcase
  end

  // Read mux
  always_comb begin
    case (word_addr)
      ADDR_ID:             access_rdata = ID_VALUE;
      ADDR_CONFIG:         access_rdata = {24'd0, node_id};
      ADDR_FENCE_STATUS:   access_rdata = {done, fenced};
      ADDR_TX_CREDITS:     access_rdata = {9'd0, tx_credit_rsp, 1'b0, tx_credit_snp, 1'b0, tx_credit_req};
      ADDR_STALE_RSP:      access_rdata = {count[1], count[0]};
      ADDR_LATE_RSP:       access_rdata = {count[3], count[2]};
      ADDR_BLOCKED:        access_rdata = {count[5], count[4]};
      ADDR_RANGE_BASE_LO:  access_rdata = base_lo;
      ADDR_RANGE_BASE_HI:  access_rdata = {30'd0, base_hi};
      ADDR_RANGE_LIMIT_LO: access_rdata = limit_lo;
      ADDR_RANGE_LIMIT_HI: access_rdata = {30'd0, limit_hi};
      ADDR_RANGE_ATTR:     access_rdata = {23'd0, stage_enable, 4'd0, stage_partition};
      default:             access_rdata = range_rdata;
    endcase
  end

endmodule
