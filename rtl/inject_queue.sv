module inject_queue #(
  parameter bit RESERVED = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  stamp_count,
  input  logic         a_valid,
  input  logic [1:0]   a_flits,
  input  logic [3:0]   a_path,
  input  logic [127:0] a_flit0,
  input  logic [31:0]  a_flit1,
  input  logic         b_valid,
  input  logic [1:0]   b_flits,
  input  logic [3:0]   b_path,
  input  logic [127:0] b_flit0,
  input  logic [31:0]  b_flit1,
  output logic         full,
  output logic         np_can_issue,
  input  logic         np_reserve,
  input  logic         unreserve,
  output logic         msi_can_reserve,
  input  logic         msi_reserve,
  output logic         ready,
  output logic [1:0]   flits,
  input  logic         issue,
  output logic [127:0] merge_flit0,
  output logic [31:0]  merge_flit1,
  output logic [3:0]   merge_path,
  input  logic         pop
);
endmodule
