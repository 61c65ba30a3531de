module csr #(
  parameter int BRIDGES = 32
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        xreq,
  input  logic        xwrite,
  input  logic [15:0] xaddr,
  input  logic [31:0] xwdata,
  output logic        xack,
  output logic        xerror,
  output logic [31:0] xrdata,
  output logic        xbusy,
  output logic        acc_req,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_ack,
  input  logic        acc_error,
  input  logic [31:0] acc_rdata,
  input  logic [5:0]  pll_divider,
  input  logic        mon_done,
  input  logic [15:0] mon_count,
  input  logic        dn_ur_event,
  input  logic        dn_drop_event,
  input  logic        up_ur_event,
  input  logic        up_drop_event,
  input  logic        up_ur_lost_event
);
endmodule
