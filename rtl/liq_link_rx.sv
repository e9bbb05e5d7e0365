// ----------------------------------------------------------------------------
// liq_link_rx.sv
// Link input register, message framing and receive credits
// ----------------------------------------------------------------------------

module liq_link_rx (
  input  logic         clk,
  input  logic         rst,

  input  logic         link_rx_valid,
  input  logic [255:0] link_rx_flit,
  output logic [2:0]   link_rx_credit,

  output logic         write_valid,
  output logic [2:0]   write_class,
  output logic         write_header,
  output logic [255:0] write_flit,

  output logic         check_valid,
  output logic [33:0]  check_address,

  input  logic [2:0]   slot_freed
);

  // Receive regions in REQ, SNP, RSP order from bit 0
  localparam logic [17:0] INITIAL_CREDITS = {6'd48, 6'd32, 6'd48};

  // ==========================================================================
  // I0 register
  // ==========================================================================

  // The port flops have no gate in front of them, because the west edge
  // leaves 301 ps. i0_live drops whatever was captured while rst was high.
  logic         i0_valid;
  logic         i0_live;
  logic [255:0] i0_flit;

  always_ff @(posedge clk) begin
    i0_valid <= link_rx_valid;
    i0_flit  <= link_rx_flit;
    i0_live  <= ~rst;
  end

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic       arrival;
  logic       header;
  logic [1:0] data_left;
  logic [2:0] header_class;
  logic [2:0] message_class;

  assign arrival = i0_valid & i0_live;
  assign header  = data_left == 2'd0;

  // Class 3 selects no region and is never written.
  always_comb begin
    case (i0_flit[1:0])
      2'd0:    header_class = 3'b001;
      2'd1:    header_class = 3'b010;
      2'd2:    header_class = 3'b100;
      default: header_class = 3'b000;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      data_left     <= 2'd0;
      message_class <= 3'b000;
    end
    else if (arrival) begin
      if (header) begin
        data_left     <= i0_flit[72:71];
        message_class <= header_class;
      end
      else begin
        data_left <= data_left - 2'd1;
      end
    end
  end

  // ==========================================================================
  // I1 buffer write and range compare
  // ==========================================================================

  assign write_class   = header ? header_class : message_class;
  assign write_valid   = arrival & (|write_class);
  assign write_header  = header;
  assign write_flit    = i0_flit;

  assign check_valid   = arrival & header & (header_class[0] | header_class[1]);
  assign check_address = i0_flit[70:37];

  // ==========================================================================
  // Receive credits
  // ==========================================================================

  // The owed count starts at the region size, so the initial credits leave
  // one per cycle through the same path as the credits of freed slots.
  for (genvar c = 0; c < 3; c++) begin : credit
    logic [5:0] owed;
    logic       give;

    assign give = owed != 6'd0;

    always_ff @(posedge clk) begin
      if (rst) begin
        owed              <= INITIAL_CREDITS[6*c +: 6];
        link_rx_credit[c] <= 1'b0;
      end
      else begin
        owed              <= owed + 6'(slot_freed[c]) - 6'(give);
        link_rx_credit[c] <= give;
      end
    end
  end

endmodule
