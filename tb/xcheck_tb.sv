// ----------------------------------------------------------------------------
// xcheck_tb.sv
// Four-state check of outputs through reset and traffic
// ----------------------------------------------------------------------------

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clocks, resets and ports
  // ==========================================================================

  reg          clk       = 1'b0;
  reg          reg_clk   = 1'b0;
  reg          rst_n     = 1'b0;
  reg          reg_rst_n = 1'b0;

  reg          link_rx_valid  = 1'b0;
  reg  [255:0] link_rx_flit   = 256'h0;
  reg  [2:0]   link_tx_credit = 3'b000;
  reg  [2:0]   mesh_rx_valid  = 3'b000;
  reg  [255:0] mesh_rx_flit   = 256'h0;
  reg          reg_req        = 1'b0;
  reg          reg_we         = 1'b0;
  reg  [15:0]  reg_addr       = 16'h0000;
  reg  [31:0]  reg_wdata      = 32'h0;

  wire [2:0]   link_rx_credit;
  wire         link_tx_valid;
  wire [255:0] link_tx_flit;
  wire [2:0]   mesh_rx_ready;
  wire [2:0]   mesh_tx_valid;
  wire [255:0] mesh_tx_flit;
  wire [255:0] mesh_tx_rsp_flit;
  wire         mesh_tx_rsp_head;
  wire [15:0]  ras_done;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [15:0]  scan_out;

  always #0.4705 clk = ~clk;
  always #2.0 reg_clk = ~reg_clk;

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
    .mesh_tx_ready    (3'b111),
    .mesh_tx_valid    (mesh_tx_valid),
    .mesh_tx_flit     (mesh_tx_flit),
    .mesh_tx_rsp_flit (mesh_tx_rsp_flit),
    .mesh_tx_rsp_head (mesh_tx_rsp_head),
    .ras_fence        (16'h0000),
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
  // Flits
  // ==========================================================================

  localparam int REQ = 0;
  localparam int SNP = 1;
  localparam int RSP = 2;

  localparam [33:0] INSIDE  = 34'h0_0010_0000;
  localparam [33:0] OUTSIDE = 34'h2_0000_0000;

  function automatic [255:0] header(input int cls, input [5:0] opcode, input [11:0] txn,
                                    input [7:0] source, input [7:0] destination,
                                    input [33:0] address, input int length);
    header = {180'h0, 3'd0, 2'(length), address, destination, source, txn, opcode, 1'b1, 2'(cls)};
  endfunction

  function automatic [255:0] payload(input [7:0] seed);
    payload = {32{seed}} ^ {8{32'hA5C3_0F69}};
  endfunction

  // ==========================================================================
  // Mesh stop
  // ==========================================================================

  reg  [1:0]   mesh_class [0:31];
  reg  [255:0] mesh_flit  [0:31];
  integer      mesh_count = 0;
  integer      mesh_next  = 0;
  reg          traffic    = 1'b0;

  task automatic mesh_message(input int cls, input [5:0] opcode, input [11:0] txn,
                              input [33:0] address, input int length);
    mesh_class[mesh_count] = 2'(cls);
    mesh_flit[mesh_count]  = header(cls, opcode, txn, 8'h11, 8'h42, address, length);
    mesh_count = mesh_count + 1;
    for (int k = 0; k < length; k++) begin
      mesh_class[mesh_count] = 2'(cls);
      mesh_flit[mesh_count]  = payload(8'(mesh_count));
      mesh_count = mesh_count + 1;
    end
  endtask

  always @(negedge clk) begin
    mesh_rx_valid = 3'b000;
    if (traffic && mesh_next < mesh_count) begin
      mesh_rx_valid[mesh_class[mesh_next]] = 1'b1;
      mesh_rx_flit = mesh_flit[mesh_next];
    end
  end

  always @(posedge clk)
    if (|(mesh_rx_valid & mesh_rx_ready)) mesh_next <= mesh_next + 1;

  // ==========================================================================
  // Link adapter
  // ==========================================================================

  reg  [1:0]   link_class [0:63];
  reg  [255:0] link_flit  [0:63];
  integer      link_size  [0:63];
  integer      link_count = 0;
  integer      link_next  = 0;
  integer      link_left  = 0;
  integer      rx_credits [0:2];
  integer      tx_given   [0:2];
  reg          credits_open = 1'b0;

  initial
    for (int c = 0; c < 3; c++) begin
      rx_credits[c] = 0;
      tx_given[c]   = 0;
    end

  task automatic link_message(input int cls, input [5:0] opcode, input [11:0] txn,
                              input [33:0] address, input int length);
    link_class[link_count] = 2'(cls);
    link_flit[link_count]  = header(cls, opcode, txn, 8'h93, 8'h24, address, length);
    link_size[link_count]  = length + 1;
    link_count = link_count + 1;
    for (int k = 0; k < length; k++) begin
      link_class[link_count] = 2'(cls);
      link_flit[link_count]  = payload(8'h80 | 8'(link_count));
      link_size[link_count]  = 0;
      link_count = link_count + 1;
    end
  endtask

  always @(posedge clk)
    for (int c = 0; c < 3; c++)
      if (link_rx_credit[c] === 1'b1) begin
        rx_credits[c] = rx_credits[c] + 1;
        credits_open  = 1'b1;
      end

  // A message starts only with credits for all its flits, and its flits are
  // sent back to back.
  always @(negedge clk) begin
    link_rx_valid = 1'b0;
    if (traffic && link_next < link_count &&
        (link_left > 0 || rx_credits[link_class[link_next]] >= link_size[link_next])) begin
      link_rx_valid = 1'b1;
      link_rx_flit  = link_flit[link_next];
      rx_credits[link_class[link_next]] = rx_credits[link_class[link_next]] - 1;
      link_left = (link_left > 0 ? link_left : link_size[link_next]) - 1;
      link_next = link_next + 1;
    end
  end

  // The adapter's transmit credits wait for the unit's first credit.
  always @(negedge clk)
    for (int c = 0; c < 3; c++) begin
      link_tx_credit[c] = credits_open && tx_given[c] < 16;
      if (link_tx_credit[c]) tx_given[c] = tx_given[c] + 1;
    end

  // ==========================================================================
  // Register port
  // ==========================================================================

  reg port_stuck = 1'b0;

  task automatic reg_write(input [15:0] address, input [31:0] data);
    int waited = 0;
    if (port_stuck) return;
    @(negedge reg_clk);
    reg_we    = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    reg_req   = 1'b1;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(posedge reg_clk);
      waited++;
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(posedge reg_clk);
      waited++;
    end
    if (waited >= 200) begin
      port_stuck = 1'b1;
      $display("XCHECK no acknowledge for the write to %h", address);
    end
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  integer errors  = 0;
  integer checked = 0;
  reg     judging = 1'b0;
  reg     judging_port = 1'b0;

  integer link_tx_seen  = 0;
  integer mesh_tx_seen  = 0;
  integer rsp_seen      = 0;
  integer link_tx_left  = 0;
  reg [11:0] tag;

  task automatic report_x(input string text);
    errors = errors + 1;
    if (errors <= 10) $display("XCHECK X at %0t: %s", $realtime, text);
  endtask

  // Each reset has acted four cycles of its clock after it is sampled low.
  always @(posedge clk) begin
    if (judging) begin
      checked = checked + 1;
      if (^{link_rx_credit, link_tx_valid, mesh_rx_ready, mesh_tx_valid, mesh_tx_rsp_head, ras_done} === 1'bx)
        report_x($sformatf("link_rx_credit %b link_tx_valid %b mesh_rx_ready %b mesh_tx_valid %b mesh_tx_rsp_head %b ras_done %b",
                           link_rx_credit, link_tx_valid, mesh_rx_ready, mesh_tx_valid, mesh_tx_rsp_head, ras_done));

      if (link_tx_valid === 1'b1) begin
        link_tx_seen = link_tx_seen + 1;
        if (^link_tx_flit === 1'bx) report_x($sformatf("link_tx_flit %h", link_tx_flit));
        if (link_tx_left > 0) link_tx_left = link_tx_left - 1;
        else begin
          link_tx_left = link_tx_flit[72:71];
          tag          = link_tx_flit[20:9];

          // The peer answers every request and snoop at once.
          if (link_tx_flit[1:0] != RSP && ^tag !== 1'bx)
            link_message(RSP, {link_tx_flit[0], 5'h03}, tag, link_tx_flit[70:37], 0);
        end
      end

      if (mesh_tx_valid[0] === 1'b1 || mesh_tx_valid[1] === 1'b1) begin
        mesh_tx_seen = mesh_tx_seen + 1;
        if (^mesh_tx_flit === 1'bx) report_x($sformatf("mesh_tx_flit %h", mesh_tx_flit));
      end

      if (mesh_tx_valid[2] === 1'b1) begin
        rsp_seen = rsp_seen + 1;
        if (^mesh_tx_rsp_flit === 1'bx) report_x($sformatf("mesh_tx_rsp_flit %h", mesh_tx_rsp_flit));
      end
    end
  end

  always @(posedge reg_clk)
    if (judging_port && ^{reg_ack, reg_rdata} === 1'bx)
      report_x($sformatf("reg_ack %b reg_rdata %h", reg_ack, reg_rdata));

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Expected flits: link_tx carries four requests (one with two data flits),
  // three snoops, one answer and one error completion; mesh_tx carries two
  // requests (one with data) and three snoops; mesh_tx_rsp carries seven
  // responses and the walk's answer to the blocked request.
  localparam int LINK_TX_FLITS = 11;
  localparam int MESH_TX_FLITS = 6;
  localparam int RSP_FLITS     = 8;

  integer traffic_cycles = 0;

  initial begin
    mesh_message(REQ, 6'h01, 12'h101, INSIDE,             0);
    mesh_message(REQ, 6'h02, 12'h102, INSIDE + 34'h40,    2);
    mesh_message(SNP, 6'h05, 12'h201, INSIDE + 34'h80,    0);
    mesh_message(REQ, 6'h01, 12'h103, INSIDE + 34'h0C0,   0);
    mesh_message(SNP, 6'h06, 12'h202, INSIDE + 34'h100,   0);
    mesh_message(REQ, 6'h01, 12'h104, OUTSIDE,            0);
    mesh_message(REQ, 6'h03, 12'h105, INSIDE + 34'h140,   0);
    mesh_message(SNP, 6'h05, 12'h203, INSIDE + 34'h180,   0);
    mesh_message(RSP, 6'h00, 12'h301, INSIDE + 34'h1000,  0);

    link_message(SNP, 6'h05, 12'h401, INSIDE + 34'h2000,  0);
    link_message(REQ, 6'h02, 12'h402, INSIDE + 34'h2040,  2);
    link_message(SNP, 6'h06, 12'h403, INSIDE + 34'h2080,  0);
    link_message(REQ, 6'h01, 12'h404, OUTSIDE + 34'h40,   0);
    link_message(SNP, 6'h05, 12'h405, INSIDE + 34'h20C0,  0);

    $timeformat(-9, 3, " ns", 0);

    // Power-up: the port's reset is released ahead of the core's.
    repeat (5) @(posedge clk);
    judging = 1'b1;
    repeat (5) @(posedge reg_clk);
    judging_port = 1'b1;
    repeat (2) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // Range 0 holds partition 0, enabled.
    reg_write(16'h0048, 32'h00FF_FFFF);
    reg_write(16'h0050, 32'h0000_0100);
    reg_write(16'h0054, 32'h0000_0000);
    repeat (4) @(posedge clk);

    // A run with unknowns ends early, because a hundred reports are enough.
    traffic = 1'b1;
    while (!port_stuck && traffic_cycles < 3000 && errors < 100 &&
           (link_tx_seen < LINK_TX_FLITS || mesh_tx_seen < MESH_TX_FLITS || rsp_seen < RSP_FLITS)) begin
      @(posedge clk);
      traffic_cycles++;
    end
    repeat (50) @(posedge clk);

    if (checked == 0) errors = errors + 1;
    if (port_stuck || link_tx_seen != LINK_TX_FLITS || mesh_tx_seen != MESH_TX_FLITS || rsp_seen != RSP_FLITS)
      $display("XCHECK FAIL traffic: link_tx %0d of %0d, mesh_tx %0d of %0d, mesh_tx_rsp %0d of %0d flits",
               link_tx_seen, LINK_TX_FLITS, mesh_tx_seen, MESH_TX_FLITS, rsp_seen, RSP_FLITS);
    else if (errors == 0)
      $display("XCHECK PASS %0d cycles, %0d link_tx, %0d mesh_tx and %0d mesh_tx_rsp flits",
               checked, link_tx_seen, mesh_tx_seen, rsp_seen);
    if (errors != 0)
      $display("XCHECK FAIL %0d outputs with X in %0d cycles", errors, checked);
    $finish;
  end

endmodule
