module pll_control (
  input  logic        clk_reg,
  input  logic        pll_rst_n,
  input  logic        test_mode,
  input  logic        sel,
  input  logic        write,
  input  logic [7:0]  addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] rdata,
  input  logic        pll_lock,
  input  logic        core_ready,
  output logic        pll_enable,
  output logic [5:0]  pll_divider,
  output logic        pll_locked
);

  localparam logic [7:0] CTRL_ADDR = 8'h00;
  localparam logic [7:0] STATUS_ADDR = 8'h04;
  localparam logic [5:0] DIVIDER_RESET = 6'd12;

  logic ctrl_write;
  logic status_write;
  logic enable_q;
  logic [5:0] divider_q;
  logic lock_sync;
  logic lock_prev_q;
  logic lock_lost_q;

  assign ctrl_write = sel & write & (addr == CTRL_ADDR);
  assign status_write = sel & write & (addr == STATUS_ADDR);

  // PLL_CTRL, the divider is taken only while the PLL is disabled
  always_ff @(posedge clk_reg) begin
    if (!pll_rst_n) begin
      enable_q <= 1'b0;
      divider_q <= DIVIDER_RESET;
    end else if (ctrl_write) begin
      enable_q <= wdata[0];
      if (!enable_q)
        divider_q <= wdata[13:8];
    end
  end

  // lock status
  sync_2ff u_lock_sync (
    .clk(clk_reg),
    .rst_n(pll_rst_n),
    .d(pll_lock),
    .q(lock_sync)
  );

  always_ff @(posedge clk_reg) begin
    if (!pll_rst_n) begin
      lock_prev_q <= 1'b0;
      lock_lost_q <= 1'b0;
    end else begin
      lock_prev_q <= lock_sync;
      if (lock_prev_q && !lock_sync && enable_q)
        lock_lost_q <= 1'b1;
      else if (status_write && wdata[1])
        lock_lost_q <= 1'b0;
    end
  end

  // read data
  always_comb begin
    rdata = '0;
    case (addr)
      CTRL_ADDR: begin
        rdata[0] = enable_q;
        rdata[13:8] = divider_q;
      end
      STATUS_ADDR: begin
        rdata[0] = lock_sync;
        rdata[1] = lock_lost_q;
        rdata[2] = core_ready;
      end
      default: rdata = '0;
    endcase
  end

  assign pll_enable = enable_q & ~test_mode;
  assign pll_divider = divider_q;
  assign pll_locked = lock_sync;

endmodule
