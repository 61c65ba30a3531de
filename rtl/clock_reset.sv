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

  logic lock_clear_n;
  logic lock_meta_q;
  logic lock_sync_q;
  logic lock_seen_q;
  logic core_sync_n;
  logic regport_sync_n;
  logic pll_sync_n;
  logic ref_sync_n;
  logic func_select;

  // test-clock muxes
  clock_mux u_clk_mux (
    .clk_func(clk_pll),
    .clk_test(clk_scan),
    .test_mode(test_mode),
    .clk(clk)
  );

  clock_mux u_clk_reg_mux (
    .clk_func(clk_reg_pin),
    .clk_test(clk_scan),
    .test_mode(test_mode),
    .clk(clk_reg)
  );

  clock_mux u_clk_ref_mux (
    .clk_func(clk_ref_pin),
    .clk_test(clk_scan),
    .test_mode(test_mode),
    .clk(clk_ref)
  );

  // lock qualification of the core reset
  // these flops are kept off the scan chains and cleared while rst_n or the PLL enable is
  // low, because clk stops with the PLL and a lock left in them would release the core early
  assign lock_clear_n = rst_n & pll_enable;

  always_ff @(posedge clk or negedge lock_clear_n) begin
    if (!lock_clear_n) begin
      lock_meta_q <= 1'b0;
      lock_sync_q <= 1'b0;
      lock_seen_q <= 1'b0;
    end else begin
      lock_meta_q <= pll_lock;
      lock_sync_q <= lock_meta_q;
      if (lock_sync_q)
        lock_seen_q <= 1'b1;
    end
  end

  // one synchronizer per domain
  reset_sync u_core_reset_sync (
    .clk(clk),
    .arst_n(lock_seen_q),
    .rst_n(core_sync_n)
  );

  reset_sync u_regport_reset_sync (
    .clk(clk_reg),
    .arst_n(rst_reg_n),
    .rst_n(regport_sync_n)
  );

  reset_sync u_pll_reset_sync (
    .clk(clk_reg),
    .arst_n(rst_n),
    .rst_n(pll_sync_n)
  );

  reset_sync u_ref_reset_sync (
    .clk(clk_ref),
    .arst_n(rst_n),
    .rst_n(ref_sync_n)
  );

  // scan capture takes every reset from its pin
  // the muxes are kit cells placed by name, so that synthesis cannot merge them into the logic that
  // they reset. with test_mode low a pin then reaches no register but a reset_sync or the lock flops.
  INVx1_ASAP7_75t_L u_func_select (
    .A(test_mode),
    .Y(func_select)
  );

  AO22x2_ASAP7_75t_L u_core_reset_mux (
    .A1(core_sync_n),
    .A2(func_select),
    .B1(rst_n),
    .B2(test_mode),
    .Y(core_rst_n)
  );

  AO22x2_ASAP7_75t_L u_regport_reset_mux (
    .A1(regport_sync_n),
    .A2(func_select),
    .B1(rst_reg_n),
    .B2(test_mode),
    .Y(regport_rst_n)
  );

  AO22x2_ASAP7_75t_L u_pll_reset_mux (
    .A1(pll_sync_n),
    .A2(func_select),
    .B1(rst_n),
    .B2(test_mode),
    .Y(pll_rst_n)
  );

  AO22x2_ASAP7_75t_L u_ref_reset_mux (
    .A1(ref_sync_n),
    .A2(func_select),
    .B1(rst_n),
    .B2(test_mode),
    .Y(ref_rst_n)
  );

  // port gate, dropped with the pin or the enable without waiting for clk
  // lock_clear_n is low in test_mode, because the enable is forced low there, so it also
  // deselects the functional side of this mux
  AO22x2_ASAP7_75t_L u_core_port_gate (
    .A1(core_sync_n),
    .A2(lock_clear_n),
    .B1(rst_n),
    .B2(test_mode),
    .Y(core_port_n)
  );

endmodule
