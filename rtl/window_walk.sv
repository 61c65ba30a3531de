module window_walk
  import vse_pkg::*;
#(
  parameter int BRIDGES = 28,
  parameter int WIN_W = 152
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       start,
  output logic                       busy,
  output logic                       done,
  output logic                       error,
  input  logic                       error_clear,
  input  logic                       order_we,
  input  logic [BIDX_W-1:0]          order_wr_index,
  input  logic [BIDX_W-1:0]          order_wr_bridge,
  input  logic [BIDX_W-1:0]          order_rd_index,
  output logic [BIDX_W-1:0]          order_rd_bridge,
  input  logic [BRIDGES-1:0]         active,
  input  logic [BRIDGES*BIDX_W-1:0]  parent,
  input  logic [BRIDGES*3-1:0]       prog_cmd,
  input  logic [BRIDGES*WIN_W-1:0]   prog_win,
  input  logic [BRIDGES*3-1:0]       eff_flags,
  input  logic [BRIDGES*WIN_W-1:0]   eff_win,
  output logic                       eff_clear,
  output logic                       eff_we,
  output logic [BIDX_W-1:0]          eff_bridge,
  output logic [2:0]                 eff_flags_out,
  output logic [WIN_W-1:0]           eff_win_out
);

  // field offsets inside a window set
  localparam int IO_BASE = 0;
  localparam int IO_LIMIT = 20;
  localparam int MEM_BASE = 40;
  localparam int MEM_LIMIT = 52;
  localparam int PREF_BASE = 64;
  localparam int PREF_LIMIT = 108;

  localparam int SEL_W = $clog2(BRIDGES);

  localparam logic [1:0] MODE_ROOT = 2'd0;
  localparam logic [1:0] MODE_CHILD = 2'd1;
  localparam logic [1:0] MODE_EMPTY = 2'd2;

  // visiting order, identity after reset
  logic order_clk;
  logic [BIDX_W-1:0] order [BRIDGES];

  clock_gate u_order_gate (
    .clk(clk),
    .enable(order_we | !rst_n),
    .test_enable(scan_en),
    .gclk(order_clk)
  );

  always_ff @(posedge order_clk) begin
    for (int i = 0; i < BRIDGES; i++) begin
      if (!rst_n)
        order[i] <= BIDX_W'(i);
      else if (order_we && order_wr_index == BIDX_W'(i))
        order[i] <= order_wr_bridge;
    end
  end

  assign order_rd_bridge = order_rd_index < BIDX_W'(BRIDGES) ? order[order_rd_index[SEL_W-1:0]] : '0;

  // fetch, one entry a cycle
  logic fetch_active;
  logic [BIDX_W-1:0] index;
  logic fetching;
  logic w1_valid;
  logic w1_last;
  logic [BIDX_W-1:0] w1_bridge;
  logic [BIDX_W-1:0] w1_parent;
  logic [BIDX_W-1:0] index_step;
  logic [BIDX_W-1:0] index_next;
  logic [BIDX_W-1:0] fetch_bridge;

  assign fetching = (start && !busy) || fetch_active;

  assign index_step = index == BIDX_W'(BRIDGES - 1) ? '0 : index + 1'b1;

  always_comb begin
    index_next = index;
    if (fetching)
      index_next = index_step;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      index <= '0;
      w1_valid <= 1'b0;
      w1_last <= 1'b0;
    end else begin
      w1_valid <= fetching;
      w1_last <= fetching && index == BIDX_W'(BRIDGES - 1);
      index <= index_next;
      if (fetching)
        fetch_active <= index != BIDX_W'(BRIDGES - 1);
    end
  end

  // the entry for the next cycle is read one cycle ahead. Both candidates are read from the
  // index register and fetching picks one last, because start comes late from the engine.
  always_ff @(posedge clk) begin
    if (fetching)
      fetch_bridge <= order[index_step[SEL_W-1:0]];
    else
      fetch_bridge <= order[index[SEL_W-1:0]];
  end

  always_ff @(posedge clk) begin
    if (fetching) begin
      w1_bridge <= fetch_bridge;
      w1_parent <= fetch_bridge < BIDX_W'(BRIDGES) ? parent[fetch_bridge * BIDX_W +: BIDX_W] : '0;
    end
  end

  assign eff_clear = start && !busy;

  // parent read
  logic in_range;
  logic parent_in_range;
  logic [BRIDGES-1:0] visited;
  logic parent_visited;
  logic [1:0] w1_mode;
  logic w1_error;

  logic w2_valid;
  logic [BIDX_W-1:0] w2_bridge;
  logic [1:0] w2_mode;
  logic w2_active;
  logic w2_bypass;
  logic [2:0] w2_cmd;
  logic [WIN_W-1:0] w2_prog;
  logic [2:0] w2_parent_flags;
  logic [WIN_W-1:0] w2_parent_win;

  assign in_range = w1_bridge < BIDX_W'(BRIDGES);
  assign parent_in_range = w1_parent < BIDX_W'(BRIDGES);
  assign parent_visited = parent_in_range && visited[w1_parent[SEL_W-1:0]];

  always_comb begin
    w1_error = 1'b0;
    if (w1_bridge == '0)
      w1_mode = MODE_ROOT;
    else if (!active[w1_bridge[SEL_W-1:0]])
      w1_mode = MODE_EMPTY;
    else if (parent_visited)
      w1_mode = MODE_CHILD;
    else begin
      w1_mode = MODE_EMPTY;
      w1_error = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w2_valid <= 1'b0;
      visited <= '0;
      error <= 1'b0;
    end else begin
      w2_valid <= w1_valid && in_range;
      if (eff_clear)
        visited <= '0;
      else if (w1_valid && in_range)
        visited[w1_bridge[SEL_W-1:0]] <= 1'b1;
      if (w1_valid && in_range && w1_error)
        error <= 1'b1;
      else if (error_clear)
        error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (w1_valid) begin
      w2_bridge <= w1_bridge;
      w2_mode <= w1_mode;
      w2_active <= active[w1_bridge[SEL_W-1:0]];
      w2_bypass <= w2_valid && w1_parent == w2_bridge;
      w2_cmd <= prog_cmd[w1_bridge * 3 +: 3];
      w2_prog <= prog_win[w1_bridge * WIN_W +: WIN_W];
      w2_parent_flags <= eff_flags[w1_parent * 3 +: 3];
      w2_parent_win <= eff_win[w1_parent * WIN_W +: WIN_W];
    end
  end

  // clip and write, with the bypass of the entry written just before
  logic [2:0] last_flags;
  logic [WIN_W-1:0] last_win;
  logic [2:0] up_flags;
  logic [WIN_W-1:0] up_win;
  logic [WIN_W-1:0] clipped;

  assign up_flags = w2_bypass ? last_flags : w2_parent_flags;
  assign up_win = w2_bypass ? last_win : w2_parent_win;

  function automatic logic [43:0] pick_max(input logic [43:0] a, input logic [43:0] b);
    return a > b ? a : b;
  endfunction

  function automatic logic [43:0] pick_min(input logic [43:0] a, input logic [43:0] b);
    return a < b ? a : b;
  endfunction

  always_comb begin
    clipped[IO_BASE +: 20] = 20'(pick_max(44'(w2_prog[IO_BASE +: 20]), 44'(up_win[IO_BASE +: 20])));
    clipped[IO_LIMIT +: 20] = 20'(pick_min(44'(w2_prog[IO_LIMIT +: 20]), 44'(up_win[IO_LIMIT +: 20])));
    clipped[MEM_BASE +: 12] = 12'(pick_max(44'(w2_prog[MEM_BASE +: 12]), 44'(up_win[MEM_BASE +: 12])));
    clipped[MEM_LIMIT +: 12] = 12'(pick_min(44'(w2_prog[MEM_LIMIT +: 12]), 44'(up_win[MEM_LIMIT +: 12])));
    clipped[PREF_BASE +: 44] = pick_max(w2_prog[PREF_BASE +: 44], up_win[PREF_BASE +: 44]);
    clipped[PREF_LIMIT +: 44] = pick_min(w2_prog[PREF_LIMIT +: 44], up_win[PREF_LIMIT +: 44]);
  end

  always_comb begin
    case (w2_mode)
      MODE_ROOT: begin
        eff_flags_out = w2_active ? w2_cmd : 3'b000;
        eff_win_out = w2_prog;
      end
      MODE_CHILD: begin
        eff_flags_out = w2_cmd & up_flags;
        eff_win_out = clipped;
      end
      default: begin
        eff_flags_out = 3'b000;
        eff_win_out = w2_prog;
      end
    endcase
  end

  assign eff_we = w2_valid;
  assign eff_bridge = w2_bridge;

  always_ff @(posedge clk) begin
    if (w2_valid) begin
      last_flags <= eff_flags_out;
      last_win <= eff_win_out;
    end
  end

  assign busy = fetch_active || w1_valid || w2_valid;
  assign done = w1_valid && w1_last;

endmodule
