module freq_monitor (
  input  logic        clk_ref,
  input  logic        ref_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        done,
  output logic [15:0] count
);
endmodule
