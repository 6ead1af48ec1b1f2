module dmu #(
  parameter int QUEUE_DEPTH = 4
) (
  // receive lane 0
  input  logic         rx_lclk0,
  input  logic         rx_lrst0_n,
  input  logic [63:0]  rx0_data,
  input  logic         rx0_valid,
  input  logic         rx0_ctl,

  // receive lane 1
  input  logic         rx_lclk1,
  input  logic         rx_lrst1_n,
  input  logic [63:0]  rx1_data,
  input  logic         rx1_valid,
  input  logic         rx1_ctl,

  // transmit lane 0
  output logic         tx_fclk0,
  output logic [63:0]  tx0_data,
  output logic         tx0_valid,
  output logic         tx0_ctl,
  output logic         tx0_pause,

  // transmit lane 1
  output logic         tx_fclk1,
  output logic [63:0]  tx1_data,
  output logic         tx1_valid,
  output logic         tx1_ctl,
  output logic         tx1_pause,

  // core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // local port
  input  logic         lp_req_valid,
  output logic         lp_req_ready,
  input  logic [107:0] lp_req_data,
  output logic         lp_rsp_valid,
  input  logic         lp_rsp_ready,
  output logic [71:0]  lp_rsp_data,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // design-signal bus
  input  logic [255:0] bus_in,
  output logic [255:0] bus_out,

  // scan
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

endmodule
