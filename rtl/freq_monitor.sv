module freq_monitor (
  input  logic        clk_ref,
  input  logic        ref_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        done,
  output logic [15:0] count
);

  localparam logic [10:0] GATE_CYCLES = 11'd1024;
  localparam logic [10:0] PERIOD_LAST = 11'd1039;

  logic [10:0] ref_count_q;
  logic gate_q;
  logic gate_sync;
  logic gate_prev_q;
  logic armed_q;
  logic [15:0] cycles_q;
  logic [15:0] count_q;
  logic done_q;

  // reference gate, 1,024 cycles high and 16 low
  always_ff @(posedge clk_ref) begin
    if (!ref_rst_n) begin
      ref_count_q <= '0;
      gate_q <= 1'b0;
    end else begin
      if (ref_count_q == PERIOD_LAST)
        ref_count_q <= '0;
      else
        ref_count_q <= ref_count_q + 11'd1;
      gate_q <= ref_count_q < GATE_CYCLES;
    end
  end

  // the synchronizer has no reset, so that a gate already high when the core leaves
  // reset is not taken for a rising edge
  sync_2ff u_gate_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(gate_q),
    .q(gate_sync)
  );

  // block clock count over the gate
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      gate_prev_q <= 1'b1;
      armed_q <= 1'b0;
      cycles_q <= '0;
      count_q <= '0;
      done_q <= 1'b0;
    end else begin
      gate_prev_q <= gate_sync;
      done_q <= 1'b0;
      if (gate_sync && !gate_prev_q) begin
        armed_q <= 1'b1;
        cycles_q <= 16'd1;
      end else if (gate_sync && cycles_q != 16'hFFFF) begin
        cycles_q <= cycles_q + 16'd1;
      end
      if (!gate_sync && gate_prev_q && armed_q) begin
        count_q <= cycles_q;
        done_q <= 1'b1;
      end
    end
  end

  assign done = done_q;
  assign count = count_q;

endmodule
