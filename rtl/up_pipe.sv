module up_pipe
  import vse_pkg::*;
#(
  parameter int BRIDGES = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                head_valid,
  input  logic                head_sop,
  input  logic                head_eop,
  input  logic [3:0]          head_path,
  input  logic [127:0]        head_data,
  input  logic                head_inject,
  output logic                lookup_valid,
  output logic [3:0]          lookup_path,
  output logic [7:0]          lookup_bus,
  input  logic [7:0]          lookup_global,
  output logic                cmp_valid,
  output logic [1:0]          cmp_space,
  output logic [63:0]         cmp_addr,
  output logic [7:0]          cmp_bus,
  input  logic                res_valid,
  input  logic                res_hit,
  input  logic [BIDX_W-1:0]   res_bridge,
  input  logic [3:0]          res_path,
  input  logic                res_own_window,
  input  logic                res_master,
  output logic                ur_valid,
  output logic [127:0]        ur_flit,
  output logic [3:0]          ur_path,
  input  logic                ur_full,
  input  logic [127:0]        inj_flit0,
  input  logic [31:0]         inj_flit1,
  output logic                inj_pop,
  output logic                tx_valid,
  output logic                tx_sop,
  output logic                tx_eop,
  output logic [127:0]        tx_data,
  output logic                ur_event,
  output logic                drop_event,
  output logic                ur_lost_event
);
endmodule
