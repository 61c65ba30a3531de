module clock_reset (
  input  logic clk_pll,
  input  logic clk_reg_pin,
  input  logic clk_ref_pin,
  input  logic clk_scan,
  input  logic test_mode,
  input  logic rst_n,
  input  logic rst_reg_n,
  input  logic pll_lock,
  input  logic pll_enable,
  output logic clk,
  output logic clk_reg,
  output logic clk_ref,
  output logic core_rst_n,
  output logic core_port_n,
  output logic regport_rst_n,
  output logic pll_rst_n,
  output logic ref_rst_n
);
endmodule
