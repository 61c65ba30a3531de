module down_pipe
  import vse_pkg::*;
#(
  parameter int BRIDGES = 28
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                head_valid,
  input  logic                head_sop,
  input  logic                head_eop,
  input  logic [127:0]        head_data,
  input  logic                head_inject,
  output logic                cmp_valid,
  output logic [1:0]          cmp_space,
  output logic [63:0]         cmp_addr,
  output logic [7:0]          cmp_bus,
  output logic [4:0]          cmp_dev,
  input  logic                res_valid,
  input  logic                res_hit,
  input  logic [BIDX_W-1:0]   res_bridge,
  input  logic                res_leaf,
  input  logic [3:0]          res_path,
  input  logic                res_sec_match,
  input  logic                res_child_hit,
  input  logic [BIDX_W-1:0]   res_child,
  output logic [7:0]          rev_bus,
  input  logic                rev_valid,
  input  logic [7:0]          rev_local,
  input  logic [PATHS*8-1:0]  path_secondary,
  input  logic [PATHS*8-1:0]  local_secondary,
  input  logic [15:0]         path_down,
  input  logic [7:0]          bus0,
  output logic                cfg_valid,
  output logic                cfg_write,
  output logic                cfg_type0,
  output logic [BIDX_W-1:0]   cfg_bridge,
  output logic [9:0]          cfg_dword,
  output logic [3:0]          cfg_be,
  output logic [31:0]         cfg_wdata,
  output logic [15:0]         cfg_rid,
  output logic [7:0]          cfg_tag,
  output logic [7:0]          cfg_bus,
  output logic [6:0]          cfg_attr,
  output logic                cfg_release,
  output logic                ur_valid,
  output logic [127:0]        ur_flit,
  output logic                unreserve,
  input  logic [127:0]        inj_flit0,
  input  logic [31:0]         inj_flit1,
  input  logic [3:0]          inj_path,
  output logic                inj_pop,
  output logic                tx_valid,
  output logic                tx_sop,
  output logic                tx_eop,
  output logic [3:0]          tx_path,
  output logic [127:0]        tx_data,
  output logic                ur_event,
  output logic                drop_event
);

  // header classes carried with the flit
  typedef struct packed {
    logic cfg;
    logic type0;
    logic cfg_write;
    logic function0;
    logic by_address;
    logic by_id;
    logic nonposted;
  } kind_t;

  // stage 2 decode on the head register
  logic header;
  logic [4:0] head_type;
  logic head_atomic;
  kind_t head_kind;
  logic [1:0] head_space;
  logic [63:0] head_addr;

  assign header = head_valid && head_sop;
  assign head_type = tlp_type(head_data);
  assign head_atomic = head_data[30] && (head_type[4:2] == 3'b011) && (head_type[1:0] != 2'b11);
  assign head_kind.cfg = tlp_is_cfg(head_data);
  assign head_kind.type0 = !head_type[0];
  assign head_kind.cfg_write = tlp_is_cfg_write(head_data);
  assign head_kind.function0 = head_data[82:80] == 3'd0;
  assign head_kind.by_address = tlp_is_mem(head_data) || tlp_is_io(head_data) || head_atomic;
  assign head_kind.by_id = tlp_is_cpl(head_data) || (tlp_is_msg(head_data) && (head_type[2:0] == 3'b010));
  assign head_kind.nonposted = tlp_is_nonposted(head_data);

  always_comb begin
    if (tlp_is_io(head_data))
      head_space = SPACE_IO;
    else if (head_kind.by_address)
      head_space = SPACE_MEM;
    else if ((head_kind.cfg && !head_kind.type0) || head_kind.by_id)
      head_space = SPACE_BUS;
    else
      head_space = SPACE_NONE;
  end

  // a 4-dword memory header carries address bits 63:32 in dword 2
  always_comb begin
    if (head_data[29] && !tlp_is_io(head_data))
      head_addr = {head_data[95:64], head_data[127:98], 2'b00};
    else
      head_addr = {32'd0, head_data[95:66], 2'b00};
  end

  // stage 3, broadcast register
  logic compare_next;
  logic bcast_clk;

  assign compare_next = header && (head_space != SPACE_NONE);

  clock_gate u_bcast_gate (
    .clk(clk),
    .enable(header),
    .test_enable(scan_en),
    .gclk(bcast_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      cmp_valid <= 1'b0;
    else
      cmp_valid <= compare_next;
  end

  always_ff @(posedge bcast_clk) begin
    cmp_space <= head_space;
    cmp_addr <= head_addr;
    cmp_bus <= head_data[95:88];
    cmp_dev <= head_data[87:83];
  end

  assign rev_bus = cmp_bus;

  // stages 3 to 5, flit beside the compare and resolve
  logic s3_valid;
  logic s3_inject;
  logic s3_sop;
  logic s3_eop;
  logic [127:0] s3_data;
  kind_t s3_kind;
  logic s3_clk;
  logic s4_valid;
  logic s4_inject;
  logic s4_sop;
  logic s4_eop;
  logic [127:0] s4_data;
  kind_t s4_kind;
  logic s4_clk;
  logic s5_valid;
  logic s5_inject;
  logic s5_sop;
  logic s5_eop;
  logic [127:0] s5_data;
  kind_t s5_kind;
  logic s5_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_inject <= 1'b0;
      s3_sop <= 1'b0;
      s3_eop <= 1'b0;
      s4_valid <= 1'b0;
      s4_inject <= 1'b0;
      s4_sop <= 1'b0;
      s4_eop <= 1'b0;
      s5_valid <= 1'b0;
      s5_inject <= 1'b0;
      s5_sop <= 1'b0;
      s5_eop <= 1'b0;
    end else begin
      s3_valid <= head_valid;
      s3_inject <= head_inject;
      s3_sop <= head_sop;
      s3_eop <= head_eop;
      s4_valid <= s3_valid;
      s4_inject <= s3_inject;
      s4_sop <= s3_sop;
      s4_eop <= s3_eop;
      s5_valid <= s4_valid;
      s5_inject <= s4_inject;
      s5_sop <= s4_sop;
      s5_eop <= s4_eop;
    end
  end

  clock_gate u_s3_gate (
    .clk(clk),
    .enable(head_valid),
    .test_enable(scan_en),
    .gclk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_data <= head_data;
    s3_kind <= head_kind;
  end

  clock_gate u_s4_gate (
    .clk(clk),
    .enable(s3_valid),
    .test_enable(scan_en),
    .gclk(s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_data <= s3_data;
    s4_kind <= s3_kind;
  end

  clock_gate u_s5_gate (
    .clk(clk),
    .enable(s4_valid),
    .test_enable(scan_en),
    .gclk(s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_data <= s4_data;
    s5_kind <= s4_kind;
  end

  // stage 6, decision with the resolved bridge
  logic [127:0] flit;
  kind_t kind;
  logic is_header;
  logic is_data;
  logic is_slot;
  logic hit;
  logic leaf_hit;
  logic path_up;
  logic internal;
  logic [7:0] bus;
  logic [PATHS-1:0] bus_is_secondary;
  logic [7:0] local_sec;
  logic [7:0] bus_local;
  logic go_engine;
  logic go_forward;
  logic go_ur;
  logic go_drop;
  logic engine_type0;
  logic [BIDX_W-1:0] engine_bridge;
  logic rewrite_bus;
  logic to_type0;
  logic [7:0] new_bus;
  logic tlp_forward;
  logic [3:0] tlp_path;
  logic out_valid;
  logic out_sop;
  logic out_eop;
  logic [3:0] out_path;
  logic [127:0] out_data;
  logic [127:0] ur_next;

  assign flit = s5_data;
  assign kind = s5_kind;
  assign is_header = s5_valid && s5_sop;
  assign is_data = s5_valid && !s5_sop;
  assign is_slot = s5_inject;

  assign hit = res_valid && res_hit;
  assign leaf_hit = hit && res_leaf;
  assign path_up = !path_down[res_path];
  assign internal = hit && res_sec_match && ((res_bridge == '0) || !res_leaf);

  // bus translation for the winner's path
  assign bus = flit[95:88];

  // The bus is compared with the secondary bus of every path, so that the late res_path only
  // selects a result.
  for (genvar p = 0; p < PATHS; p++) begin : g_secondary
    assign bus_is_secondary[p] = bus == path_secondary[p*8 +: 8];
  end

  assign local_sec = local_secondary[res_path*8 +: 8];

  always_comb begin
    if (bus_is_secondary[res_path])
      bus_local = local_sec;
    else if (rev_valid)
      bus_local = rev_local;
    else
      bus_local = bus;
  end

  always_comb begin
    go_engine = 1'b0;
    go_forward = 1'b0;
    go_ur = 1'b0;
    go_drop = 1'b0;
    engine_type0 = 1'b0;
    engine_bridge = '0;
    rewrite_bus = 1'b0;
    to_type0 = 1'b0;
    new_bus = bus_local;
    if (is_header) begin
      if (kind.cfg && kind.type0) begin
        go_engine = kind.function0;
        go_ur = !kind.function0;
        engine_type0 = 1'b1;
      end else if (kind.cfg) begin
        if (internal) begin
          go_engine = res_child_hit && kind.function0;
          go_ur = !(res_child_hit && kind.function0);
          engine_bridge = res_child;
        end else if (leaf_hit && path_up) begin
          go_forward = 1'b1;
          rewrite_bus = 1'b1;
          to_type0 = res_sec_match;
          if (res_sec_match)
            new_bus = local_sec;
        end else begin
          go_ur = 1'b1;
        end
      end else if (kind.by_address) begin
        go_forward = leaf_hit && path_up;
        go_ur = !(leaf_hit && path_up) && kind.nonposted;
        go_drop = !(leaf_hit && path_up) && !kind.nonposted;
      end else if (kind.by_id) begin
        go_forward = leaf_hit && path_up;
        go_drop = !(leaf_hit && path_up);
        rewrite_bus = 1'b1;
      end else begin
        go_drop = 1'b1;
      end
    end
  end

  // rewrite and inject merge
  always_comb begin
    out_valid = 1'b0;
    out_sop = s5_sop;
    out_eop = s5_eop;
    out_path = res_path;
    out_data = flit;
    if (is_slot) begin
      out_valid = 1'b1;
      out_path = inj_path;
      if (s5_sop)
        out_data = inj_flit0;
      else
        out_data = {96'd0, inj_flit1};
    end else if (is_header) begin
      out_valid = go_forward;
      if (rewrite_bus)
        out_data[95:88] = new_bus;
      if (to_type0)
        out_data[24] = 1'b0;
    end else if (is_data) begin
      out_valid = tlp_forward;
      out_path = tlp_path;
    end
  end

  assign inj_pop = is_slot && s5_eop;

  // unsupported request completion towards the host
  assign ur_next[31:0] = {3'b000, 5'b01010, 1'b0, flit[22:20], 1'b0, flit[18], 4'b0000, flit[13:12], 2'b00, 10'd0};
  assign ur_next[63:32] = {bus0, 5'd0, 3'd0, 3'b001, 1'b0, 12'd4};
  assign ur_next[95:64] = {flit[63:48], flit[47:40], 1'b0, 7'd0};
  assign ur_next[127:96] = 32'd0;

  // stage 6 register
  logic s6_valid;
  logic s6_sop;
  logic s6_eop;
  logic [3:0] s6_path;
  logic [127:0] s6_data;
  logic s6_clk;
  logic cfg_clk;
  logic ur_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlp_forward <= 1'b0;
      s6_valid <= 1'b0;
      s6_sop <= 1'b0;
      s6_eop <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_release <= 1'b0;
      unreserve <= 1'b0;
      ur_valid <= 1'b0;
      ur_event <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      if (is_header)
        tlp_forward <= go_forward;
      s6_valid <= out_valid;
      s6_sop <= out_sop;
      s6_eop <= out_eop;
      cfg_valid <= go_engine;
      cfg_release <= kind.cfg && (go_forward || go_ur);
      unreserve <= go_forward && kind.nonposted;
      ur_valid <= go_ur;
      ur_event <= go_ur;
      drop_event <= go_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (is_header)
      tlp_path <= res_path;
  end

  clock_gate u_s6_gate (
    .clk(clk),
    .enable(out_valid),
    .test_enable(scan_en),
    .gclk(s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_path <= out_path;
    s6_data <= out_data;
  end

  // configuration request to the engine
  clock_gate u_cfg_gate (
    .clk(clk),
    .enable(go_engine),
    .test_enable(scan_en),
    .gclk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_write <= kind.cfg_write;
    cfg_type0 <= engine_type0;
    cfg_bridge <= engine_bridge;
    cfg_dword <= {flit[75:72], flit[71:66]};
    cfg_be <= flit[35:32];
    cfg_wdata <= flit[127:96];
    cfg_rid <= flit[63:48];
    cfg_tag <= flit[47:40];
    cfg_bus <= flit[95:88];
    cfg_attr <= {flit[22:20], flit[18], flit[13:12], 1'b0};
  end

  clock_gate u_ur_gate (
    .clk(clk),
    .enable(go_ur),
    .test_enable(scan_en),
    .gclk(ur_clk)
  );

  always_ff @(posedge ur_clk) begin
    ur_flit <= ur_next;
  end

  // stage 7, output register at the east edge
  logic tx_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_sop <= 1'b0;
      tx_eop <= 1'b0;
    end else begin
      tx_valid <= s6_valid;
      tx_sop <= s6_sop;
      tx_eop <= s6_eop;
    end
  end

  clock_gate u_tx_gate (
    .clk(clk),
    .enable(s6_valid),
    .test_enable(scan_en),
    .gclk(tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    tx_path <= s6_path;
    tx_data <= s6_data;
  end

  // the array names only bridges that exist
  assert property (@(posedge clk) disable iff (!rst_n) (res_valid && res_hit) |-> (res_bridge < BIDX_W'(BRIDGES)));
  assert property (@(posedge clk) disable iff (!rst_n) (res_valid && res_child_hit) |-> (res_child < BIDX_W'(BRIDGES)));

endmodule
