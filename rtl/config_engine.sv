module config_engine
  import vse_pkg::*;
#(
  parameter int BRIDGES = 28
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cfg_valid,
  input  logic                cfg_write,
  input  logic                cfg_type0,
  input  logic [BIDX_W-1:0]   cfg_bridge,
  input  logic [9:0]          cfg_dword,
  input  logic [3:0]          cfg_be,
  input  logic [31:0]         cfg_wdata,
  input  logic [15:0]         cfg_rid,
  input  logic [7:0]          cfg_tag,
  input  logic [7:0]          cfg_bus,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [6:0]          cfg_attr,
  // verilator lint_on UNUSEDSIGNAL
  output logic                cfg_release,
  output logic                hold_req_dn,
  output logic                hold_req_up,
  input  logic                held_dn,
  input  logic                held_up,
  input  logic                cfg_write_wait,
  input  logic                cfg_request_wait,
  output logic                cfg_hold,
  output logic                cpl_valid,
  output logic [1:0]          cpl_flits,
  output logic [127:0]        cpl_flit0,
  output logic [31:0]         cpl_flit1,
  input  logic                msi_can_reserve,
  output logic                msi_reserve,
  input  logic                acc_req,
  input  logic                acc_write,
  input  logic [15:0]         acc_addr,
  input  logic [31:0]         acc_wdata,
  output logic                acc_ack,
  output logic                acc_error,
  output logic [31:0]         acc_rdata,
  output logic                win_we,
  output logic [BIDX_W-1:0]   win_bridge,
  output logic [3:0]          win_reg,
  output logic [31:0]         win_wdata,
  output logic [BIDX_W-1:0]   win_rd_bridge,
  output logic [3:0]          win_rd_reg,
  input  logic [31:0]         win_rd_data,
  input  logic [15:0]         win_rd_cid,
  output logic                walk_start,
  input  logic                walk_busy,
  input  logic                walk_done,
  input  logic                walk_error,
  output logic                walk_error_clear,
  output logic                order_we,
  output logic [BIDX_W-1:0]   order_wr_index,
  output logic [BIDX_W-1:0]   order_wr_bridge,
  input  logic [BRIDGES-1:0]  bridge_leaf,
  input  logic [BRIDGES*4-1:0] bridge_path,
  output logic [7:0]          bus0,
  output logic                psec_we,
  output logic [3:0]          psec_path,
  output logic [7:0]          psec_value,
  output logic                lsec_we,
  output logic [3:0]          lsec_path,
  output logic [7:0]          lsec_value,
  input  logic [PATHS*8-1:0]  local_secondary,
  output logic                tab_req,
  output logic                tab_write,
  output logic [3:0]          tab_path,
  output logic [7:0]          tab_bus,
  output logic [8:0]          tab_wdata,
  input  logic                tab_ack,
  input  logic [8:0]          tab_rdata,
  input  logic                hp_msi_req,
  input  logic [BIDX_W-1:0]   hp_msi_bridge,
  output logic                hp_msi_ack,
  output logic                hp_status_we,
  output logic [BIDX_W-1:0]   hp_status_bridge,
  output logic [31:0]         hp_status_wdata,
  output logic [BIDX_W-1:0]   hp_rd_bridge,
  input  logic [2:0]          hp_rd_slot,
  input  logic                hp_rd_link,
  output logic [BRIDGES-1:0]  hp_msi_enable
);

  localparam int BANKS = BRIDGES / 2;
  localparam int SEL_W = $clog2(BRIDGES);

  // configuration dwords with a meaning to the engine
  localparam logic [6:0] DW_ID = 7'd0;
  localparam logic [6:0] DW_CLASS = 7'd2;
  localparam logic [6:0] DW_BUS = 7'd6;
  localparam logic [6:0] DW_MSI_CTRL = 7'd20;
  localparam logic [6:0] DW_MSI_ADDR_LO = 7'd21;
  localparam logic [6:0] DW_MSI_ADDR_HI = 7'd22;
  localparam logic [6:0] DW_MSI_DATA = 7'd23;
  localparam logic [6:0] DW_LINK_STATUS = 7'd28;
  localparam logic [6:0] DW_SLOT = 7'd30;

  localparam logic [3:0] REG_TOPOLOGY = 4'd8;
  localparam logic [3:0] REG_ORDER = 4'd9;

  localparam logic [3:0] ST_CLEAR = 4'd0;
  localparam logic [3:0] ST_IDLE = 4'd1;
  localparam logic [3:0] ST_HOLD = 4'd2;
  localparam logic [3:0] ST_DRAIN = 4'd3;
  localparam logic [3:0] ST_ACCESS = 4'd4;
  localparam logic [3:0] ST_READ = 4'd5;
  localparam logic [3:0] ST_WRITE = 4'd6;
  localparam logic [3:0] ST_RESPOND = 4'd7;
  localparam logic [3:0] ST_TABLE = 4'd8;
  localparam logic [3:0] ST_FINISH = 4'd9;
  localparam logic [3:0] ST_MSI_ADDR_LO = 4'd10;
  localparam logic [3:0] ST_MSI_ADDR_HI = 4'd11;
  localparam logic [3:0] ST_MSI_DATA = 4'd12;
  localparam logic [3:0] ST_MSI_SEND = 4'd13;

  localparam logic [2:0] KIND_TOPOLOGY = 3'd0;
  localparam logic [2:0] KIND_ORDER = 3'd1;
  localparam logic [2:0] KIND_WALK = 3'd2;
  localparam logic [2:0] KIND_LOCAL_SECONDARY = 3'd3;
  localparam logic [2:0] KIND_BUS0 = 3'd4;
  localparam logic [2:0] KIND_REMAP = 3'd5;
  localparam logic [2:0] KIND_CONFIG = 3'd6;
  localparam logic [2:0] KIND_ERROR = 3'd7;

  // window register code of a configuration dword, bit 4 set for window dwords
  function automatic logic [4:0] window_code(input logic [6:0] dword);
    case (dword)
      7'd1: return 5'h10;
      7'd6: return 5'h11;
      7'd7: return 5'h12;
      7'd8: return 5'h13;
      7'd9: return 5'h14;
      7'd10: return 5'h15;
      7'd11: return 5'h16;
      7'd12: return 5'h17;
      default: return 5'h00;
    endcase
  endfunction

  function automatic logic [4:0] window_code_below(input logic [9:0] dword);
    return dword[9:7] == 3'd0 ? window_code(dword[6:0]) : 5'h00;
  endfunction

  // bits of a window dword that the window flops hold, by window register
  function automatic logic [31:0] window_fields(input logic [3:0] register);
    case (register)
      4'd0: return 32'h0000_0007;
      4'd1: return 32'h00ff_ffff;
      4'd2: return 32'h0000_f0f0;
      4'd3, 4'd4: return 32'hfff0_fff0;
      default: return 32'hffff_ffff;
    endcase
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value, input logic [3:0] enables);
    logic [31:0] value;
    for (int i = 0; i < 4; i++)
      value[8 * i +: 8] = enables[i] ? new_value[8 * i +: 8] : old_value[8 * i +: 8];
    return value;
  endfunction

  logic [3:0] state;
  logic idle;
  logic idle_next;
  logic [2:0] drain_count;
  logic [7:0] clear_index;

  // operation in progress
  logic op_host;
  logic [2:0] op_kind;
  logic op_write;
  logic [BIDX_W-1:0] op_bridge;
  logic [6:0] op_dword;
  logic op_beyond;
  logic [3:0] op_be;
  logic [31:0] op_wdata;
  logic [4:0] op_code;
  logic [15:0] op_rid;
  logic [7:0] op_tag;
  logic [6:1] op_attr;
  logic op_type0;
  logic [7:0] op_bus;
  logic op_walk;
  logic op_error;
  logic [31:0] merged_q;
  logic [31:0] old_q;
  logic [31:0] result_q;

  // host request waiting behind a register-port access
  logic host_pending;
  logic host_after_acc;
  logic host_write;
  logic host_type0;
  logic [BIDX_W-1:0] host_bridge;
  logic [9:0] host_dword;
  logic [3:0] host_be;
  logic [31:0] host_wdata;
  logic [15:0] host_rid;
  logic [7:0] host_tag;
  logic [7:0] host_bus;
  logic [6:1] host_attr;

  // register-port request, taken once per rising acc_req
  logic acc_armed;
  logic acc_waiting;
  logic acc_seen;
  logic hold_active;
  logic held_dn_seen;
  logic held_up_seen;

  // choice in idle
  logic host_ready;
  logic host_first;
  logic take_host;
  logic take_acc;
  logic take_msi;
  logic walk_ok;
  logic release_now;
  logic acc_routing;
  logic op_routing;
  logic acc_defers;

  assign acc_waiting = acc_req && acc_armed;
  assign host_ready = host_pending || cfg_valid;
  assign host_first = host_pending ? !host_after_acc : !acc_seen;
  // A register access defers to a host configuration write already past the head, whose hold it would
  // lengthen. A topology or window write also defers to a host read there, which was routed on the old
  // topology and bus numbers and takes its completer ID from them.
  assign op_routing = op_write && (op_kind == KIND_TOPOLOGY || (op_kind == KIND_CONFIG && op_code[4]));
  assign acc_defers = cfg_write_wait || (cfg_request_wait && acc_routing);
  assign take_host = state == ST_IDLE && host_ready && (host_first || !acc_waiting || acc_defers);
  assign take_acc = state == ST_IDLE && acc_waiting && !take_host && !acc_defers;
  assign take_msi = state == ST_IDLE && !host_ready && !acc_waiting && !cfg_write_wait && hp_msi_req && msi_can_reserve;
  assign walk_ok = !op_walk || walk_done || !walk_busy;

  // a host request that finds the engine idle is read in the cycle it arrives. The read
  // address follows the request input whenever the engine is idle and is used only if the
  // request is taken, so its select does not wait for the arbitration.
  logic direct;
  logic read_now;
  logic [BIDX_W-1:0] rd_bridge;
  logic [6:0] rd_dword;
  logic rd_beyond;
  logic [3:0] rd_reg;
  logic [3:0] rd_be;
  logic [31:0] rd_wdata;

  assign direct = take_host && !host_pending;
  assign read_now = direct || state == ST_READ;
  assign rd_bridge = idle ? cfg_bridge : op_bridge;
  assign rd_dword = idle ? cfg_dword[6:0] : op_dword;
  assign rd_beyond = idle ? cfg_dword[9:7] != 3'd0 : op_beyond;
  assign rd_reg = idle ? 4'(window_code_below(cfg_dword)) : op_code[3:0];
  assign rd_be = idle ? cfg_be : op_be;
  assign rd_wdata = idle ? cfg_wdata : op_wdata;
  assign release_now = state == ST_FINISH && walk_ok;

  // register-port address decode
  logic [2:0] acc_kind;
  logic [BIDX_W-1:0] acc_index;
  logic [4:0] acc_code;

  always_comb begin
    acc_kind = KIND_ERROR;
    acc_index = '0;
    acc_code = '0;
    if (acc_addr[1:0] == 2'b00) begin
      if (acc_addr[15]) begin
        acc_index = acc_addr[14:9];
        acc_code = window_code(acc_addr[8:2]);
        if (acc_addr[14:9] < BIDX_W'(BRIDGES))
          acc_kind = KIND_CONFIG;
      end else if (acc_addr[15:14] == 2'b01) begin
        acc_kind = KIND_REMAP;
      end else if (acc_addr[15:8] == 8'h10) begin
        acc_index = acc_addr[7:2];
        acc_code = {1'b1, REG_TOPOLOGY};
        if (acc_addr[7:2] < BIDX_W'(BRIDGES))
          acc_kind = KIND_TOPOLOGY;
      end else if (acc_addr[15:8] == 8'h11) begin
        acc_index = acc_addr[7:2];
        acc_code = {1'b0, REG_ORDER};
        if (acc_addr[7:2] < BIDX_W'(BRIDGES))
          acc_kind = KIND_ORDER;
      end else if (acc_addr == 16'h1200) begin
        acc_kind = KIND_WALK;
      end else if (acc_addr[15:6] == 10'b0001_0011_00) begin
        acc_index = {2'b00, acc_addr[5:2]};
        acc_kind = KIND_LOCAL_SECONDARY;
      end else if (acc_addr == 16'h1400) begin
        acc_kind = KIND_BUS0;
      end
    end
  end

  assign acc_routing = acc_write && (acc_kind == KIND_TOPOLOGY || (acc_kind == KIND_CONFIG && acc_code[4]));

  // configuration banks, cleared after reset
  logic [BANKS-1:0] bank_ce;
  logic bank_we;
  logic [7:0] bank_addr;
  logic [31:0] bank_wdata [BANKS];
  logic [31:0] bank_rdata [BANKS];
  logic [31:0] sram_rdata;
  logic [BANKS-1:0] op_bank;
  logic [BANKS-1:0] op_bank_high;
  logic [6:0] sram_dword;
  logic writable;
  logic [31:0] sram_merged;

  function automatic logic [BANKS-1:0] bank_of(input logic [SEL_W-2:0] bank);
    logic [BANKS-1:0] onehot;
    for (int k = 0; k < BANKS; k++)
      onehot[k] = bank == (SEL_W-1)'(k);
    return onehot;
  endfunction

  // A dword beyond the configuration space selects no bank, so its read data is zero without a
  // gate on the late read path. Such a request neither writes a bank nor reads an MSI.
  function automatic logic [BANKS-1:0] bank_within(input logic [SEL_W-2:0] bank, input logic [2:0] dword_high);
    return dword_high == 3'd0 ? bank_of(bank) : '0;
  endfunction

  // the upper half selects with its own copy of op_bank, so that each copy drives 16 bits
  always_comb begin
    sram_rdata = '0;
    for (int k = 0; k < BANKS; k++)
      sram_rdata = sram_rdata | (bank_rdata[k] & {{16{op_bank_high[k]}}, {16{op_bank[k]}}});
  end

  assign sram_merged = merge_bytes(sram_rdata, op_wdata, op_be);
  assign writable = !op_beyond && !(op_host && (op_dword == DW_ID || op_dword == DW_CLASS));

  always_comb begin
    case (state)
      ST_MSI_ADDR_LO: sram_dword = DW_MSI_ADDR_LO;
      ST_MSI_ADDR_HI: sram_dword = DW_MSI_ADDR_HI;
      ST_MSI_DATA: sram_dword = DW_MSI_DATA;
      default: sram_dword = rd_dword;
    endcase
  end

  always_comb begin
    bank_ce = '0;
    bank_we = 1'b0;
    bank_addr = {rd_bridge[0], sram_dword};
    case (state)
      ST_CLEAR: begin
        bank_ce = '1;
        bank_we = 1'b1;
        bank_addr = clear_index;
      end
      ST_WRITE: begin
        if (op_kind == KIND_CONFIG && writable) begin
          bank_ce = op_bank;
          bank_we = 1'b1;
        end
      end
      ST_MSI_ADDR_LO, ST_MSI_ADDR_HI, ST_MSI_DATA: begin
        bank_ce = op_bank;
      end
      default: ;
    endcase
    if (read_now && (direct || op_kind == KIND_CONFIG) && !rd_beyond)
      bank_ce = bank_ce | bank_of(rd_bridge[SEL_W-1:1]);
  end

  // each bank merges its own read data, because only the bank that was read is written.
  // This keeps the read and write data off the long wires along the row.
  always_comb begin
    for (int k = 0; k < BANKS; k++)
      bank_wdata[k] = state == ST_CLEAR ? '0 : merge_bytes(bank_rdata[k], op_wdata, op_be);
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    sram_1p_256x32 u_bank (
      .clk(clk),
      .ce(bank_ce[k]),
      .we(bank_we),
      .addr(bank_addr),
      .wdata(bank_wdata[k]),
      .rdata(bank_rdata[k])
    );
  end

  // read data with the hot-plug status laid over it
  logic [31:0] read_value;

  // only leaf bridges other than bridge 0 have a slot
  logic hotplug_owner;

  assign hotplug_owner = op_bridge != '0 && bridge_leaf[op_bridge[SEL_W-1:0]];

  always_comb begin
    read_value = sram_rdata;
    if (op_dword == DW_LINK_STATUS && !op_beyond && hotplug_owner)
      read_value[29] = hp_rd_link;
    if (op_dword == DW_SLOT && !op_beyond && hotplug_owner) begin
      read_value[19] = hp_rd_slot[0];
      read_value[22] = hp_rd_slot[1];
      read_value[24] = hp_rd_slot[2];
    end
  end

  // window registers, walk and path bus numbers
  logic window_change;

  assign win_rd_bridge = rd_bridge;
  assign win_rd_reg = rd_reg;
  assign win_bridge = op_bridge;
  assign win_reg = op_code[3:0];
  assign win_wdata = merged_q;
  assign win_we = state == ST_WRITE && op_code[4];
  assign window_change = op_code[4] && (merged_q & window_fields(op_code[3:0])) != old_q;
  assign walk_start = state == ST_WRITE && window_change;

  assign order_we = state == ST_ACCESS && op_kind == KIND_ORDER && op_write;
  assign order_wr_index = op_bridge;
  assign order_wr_bridge = op_wdata[BIDX_W-1:0];
  assign walk_error_clear = state == ST_ACCESS && op_kind == KIND_WALK && op_write && op_wdata[0];

  assign psec_we = state == ST_WRITE && op_kind == KIND_CONFIG && !op_beyond && op_dword == DW_BUS && op_be[1] && op_bridge != '0 && bridge_leaf[op_bridge[SEL_W-1:0]];
  assign psec_path = bridge_path[op_bridge * 4 +: 4];
  assign psec_value = merged_q[15:8];

  assign lsec_we = state == ST_ACCESS && op_kind == KIND_LOCAL_SECONDARY && op_write;
  assign lsec_path = op_bridge[3:0];
  assign lsec_value = op_wdata[7:0];

  assign tab_req = state == ST_TABLE;
  assign tab_write = op_write;
  assign tab_path = op_wdata[31:28];
  assign tab_bus = op_wdata[27:20];
  assign tab_wdata = op_wdata[8:0];

  // slot control and the write-one-to-clear status bits
  assign hp_status_we = state == ST_WRITE && op_kind == KIND_CONFIG && !op_beyond && op_dword == DW_SLOT;
  assign hp_status_bridge = op_bridge;
  assign hp_rd_bridge = op_bridge;

  always_comb begin
    hp_status_wdata = sram_merged;
    hp_status_wdata[19] = op_be[2] && op_wdata[19];
    hp_status_wdata[24] = op_be[3] && op_wdata[24];
  end

  // window read of the cycle before. A completion, and the register-port access that
  // reads a topology or order entry, always follow a cycle that read the same bridge and
  // register with no window write between, so they take these copies and not the read
  // path from the array.
  logic [31:0] rd_data_q;
  logic [15:0] rd_cid_q;

  always_ff @(posedge clk) begin
    rd_data_q <= win_rd_data;
    rd_cid_q <= win_rd_cid;
  end

  // completions and MSIs
  logic [15:0] completer_id;
  logic cpl_load;
  logic [1:0] cpl_flits_next;
  logic [127:0] cpl_flit0_next;
  logic [31:0] cpl_flit1_next;
  logic [31:2] msi_addr_lo;
  logic [31:0] msi_addr_hi;

  assign completer_id = op_bridge == '0 ? {bus0, 8'd0} : rd_cid_q;

  always_comb begin
    logic [2:0] fmt;
    logic [9:0] length;
    logic [31:0] data;
    cpl_load = 1'b0;
    cpl_flits_next = 2'd1;
    cpl_flit1_next = '0;
    fmt = 3'b000;
    length = 10'd0;
    data = '0;
    if (state == ST_RESPOND && op_host) begin
      cpl_load = 1'b1;
      fmt = 3'b010;
      length = 10'd1;
      data = read_value;
    end
    if (state == ST_WRITE && op_host)
      cpl_load = 1'b1;
    cpl_flit0_next = {data, op_rid, op_tag, 8'd0, completer_id, 3'b000, 1'b0, 12'd4, fmt, 5'b01010, 1'b0, op_attr[6:4], 1'b0, op_attr[3], 4'd0, op_attr[2:1], 2'b00, length};
    if (state == ST_MSI_SEND) begin
      cpl_load = 1'b1;
      if (msi_addr_hi == '0)
        cpl_flit0_next = {16'd0, sram_rdata[15:0], msi_addr_lo[31:2], 2'b00, completer_id, 8'd0, 8'h0f, 32'h4000_0001};
      else begin
        cpl_flits_next = 2'd2;
        cpl_flit0_next = {msi_addr_lo[31:2], 2'b00, msi_addr_hi, completer_id, 8'd0, 8'h0f, 32'h6000_0001};
        cpl_flit1_next = {16'd0, sram_rdata[15:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cpl_valid <= 1'b0;
    else
      cpl_valid <= cpl_load;
  end

  always_ff @(posedge clk) begin
    if (cpl_load) begin
      cpl_flits <= cpl_flits_next;
      cpl_flit0 <= cpl_flit0_next;
      cpl_flit1 <= cpl_flit1_next;
    end
  end

  assign msi_reserve = take_msi;
  assign hp_msi_ack = take_msi;

  // answers and releases
  assign cfg_release = release_now && op_host;
  assign acc_ack = release_now && !op_host;
  assign acc_error = op_error;
  assign acc_rdata = result_q;
  assign hold_req_dn = hold_active && !release_now;
  assign hold_req_up = hold_active && !release_now;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_CLEAR;
      clear_index <= '0;
      drain_count <= '0;
      host_pending <= 1'b0;
      host_after_acc <= 1'b0;
      acc_armed <= 1'b1;
      acc_seen <= 1'b0;
      cfg_hold <= 1'b0;
      hold_active <= 1'b0;
      held_dn_seen <= 1'b0;
      held_up_seen <= 1'b0;
      op_host <= 1'b0;
      op_kind <= KIND_CONFIG;
      op_walk <= 1'b0;
      op_error <= 1'b0;
      bus0 <= '0;
      hp_msi_enable <= '0;
    end else begin
      acc_seen <= acc_waiting && !take_acc;
      // From the cycle after an access arrives, the downstream head starts no configuration request, so the
      // access waits at most for the one already past the head. A request that starts in the cycle of the
      // arrival goes first, as one that started before it does.
      cfg_hold <= acc_waiting;
      if (!acc_req)
        acc_armed <= 1'b1;
      else if (take_acc)
        acc_armed <= 1'b0;

      if (take_host)
        host_pending <= 1'b0;
      else if (cfg_valid) begin
        host_pending <= 1'b1;
        host_after_acc <= acc_seen;
      end

      case (state)
        ST_CLEAR: begin
          clear_index <= clear_index + 1'b1;
          if (clear_index == 8'hff)
            state <= ST_IDLE;
        end
        ST_IDLE: begin
          op_walk <= 1'b0;
          op_error <= 1'b0;
          if (take_host) begin
            op_host <= 1'b1;
            op_kind <= KIND_CONFIG;
            if (!host_pending)
              state <= cfg_write ? ST_WRITE : ST_RESPOND;
            else
              state <= ST_READ;
            if (!host_pending && cfg_type0 && cfg_write)
              bus0 <= cfg_bus;
          end else if (take_acc) begin
            op_host <= 1'b0;
            op_kind <= acc_kind;
            if (acc_kind == KIND_ERROR) begin
              op_error <= 1'b1;
              state <= ST_FINISH;
            end else begin
              hold_active <= 1'b1;
              held_dn_seen <= 1'b0;
              held_up_seen <= 1'b0;
              state <= ST_HOLD;
            end
          end else if (take_msi) begin
            op_host <= 1'b0;
            op_kind <= KIND_CONFIG;
            state <= ST_MSI_ADDR_LO;
          end
        end
        ST_HOLD: begin
          held_dn_seen <= held_dn_seen || held_dn;
          held_up_seen <= held_up_seen || held_up;
          drain_count <= '0;
          if (cfg_write_wait || (cfg_request_wait && op_routing)) begin
            hold_active <= 1'b0;
            acc_armed <= 1'b1;
            state <= ST_IDLE;
          end else if ((held_dn_seen || held_dn) && (held_up_seen || held_up)) begin
            state <= ST_DRAIN;
          end
        end
        // two cycles take the last header issued before the hold past resolve
        ST_DRAIN: begin
          drain_count <= drain_count + 1'b1;
          if (drain_count == 3'd1)
            state <= ST_ACCESS;
        end
        ST_ACCESS: begin
          case (op_kind)
            KIND_TOPOLOGY: state <= op_write ? ST_WRITE : ST_FINISH;
            KIND_REMAP: state <= ST_TABLE;
            KIND_CONFIG: state <= ST_READ;
            default: state <= ST_FINISH;
          endcase
        end
        ST_READ: begin
          if (op_host && op_type0 && op_write)
            bus0 <= op_bus;
          state <= op_write ? ST_WRITE : ST_RESPOND;
        end
        ST_WRITE: begin
          op_walk <= walk_start;
          if (op_kind == KIND_CONFIG && !op_beyond && op_dword == DW_MSI_CTRL && op_be[2])
            hp_msi_enable[op_bridge[SEL_W-1:0]] <= op_wdata[16];
          state <= ST_FINISH;
        end
        ST_RESPOND: state <= ST_FINISH;
        ST_TABLE: begin
          if (tab_ack)
            state <= ST_FINISH;
        end
        ST_FINISH: begin
          if (walk_ok) begin
            hold_active <= 1'b0;
            state <= ST_IDLE;
          end
        end
        ST_MSI_ADDR_LO: state <= ST_MSI_ADDR_HI;
        ST_MSI_ADDR_HI: state <= ST_MSI_DATA;
        ST_MSI_DATA: state <= ST_MSI_SEND;
        ST_MSI_SEND: state <= ST_IDLE;
        default: state <= ST_IDLE;
      endcase
    end
  end

  // a decoded copy of state == ST_IDLE, for the read selects
  always_comb begin
    case (state)
      ST_CLEAR: idle_next = clear_index == 8'hff;
      ST_IDLE: idle_next = !take_host && !take_acc && !take_msi;
      ST_HOLD: idle_next = cfg_write_wait || (cfg_request_wait && op_routing);
      ST_FINISH: idle_next = walk_ok;
      ST_MSI_SEND: idle_next = 1'b1;
      default: idle_next = state > ST_MSI_SEND;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      idle <= 1'b0;
    else
      idle <= idle_next;
  end

  assert property (@(posedge clk) disable iff (!rst_n) idle == (state == ST_IDLE));

  // host request latch
  always_ff @(posedge clk) begin
    if (cfg_valid && !take_host) begin
      host_write <= cfg_write;
      host_type0 <= cfg_type0;
      host_bridge <= cfg_bridge;
      host_dword <= cfg_dword;
      host_be <= cfg_be;
      host_wdata <= cfg_wdata;
      host_rid <= cfg_rid;
      host_tag <= cfg_tag;
      host_bus <= cfg_bus;
      host_attr <= cfg_attr[6:1];
    end
  end

  // operation registers
  always_ff @(posedge clk) begin
    if (read_now) begin
      old_q <= win_rd_data;
      merged_q <= merge_bytes(win_rd_data, rd_wdata, rd_be);
    end

    if (take_host) begin
      op_write <= host_pending ? host_write : cfg_write;
      op_type0 <= host_pending ? host_type0 : cfg_type0;
      op_bridge <= host_pending ? host_bridge : cfg_bridge;
      op_bank <= host_pending ? bank_within(host_bridge[SEL_W-1:1], host_dword[9:7]) : bank_within(cfg_bridge[SEL_W-1:1], cfg_dword[9:7]);
      op_bank_high <= host_pending ? bank_within(host_bridge[SEL_W-1:1], host_dword[9:7]) : bank_within(cfg_bridge[SEL_W-1:1], cfg_dword[9:7]);
      op_dword <= host_pending ? host_dword[6:0] : cfg_dword[6:0];
      op_beyond <= host_pending ? host_dword[9:7] != 3'd0 : cfg_dword[9:7] != 3'd0;
      op_code <= host_pending ? window_code_below(host_dword) : window_code_below(cfg_dword);
      op_be <= host_pending ? host_be : cfg_be;
      op_wdata <= host_pending ? host_wdata : cfg_wdata;
      op_rid <= host_pending ? host_rid : cfg_rid;
      op_tag <= host_pending ? host_tag : cfg_tag;
      op_bus <= host_pending ? host_bus : cfg_bus;
      op_attr <= host_pending ? host_attr[6:1] : cfg_attr[6:1];
    end else if (take_acc) begin
      op_write <= acc_write;
      op_type0 <= 1'b0;
      op_bridge <= acc_index;
      op_bank <= bank_of(acc_index[SEL_W-1:1]);
      op_bank_high <= bank_of(acc_index[SEL_W-1:1]);
      op_dword <= acc_addr[8:2];
      op_beyond <= 1'b0;
      op_code <= acc_code;
      op_be <= 4'hf;
      op_wdata <= acc_kind == KIND_REMAP ? {acc_addr[13:10], acc_addr[9:2], 11'd0, acc_wdata[8:0]} : acc_wdata;
    end else if (take_msi) begin
      op_write <= 1'b0;
      op_type0 <= 1'b0;
      op_bridge <= hp_msi_bridge;
      op_bank <= bank_of(hp_msi_bridge[SEL_W-1:1]);
      op_bank_high <= bank_of(hp_msi_bridge[SEL_W-1:1]);
      op_dword <= DW_MSI_CTRL;
      op_beyond <= 1'b0;
      op_code <= '0;
      op_be <= 4'h0;
    end

    case (state)
      ST_ACCESS: begin
        if (op_kind == KIND_TOPOLOGY) begin
          old_q <= rd_data_q;
          merged_q <= op_wdata & 32'h0f1f_3f01;
        end
        case (op_kind)
          KIND_TOPOLOGY, KIND_ORDER: result_q <= op_write ? '0 : rd_data_q;
          KIND_WALK: result_q <= op_write ? '0 : {31'd0, walk_error};
          KIND_LOCAL_SECONDARY: result_q <= op_write ? '0 : {24'd0, local_secondary[op_bridge[3:0] * 8 +: 8]};
          KIND_BUS0: result_q <= {24'd0, bus0};
          default: result_q <= '0;
        endcase
      end
      ST_RESPOND: result_q <= read_value;
      ST_TABLE: result_q <= {23'd0, tab_rdata};
      ST_MSI_ADDR_HI: msi_addr_lo <= sram_rdata[31:2];
      ST_MSI_DATA: msi_addr_hi <= sram_rdata;
      default: ;
    endcase
  end

endmodule
