module window_array
  import vse_pkg::*;
#(
  parameter int BRIDGES = 28
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                dn_cmp_valid,
  input  logic [1:0]          dn_cmp_space,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]         dn_cmp_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]          dn_cmp_bus,
  input  logic [4:0]          dn_cmp_dev,
  output logic                dn_res_valid,
  output logic                dn_res_hit,
  output logic [BIDX_W-1:0]   dn_res_bridge,
  output logic                dn_res_leaf,
  output logic [3:0]          dn_res_path,
  output logic                dn_res_sec_match,
  output logic                dn_res_child_hit,
  output logic [BIDX_W-1:0]   dn_res_child,
  input  logic                up_cmp_valid,
  input  logic [1:0]          up_cmp_space,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]         up_cmp_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]          up_cmp_bus,
  output logic                up_res_valid,
  output logic                up_res_hit,
  output logic [BIDX_W-1:0]   up_res_bridge,
  output logic [3:0]          up_res_path,
  output logic                up_res_own_window,
  output logic                up_res_master,
  input  logic                win_we,
  input  logic [BIDX_W-1:0]   win_bridge,
  input  logic [3:0]          win_reg,
  input  logic [31:0]         win_wdata,
  input  logic [BIDX_W-1:0]   win_rd_bridge,
  input  logic [3:0]          win_rd_reg,
  output logic [31:0]         win_rd_data,
  output logic [15:0]         win_rd_cid,
  input  logic                walk_start,
  output logic                walk_busy,
  output logic                walk_done,
  output logic                walk_error,
  input  logic                walk_error_clear,
  input  logic                order_we,
  input  logic [BIDX_W-1:0]   order_wr_index,
  input  logic [BIDX_W-1:0]   order_wr_bridge,
  output logic [BRIDGES-1:0]  bridge_leaf,
  output logic [BRIDGES*4-1:0] bridge_path
);

  localparam int WIN_W = 152;
  localparam int IO_BASE = 0;
  localparam int IO_LIMIT = 20;
  localparam int MEM_BASE = 40;
  localparam int MEM_LIMIT = 52;
  localparam int PREF_BASE = 64;
  localparam int PREF_LIMIT = 108;

  // window register codes
  localparam logic [3:0] REG_COMMAND = 4'd0;
  localparam logic [3:0] REG_BUS = 4'd1;
  localparam logic [3:0] REG_IO = 4'd2;
  localparam logic [3:0] REG_MEM = 4'd3;
  localparam logic [3:0] REG_PREF = 4'd4;
  localparam logic [3:0] REG_PREF_BASE_HI = 4'd5;
  localparam logic [3:0] REG_PREF_LIMIT_HI = 4'd6;
  localparam logic [3:0] REG_IO_HI = 4'd7;
  localparam logic [3:0] REG_TOPOLOGY = 4'd8;
  localparam logic [3:0] REG_ORDER = 4'd9;
  localparam int REGS = 9;
  localparam int SEL_W = $clog2(BRIDGES);

  // programmed registers
  logic [2:0] command [BRIDGES];
  logic [7:0] primary [BRIDGES];
  logic [7:0] secondary [BRIDGES];
  logic [7:0] subordinate [BRIDGES];
  logic [3:0] io_base_lo [BRIDGES];
  logic [3:0] io_limit_lo [BRIDGES];
  logic [11:0] mem_base [BRIDGES];
  logic [11:0] mem_limit [BRIDGES];
  logic [11:0] pref_base_lo [BRIDGES];
  logic [11:0] pref_limit_lo [BRIDGES];
  logic [31:0] pref_base_hi [BRIDGES];
  logic [31:0] pref_limit_hi [BRIDGES];
  logic [15:0] io_base_hi [BRIDGES];
  logic [15:0] io_limit_hi [BRIDGES];
  logic active [BRIDGES];
  logic [BIDX_W-1:0] parent [BRIDGES];
  logic [4:0] device [BRIDGES];
  logic [3:0] path [BRIDGES];

  // effective windows
  logic [2:0] eff_flags [BRIDGES];
  logic [WIN_W-1:0] eff_win [BRIDGES];

  logic eff_clear;
  logic eff_we;
  logic [BIDX_W-1:0] eff_bridge;
  logic [2:0] eff_flags_new;
  logic [WIN_W-1:0] eff_win_new;

  for (genvar b = 0; b < BRIDGES; b++) begin : g_bridge
    logic [REGS-1:0] reg_clk;
    logic eff_clk;
    logic [2:0] command_q;
    logic [7:0] primary_q;
    logic [7:0] secondary_q;
    logic [7:0] subordinate_q;
    logic [3:0] io_base_lo_q;
    logic [3:0] io_limit_lo_q;
    logic [11:0] mem_base_q;
    logic [11:0] mem_limit_q;
    logic [11:0] pref_base_lo_q;
    logic [11:0] pref_limit_lo_q;
    logic [31:0] pref_base_hi_q;
    logic [31:0] pref_limit_hi_q;
    logic [15:0] io_base_hi_q;
    logic [15:0] io_limit_hi_q;
    logic active_q;
    logic [BIDX_W-1:0] parent_q;
    logic [4:0] device_q;
    logic [3:0] path_q;
    logic [2:0] eff_flags_q;
    logic [WIN_W-1:0] eff_win_q;

    for (genvar r = 0; r < REGS; r++) begin : g_gate
      clock_gate u_gate (
        .clk(clk),
        .enable(!rst_n || (win_we && win_bridge == BIDX_W'(b) && win_reg == 4'(r))),
        .test_enable(scan_en),
        .gclk(reg_clk[r])
      );
    end

    always_ff @(posedge reg_clk[REG_COMMAND]) begin
      if (!rst_n)
        command_q <= '0;
      else
        command_q <= win_wdata[2:0];
    end

    always_ff @(posedge reg_clk[REG_BUS]) begin
      if (!rst_n) begin
        primary_q <= '0;
        secondary_q <= '0;
        subordinate_q <= '0;
      end else begin
        primary_q <= win_wdata[7:0];
        secondary_q <= win_wdata[15:8];
        subordinate_q <= win_wdata[23:16];
      end
    end

    always_ff @(posedge reg_clk[REG_IO]) begin
      if (!rst_n) begin
        io_base_lo_q <= '0;
        io_limit_lo_q <= '0;
      end else begin
        io_base_lo_q <= win_wdata[7:4];
        io_limit_lo_q <= win_wdata[15:12];
      end
    end

    always_ff @(posedge reg_clk[REG_MEM]) begin
      if (!rst_n) begin
        mem_base_q <= '0;
        mem_limit_q <= '0;
      end else begin
        mem_base_q <= win_wdata[15:4];
        mem_limit_q <= win_wdata[31:20];
      end
    end

    always_ff @(posedge reg_clk[REG_PREF]) begin
      if (!rst_n) begin
        pref_base_lo_q <= '0;
        pref_limit_lo_q <= '0;
      end else begin
        pref_base_lo_q <= win_wdata[15:4];
        pref_limit_lo_q <= win_wdata[31:20];
      end
    end

    always_ff @(posedge reg_clk[REG_PREF_BASE_HI]) begin
      if (!rst_n)
        pref_base_hi_q <= '0;
      else
        pref_base_hi_q <= win_wdata;
    end

    always_ff @(posedge reg_clk[REG_PREF_LIMIT_HI]) begin
      if (!rst_n)
        pref_limit_hi_q <= '0;
      else
        pref_limit_hi_q <= win_wdata;
    end

    always_ff @(posedge reg_clk[REG_IO_HI]) begin
      if (!rst_n) begin
        io_base_hi_q <= '0;
        io_limit_hi_q <= '0;
      end else begin
        io_base_hi_q <= win_wdata[15:0];
        io_limit_hi_q <= win_wdata[31:16];
      end
    end

    always_ff @(posedge reg_clk[REG_TOPOLOGY]) begin
      if (!rst_n) begin
        active_q <= 1'b0;
        parent_q <= '0;
        device_q <= '0;
        path_q <= '0;
      end else begin
        active_q <= win_wdata[0];
        parent_q <= win_wdata[13:8];
        device_q <= win_wdata[20:16];
        path_q <= win_wdata[27:24];
      end
    end

    // the walk clears every enable at its start and then writes one bridge a cycle
    clock_gate u_eff_gate (
      .clk(clk),
      .enable(!rst_n || eff_clear || (eff_we && eff_bridge == BIDX_W'(b))),
      .test_enable(scan_en),
      .gclk(eff_clk)
    );

    always_ff @(posedge eff_clk) begin
      if (!rst_n || eff_clear)
        eff_flags_q <= '0;
      else
        eff_flags_q <= eff_flags_new;
    end

    always_ff @(posedge eff_clk) begin
      eff_win_q <= eff_win_new;
    end

    assign command[b] = command_q;
    assign primary[b] = primary_q;
    assign secondary[b] = secondary_q;
    assign subordinate[b] = subordinate_q;
    assign io_base_lo[b] = io_base_lo_q;
    assign io_limit_lo[b] = io_limit_lo_q;
    assign mem_base[b] = mem_base_q;
    assign mem_limit[b] = mem_limit_q;
    assign pref_base_lo[b] = pref_base_lo_q;
    assign pref_limit_lo[b] = pref_limit_lo_q;
    assign pref_base_hi[b] = pref_base_hi_q;
    assign pref_limit_hi[b] = pref_limit_hi_q;
    assign io_base_hi[b] = io_base_hi_q;
    assign io_limit_hi[b] = io_limit_hi_q;
    assign active[b] = active_q;
    assign parent[b] = parent_q;
    assign device[b] = device_q;
    assign path[b] = path_q;
    assign eff_flags[b] = eff_flags_q;
    assign eff_win[b] = eff_win_q;
  end

  // walk
  logic [BRIDGES-1:0] active_bits;
  logic [BRIDGES*BIDX_W-1:0] parent_bits;
  logic [BRIDGES*3-1:0] command_bits;
  logic [BRIDGES*WIN_W-1:0] prog_bits;
  logic [BRIDGES*3-1:0] eff_flag_bits;
  logic [BRIDGES*WIN_W-1:0] eff_win_bits;
  logic [BIDX_W-1:0] order_rd_bridge;

  always_comb begin
    for (int b = 0; b < BRIDGES; b++) begin
      active_bits[b] = active[b];
      parent_bits[b * BIDX_W +: BIDX_W] = parent[b];
      command_bits[b * 3 +: 3] = command[b];
      prog_bits[b * WIN_W + IO_BASE +: 20] = {io_base_hi[b], io_base_lo[b]};
      prog_bits[b * WIN_W + IO_LIMIT +: 20] = {io_limit_hi[b], io_limit_lo[b]};
      prog_bits[b * WIN_W + MEM_BASE +: 12] = mem_base[b];
      prog_bits[b * WIN_W + MEM_LIMIT +: 12] = mem_limit[b];
      prog_bits[b * WIN_W + PREF_BASE +: 44] = {pref_base_hi[b], pref_base_lo[b]};
      prog_bits[b * WIN_W + PREF_LIMIT +: 44] = {pref_limit_hi[b], pref_limit_lo[b]};
      eff_flag_bits[b * 3 +: 3] = eff_flags[b];
      eff_win_bits[b * WIN_W +: WIN_W] = eff_win[b];
    end
  end

  window_walk #(.BRIDGES(BRIDGES), .WIN_W(WIN_W)) u_walk (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(walk_start),
    .busy(walk_busy),
    .done(walk_done),
    .error(walk_error),
    .error_clear(walk_error_clear),
    .order_we(order_we),
    .order_wr_index(order_wr_index),
    .order_wr_bridge(order_wr_bridge),
    .order_rd_index(win_rd_bridge),
    .order_rd_bridge(order_rd_bridge),
    .active(active_bits),
    .parent(parent_bits),
    .prog_cmd(command_bits),
    .prog_win(prog_bits),
    .eff_flags(eff_flag_bits),
    .eff_win(eff_win_bits),
    .eff_clear(eff_clear),
    .eff_we(eff_we),
    .eff_bridge(eff_bridge),
    .eff_flags_out(eff_flags_new),
    .eff_win_out(eff_win_new)
  );

  // register read for the engine
  logic [SEL_W-1:0] rd;
  logic [SEL_W-1:0] rd_parent;

  assign rd = win_rd_bridge[SEL_W-1:0];
  assign rd_parent = parent[rd][SEL_W-1:0];

  always_comb begin
    win_rd_data = '0;
    win_rd_cid = '0;
    if (win_rd_bridge < BIDX_W'(BRIDGES)) begin
      case (win_rd_reg)
        REG_COMMAND: win_rd_data = {29'd0, command[rd]};
        REG_BUS: win_rd_data = {8'd0, subordinate[rd], secondary[rd], primary[rd]};
        REG_IO: win_rd_data = {16'd0, io_limit_lo[rd], 4'd0, io_base_lo[rd], 4'd0};
        REG_MEM: win_rd_data = {mem_limit[rd], 4'd0, mem_base[rd], 4'd0};
        REG_PREF: win_rd_data = {pref_limit_lo[rd], 4'd0, pref_base_lo[rd], 4'd0};
        REG_PREF_BASE_HI: win_rd_data = pref_base_hi[rd];
        REG_PREF_LIMIT_HI: win_rd_data = pref_limit_hi[rd];
        REG_IO_HI: win_rd_data = {io_limit_hi[rd], io_base_hi[rd]};
        REG_TOPOLOGY: win_rd_data = {4'd0, path[rd], 3'd0, device[rd], 2'd0, parent[rd], 7'd0, active[rd]};
        default: win_rd_data = '0;
      endcase
      if (parent[rd] < BIDX_W'(BRIDGES))
        win_rd_cid = {secondary[rd_parent], device[rd], 3'd0};
    end
    if (win_rd_reg == REG_ORDER)
      win_rd_data = {26'd0, order_rd_bridge};
  end

  // topology decode
  logic [BRIDGES-1:0] child_of [BRIDGES];
  logic [BRIDGES-1:0] has_children;

  always_comb begin
    for (int b = 0; b < BRIDGES; b++) begin
      for (int c = 0; c < BRIDGES; c++)
        child_of[b][c] = c != b && parent[c] == BIDX_W'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      has_children <= '0;
    else begin
      for (int b = 0; b < BRIDGES; b++)
        has_children[b] <= |(child_of[b] & active_bits);
    end
  end

  // the parent decode is kept in flops, off the resolve path, and reloaded after each topology write
  logic topology_written;
  logic child_clk;
  logic [BRIDGES-1:0] child_q [BRIDGES];

  always_ff @(posedge clk) begin
    if (!rst_n)
      topology_written <= 1'b0;
    else
      topology_written <= win_we && win_reg == REG_TOPOLOGY;
  end

  clock_gate u_child_gate (
    .clk(clk),
    .enable(!rst_n || topology_written),
    .test_enable(scan_en),
    .gclk(child_clk)
  );

  always_ff @(posedge child_clk) begin
    for (int b = 0; b < BRIDGES; b++)
      child_q[b] <= child_of[b] & active_bits;
  end

  always_comb begin
    for (int b = 0; b < BRIDGES; b++) begin
      bridge_leaf[b] = active[b] && !has_children[b];
      bridge_path[b * 4 +: 4] = path[b];
    end
  end

  // compare, stage 4
  logic dn_hi_zero;
  logic up_hi_zero;
  logic [BRIDGES-1:0] dn_hit;
  logic [BRIDGES-1:0] dn_sec_eq;
  logic [BRIDGES-1:0] dn_dev_eq;
  logic [BRIDGES-1:0] dn_child_match;
  logic [BRIDGES-1:0] up_hit;
  logic [BRIDGES-1:0] up_own;

  assign dn_hi_zero = dn_cmp_addr[63:32] == 32'd0;
  assign up_hi_zero = up_cmp_addr[63:32] == 32'd0;

  // unsigned a >= b, from greater and equal of eight-bit chunks merged in pairs as a log-depth
  // tree. The default mapping is a ripple chain, too slow behind the broadcast.
  function automatic logic at_least(input logic [63:0] a, input logic [63:0] b);
    logic [7:0] greater;
    logic [7:0] equal;
    for (int c = 0; c < 8; c++) begin
      greater[c] = a[8 * c +: 8] > b[8 * c +: 8];
      equal[c] = a[8 * c +: 8] == b[8 * c +: 8];
    end
    for (int span = 1; span < 8; span = span * 2) begin
      for (int i = 0; i + span < 8; i = i + 2 * span) begin
        greater[i] = greater[i + span] | (equal[i + span] & greater[i]);
        equal[i] = equal[i + span] & equal[i];
      end
    end
    return greater[0] | equal[0];
  endfunction

  function automatic logic window_hit(
    input logic [1:0] space,
    input logic [63:12] addr,
    input logic hi_zero,
    input logic [1:0] flags,
    input logic [WIN_W-1:0] win
  );
    logic pref_hit;
    logic mem_hit;
    logic io_hit;
    pref_hit = at_least(64'(addr[63:20]), 64'(win[PREF_BASE +: 44])) && at_least(64'(win[PREF_LIMIT +: 44]), 64'(addr[63:20]));
    mem_hit = hi_zero && at_least(64'(addr[31:20]), 64'(win[MEM_BASE +: 12])) && at_least(64'(win[MEM_LIMIT +: 12]), 64'(addr[31:20]));
    io_hit = hi_zero && at_least(64'(addr[31:12]), 64'(win[IO_BASE +: 20])) && at_least(64'(win[IO_LIMIT +: 20]), 64'(addr[31:12]));
    if (space == SPACE_MEM)
      return flags[1] && (pref_hit || mem_hit);
    if (space == SPACE_IO)
      return flags[0] && io_hit;
    return 1'b0;
  endfunction

  always_comb begin
    for (int b = 0; b < BRIDGES; b++) begin
      logic dn_bus_hit;
      logic up_bus_hit;
      dn_bus_hit = active[b] && dn_cmp_bus >= secondary[b] && dn_cmp_bus <= subordinate[b];
      up_bus_hit = active[b] && up_cmp_bus >= secondary[b] && up_cmp_bus <= subordinate[b];
      if (dn_cmp_space == SPACE_BUS)
        dn_hit[b] = dn_bus_hit;
      else
        dn_hit[b] = window_hit(dn_cmp_space, dn_cmp_addr[63:12], dn_hi_zero, eff_flags[b][1:0], eff_win[b]);
      dn_sec_eq[b] = dn_cmp_bus == secondary[b];
      dn_dev_eq[b] = b != 0 && active[b] && dn_cmp_dev == device[b];
      up_hit[b] = up_bus_hit;
      up_own[b] = window_hit(up_cmp_space, up_cmp_addr[63:12], up_hi_zero, eff_flags[b][1:0], eff_win[b]);
    end
  end

  // child lookup for configuration requests, done at compare so that resolve only picks the
  // lowest bridge whose parent is another bridge with the request's bus as its secondary bus
  always_comb begin
    for (int c = 0; c < BRIDGES; c++)
      dn_child_match[c] = dn_dev_eq[c] && parent[c] != BIDX_W'(c) && parent[c] < BIDX_W'(BRIDGES) && dn_sec_eq[parent[c][SEL_W-1:0]];
  end

  logic dn_cmp_clk;
  logic up_cmp_clk;
  logic dn_valid4;
  logic up_valid4;
  logic [BRIDGES-1:0] dn_sec_eq_q;
  logic [BRIDGES-1:0] dn_child_match_q;
  logic [BRIDGES-1:0] up_own_q;

  // the hit register is kept in one copy for each group of eight bridges in the resolve,
  // so that no hit bit drives the child clearing of every bridge
  localparam int GROUPS = (BRIDGES + 7) / 8;
  logic [BRIDGES-1:0] dn_hit_copy [GROUPS];
  logic [BRIDGES-1:0] up_hit_copy [GROUPS];

  clock_gate u_dn_cmp_gate (
    .clk(clk),
    .enable(dn_cmp_valid),
    .test_enable(scan_en),
    .gclk(dn_cmp_clk)
  );

  clock_gate u_up_cmp_gate (
    .clk(clk),
    .enable(up_cmp_valid),
    .test_enable(scan_en),
    .gclk(up_cmp_clk)
  );

  always_ff @(posedge dn_cmp_clk) begin
    for (int g = 0; g < GROUPS; g++)
      dn_hit_copy[g] <= dn_hit;
    dn_sec_eq_q <= dn_sec_eq;
    dn_child_match_q <= dn_child_match;
  end

  always_ff @(posedge up_cmp_clk) begin
    for (int g = 0; g < GROUPS; g++)
      up_hit_copy[g] <= up_hit;
    up_own_q <= up_own;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_valid4 <= 1'b0;
      up_valid4 <= 1'b0;
      dn_res_valid <= 1'b0;
      up_res_valid <= 1'b0;
    end else begin
      dn_valid4 <= dn_cmp_valid;
      up_valid4 <= up_cmp_valid;
      dn_res_valid <= dn_valid4;
      up_res_valid <= up_valid4;
    end
  end

  // resolve, stage 5: a child that also hits clears its parent, then the lowest index wins
  function automatic logic [BRIDGES-1:0] deepest(input logic [BRIDGES-1:0] copies [GROUPS]);
    logic [BRIDGES-1:0] kept;
    for (int b = 0; b < BRIDGES; b++)
      kept[b] = copies[b / 8][b] && !(|(copies[b / 8] & child_q[b]));
    return kept;
  endfunction

  // the bits below each one are or-ed as a log-depth prefix, not a chain
  function automatic logic [BRIDGES-1:0] lowest(input logic [BRIDGES-1:0] bits);
    logic [BRIDGES-1:0] below;
    below = bits << 1;
    for (int span = 1; span < BRIDGES; span = span * 2)
      below = below | (below << span);
    return bits & ~below;
  endfunction

  function automatic logic [BIDX_W-1:0] encode(input logic [BRIDGES-1:0] onehot);
    logic [BIDX_W-1:0] index;
    index = '0;
    for (int b = 0; b < BRIDGES; b++) begin
      if (onehot[b])
        index = index | BIDX_W'(b);
    end
    return index;
  endfunction

  // bridge, path and two flags of the lowest set bit. A tournament of pairs keeps the lower
  // half wherever it has a bit set, and an empty input gives zeros.
  localparam int PICK_W = BIDX_W + 6;
  localparam int SLOTS = 1 << $clog2(BRIDGES);

  function automatic logic [PICK_W-1:0] pick_lowest(input logic [BRIDGES-1:0] bits, input logic [PICK_W-1:0] attrs [BRIDGES]);
    logic [SLOTS-1:0] valid;
    logic [PICK_W-1:0] value [SLOTS];
    for (int b = 0; b < SLOTS; b++) begin
      valid[b] = 1'b0;
      value[b] = '0;
      if (b < BRIDGES && bits[b]) begin
        valid[b] = 1'b1;
        value[b] = attrs[b];
      end
    end
    for (int span = 1; span < SLOTS; span = span * 2) begin
      for (int i = 0; i + span < SLOTS; i = i + 2 * span) begin
        value[i] = valid[i] ? value[i] : value[i + span];
        valid[i] = valid[i] | valid[i + span];
      end
    end
    return value[0];
  endfunction

  logic [BRIDGES-1:0] dn_kept;
  logic [BRIDGES-1:0] up_kept;
  logic [PICK_W-1:0] dn_attrs [BRIDGES];
  logic [PICK_W-1:0] up_attrs [BRIDGES];
  logic [PICK_W-1:0] dn_pick;
  logic [PICK_W-1:0] up_pick;
  logic [BRIDGES-1:0] dn_child_win;

  always_comb begin
    dn_kept = deepest(dn_hit_copy);
    up_kept = deepest(up_hit_copy);
    for (int b = 0; b < BRIDGES; b++) begin
      dn_attrs[b] = {BIDX_W'(b), path[b], !has_children[b], dn_sec_eq_q[b]};
      up_attrs[b] = {BIDX_W'(b), path[b], up_own_q[b], eff_flags[b][2]};
    end
    dn_pick = pick_lowest(dn_kept, dn_attrs);
    up_pick = pick_lowest(up_kept, up_attrs);
    dn_child_win = lowest(dn_child_match_q);
  end

  logic dn_res_clk;
  logic up_res_clk;

  clock_gate u_dn_res_gate (
    .clk(clk),
    .enable(dn_valid4),
    .test_enable(scan_en),
    .gclk(dn_res_clk)
  );

  clock_gate u_up_res_gate (
    .clk(clk),
    .enable(up_valid4),
    .test_enable(scan_en),
    .gclk(up_res_clk)
  );

  always_ff @(posedge dn_res_clk) begin
    dn_res_hit <= |dn_kept;
    {dn_res_bridge, dn_res_path, dn_res_leaf, dn_res_sec_match} <= dn_pick;
    dn_res_child_hit <= |dn_child_match_q;
    dn_res_child <= encode(dn_child_win);
  end

  always_ff @(posedge up_res_clk) begin
    up_res_hit <= |up_kept;
    {up_res_bridge, up_res_path, up_res_own_window, up_res_master} <= up_pick;
  end

endmodule
