module csr #(
  parameter int BRIDGES = 28
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        xreq,
  input  logic        xwrite,
  input  logic [15:0] xaddr,
  input  logic [31:0] xwdata,
  output logic        xack,
  output logic        xerror,
  output logic [31:0] xrdata,
  output logic        xbusy,
  output logic        acc_req,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_ack,
  input  logic        acc_error,
  input  logic [31:0] acc_rdata,
  input  logic [5:0]  pll_divider,
  input  logic        mon_done,
  input  logic [15:0] mon_count,
  input  logic        dn_ur_event,
  input  logic        dn_drop_event,
  input  logic        up_ur_event,
  input  logic        up_drop_event,
  input  logic        up_ur_lost_event
);

  localparam int COUNTERS = 5;
  localparam logic [15:0] ID_ADDR = 16'h0100;
  localparam logic [15:0] COUNTER_ADDR = 16'h0110;
  localparam logic [15:0] MON_STATUS_ADDR = 16'h0140;
  localparam logic [15:0] MON_COUNT_ADDR = 16'h0144;
  localparam logic [15:0] MON_LIMIT_ADDR = 16'h0148;
  localparam logic [15:0] MON_LIMIT_RESET = 16'd24;
  localparam logic [15:0] ID_CODE = 16'h5653;
  localparam logic [7:0] BRIDGE_COUNT = 8'(BRIDGES);

  typedef enum logic [1:0] {
    IDLE,
    LOCAL,
    FORWARD,
    DONE
  } state_t;

  state_t state_q;
  logic xreq_sync;
  logic seen_low_q;
  logic busy_q;
  logic ack_q;
  logic error_q;
  logic [31:0] rdata_q;
  logic write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic acc_req_q;
  logic local_write;
  logic local_hit;
  logic [31:0] local_data;
  logic [COUNTERS-1:0] events;
  logic [COUNTERS-1:0] counter_clear;
  logic [15:0] counter_q [COUNTERS];
  logic [15:0] mon_count_q;
  logic [15:0] mon_limit_q;
  logic [15:0] mon_expected;
  logic [15:0] mon_distance_q;
  logic mon_captured_q;
  logic mon_measured_q;
  logic mon_deviation_q;
  logic mon_sticky_q;
  logic mon_completed_q;

  // request level from the register port
  sync_2ff u_xreq_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(xreq),
    .q(xreq_sync)
  );

  // handshake, a request counts only if it has been seen low since reset or the last access
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state_q <= IDLE;
      seen_low_q <= 1'b0;
      busy_q <= 1'b0;
      ack_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;
      acc_req_q <= 1'b0;
    end else begin
      if (!xreq_sync)
        seen_low_q <= 1'b1;

      case (state_q)
        IDLE: begin
          if (xreq_sync && seen_low_q) begin
            seen_low_q <= 1'b0;
            busy_q <= 1'b1;
            if (xaddr[15:12] != 4'h0) begin
              acc_req_q <= 1'b1;
              state_q <= FORWARD;
            end else begin
              state_q <= LOCAL;
            end
          end
        end

        LOCAL: begin
          rdata_q <= local_data;
          error_q <= ~local_hit;
          if (seen_low_q) begin
            busy_q <= 1'b0;
            state_q <= IDLE;
          end else begin
            ack_q <= 1'b1;
            state_q <= DONE;
          end
        end

        FORWARD: begin
          if (acc_ack) begin
            acc_req_q <= 1'b0;
            rdata_q <= acc_rdata;
            error_q <= acc_error;
            if (seen_low_q) begin
              busy_q <= 1'b0;
              state_q <= IDLE;
            end else begin
              ack_q <= 1'b1;
              state_q <= DONE;
            end
          end
        end

        DONE: begin
          if (!xreq_sync) begin
            ack_q <= 1'b0;
            busy_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: state_q <= IDLE;
      endcase
    end
  end

  // request fields, stable while xreq is high
  always_ff @(posedge clk) begin
    if (state_q == IDLE && xreq_sync && seen_low_q) begin
      write_q <= xwrite;
      addr_q <= xaddr;
      wdata_q <= xwdata;
    end
  end

  assign xack = ack_q;
  assign xbusy = busy_q;
  assign xerror = error_q;
  assign xrdata = rdata_q;

  assign acc_req = acc_req_q;
  assign acc_write = write_q;
  assign acc_addr = addr_q;
  assign acc_wdata = wdata_q;

  // own registers
  assign local_write = (state_q == LOCAL) & write_q;

  always_comb begin
    local_hit = 1'b1;
    local_data = '0;
    case (addr_q)
      ID_ADDR: begin
        local_data[31:16] = ID_CODE;
        local_data[7:0] = BRIDGE_COUNT;
      end
      COUNTER_ADDR: local_data[15:0] = counter_q[0];
      COUNTER_ADDR + 16'h0004: local_data[15:0] = counter_q[1];
      COUNTER_ADDR + 16'h0008: local_data[15:0] = counter_q[2];
      COUNTER_ADDR + 16'h000C: local_data[15:0] = counter_q[3];
      COUNTER_ADDR + 16'h0010: local_data[15:0] = counter_q[4];
      MON_STATUS_ADDR: begin
        local_data[0] = mon_deviation_q;
        local_data[1] = mon_sticky_q;
        local_data[2] = mon_completed_q;
      end
      MON_COUNT_ADDR: local_data[15:0] = mon_count_q;
      MON_LIMIT_ADDR: local_data[15:0] = mon_limit_q;
      default: local_hit = 1'b0;
    endcase
  end

  // event counters in address order from 0x110, saturating, cleared by any write
  assign events = {up_drop_event, dn_drop_event, up_ur_lost_event, up_ur_event, dn_ur_event};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign counter_clear[i] = local_write & (addr_q == COUNTER_ADDR + 16'(4 * i));

    always_ff @(posedge clk) begin
      if (!core_rst_n)
        counter_q[i] <= '0;
      else if (counter_clear[i])
        counter_q[i] <= {15'd0, events[i]};
      else if (events[i] && counter_q[i] != 16'hFFFF)
        counter_q[i] <= counter_q[i] + 16'd1;
    end
  end

  // frequency monitor flag, the divider is static while clk runs
  assign mon_expected = {pll_divider, 10'd0};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mon_count_q <= '0;
      mon_distance_q <= '0;
      mon_captured_q <= 1'b0;
      mon_measured_q <= 1'b0;
    end else begin
      mon_captured_q <= mon_done;
      mon_measured_q <= mon_captured_q;
      if (mon_done)
        mon_count_q <= mon_count;
      if (mon_captured_q) begin
        if (mon_count_q >= mon_expected)
          mon_distance_q <= mon_count_q - mon_expected;
        else
          mon_distance_q <= mon_expected - mon_count_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      mon_deviation_q <= 1'b0;
      mon_sticky_q <= 1'b0;
      mon_completed_q <= 1'b0;
      mon_limit_q <= MON_LIMIT_RESET;
    end else begin
      if (mon_measured_q) begin
        mon_deviation_q <= mon_distance_q > mon_limit_q;
        mon_completed_q <= 1'b1;
      end
      if (mon_measured_q && mon_distance_q > mon_limit_q)
        mon_sticky_q <= 1'b1;
      else if (local_write && addr_q == MON_STATUS_ADDR && wdata_q[1])
        mon_sticky_q <= 1'b0;
      if (local_write && addr_q == MON_LIMIT_ADDR)
        mon_limit_q <= wdata_q[15:0];
    end
  end

endmodule
