module ring_pll (
  input  logic       ref_clk,
  input  logic       enable,
  input  logic [5:0] divider,
  output logic       clk_out,
  output logic       lock
);

  timeunit 1ns;
  timeprecision 1fs;

  real ref_period = 0.0;
  real last_ref_edge = 0.0;
  bit ref_seen = 1'b0;
  int ref_edges = 0;
  bit running = 1'b0;
  bit locked = 1'b0;
  int unsigned run_id = 0;

  function automatic real half_period();
    int factor;
    factor = divider == 6'd0 ? 1 : int'(divider);
    return ref_period / (2.0 * real'(factor) * (1.0 + pll_stim_pkg::offset_ppm / 1.0e6));
  endfunction

  initial begin
    clk_out = 1'b0;
    lock = 1'b0;
  end

  // reference period and lock count, lose_lock is sampled on reference edges
  initial forever begin
    @(posedge ref_clk);
    if (ref_seen)
      ref_period = $realtime - last_ref_edge;
    ref_seen = 1'b1;
    last_ref_edge = $realtime;
    if (enable === 1'b1 && ref_period > 0.0 && divider != 6'd0) begin
      if (!running) begin
        run_id = run_id + 1;
        running = 1'b1;
      end
      if (ref_edges < pll_stim_pkg::lock_ref_cycles)
        ref_edges = ref_edges + 1;
      if (ref_edges >= pll_stim_pkg::lock_ref_cycles)
        locked = 1'b1;
    end
    lock = locked & ~pll_stim_pkg::lose_lock;
  end

  // disable stops the output low and drops lock at once
  initial forever begin
    @(negedge enable);
    running = 1'b0;
    locked = 1'b0;
    ref_edges = 0;
    clk_out = 1'b0;
    lock = 1'b0;
  end

  // each edge is placed from the time at which the present frequency took effect,
  // not from the previous edge, so that rounding to the time step never accumulates
  always begin
    real base;
    real half;
    real next_edge;
    real change;
    longint edges;
    int unsigned id;

    wait (running);
    id = run_id;
    half = half_period();
    base = $realtime;
    edges = 0;
    while (running && id == run_id) begin
      edges = edges + 1;
      next_edge = base + real'(edges) * half;
      // verilator lint_off ZERODLY
      #(next_edge - $realtime);
      // verilator lint_on ZERODLY
      if (running && id == run_id) begin
        clk_out = ~clk_out;
        change = half_period() - half;
        if (change > half * 1.0e-12 || change < -half * 1.0e-12) begin
          half = half_period();
          base = $realtime;
          edges = 0;
        end
      end
    end
  end

endmodule
