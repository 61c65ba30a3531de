module up_pipe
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
  input  logic [3:0]          head_path,
  input  logic [127:0]        head_data,
  input  logic                head_inject,
  output logic                lookup_valid,
  output logic [3:0]          lookup_path,
  output logic [7:0]          lookup_bus,
  input  logic [7:0]          lookup_global,
  output logic                cmp_valid,
  output logic [1:0]          cmp_space,
  output logic [63:0]         cmp_addr,
  output logic [7:0]          cmp_bus,
  input  logic                res_valid,
  input  logic                res_hit,
  input  logic [BIDX_W-1:0]   res_bridge,
  input  logic [3:0]          res_path,
  input  logic                res_own_window,
  input  logic                res_master,
  output logic                ur_valid,
  output logic [127:0]        ur_flit,
  output logic [3:0]          ur_path,
  input  logic                ur_full,
  input  logic [127:0]        inj_flit0,
  input  logic [31:0]         inj_flit1,
  output logic                inj_pop,
  output logic                tx_valid,
  output logic                tx_sop,
  output logic                tx_eop,
  output logic [127:0]        tx_data,
  output logic                ur_event,
  output logic                drop_event,
  output logic                ur_lost_event
);

  // header classes carried with the flit
  typedef struct packed {
    logic cfg;
    logic by_address;
    logic nonposted;
  } kind_t;

  // stage 2 decode on the head register, remap address
  logic header;
  logic [4:0] head_type;
  logic head_atomic;
  kind_t head_kind;
  logic [1:0] head_space;

  assign header = head_valid && head_sop;
  assign head_type = tlp_type(head_data);
  assign head_atomic = head_data[30] && (head_type[4:2] == 3'b011) && (head_type[1:0] != 2'b11);
  assign head_kind.cfg = tlp_is_cfg(head_data);
  assign head_kind.by_address = tlp_is_mem(head_data) || tlp_is_io(head_data) || head_atomic;
  assign head_kind.nonposted = tlp_is_nonposted(head_data);

  always_comb begin
    if (tlp_is_io(head_data))
      head_space = SPACE_IO;
    else if (head_kind.by_address)
      head_space = SPACE_MEM;
    else
      head_space = SPACE_BUS;
  end

  assign lookup_valid = header;
  assign lookup_path = head_path;
  assign lookup_bus = head_data[63:56];

  // stage 3a, flit beside the remap read
  logic remap_valid;
  logic remap_inject;
  logic remap_sop;
  logic remap_eop;
  logic [3:0] remap_path;
  logic [127:0] remap_data;
  kind_t remap_kind;
  logic [1:0] remap_space;
  logic remap_clk;
  logic remap_header;
  logic [63:0] remap_addr;

  // stages 3b to 5, flit beside the broadcast, compare and resolve
  logic s3_valid;
  logic s3_inject;
  logic s3_sop;
  logic s3_eop;
  logic [3:0] s3_path;
  logic [127:0] s3_data;
  kind_t s3_kind;
  logic s3_clk;
  logic s4_valid;
  logic s4_inject;
  logic s4_sop;
  logic s4_eop;
  logic [3:0] s4_path;
  logic [127:0] s4_data;
  kind_t s4_kind;
  logic [7:0] s4_global;
  logic s4_clk;
  logic s5_valid;
  logic s5_inject;
  logic s5_sop;
  logic s5_eop;
  logic [3:0] s5_path;
  logic [127:0] s5_data;
  kind_t s5_kind;
  logic [7:0] s5_global;
  logic s5_clk;
  logic bcast_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remap_valid <= 1'b0;
      remap_inject <= 1'b0;
      remap_sop <= 1'b0;
      remap_eop <= 1'b0;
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
      cmp_valid <= 1'b0;
    end else begin
      remap_valid <= head_valid;
      remap_inject <= head_inject;
      remap_sop <= head_sop;
      remap_eop <= head_eop;
      s3_valid <= remap_valid;
      s3_inject <= remap_inject;
      s3_sop <= remap_sop;
      s3_eop <= remap_eop;
      s4_valid <= s3_valid;
      s4_inject <= s3_inject;
      s4_sop <= s3_sop;
      s4_eop <= s3_eop;
      s5_valid <= s4_valid;
      s5_inject <= s4_inject;
      s5_sop <= s4_sop;
      s5_eop <= s4_eop;
      cmp_valid <= remap_header;
    end
  end

  clock_gate u_remap_gate (
    .clk(clk),
    .enable(head_valid),
    .test_enable(scan_en),
    .gclk(remap_clk)
  );

  always_ff @(posedge remap_clk) begin
    remap_path <= head_path;
    remap_data <= head_data;
    remap_kind <= head_kind;
    remap_space <= head_space;
  end

  // a 4-dword memory header carries address bits 63:32 in dword 2
  assign remap_header = remap_valid && remap_sop;

  always_comb begin
    if (remap_data[29] && (remap_space == SPACE_MEM))
      remap_addr = {remap_data[95:64], remap_data[127:98], 2'b00};
    else
      remap_addr = {32'd0, remap_data[95:66], 2'b00};
  end

  // stage 3b, broadcast register with the global bus from the remap read
  clock_gate u_bcast_gate (
    .clk(clk),
    .enable(remap_header),
    .test_enable(scan_en),
    .gclk(bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    cmp_space <= remap_space;
    cmp_addr <= remap_addr;
    cmp_bus <= lookup_global;
  end

  clock_gate u_s3_gate (
    .clk(clk),
    .enable(remap_valid),
    .test_enable(scan_en),
    .gclk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_path <= remap_path;
    s3_data <= remap_data;
    s3_kind <= remap_kind;
  end

  clock_gate u_s4_gate (
    .clk(clk),
    .enable(s3_valid),
    .test_enable(scan_en),
    .gclk(s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_path <= s3_path;
    s4_data <= s3_data;
    s4_kind <= s3_kind;
    s4_global <= cmp_bus;
  end

  clock_gate u_s5_gate (
    .clk(clk),
    .enable(s4_valid),
    .test_enable(scan_en),
    .gclk(s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_path <= s4_path;
    s5_data <= s4_data;
    s5_kind <= s4_kind;
    s5_global <= s4_global;
  end

  // stage 6, source check with the resolved bridge
  logic [127:0] flit;
  kind_t kind;
  logic [3:0] flit_path;
  logic is_header;
  logic is_data;
  logic is_slot;
  logic source_ok;
  logic pass;
  logic fail;
  logic tlp_pass;
  logic out_valid;
  logic [127:0] out_data;

  assign flit = s5_data;
  assign kind = s5_kind;
  assign flit_path = s5_path;
  assign is_header = s5_valid && s5_sop;
  assign is_data = s5_valid && !s5_sop;
  assign is_slot = s5_inject;

  assign source_ok = res_valid && res_hit && (res_path == flit_path);

  always_comb begin
    if (kind.cfg)
      pass = 1'b0;
    else if (kind.by_address)
      pass = source_ok && !res_own_window && res_master;
    else
      pass = source_ok;
  end

  assign fail = is_header && !pass;

  // rewrite of the source bus and inject merge
  always_comb begin
    out_valid = 1'b0;
    out_data = flit;
    if (is_slot) begin
      out_valid = 1'b1;
      if (s5_sop)
        out_data = inj_flit0;
      else
        out_data = {96'd0, inj_flit1};
    end else if (is_header) begin
      out_valid = pass;
      out_data[63:56] = s5_global;
    end else if (is_data) begin
      out_valid = tlp_pass;
    end
  end

  assign inj_pop = is_slot && s5_eop;

  // unsupported request completion towards the device, completer id 0
  assign ur_valid = fail && kind.nonposted && !ur_full;
  assign ur_path = flit_path;
  assign ur_flit[31:0] = {3'b000, 5'b01010, 1'b0, flit[22:20], 1'b0, flit[18], 4'b0000, flit[13:12], 2'b00, 10'd0};
  assign ur_flit[63:32] = {16'd0, 3'b001, 1'b0, 12'd4};
  assign ur_flit[95:64] = {flit[63:48], flit[47:40], 1'b0, 7'd0};
  assign ur_flit[127:96] = 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlp_pass <= 1'b0;
      ur_event <= 1'b0;
      drop_event <= 1'b0;
      ur_lost_event <= 1'b0;
    end else begin
      if (is_header)
        tlp_pass <= pass;
      ur_event <= ur_valid;
      drop_event <= fail;
      ur_lost_event <= fail && kind.nonposted && ur_full;
    end
  end

  // stage 7, output register at the west edge
  // the remap read took one cycle more than downstream, so the stage 6 decision
  // is registered here directly to keep the seven cycles
  logic tx_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_sop <= 1'b0;
      tx_eop <= 1'b0;
    end else begin
      tx_valid <= out_valid;
      tx_sop <= s5_sop;
      tx_eop <= s5_eop;
    end
  end

  clock_gate u_tx_gate (
    .clk(clk),
    .enable(out_valid),
    .test_enable(scan_en),
    .gclk(tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    tx_data <= out_data;
  end

  // the array names only bridges that exist
  assert property (@(posedge clk) disable iff (!rst_n) (res_valid && res_hit) |-> (res_bridge < BIDX_W'(BRIDGES)));

endmodule
