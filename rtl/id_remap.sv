module id_remap
  import vse_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                lookup_valid,
  input  logic [3:0]          lookup_path,
  input  logic [7:0]          lookup_bus,
  output logic [7:0]          lookup_global,
  input  logic [7:0]          rev_bus,
  output logic                rev_valid,
  output logic [7:0]          rev_local,
  output logic [PATHS*8-1:0]  path_secondary,
  output logic [PATHS*8-1:0]  local_secondary,
  input  logic                psec_we,
  input  logic [3:0]          psec_path,
  input  logic [7:0]          psec_value,
  input  logic                lsec_we,
  input  logic [3:0]          lsec_path,
  input  logic [7:0]          lsec_value,
  input  logic                tab_req,
  input  logic                tab_write,
  input  logic [3:0]          tab_path,
  input  logic [7:0]          tab_bus,
  input  logic [8:0]          tab_wdata,
  output logic                tab_ack,
  output logic [8:0]          tab_rdata
);

  localparam int BANKS = PATHS / 2;

  // bus numbers of each path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_secondary <= '0;
      for (int p = 0; p < PATHS; p++)
        local_secondary[p * 8 +: 8] <= 8'd1;
    end else begin
      // one decoded write per path: a part-select write at a variable base is read as an 8-bit mask by
      // some front ends, which then write only path 0
      for (int p = 0; p < PATHS; p++) begin
        if (psec_we && psec_path == 4'(p))
          path_secondary[p * 8 +: 8] <= psec_value;
        if (lsec_we && lsec_path == 4'(p))
          local_secondary[p * 8 +: 8] <= lsec_value;
      end
    end
  end

  // the banks are cleared after reset, so an entry nobody wrote reads invalid
  logic clearing;
  logic [7:0] clear_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
      if (clear_index == 8'hff)
        clearing <= 1'b0;
    end
  end

  // table access for the engine
  localparam logic [1:0] TAB_IDLE = 2'd0;
  localparam logic [1:0] TAB_READ = 2'd1;
  localparam logic [1:0] TAB_WRITE = 2'd2;

  logic [1:0] tab_state;
  logic tab_armed;
  logic tab_start;
  logic [3:0] tab_path_q;
  logic [BANKS-1:0] tab_bank_q;
  logic [7:0] tab_bus_q;
  logic [8:0] tab_wdata_q;
  logic tab_write_q;
  logic [31:0] tab_word;
  logic [31:0] tab_word_q;
  logic [8:0] old_entry;
  logic [8:0] old_entry_q;
  logic tab_commit;

  assign tab_start = tab_state == TAB_IDLE && tab_req && tab_armed && !clearing && !lookup_valid;

  // SRAM ports, the lookup goes first
  logic [BANKS-1:0] bank_ce;
  logic bank_we;
  logic [7:0] bank_addr;
  logic [31:0] bank_wdata;
  logic [31:0] bank_rdata [BANKS];

  always_comb begin
    bank_ce = '0;
    bank_we = 1'b0;
    bank_addr = lookup_bus;
    bank_wdata = tab_word_q;
    tab_commit = 1'b0;
    if (clearing) begin
      bank_ce = '1;
      bank_we = 1'b1;
      bank_addr = clear_index;
      bank_wdata = '0;
    end else if (lookup_valid)
      bank_ce[lookup_path[3:1]] = 1'b1;
    else if (tab_start) begin
      bank_ce[tab_path[3:1]] = 1'b1;
      bank_addr = tab_bus;
    end else if (tab_state == TAB_READ && tab_write_q) begin
      bank_ce[tab_path_q[3:1]] = 1'b1;
      bank_we = 1'b1;
      bank_addr = tab_bus_q;
      bank_wdata = tab_word;
      tab_commit = 1'b1;
    end else if (tab_state == TAB_WRITE) begin
      bank_ce[tab_path_q[3:1]] = 1'b1;
      bank_we = 1'b1;
      bank_addr = tab_bus_q;
      tab_commit = 1'b1;
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    sram_1p_256x32 u_bank (
      .clk(clk),
      .ce(bank_ce[k]),
      .we(bank_we),
      .addr(bank_addr),
      .wdata(bank_wdata),
      .rdata(bank_rdata[k])
    );
  end

  // entry p[0] of a word is its upper half
  always_comb begin
    logic [31:0] word;
    word = '0;
    for (int k = 0; k < BANKS; k++)
      word = word | (bank_rdata[k] & {32{tab_bank_q[k]}});
    old_entry = tab_path_q[0] ? word[24:16] : word[8:0];
    tab_word = word;
    if (tab_path_q[0])
      tab_word[31:16] = {7'd0, tab_wdata_q};
    else
      tab_word[15:0] = {7'd0, tab_wdata_q};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tab_state <= TAB_IDLE;
      tab_armed <= 1'b1;
    end else begin
      if (!tab_req)
        tab_armed <= 1'b1;
      else if (tab_ack)
        tab_armed <= 1'b0;
      case (tab_state)
        TAB_IDLE: begin
          if (tab_start)
            tab_state <= TAB_READ;
        end
        TAB_READ: begin
          if (!tab_write_q || tab_commit)
            tab_state <= TAB_IDLE;
          else
            tab_state <= TAB_WRITE;
        end
        TAB_WRITE: begin
          if (tab_commit)
            tab_state <= TAB_IDLE;
        end
        default: tab_state <= TAB_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (tab_start) begin
      tab_path_q <= tab_path;
      for (int k = 0; k < BANKS; k++)
        tab_bank_q[k] <= tab_path[3:1] == 3'(k);
      tab_bus_q <= tab_bus;
      tab_wdata_q <= tab_wdata;
      tab_write_q <= tab_write;
    end
    if (tab_state == TAB_READ) begin
      tab_word_q <= tab_word;
      old_entry_q <= old_entry;
    end
  end

  assign tab_ack = (tab_state == TAB_READ && (!tab_write_q || tab_commit)) || (tab_state == TAB_WRITE && tab_commit);
  assign tab_rdata = old_entry;

  // reverse table: global bus to local bus
  logic rev_table_valid [256];
  logic [7:0] rev_table_local [256];
  logic [8:0] commit_old;

  assign commit_old = tab_state == TAB_READ ? old_entry : old_entry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < 256; g++)
        rev_table_valid[g] <= 1'b0;
    end else if (tab_commit) begin
      for (int g = 0; g < 256; g++) begin
        if (tab_wdata_q[8] && tab_wdata_q[7:0] == 8'(g))
          rev_table_valid[g] <= 1'b1;
        else if (commit_old[8] && commit_old[7:0] == 8'(g))
          rev_table_valid[g] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tab_commit && tab_wdata_q[8])
      rev_table_local[tab_wdata_q[7:0]] <= tab_bus_q;
  end

  logic [7:0] rev_bus_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rev_bus_q <= '0;
      rev_valid <= 1'b0;
    end else begin
      rev_bus_q <= rev_bus;
      rev_valid <= rev_table_valid[rev_bus_q];
    end
  end

  always_ff @(posedge clk) begin
    rev_local <= rev_table_local[rev_bus_q];
  end

  // lookup, global bus from the SRAM output in the next cycle
  logic lookup_read;
  logic [3:0] lookup_path_q;
  logic [PATHS-1:0] lookup_path_hot;
  logic [7:0] lookup_bus_q;
  logic [8:0] lookup_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_read <= 1'b0;
    else
      lookup_read <= lookup_valid && !clearing;
  end

  // the path is decoded ahead into its own register, which picks the entry from the banks
  // in one and-or level
  always_ff @(posedge clk) begin
    lookup_path_q <= lookup_path;
    lookup_bus_q <= lookup_bus;
    for (int p = 0; p < PATHS; p++)
      lookup_path_hot[p] <= lookup_path == 4'(p);
  end

  always_comb begin
    lookup_entry = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (p % 2 == 1)
        lookup_entry = lookup_entry | (bank_rdata[p / 2][24:16] & {9{lookup_path_hot[p]}});
      else
        lookup_entry = lookup_entry | (bank_rdata[p / 2][8:0] & {9{lookup_path_hot[p]}});
    end
  end

  always_comb begin
    if (lookup_read && lookup_entry[8])
      lookup_global = lookup_entry[7:0];
    else if (lookup_bus_q == local_secondary[lookup_path_q * 8 +: 8])
      lookup_global = path_secondary[lookup_path_q * 8 +: 8];
    else
      lookup_global = lookup_bus_q;
  end

endmodule
