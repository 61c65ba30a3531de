module pll_control (
  input  logic        clk_reg,
  input  logic        pll_rst_n,
  input  logic        test_mode,
  input  logic        sel,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        pll_lock,
  input  logic        core_ready,
  output logic        pll_enable,
  output logic [5:0]  pll_divider
);
endmodule
