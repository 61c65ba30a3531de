module hotplug
  import vse_pkg::*;
#(
  parameter int BRIDGES = 28
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [15:0]         path_lost,
  output logic [15:0]         path_down,
  input  logic [BRIDGES-1:0]  bridge_leaf,
  input  logic [BRIDGES*4-1:0] bridge_path,
  input  logic [BRIDGES-1:0]  msi_enable,
  output logic                msi_req,
  output logic [BIDX_W-1:0]   msi_bridge,
  input  logic                msi_ack,
  input  logic                status_we,
  input  logic [BIDX_W-1:0]   status_bridge,
  input  logic [31:0]         status_wdata,
  input  logic [BIDX_W-1:0]   rd_bridge,
  output logic [2:0]          rd_slot,
  output logic                rd_link
);

  // slot status and control bits of dword 0x78
  localparam int PDC_ENABLE = 3;
  localparam int HP_INT_ENABLE = 5;
  localparam int DLLSC_ENABLE = 12;
  localparam int PDC = 19;
  localparam int DLLSC = 24;

  logic [15:0] path_down_last;
  logic [15:0] path_change;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_down <= '0;
      path_down_last <= '0;
    end else begin
      path_down <= path_lost;
      path_down_last <= path_down;
    end
  end

  assign path_change = path_down ^ path_down_last;

  logic [BRIDGES-1:0] event_hit;
  logic [BRIDGES-1:0] pdc;
  logic [BRIDGES-1:0] dllsc;
  logic [BRIDGES-1:0] pdc_enable;
  logic [BRIDGES-1:0] int_enable;
  logic [BRIDGES-1:0] dllsc_enable;
  logic [BRIDGES-1:0] msi_pending;
  logic [BRIDGES-1:0] interrupt;
  logic [BRIDGES-1:0] interrupt_last;

  // a path change is an event on every leaf bridge of that path except the upstream port
  always_comb begin
    for (int b = 0; b < BRIDGES; b++)
      event_hit[b] = b != 0 && bridge_leaf[b] && path_change[bridge_path[b * 4 +: 4]];
  end

  // an MSI each time the slot's interrupt condition rises, as a hot-plug capable port does
  always_comb begin
    for (int b = 0; b < BRIDGES; b++)
      interrupt[b] = msi_enable[b] && int_enable[b] && ((pdc[b] && pdc_enable[b]) || (dllsc[b] && dllsc_enable[b]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      interrupt_last <= '0;
    else
      interrupt_last <= interrupt;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pdc <= '0;
      dllsc <= '0;
      pdc_enable <= '0;
      int_enable <= '0;
      dllsc_enable <= '0;
      msi_pending <= '0;
    end else begin
      for (int b = 0; b < BRIDGES; b++) begin
        logic write_here;
        logic ack_here;
        write_here = status_we && status_bridge == BIDX_W'(b);
        ack_here = msi_ack && msi_bridge == BIDX_W'(b);
        if (event_hit[b])
          pdc[b] <= 1'b1;
        else if (write_here && status_wdata[PDC])
          pdc[b] <= 1'b0;
        if (event_hit[b])
          dllsc[b] <= 1'b1;
        else if (write_here && status_wdata[DLLSC])
          dllsc[b] <= 1'b0;
        if (write_here) begin
          pdc_enable[b] <= status_wdata[PDC_ENABLE];
          int_enable[b] <= status_wdata[HP_INT_ENABLE];
          dllsc_enable[b] <= status_wdata[DLLSC_ENABLE];
        end
        if (interrupt[b] && !interrupt_last[b])
          msi_pending[b] <= 1'b1;
        else if (ack_here)
          msi_pending[b] <= 1'b0;
      end
    end
  end

  // lowest pending bridge first
  always_comb begin
    msi_req = |msi_pending;
    msi_bridge = '0;
    for (int b = BRIDGES - 1; b >= 0; b--) begin
      if (msi_pending[b])
        msi_bridge = BIDX_W'(b);
    end
  end

  // status for configuration reads
  localparam int SEL_W = $clog2(BRIDGES);

  logic rd_valid;
  logic [SEL_W-1:0] rd;
  logic rd_present;

  assign rd = rd_bridge[SEL_W-1:0];

  assign rd_valid = rd_bridge < BIDX_W'(BRIDGES);
  assign rd_present = rd_valid && !path_down[bridge_path[rd * 4 +: 4]];
  assign rd_slot = {rd_valid && dllsc[rd], rd_present, rd_valid && pdc[rd]};
  assign rd_link = rd_present;

endmodule
