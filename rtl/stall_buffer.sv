module stall_buffer #(
  parameter bit DOWNSTREAM = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [3:0]   rx_path,
  input  logic [127:0] rx_data,
  output logic         rx_credit,
  output logic         rx_ready,
  output logic         head_valid,
  output logic         head_sop,
  output logic         head_eop,
  output logic [3:0]   head_path,
  output logic [127:0] head_data,
  output logic         head_inject,
  input  logic         hold_req,
  output logic         held,
  input  logic         cfg_release,
  output logic         cfg_write_wait,
  input  logic         np_can_issue,
  output logic         np_reserve,
  input  logic         inj_ready,
  input  logic [1:0]   inj_flits,
  output logic         inj_issue,
  output logic [15:0]  wr_count,
  output logic [15:0]  rd_count
);
endmodule
