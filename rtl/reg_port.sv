module reg_port (
  input  logic        clk_reg,
  input  logic        regport_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,
  output logic        local_sel,
  output logic        local_write,
  output logic [7:0]  local_addr,
  output logic [31:0] local_wdata,
  input  logic [31:0] local_rdata,
  output logic        core_ready,
  output logic        xreq,
  output logic        xwrite,
  output logic [15:0] xaddr,
  output logic [31:0] xwdata,
  input  logic        xack,
  input  logic        xerror,
  input  logic [31:0] xrdata,
  input  logic        xbusy,
  input  logic        core_rst_n,
  input  logic        pll_locked,
  input  logic        pll_rst_n
);

  // the wait for an idle core and the core access have 64 cycles each, since after a reset the
  // wait can last as long as the longest access
  localparam logic [5:0] WATCHDOG_LAST = 6'd63;

  // xreq stays low this long after a reset or a timeout, so that the core has seen it low
  // and any access it took before is visible on xbusy when the port next looks
  localparam logic [4:0] DRAIN_CYCLES = 5'd16;

  typedef enum logic [2:0] {
    IDLE,
    LOCAL_WAIT,
    LOCAL,
    LOCAL_CHECK,
    CORE_WAIT,
    CORE_REQ,
    RESPOND
  } state_t;

  state_t state_q;
  logic [15:0] addr_q;
  logic write_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;
  logic error_q;
  logic ack_q;
  logic xreq_q;
  logic local_sel_q;
  logic [5:0] watchdog_q;
  logic [4:0] drain_q;
  logic xack_sync;
  logic xbusy_sync;
  logic core_ok;
  logic local_mapped;
  logic core_idle;
  logic watchdog_done;

  // crossings from the core
  sync_2ff u_xack_sync (
    .clk(clk_reg),
    .rst_n(1'b1),
    .d(xack),
    .q(xack_sync)
  );

  sync_2ff u_xbusy_sync (
    .clk(clk_reg),
    .rst_n(1'b1),
    .d(xbusy),
    .q(xbusy_sync)
  );

  sync_2ff u_core_ready_sync (
    .clk(clk_reg),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_ready)
  );

  assign core_ok = core_ready & pll_locked;
  assign core_idle = (drain_q == 5'd0) & ~xack_sync & ~xbusy_sync;
  assign watchdog_done = watchdog_q == WATCHDOG_LAST;
  assign local_mapped = (addr_q == 16'h0000) | (addr_q == 16'h0004);

  // access sequence
  always_ff @(posedge clk_reg) begin
    if (!regport_rst_n) begin
      state_q <= IDLE;
      ack_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;
      xreq_q <= 1'b0;
      local_sel_q <= 1'b0;
      watchdog_q <= '0;
      drain_q <= DRAIN_CYCLES;
    end else begin
      local_sel_q <= 1'b0;
      if (drain_q != 5'd0)
        drain_q <= drain_q - 5'd1;

      case (state_q)
        IDLE: begin
          watchdog_q <= '0;
          if (reg_req) begin
            if (reg_addr[15:8] == 8'h00) begin
              state_q <= LOCAL_WAIT;
            end else if (!core_ok) begin
              rdata_q <= '0;
              error_q <= 1'b1;
              ack_q <= 1'b1;
              state_q <= RESPOND;
            end else begin
              state_q <= CORE_WAIT;
            end
          end
        end

        // pll_control may still be in reset just after rst_n
        LOCAL_WAIT: begin
          watchdog_q <= watchdog_q + 6'd1;
          if (watchdog_done) begin
            rdata_q <= '0;
            error_q <= 1'b1;
            ack_q <= 1'b1;
            state_q <= RESPOND;
          end else if (pll_rst_n) begin
            local_sel_q <= 1'b1;
            state_q <= LOCAL;
          end
        end

        LOCAL: begin
          rdata_q <= local_rdata;
          state_q <= LOCAL_CHECK;
        end

        // rst_n can assert pll_rst_n right at the write's edge, where pll_control and this port may
        // take different values. one edge later it reads low after any reset near the write, so the
        // answer is then reg_error, with the settings at their reset values.
        LOCAL_CHECK: begin
          if (!local_mapped || !pll_rst_n) begin
            rdata_q <= '0;
            error_q <= 1'b1;
          end else begin
            error_q <= 1'b0;
          end
          ack_q <= 1'b1;
          state_q <= RESPOND;
        end

        CORE_WAIT: begin
          watchdog_q <= watchdog_q + 6'd1;
          if (watchdog_done) begin
            rdata_q <= '0;
            error_q <= 1'b1;
            ack_q <= 1'b1;
            state_q <= RESPOND;
          end else if (core_idle) begin
            watchdog_q <= '0;
            xreq_q <= 1'b1;
            state_q <= CORE_REQ;
          end
        end

        CORE_REQ: begin
          watchdog_q <= watchdog_q + 6'd1;
          if (xack_sync) begin
            xreq_q <= 1'b0;
            rdata_q <= xrdata;
            error_q <= xerror;
            ack_q <= 1'b1;
            state_q <= RESPOND;
          end else if (watchdog_done) begin
            xreq_q <= 1'b0;
            drain_q <= DRAIN_CYCLES;
            rdata_q <= '0;
            error_q <= 1'b1;
            ack_q <= 1'b1;
            state_q <= RESPOND;
          end
        end

        RESPOND: begin
          if (!reg_req) begin
            ack_q <= 1'b0;
            state_q <= IDLE;
          end
        end

        default: state_q <= IDLE;
      endcase
    end
  end

  // request fields, held from acceptance to the answer
  always_ff @(posedge clk_reg) begin
    if (state_q == IDLE && reg_req) begin
      addr_q <= reg_addr;
      write_q <= reg_write;
      wdata_q <= reg_wdata;
    end
  end

  // pll_control
  assign local_sel = local_sel_q;
  assign local_write = write_q;
  assign local_addr = addr_q[7:0];
  assign local_wdata = wdata_q;

  // core
  assign xreq = xreq_q;
  assign xwrite = write_q;
  assign xaddr = addr_q;
  assign xwdata = wdata_q;

  // master
  assign reg_ack = ack_q & regport_rst_n;
  assign reg_error = error_q;
  assign reg_rdata = rdata_q;

endmodule
