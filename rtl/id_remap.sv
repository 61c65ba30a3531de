module id_remap
  import vse_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                lookup_valid,
  input  logic [3:0]          lookup_path,
  input  logic [7:0]          lookup_bus,
  output logic [7:0]          lookup_global,
  input  logic [7:0]          rev_bus,
  output logic                rev_valid,
  output logic [7:0]          rev_local,
  output logic [PATHS*8-1:0]  path_secondary,
  output logic [PATHS*8-1:0]  local_secondary,
  input  logic                psec_we,
  input  logic [3:0]          psec_path,
  input  logic [7:0]          psec_value,
  input  logic                lsec_we,
  input  logic [3:0]          lsec_path,
  input  logic [7:0]          lsec_value,
  input  logic                tab_req,
  input  logic                tab_write,
  input  logic [3:0]          tab_path,
  input  logic [7:0]          tab_bus,
  input  logic [8:0]          tab_wdata,
  output logic                tab_ack,
  output logic [8:0]          tab_rdata
);
endmodule
