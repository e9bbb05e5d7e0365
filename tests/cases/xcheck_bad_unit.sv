// ----------------------------------------------------------------------------
// xcheck_bad_unit.sv
// Unit stand-in with one flop left out of reset
// ----------------------------------------------------------------------------

module naseberry_liq #(
  parameter int RANGES = 32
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
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic tx_valid_q;

  // The reset term of this flop is missing, so it stays unknown.
  always_ff @(posedge clk) begin
    if (link_tx_credit[0]) tx_valid_q <= 1'b1;
  end

  assign link_rx_credit   = '0;
  assign link_tx_valid    = tx_valid_q;
  assign link_tx_flit     = '0;
  assign mesh_rx_ready    = '0;
  assign mesh_tx_valid    = '0;
  assign mesh_tx_flit     = '0;
  assign mesh_tx_rsp_flit = '0;
  assign mesh_tx_rsp_head = 1'b0;
  assign ras_done         = '0;
  assign reg_ack          = 1'b0;
  assign reg_rdata        = '0;
  assign scan_out         = '0;

endmodule
