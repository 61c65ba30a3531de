`timescale 1ns/1fs

module reset_x_tb;

  logic         up_rx_credit;
  logic         up_rx_ready;
  logic         up_tx_valid;
  logic         up_tx_sop;
  logic         up_tx_eop;
  logic [127:0] up_tx_data;
  logic         clk_west;
  logic         dn_rx_credit;
  logic         dn_rx_ready;
  logic         dn_tx_valid;
  logic         dn_tx_sop;
  logic         dn_tx_eop;
  logic [3:0]   dn_tx_path;
  logic [127:0] dn_tx_data;
  logic         clk_east;
  logic         reg_ack;
  logic         reg_error;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  logic         clk_reg = 1'b0;
  logic         clk_ref = 1'b0;
  logic         clk_scan = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;

  // every other input is held at 0
  stirling_vse dut (
    .up_rx_valid(1'b0),
    .up_rx_sop(1'b0),
    .up_rx_eop(1'b0),
    .up_rx_data(128'd0),
    .up_rx_credit(up_rx_credit),
    .up_rx_ready(up_rx_ready),
    .up_tx_valid(up_tx_valid),
    .up_tx_sop(up_tx_sop),
    .up_tx_eop(up_tx_eop),
    .up_tx_data(up_tx_data),
    .clk_west(clk_west),
    .dn_rx_valid(1'b0),
    .dn_rx_sop(1'b0),
    .dn_rx_eop(1'b0),
    .dn_rx_path(4'd0),
    .dn_rx_data(128'd0),
    .dn_rx_credit(dn_rx_credit),
    .dn_rx_ready(dn_rx_ready),
    .dn_tx_valid(dn_tx_valid),
    .dn_tx_sop(dn_tx_sop),
    .dn_tx_eop(dn_tx_eop),
    .dn_tx_path(dn_tx_path),
    .dn_tx_data(dn_tx_data),
    .clk_east(clk_east),
    .clk_reg(clk_reg),
    .rst_reg_n(rst_reg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata),
    .path_lost(16'd0),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .clk_scan(clk_scan),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .clk_ref(clk_ref)
  );

  localparam int CHECK_CYCLES = 2000;

  always #5 clk_ref = ~clk_ref;
  always #2.5 clk_reg = ~clk_reg;
  always #5 clk_scan = ~clk_scan;

  int errors = 0;
  bit running = 1'b0;
  longint block_cycles = 0;
  int credit_pulses = 0;

  function automatic void report(string name, logic value);
    if ($isunknown(value)) begin
      errors = errors + 1;
      if (errors <= 20)
        $display("%0t: %s is %b", $realtime, name, value);
    end
  endfunction

  // register port and the outputs that the port gate holds low, from the end of reset on
  always @(negedge clk_reg) begin
    if (rst_n && rst_reg_n) begin
      report("reg_ack", reg_ack);
      report("reg_error", reg_error);
      report("up_rx_credit", up_rx_credit);
      report("up_rx_ready", up_rx_ready);
      report("up_tx_valid", up_tx_valid);
      report("dn_rx_credit", dn_rx_credit);
      report("dn_rx_ready", dn_rx_ready);
      report("dn_tx_valid", dn_tx_valid);
      report("clk_west", clk_west);
      report("clk_east", clk_east);
    end
  end

  // every control output, each block clock cycle once the core runs
  always @(negedge clk_west) begin
    if (running) begin
      block_cycles = block_cycles + 1;
      report("up_rx_credit", up_rx_credit);
      report("up_rx_ready", up_rx_ready);
      report("up_tx_valid", up_tx_valid);
      report("up_tx_sop", up_tx_sop);
      report("up_tx_eop", up_tx_eop);
      report("dn_rx_credit", dn_rx_credit);
      report("dn_rx_ready", dn_rx_ready);
      report("dn_tx_valid", dn_tx_valid);
      report("dn_tx_sop", dn_tx_sop);
      report("dn_tx_eop", dn_tx_eop);
      report("reg_ack", reg_ack);
      report("reg_error", reg_error);
      report("clk_west", clk_west);
      report("clk_east", clk_east);
      if (up_rx_credit === 1'b1)
        credit_pulses = credit_pulses + 1;
    end
  end

  initial begin
    #200us;
    $fatal(1, "no result after 200 us");
  end

  task automatic reg_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                            output bit [31:0] rdata);
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    rdata = reg_rdata;
    if (reg_error !== 1'b0)
      $error("register 0x%04h answered with reg_error %b", addr, reg_error);
    @(negedge clk_reg);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  initial begin
    bit [31:0] status;
    $timeformat(-9, 3, " ns", 0);

    // both resets past their minimum lengths
    #400;
    rst_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (8) @(posedge clk_reg);

    // pll on at divider 12, then wait for the core
    reg_access(1'b1, 16'h0000, 32'h0000_0c01, status);
    fork
      wait (up_rx_ready === 1'b1 && dn_rx_ready === 1'b1);
      begin
        #20us;
        $fatal(1, "core still in reset 20 us after the PLL was enabled");
      end
    join_any
    disable fork;
    running = 1'b1;
    reg_access(1'b0, 16'h0004, 32'd0, status);
    if (status[2] !== 1'b1)
      $error("PLL_STATUS 0x%08h does not show the core ready", status);

    wait (block_cycles >= CHECK_CYCLES);
    if (credit_pulses == 0)
      $error("no credit pulse in %0d block cycles", CHECK_CYCLES);
    if (errors > 0)
      $error("%0d unknown control output samples", errors);
    if (credit_pulses > 0 && errors == 0)
      $display("RESET X CHECK PASS: %0d block cycles, %0d credit pulses", block_cycles, credit_pulses);
    $finish;
  end

endmodule
