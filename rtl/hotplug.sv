module hotplug
  import vse_pkg::*;
#(
  parameter int BRIDGES = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [15:0]         path_lost,
  output logic [15:0]         path_down,
  input  logic [BRIDGES-1:0]  bridge_leaf,
  input  logic [BRIDGES*4-1:0] bridge_path,
  input  logic [BRIDGES-1:0]  msi_enable,
  output logic                msi_req,
  output logic [BIDX_W-1:0]   msi_bridge,
  input  logic                msi_ack,
  input  logic                status_we,
  input  logic [BIDX_W-1:0]   status_bridge,
  input  logic [31:0]         status_wdata,
  input  logic [BIDX_W-1:0]   rd_bridge,
  output logic [3:0]          rd_slot,
  output logic [3:0]          rd_link
);
endmodule
