module acceptance_top (
  up_rx_valid,
  up_rx_sop,
  up_rx_eop,
  up_rx_data,
  up_rx_credit,
  up_rx_ready,
  up_tx_valid,
  up_tx_sop,
  up_tx_eop,
  up_tx_data,
  clk_west,
  dn_rx_valid,
  dn_rx_sop,
  dn_rx_eop,
  dn_rx_path,
  dn_rx_data,
  dn_rx_credit,
  dn_rx_ready,
  dn_tx_valid,
  dn_tx_sop,
  dn_tx_eop,
  dn_tx_path,
  dn_tx_data,
  clk_east,
  clk_reg,
  rst_reg_n,
  reg_req,
  reg_write,
  reg_addr,
  reg_wdata,
  reg_ack,
  reg_error,
  reg_rdata,
  path_lost,
  rst_n,
  test_mode,
  scan_en,
  clk_scan,
  scan_in,
  scan_out,
  clk_ref
);

  // west, host side
  input up_rx_valid;
  input up_rx_sop;
  input up_rx_eop;
  input [127:0] up_rx_data;
  output up_rx_credit;
  output up_rx_ready;
  output up_tx_valid;
  output up_tx_sop;
  output up_tx_eop;
  output [127:0] up_tx_data;
  output clk_west;

  // east, downstream side
  input dn_rx_valid;
  input dn_rx_sop;
  input dn_rx_eop;
  input [3:0] dn_rx_path;
  input [127:0] dn_rx_data;
  output dn_rx_credit;
  output dn_rx_ready;
  output dn_tx_valid;
  output dn_tx_sop;
  output dn_tx_eop;
  output [3:0] dn_tx_path;
  output [127:0] dn_tx_data;
  output clk_east;

  // north, register port
  input clk_reg;
  input rst_reg_n;
  input reg_req;
  input reg_write;
  input [15:0] reg_addr;
  input [31:0] reg_wdata;
  output reg_ack;
  output reg_error;
  output [31:0] reg_rdata;

  // north, path loss, reset and scan
  input [15:0] path_lost;
  input rst_n;
  input test_mode;
  input scan_en;
  input clk_scan;
  input [15:0] scan_in;
  output [15:0] scan_out;

  // south
  input clk_ref;

  stirling_vse u_vse (
    .up_rx_valid(up_rx_valid),
    .up_rx_sop(up_rx_sop),
    .up_rx_eop(up_rx_eop),
    .up_rx_data(up_rx_data),
    .up_rx_credit(up_rx_credit),
    .up_rx_ready(up_rx_ready),
    .up_tx_valid(up_tx_valid),
    .up_tx_sop(up_tx_sop),
    .up_tx_eop(up_tx_eop),
    .up_tx_data(up_tx_data),
    .clk_west(clk_west),
    .dn_rx_valid(dn_rx_valid),
    .dn_rx_sop(dn_rx_sop),
    .dn_rx_eop(dn_rx_eop),
    .dn_rx_path(dn_rx_path),
    .dn_rx_data(dn_rx_data),
    .dn_rx_credit(dn_rx_credit),
    .dn_rx_ready(dn_rx_ready),
    .dn_tx_valid(dn_tx_valid),
    .dn_tx_sop(dn_tx_sop),
    .dn_tx_eop(dn_tx_eop),
    .dn_tx_path(dn_tx_path),
    .dn_tx_data(dn_tx_data),
    .clk_east(clk_east),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata),
    .path_lost(path_lost),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_scan(clk_scan),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .clk_ref(clk_ref)
  );

endmodule
