module stirling_vse #(
  parameter int BRIDGES = 28
) (
  // west, host side
  input  logic         up_rx_valid,
  input  logic         up_rx_sop,
  input  logic         up_rx_eop,
  input  logic [127:0] up_rx_data,
  output logic         up_rx_credit,
  output logic         up_rx_ready,
  output logic         up_tx_valid,
  output logic         up_tx_sop,
  output logic         up_tx_eop,
  output logic [127:0] up_tx_data,
  output logic         clk_west,

  // east, downstream side
  input  logic         dn_rx_valid,
  input  logic         dn_rx_sop,
  input  logic         dn_rx_eop,
  input  logic [3:0]   dn_rx_path,
  input  logic [127:0] dn_rx_data,
  output logic         dn_rx_credit,
  output logic         dn_rx_ready,
  output logic         dn_tx_valid,
  output logic         dn_tx_sop,
  output logic         dn_tx_eop,
  output logic [3:0]   dn_tx_path,
  output logic [127:0] dn_tx_data,
  output logic         clk_east,

  // north, register port
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic         reg_error,
  output logic [31:0]  reg_rdata,

  // north, path loss, reset and scan
  input  logic [15:0]  path_lost,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         clk_scan,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // south
  input  logic         clk_ref
);

  import vse_pkg::*;

  // clocks and resets
  logic clk;
  logic clk_reg_gated;
  logic clk_ref_gated;
  logic clk_pll;
  logic pll_lock;
  logic pll_enable;
  logic [5:0] pll_divider;
  logic core_rst_n;
  logic core_port_n;
  logic regport_rst_n;
  logic pll_rst_n;
  logic ref_rst_n;

  // register port, local registers
  logic reg_local_sel;
  logic reg_local_write;
  logic [7:0] reg_local_addr;
  logic [31:0] reg_local_wdata;
  logic [31:0] reg_local_rdata;

  // register port crossing
  logic xreq;
  logic xwrite;
  logic [15:0] xaddr;
  logic [31:0] xwdata;
  logic xack;
  logic xerror;
  logic [31:0] xrdata;
  logic xbusy;
  logic core_ready_reg;
  logic pll_locked_reg;

  // core register access
  logic acc_req;
  logic acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic acc_ack;
  logic acc_error;
  logic [31:0] acc_rdata;

  // frequency monitor
  logic mon_done;
  logic [15:0] mon_count;

  // downstream head
  logic dn_head_valid;
  logic dn_head_sop;
  logic dn_head_eop;
  logic [3:0] dn_head_path;
  logic [127:0] dn_head_data;
  logic dn_head_inject;
  logic dn_held;
  logic dn_cfg_write_wait;
  logic dn_cfg_request_wait;
  logic dn_cfg_hold;
  logic [15:0] dn_wr_count;
  logic [15:0] dn_rd_count;
  logic dn_credit;
  logic dn_ready;

  // upstream head
  logic up_head_valid;
  logic up_head_sop;
  logic up_head_eop;
  logic [3:0] up_head_path;
  logic [127:0] up_head_data;
  logic up_head_inject;
  logic up_held;
  logic up_cfg_write_wait;
  logic up_cfg_request_wait;
  logic up_np_reserve;
  logic [15:0] up_wr_count;
  logic [15:0] up_rd_count;
  logic up_credit;
  logic up_ready;

  // holds
  logic hold_req_dn;
  logic hold_req_up;
  logic cfg_release_fwd;
  logic cfg_release_done;

  // inject queue towards the host (upstream, west)
  logic upq_np_can_issue;
  logic upq_np_reserve;
  logic upq_unreserve;
  logic upq_msi_can_reserve;
  logic upq_msi_reserve;
  logic upq_a_valid;
  logic [127:0] upq_a_flit0;
  logic upq_b_valid;
  logic [1:0] upq_b_flits;
  logic [127:0] upq_b_flit0;
  logic [31:0] upq_b_flit1;
  logic upq_ready;
  logic [1:0] upq_flits;
  logic upq_issue;
  logic [127:0] upq_merge_flit0;
  logic [31:0] upq_merge_flit1;
  logic [3:0] upq_merge_path;
  logic upq_pop;
  logic upq_full;

  // inject queue towards the devices (downstream, east)
  logic dnq_a_valid;
  logic [3:0] dnq_a_path;
  logic [127:0] dnq_a_flit0;
  logic dnq_full;
  logic dnq_np_can_issue;
  logic dnq_msi_can_reserve;
  logic dnq_ready;
  logic [1:0] dnq_flits;
  logic dnq_issue;
  logic [127:0] dnq_merge_flit0;
  logic [31:0] dnq_merge_flit1;
  logic [3:0] dnq_merge_path;
  logic dnq_pop;

  // downstream compare and result
  logic dn_cmp_valid;
  logic [1:0] dn_cmp_space;
  logic [63:0] dn_cmp_addr;
  logic [7:0] dn_cmp_bus;
  logic [4:0] dn_cmp_dev;
  logic dn_res_valid;
  logic dn_res_hit;
  logic [BIDX_W-1:0] dn_res_bridge;
  logic dn_res_leaf;
  logic [3:0] dn_res_path;
  logic dn_res_sec_match;
  logic dn_res_child_hit;
  logic [BIDX_W-1:0] dn_res_child;

  // upstream compare and result
  logic up_cmp_valid;
  logic [1:0] up_cmp_space;
  logic [63:0] up_cmp_addr;
  logic [7:0] up_cmp_bus;
  logic up_res_valid;
  logic up_res_hit;
  logic [BIDX_W-1:0] up_res_bridge;
  logic [3:0] up_res_path;
  logic up_res_own_window;
  logic up_res_master;

  // bus translation
  logic up_lookup_valid;
  logic [3:0] up_lookup_path;
  logic [7:0] up_lookup_bus;
  logic [7:0] up_lookup_global;
  logic [7:0] dn_rev_bus;
  logic dn_rev_valid;
  logic [7:0] dn_rev_local;
  logic [PATHS*8-1:0] path_secondary;
  logic [PATHS*8-1:0] local_secondary;
  logic psec_we;
  logic [3:0] psec_path;
  logic [7:0] psec_value;
  logic lsec_we;
  logic [3:0] lsec_path;
  logic [7:0] lsec_value;
  logic tab_req;
  logic tab_write;
  logic [3:0] tab_path;
  logic [7:0] tab_bus;
  logic [8:0] tab_wdata;
  logic tab_ack;
  logic [8:0] tab_rdata;

  // configuration requests from the downstream pipeline
  logic cfg_valid;
  logic cfg_write;
  logic cfg_type0;
  logic [BIDX_W-1:0] cfg_bridge;
  logic [9:0] cfg_dword;
  logic [3:0] cfg_be;
  logic [31:0] cfg_wdata;
  logic [15:0] cfg_rid;
  logic [7:0] cfg_tag;
  logic [7:0] cfg_bus;
  logic [6:0] cfg_attr;

  // window writes from the configuration engine
  logic win_we;
  logic [BIDX_W-1:0] win_bridge;
  logic [3:0] win_reg;
  logic [31:0] win_wdata;
  logic [BIDX_W-1:0] win_rd_bridge;
  logic [3:0] win_rd_reg;
  logic [31:0] win_rd_data;
  logic [15:0] win_rd_cid;
  logic walk_start;
  logic walk_busy;
  logic walk_done;
  logic walk_error;
  logic walk_error_clear;
  logic [BIDX_W-1:0] order_wr_index;
  logic order_we;
  logic [BIDX_W-1:0] order_wr_bridge;
  logic [BRIDGES-1:0] bridge_leaf;
  logic [BRIDGES*4-1:0] bridge_path;
  logic [7:0] bus0;

  // hot-plug
  logic [15:0] path_down;
  logic hp_msi_req;
  logic [BIDX_W-1:0] hp_msi_bridge;
  logic hp_msi_ack;
  logic hp_status_we;
  logic [BIDX_W-1:0] hp_status_bridge;
  logic [31:0] hp_status_wdata;
  logic [BIDX_W-1:0] hp_rd_bridge;
  logic [2:0] hp_rd_slot;
  logic hp_rd_link;
  logic [BRIDGES-1:0] hp_msi_enable;

  // edge outputs before the reset gate
  logic dn_tx_valid_q;
  logic up_tx_valid_q;

  // event counters
  logic dn_ur_event;
  logic dn_drop_event;
  logic up_ur_event;
  logic up_drop_event;
  logic up_ur_lost_event;

  clock_reset u_clock_reset (
    .clk_pll(clk_pll),
    .clk_reg_pin(clk_reg),
    .clk_ref_pin(clk_ref),
    .clk_scan(clk_scan),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .rst_reg_n(rst_reg_n),
    .pll_lock(pll_lock),
    .pll_enable(pll_enable),
    .clk(clk),
    .clk_reg(clk_reg_gated),
    .clk_ref(clk_ref_gated),
    .core_rst_n(core_rst_n),
    .core_port_n(core_port_n),
    .regport_rst_n(regport_rst_n),
    .pll_rst_n(pll_rst_n),
    .ref_rst_n(ref_rst_n)
  );

  ring_pll u_pll (
    .ref_clk(clk_ref),
    .enable(pll_enable),
    .divider(pll_divider),
    .clk_out(clk_pll),
    .lock(pll_lock)
  );

  pll_control u_pll_control (
    .clk_reg(clk_reg_gated),
    .pll_rst_n(pll_rst_n),
    .test_mode(test_mode),
    .sel(reg_local_sel),
    .write(reg_local_write),
    .addr(reg_local_addr),
    .wdata(reg_local_wdata),
    .rdata(reg_local_rdata),
    .pll_lock(pll_lock),
    .core_ready(core_ready_reg),
    .pll_enable(pll_enable),
    .pll_divider(pll_divider),
    .pll_locked(pll_locked_reg)
  );

  reg_port u_reg_port (
    .clk_reg(clk_reg_gated),
    .regport_rst_n(regport_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata),
    .local_sel(reg_local_sel),
    .local_write(reg_local_write),
    .local_addr(reg_local_addr),
    .local_wdata(reg_local_wdata),
    .local_rdata(reg_local_rdata),
    .core_ready(core_ready_reg),
    .xreq(xreq),
    .xwrite(xwrite),
    .xaddr(xaddr),
    .xwdata(xwdata),
    .xack(xack),
    .xerror(xerror),
    .xrdata(xrdata),
    .xbusy(xbusy),
    .core_rst_n(core_rst_n),
    .pll_locked(pll_locked_reg),
    .pll_rst_n(pll_rst_n)
  );

  csr #(.BRIDGES(BRIDGES)) u_csr (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .xreq(xreq),
    .xwrite(xwrite),
    .xaddr(xaddr),
    .xwdata(xwdata),
    .xack(xack),
    .xerror(xerror),
    .xrdata(xrdata),
    .xbusy(xbusy),
    .acc_req(acc_req),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_ack(acc_ack),
    .acc_error(acc_error),
    .acc_rdata(acc_rdata),
    .pll_divider(pll_divider),
    .mon_done(mon_done),
    .mon_count(mon_count),
    .dn_ur_event(dn_ur_event),
    .dn_drop_event(dn_drop_event),
    .up_ur_event(up_ur_event),
    .up_drop_event(up_drop_event),
    .up_ur_lost_event(up_ur_lost_event)
  );

  freq_monitor u_freq_monitor (
    .clk_ref(clk_ref_gated),
    .ref_rst_n(ref_rst_n),
    .clk(clk),
    .core_rst_n(core_rst_n),
    .done(mon_done),
    .count(mon_count)
  );

  // west input, downstream stall buffer
  stall_buffer #(.DOWNSTREAM(1'b1)) u_dn_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rx_valid(up_rx_valid),
    .rx_sop(up_rx_sop),
    .rx_eop(up_rx_eop),
    .rx_path(4'd0),
    .rx_data(up_rx_data),
    .rx_credit(dn_credit),
    .rx_ready(dn_ready),
    .head_valid(dn_head_valid),
    .head_sop(dn_head_sop),
    .head_eop(dn_head_eop),
    .head_path(dn_head_path),
    .head_data(dn_head_data),
    .head_inject(dn_head_inject),
    .hold_req(hold_req_dn),
    .held(dn_held),
    .cfg_release(cfg_release_fwd | cfg_release_done),
    .cfg_hold(dn_cfg_hold),
    .cfg_write_wait(dn_cfg_write_wait),
    .cfg_request_wait(dn_cfg_request_wait),
    .np_can_issue(upq_np_can_issue),
    .np_reserve(upq_np_reserve),
    .inj_ready(dnq_ready),
    .inj_flits(dnq_flits),
    .inj_issue(dnq_issue),
    .wr_count(dn_wr_count),
    .rd_count(dn_rd_count)
  );

  // east input, upstream stall buffer
  stall_buffer #(.DOWNSTREAM(1'b0)) u_up_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rx_valid(dn_rx_valid),
    .rx_sop(dn_rx_sop),
    .rx_eop(dn_rx_eop),
    .rx_path(dn_rx_path),
    .rx_data(dn_rx_data),
    .rx_credit(up_credit),
    .rx_ready(up_ready),
    .head_valid(up_head_valid),
    .head_sop(up_head_sop),
    .head_eop(up_head_eop),
    .head_path(up_head_path),
    .head_data(up_head_data),
    .head_inject(up_head_inject),
    .hold_req(hold_req_up | dn_cfg_write_wait),
    .held(up_held),
    .cfg_release(1'b0),
    .cfg_hold(1'b0),
    .cfg_write_wait(up_cfg_write_wait),
    .cfg_request_wait(up_cfg_request_wait),
    .np_can_issue(1'b1),
    .np_reserve(up_np_reserve),
    .inj_ready(upq_ready),
    .inj_flits(upq_flits),
    .inj_issue(upq_issue),
    .wr_count(up_wr_count),
    .rd_count(up_rd_count)
  );

  // TLPs that the block sends to the host
  inject_queue #(.RESERVED(1'b1)) u_up_inject (
    .clk(clk),
    .rst_n(core_rst_n),
    .stamp_count(up_wr_count),
    .rd_count(up_rd_count),
    .a_valid(upq_a_valid),
    .a_flits(2'd1),
    .a_path(4'd0),
    .a_flit0(upq_a_flit0),
    .a_flit1(32'd0),
    .b_valid(upq_b_valid),
    .b_flits(upq_b_flits),
    .b_path(4'd0),
    .b_flit0(upq_b_flit0),
    .b_flit1(upq_b_flit1),
    .full(upq_full),
    .np_can_issue(upq_np_can_issue),
    .np_reserve(upq_np_reserve),
    .unreserve(upq_unreserve),
    .msi_can_reserve(upq_msi_can_reserve),
    .msi_reserve(upq_msi_reserve),
    .ready(upq_ready),
    .flits(upq_flits),
    .issue(upq_issue),
    .merge_flit0(upq_merge_flit0),
    .merge_flit1(upq_merge_flit1),
    .merge_path(upq_merge_path),
    .pop(upq_pop)
  );

  // TLPs that the block sends to the devices
  inject_queue #(.RESERVED(1'b0)) u_dn_inject (
    .clk(clk),
    .rst_n(core_rst_n),
    .stamp_count(dn_wr_count),
    .rd_count(dn_rd_count),
    .a_valid(dnq_a_valid),
    .a_flits(2'd1),
    .a_path(dnq_a_path),
    .a_flit0(dnq_a_flit0),
    .a_flit1(32'd0),
    .b_valid(1'b0),
    .b_flits(2'd1),
    .b_path(4'd0),
    .b_flit0(128'd0),
    .b_flit1(32'd0),
    .full(dnq_full),
    .np_can_issue(dnq_np_can_issue),
    .np_reserve(1'b0),
    .unreserve(1'b0),
    .msi_can_reserve(dnq_msi_can_reserve),
    .msi_reserve(1'b0),
    .ready(dnq_ready),
    .flits(dnq_flits),
    .issue(dnq_issue),
    .merge_flit0(dnq_merge_flit0),
    .merge_flit1(dnq_merge_flit1),
    .merge_path(dnq_merge_path),
    .pop(dnq_pop)
  );

  down_pipe #(.BRIDGES(BRIDGES)) u_down_pipe (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .head_valid(dn_head_valid),
    .head_sop(dn_head_sop),
    .head_eop(dn_head_eop),
    .head_data(dn_head_data),
    .head_inject(dn_head_inject),
    .cmp_valid(dn_cmp_valid),
    .cmp_space(dn_cmp_space),
    .cmp_addr(dn_cmp_addr),
    .cmp_bus(dn_cmp_bus),
    .cmp_dev(dn_cmp_dev),
    .res_valid(dn_res_valid),
    .res_hit(dn_res_hit),
    .res_bridge(dn_res_bridge),
    .res_leaf(dn_res_leaf),
    .res_path(dn_res_path),
    .res_sec_match(dn_res_sec_match),
    .res_child_hit(dn_res_child_hit),
    .res_child(dn_res_child),
    .rev_bus(dn_rev_bus),
    .rev_valid(dn_rev_valid),
    .rev_local(dn_rev_local),
    .path_secondary(path_secondary),
    .local_secondary(local_secondary),
    .path_down(path_down),
    .bus0(bus0),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_type0(cfg_type0),
    .cfg_bridge(cfg_bridge),
    .cfg_dword(cfg_dword),
    .cfg_be(cfg_be),
    .cfg_wdata(cfg_wdata),
    .cfg_rid(cfg_rid),
    .cfg_tag(cfg_tag),
    .cfg_bus(cfg_bus),
    .cfg_attr(cfg_attr),
    .cfg_release(cfg_release_fwd),
    .ur_valid(upq_a_valid),
    .ur_flit(upq_a_flit0),
    .unreserve(upq_unreserve),
    .inj_flit0(dnq_merge_flit0),
    .inj_flit1(dnq_merge_flit1),
    .inj_path(dnq_merge_path),
    .inj_pop(dnq_pop),
    .tx_valid(dn_tx_valid_q),
    .tx_sop(dn_tx_sop),
    .tx_eop(dn_tx_eop),
    .tx_path(dn_tx_path),
    .tx_data(dn_tx_data),
    .ur_event(dn_ur_event),
    .drop_event(dn_drop_event)
  );

  up_pipe #(.BRIDGES(BRIDGES)) u_up_pipe (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .head_valid(up_head_valid),
    .head_sop(up_head_sop),
    .head_eop(up_head_eop),
    .head_path(up_head_path),
    .head_data(up_head_data),
    .head_inject(up_head_inject),
    .lookup_valid(up_lookup_valid),
    .lookup_path(up_lookup_path),
    .lookup_bus(up_lookup_bus),
    .lookup_global(up_lookup_global),
    .cmp_valid(up_cmp_valid),
    .cmp_space(up_cmp_space),
    .cmp_addr(up_cmp_addr),
    .cmp_bus(up_cmp_bus),
    .res_valid(up_res_valid),
    .res_hit(up_res_hit),
    .res_bridge(up_res_bridge),
    .res_path(up_res_path),
    .res_own_window(up_res_own_window),
    .res_master(up_res_master),
    .ur_valid(dnq_a_valid),
    .ur_flit(dnq_a_flit0),
    .ur_path(dnq_a_path),
    .ur_full(dnq_full),
    .inj_flit0(upq_merge_flit0),
    .inj_flit1(upq_merge_flit1),
    .inj_pop(upq_pop),
    .tx_valid(up_tx_valid_q),
    .tx_sop(up_tx_sop),
    .tx_eop(up_tx_eop),
    .tx_data(up_tx_data),
    .ur_event(up_ur_event),
    .drop_event(up_drop_event),
    .ur_lost_event(up_ur_lost_event)
  );

  window_array #(.BRIDGES(BRIDGES)) u_window_array (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .dn_cmp_valid(dn_cmp_valid),
    .dn_cmp_space(dn_cmp_space),
    .dn_cmp_addr(dn_cmp_addr),
    .dn_cmp_bus(dn_cmp_bus),
    .dn_cmp_dev(dn_cmp_dev),
    .dn_res_valid(dn_res_valid),
    .dn_res_hit(dn_res_hit),
    .dn_res_bridge(dn_res_bridge),
    .dn_res_leaf(dn_res_leaf),
    .dn_res_path(dn_res_path),
    .dn_res_sec_match(dn_res_sec_match),
    .dn_res_child_hit(dn_res_child_hit),
    .dn_res_child(dn_res_child),
    .up_cmp_valid(up_cmp_valid),
    .up_cmp_space(up_cmp_space),
    .up_cmp_addr(up_cmp_addr),
    .up_cmp_bus(up_cmp_bus),
    .up_res_valid(up_res_valid),
    .up_res_hit(up_res_hit),
    .up_res_bridge(up_res_bridge),
    .up_res_path(up_res_path),
    .up_res_own_window(up_res_own_window),
    .up_res_master(up_res_master),
    .win_we(win_we),
    .win_bridge(win_bridge),
    .win_reg(win_reg),
    .win_wdata(win_wdata),
    .win_rd_bridge(win_rd_bridge),
    .win_rd_reg(win_rd_reg),
    .win_rd_data(win_rd_data),
    .win_rd_cid(win_rd_cid),
    .walk_start(walk_start),
    .walk_busy(walk_busy),
    .walk_done(walk_done),
    .walk_error(walk_error),
    .walk_error_clear(walk_error_clear),
    .order_we(order_we),
    .order_wr_index(order_wr_index),
    .order_wr_bridge(order_wr_bridge),
    .bridge_leaf(bridge_leaf),
    .bridge_path(bridge_path)
  );

  id_remap u_id_remap (
    .clk(clk),
    .rst_n(core_rst_n),
    .lookup_valid(up_lookup_valid),
    .lookup_path(up_lookup_path),
    .lookup_bus(up_lookup_bus),
    .lookup_global(up_lookup_global),
    .rev_bus(dn_rev_bus),
    .rev_valid(dn_rev_valid),
    .rev_local(dn_rev_local),
    .path_secondary(path_secondary),
    .local_secondary(local_secondary),
    .psec_we(psec_we),
    .psec_path(psec_path),
    .psec_value(psec_value),
    .lsec_we(lsec_we),
    .lsec_path(lsec_path),
    .lsec_value(lsec_value),
    .tab_req(tab_req),
    .tab_write(tab_write),
    .tab_path(tab_path),
    .tab_bus(tab_bus),
    .tab_wdata(tab_wdata),
    .tab_ack(tab_ack),
    .tab_rdata(tab_rdata)
  );

  config_engine #(.BRIDGES(BRIDGES)) u_config_engine (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_type0(cfg_type0),
    .cfg_bridge(cfg_bridge),
    .cfg_dword(cfg_dword),
    .cfg_be(cfg_be),
    .cfg_wdata(cfg_wdata),
    .cfg_rid(cfg_rid),
    .cfg_tag(cfg_tag),
    .cfg_bus(cfg_bus),
    .cfg_attr(cfg_attr),
    .cfg_release(cfg_release_done),
    .hold_req_dn(hold_req_dn),
    .hold_req_up(hold_req_up),
    .held_dn(dn_held),
    .held_up(up_held),
    .cfg_write_wait(dn_cfg_write_wait),
    .cfg_request_wait(dn_cfg_request_wait),
    .cfg_hold(dn_cfg_hold),
    .cpl_valid(upq_b_valid),
    .cpl_flits(upq_b_flits),
    .cpl_flit0(upq_b_flit0),
    .cpl_flit1(upq_b_flit1),
    .msi_can_reserve(upq_msi_can_reserve),
    .msi_reserve(upq_msi_reserve),
    .acc_req(acc_req),
    .acc_write(acc_write),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_ack(acc_ack),
    .acc_error(acc_error),
    .acc_rdata(acc_rdata),
    .win_we(win_we),
    .win_bridge(win_bridge),
    .win_reg(win_reg),
    .win_wdata(win_wdata),
    .win_rd_bridge(win_rd_bridge),
    .win_rd_reg(win_rd_reg),
    .win_rd_data(win_rd_data),
    .win_rd_cid(win_rd_cid),
    .walk_start(walk_start),
    .walk_busy(walk_busy),
    .walk_done(walk_done),
    .walk_error(walk_error),
    .walk_error_clear(walk_error_clear),
    .order_we(order_we),
    .order_wr_index(order_wr_index),
    .order_wr_bridge(order_wr_bridge),
    .bridge_leaf(bridge_leaf),
    .bridge_path(bridge_path),
    .bus0(bus0),
    .psec_we(psec_we),
    .psec_path(psec_path),
    .psec_value(psec_value),
    .lsec_we(lsec_we),
    .lsec_path(lsec_path),
    .lsec_value(lsec_value),
    .local_secondary(local_secondary),
    .tab_req(tab_req),
    .tab_write(tab_write),
    .tab_path(tab_path),
    .tab_bus(tab_bus),
    .tab_wdata(tab_wdata),
    .tab_ack(tab_ack),
    .tab_rdata(tab_rdata),
    .hp_msi_req(hp_msi_req),
    .hp_msi_bridge(hp_msi_bridge),
    .hp_msi_ack(hp_msi_ack),
    .hp_status_we(hp_status_we),
    .hp_status_bridge(hp_status_bridge),
    .hp_status_wdata(hp_status_wdata),
    .hp_rd_bridge(hp_rd_bridge),
    .hp_rd_slot(hp_rd_slot),
    .hp_rd_link(hp_rd_link),
    .hp_msi_enable(hp_msi_enable)
  );

  hotplug #(.BRIDGES(BRIDGES)) u_hotplug (
    .clk(clk),
    .rst_n(core_rst_n),
    .path_lost(path_lost),
    .path_down(path_down),
    .bridge_leaf(bridge_leaf),
    .bridge_path(bridge_path),
    .msi_enable(hp_msi_enable),
    .msi_req(hp_msi_req),
    .msi_bridge(hp_msi_bridge),
    .msi_ack(hp_msi_ack),
    .status_we(hp_status_we),
    .status_bridge(hp_status_bridge),
    .status_wdata(hp_status_wdata),
    .rd_bridge(hp_rd_bridge),
    .rd_slot(hp_rd_slot),
    .rd_link(hp_rd_link)
  );

  // outputs that signal a transfer are forced low while the core is in reset
  assign up_rx_credit = dn_credit & core_port_n;
  assign up_rx_ready = dn_ready & core_port_n;
  assign dn_rx_credit = up_credit & core_port_n;
  assign dn_rx_ready = up_ready & core_port_n;
  assign dn_tx_valid = dn_tx_valid_q & core_port_n;
  assign up_tx_valid = up_tx_valid_q & core_port_n;

  // forwarded clocks for the neighbours' interface registers
  assign clk_west = clk;
  assign clk_east = clk;

  // scan chains are stitched in the layout
  assign scan_out = 16'd0;

endmodule
