`timescale 1ns/1fs

module stirling_vse_tb;

  import vse_model_pkg::*;
  import vse_tb_pkg::*;

  // west edge
  logic         up_rx_valid;
  logic         up_rx_sop;
  logic         up_rx_eop;
  logic [127:0] up_rx_data;
  logic         up_rx_credit;
  logic         up_rx_ready;
  logic         up_tx_valid;
  logic         up_tx_sop;
  logic         up_tx_eop;
  logic [127:0] up_tx_data;
  logic         clk_west;

  // east edge
  logic         dn_rx_valid;
  logic         dn_rx_sop;
  logic         dn_rx_eop;
  logic [3:0]   dn_rx_path;
  logic [127:0] dn_rx_data;
  logic         dn_rx_credit;
  logic         dn_rx_ready;
  logic         dn_tx_valid;
  logic         dn_tx_sop;
  logic         dn_tx_eop;
  logic [3:0]   dn_tx_path;
  logic [127:0] dn_tx_data;
  logic         clk_east;

  // north and south
  logic         clk_reg;
  logic         rst_reg_n;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic         reg_error;
  logic [31:0]  reg_rdata;
  logic [15:0]  path_lost;
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic         clk_scan;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         clk_ref;

  stirling_vse dut (
    .up_rx_valid(up_rx_valid),
    .up_rx_sop(up_rx_sop),
    .up_rx_eop(up_rx_eop),
    .up_rx_data(up_rx_data),
    .up_rx_credit(up_rx_credit),
    .up_rx_ready(up_rx_ready),
    .up_tx_valid(up_tx_valid),
    .up_tx_sop(up_tx_sop),
    .up_tx_eop(up_tx_eop),
    .up_tx_data(up_tx_data),
    .clk_west(clk_west),
    .dn_rx_valid(dn_rx_valid),
    .dn_rx_sop(dn_rx_sop),
    .dn_rx_eop(dn_rx_eop),
    .dn_rx_path(dn_rx_path),
    .dn_rx_data(dn_rx_data),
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
    .path_lost(path_lost),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_scan(clk_scan),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .clk_ref(clk_ref)
  );

  // shortest resets, with the PLL model's lock time
  localparam real RST_N_MIN_NS = 40.0 + 200.0;
  localparam real RST_REG_MIN_NS = 20.0;
  localparam int CREDITS = 128;

  // clocks
  bit clk_reg_stopped = 1'b0;

  initial begin
    clk_ref = 1'b0;
    forever #5 clk_ref = ~clk_ref;
  end

  initial begin
    clk_reg = 1'b0;
    #1.3;
    forever #2.5 clk_reg = clk_reg_stopped ? 1'b1 : ~clk_reg;
  end

  initial begin
    clk_scan = 1'b0;
    #3.1;
    forever #5 clk_scan = ~clk_scan;
  end

  // block clock cycles
  longint cycle = 0;

  always @(posedge clk_west)
    cycle = cycle + 1;

  // bench state
  vse_model model;
  vse_scoreboard east_board;
  vse_scoreboard west_board;
  vse_random rng;
  string test_name = "";
  int seed = 1;
  int errors = 0;
  int bridges = 32;
  bit bridges_printed = 1'b0;
  bit checking = 1'b0;
  bit finished = 1'b0;

  // senders, west input and east input
  vse_tlp down_queue[$];
  vse_tlp up_queue[$];
  vse_tlp down_current = null;
  vse_tlp up_current = null;
  vse_tlp down_expect = null;
  vse_tlp up_expect = null;
  int down_index = 0;
  int up_index = 0;
  int down_credits = 0;
  int up_credits = 0;
  string down_last_label = "";

  // monitors
  vse_tlp east_seen = null;
  vse_tlp west_seen = null;
  bit respond = 1'b0;
  longint window_start = 0;
  longint window_end = 0;
  int east_window_flits = 0;
  int west_window_flits = 0;

  // pin values set by the runs
  logic west_drive_valid = 1'b0;
  logic west_drive_sop = 1'b0;
  logic west_drive_eop = 1'b0;
  logic [127:0] west_drive_data = '0;
  logic east_drive_valid = 1'b0;
  logic east_drive_sop = 1'b0;
  logic east_drive_eop = 1'b0;
  logic [3:0] east_drive_path = '0;
  logic [127:0] east_drive_data = '0;
  logic pin_reg_req = 1'b0;
  logic pin_reg_write = 1'b0;
  logic [15:0] pin_reg_addr = '0;
  logic [31:0] pin_reg_wdata = '0;
  logic pin_rst_n = 1'b0;
  logic pin_rst_reg_n = 1'b0;
  logic [15:0] pin_path_lost = '0;
  logic pin_test_mode = 1'b0;
  event pins_changed;

  // local bus of each path's device
  bit [7:0] local_bus[16];

  // register port
  bit reg_abort = 1'b0;
  int reg_ack_rises = 0;
  bit last_ack = 1'b0;
  bit ack_checking = 1'b0;

  // reset and lock observations
  bit core_quiet = 1'b0;
  realtime ready_rise_time = 0.0;

  // The routines live in a class, because module tasks are copied into every caller and the compiled bench
  // then takes many minutes to build.
  class vse_bench;

    function void fail(string text);
      errors = errors + 1;
      if (errors <= 25)
        $display("BENCH FAIL %0t cycle %0d: %s", $realtime, cycle, text);
    endfunction

    function void note(string text);
      $display("%0t cycle %0d: %s", $realtime, cycle, text);
    endfunction

    // An injected TLP records how many forwarded TLPs were accepted before its cause, since those leave first.
    function void take_pending_msi();
      while (model.pending_msi.size() > 0) begin
        vse_tlp m;
        m = model.pending_msi.pop_front();
        m.need = west_board.forwarded_expected;
        west_board.expect_any(m);
        note({"expecting the ", m.label});
      end
    endfunction

    function vse_tlp decide_down(vse_tlp t);
      vse_result r;
      r = model.downstream(t);
      if (r.reply != null)
        west_board.expect_inject(r.reply, west_board.forwarded_expected);
      take_pending_msi();
      if (r.out != null)
        east_board.expect_forward(r.out);
      return r.out;
    endfunction

    function vse_tlp decide_up(vse_tlp t);
      vse_result r;
      r = model.upstream(t);
      if (r.reply != null) begin
        r.reply.may_be_lost = 1'b1;
        east_board.expect_inject(r.reply, east_board.forwarded_expected);
      end
      if (r.out != null) begin
        r.out.may_be_lost = t.may_be_lost;
        west_board.expect_forward(r.out);
      end
      return r.out;
    endfunction

    // west sender, one flit per credit
    task drive_west_input();
      west_drive_valid = 1'b0;
      west_drive_sop = 1'b0;
      west_drive_eop = 1'b0;
      if (up_rx_ready !== 1'b1) begin
        down_credits = 0;
        return;
      end
      if (up_rx_credit === 1'b1)
        down_credits = down_credits + 1;
      if (down_credits > CREDITS)
        fail($sformatf("west input holds %0d credits, more than the buffer", down_credits));
      if (down_current == null && down_queue.size() > 0) begin
        if (down_queue[0].gap > 0) begin
          down_queue[0].gap = down_queue[0].gap - 1;
        end else begin
          down_current = down_queue.pop_front();
          down_index = 0;
        end
      end
      if (down_current == null || down_credits == 0)
        return;
      if (down_index == 0) begin
        down_expect = decide_down(down_current);
        down_last_label = down_current.label;
      end
      if (down_expect != null)
        down_expect.in_cycle.push_back(cycle + 1);
      west_drive_valid = 1'b1;
      west_drive_sop = down_index == 0;
      west_drive_eop = down_index == down_current.flits() - 1;
      west_drive_data = down_current.flit[down_index];
      down_credits = down_credits - 1;
      down_index = down_index + 1;
      if (down_index == down_current.flits())
        down_current = null;
    endtask

    task drive_east_input();
      east_drive_valid = 1'b0;
      east_drive_sop = 1'b0;
      east_drive_eop = 1'b0;
      if (dn_rx_ready !== 1'b1) begin
        up_credits = 0;
        return;
      end
      if (dn_rx_credit === 1'b1)
        up_credits = up_credits + 1;
      if (up_credits > CREDITS)
        fail($sformatf("east input holds %0d credits, more than the buffer", up_credits));
      if (up_current == null && up_queue.size() > 0) begin
        if (up_queue[0].gap > 0) begin
          up_queue[0].gap = up_queue[0].gap - 1;
        end else begin
          up_current = up_queue.pop_front();
          up_index = 0;
        end
      end
      if (up_current == null || up_credits == 0)
        return;
      if (up_index == 0) begin
        up_expect = decide_up(up_current);
      end
      if (up_expect != null)
        up_expect.in_cycle.push_back(cycle + 1);
      east_drive_valid = 1'b1;
      east_drive_sop = up_index == 0;
      east_drive_eop = up_index == up_current.flits() - 1;
      east_drive_path = up_current.path;
      east_drive_data = up_current.flit[up_index];
      up_credits = up_credits - 1;
      up_index = up_index + 1;
      if (up_index == up_current.flits())
        up_current = null;
    endtask

    // unknown bits of a flit
    function bit [127:0] unknown_bits(logic [127:0] data);
      bit [127:0] mask;
      mask = '0;
      if ($isunknown(data))
        for (int i = 0; i < 128; i++)
          mask[i] = $isunknown(data[i]);
      return mask;
    endfunction

    // device answers to configuration requests
    function void device_answer(vse_tlp seen);
      bit [31:0] dw0;
      bit [31:0] dw1;
      bit [31:0] dw2;
      vse_tlp c;
      dw0 = seen.dw(0);
      dw1 = seen.dw(1);
      dw2 = seen.dw(2);
      if (!is_cfg(dw0))
        return;
      c = completion(rng, dw2[31:16], 3'b000, dw1[31:16], dw1[15:8], dw0[30] ? 0 : 1,
                     $sformatf("device completion bus %0h", dw2[31:24]));
      c.path = seen.path;
      up_queue.push_back(c);
    endfunction

    function void take_east_flit();
      if (dn_tx_valid === 1'b1) begin
        if ($isunknown({dn_tx_sop, dn_tx_eop, dn_tx_path}))
          fail("east output control unknown while valid");
        if (dn_tx_sop === 1'b1) begin
          if (east_seen != null)
            fail($sformatf("east output: new TLP before the end of %s", east_seen.show()));
          east_seen = new();
          east_seen.path = dn_tx_path;
        end else if (east_seen == null) begin
          fail("east output: flit without a first flit");
          east_seen = new();
        end
        if (dn_tx_path !== east_seen.path)
          fail("east output: path changes inside a TLP");
        east_seen.add_flit(dn_tx_data, '1);
        east_seen.unknown.push_back(unknown_bits(dn_tx_data));
        east_seen.out_cycle.push_back(cycle);
        if (cycle >= window_start && cycle < window_end)
          east_window_flits = east_window_flits + 1;
        if (dn_tx_eop === 1'b1) begin
          string message;
          message = east_board.observe(east_seen);
          if (message != "")
            fail(message);
          if (respond)
            device_answer(east_seen);
          east_seen = null;
        end
      end else if (dn_tx_valid !== 1'b0 && checking) begin
        fail("east output valid unknown");
      end
    endfunction

    function void take_west_flit();
      if (up_tx_valid === 1'b1) begin
        if ($isunknown({up_tx_sop, up_tx_eop}))
          fail("west output control unknown while valid");
        if (up_tx_sop === 1'b1) begin
          if (west_seen != null)
            fail($sformatf("west output: new TLP before the end of %s", west_seen.show()));
          west_seen = new();
        end else if (west_seen == null) begin
          fail("west output: flit without a first flit");
          west_seen = new();
        end
        west_seen.add_flit(up_tx_data, '1);
        west_seen.unknown.push_back(unknown_bits(up_tx_data));
        west_seen.out_cycle.push_back(cycle);
        if (cycle >= window_start && cycle < window_end)
          west_window_flits = west_window_flits + 1;
        if (up_tx_eop === 1'b1) begin
          string message;
          message = west_board.observe(west_seen);
          if (message != "")
            fail(message);
          west_seen = null;
        end
      end else if (up_tx_valid !== 1'b0 && checking) begin
        fail("west output valid unknown");
      end
    endfunction

    task end_run();
      if (finished)
        return;
      finished = 1'b1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors", errors);
      end
      $finish;
    endtask

    task wait_cycles(int count);
      repeat (count) @(negedge clk_west);
    endtask

    task wait_ns(realtime delay);
      #(delay);
    endtask

    // wait for the traffic to leave
    // The loop ends on a flag, not on break: the compiled simulator loses the loop's assignments when a
    // loop with a timing control is left by break.
    task wait_idle(int limit);
      int waited;
      int settled;
      bit quiet;
      waited = 0;
      settled = 0;
      quiet = 1'b0;
      while (!quiet && waited < limit) begin
        @(negedge clk_west);
        waited = waited + 1;
        if (down_queue.size() == 0 && up_queue.size() == 0 && down_current == null && up_current == null &&
            east_board.idle() && west_board.idle() && east_seen == null && west_seen == null) begin
          if ((east_board.injected.size() == 0 && west_board.forwarded.size() == 0) || settled > 200)
            quiet = 1'b1;
          settled = settled + 1;
        end
      end
      if (!quiet) begin
        fail($sformatf("traffic not finished after %0d cycles: %0d to send west, %0d east; expected east %0d, west %0d",
                       limit, down_queue.size(), up_queue.size(), east_board.pending(), west_board.pending()));
        if (east_board.forwarded.size() > 0)
          note({"next expected east ", east_board.forwarded[0].show()});
        if (east_board.injected.size() > 0)
          note({"next injected east ", east_board.injected[0].show()});
        if (west_board.forwarded.size() > 0)
          note({"next expected west ", west_board.forwarded[0].show()});
        if (west_board.injected.size() > 0)
          note({"next injected west ", west_board.injected[0].show()});
        if (west_board.unordered.size() > 0)
          foreach (west_board.unordered[i])
            note({"expected west ", west_board.unordered[i].show()});
      end
      // a completion can leave before its walk ends, so the hold is given time to end
      wait_cycles(bridges + 16);
      east_board.injected_lost = east_board.injected_lost + east_board.injected.size();
      east_board.injected.delete();
      west_board.optional_dropped = west_board.optional_dropped + west_board.forwarded.size();
      west_board.forwarded.delete();
    endtask

    // four-phase register access
    task reg_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input bit at_once,
                              output bit [31:0] rdata, output bit error, output bit done);
      int waited;
      done = 1'b0;
      rdata = '0;
      error = 1'b0;
      if (!at_once)
        @(negedge clk_reg);
      waited = 0;
      while (reg_ack !== 1'b0) begin
        @(negedge clk_reg);
        waited = waited + 1;
        if (waited > 200 || reg_abort) begin
          if (!reg_abort)
            fail("reg_ack high before an access");
          return;
        end
      end
      pin_reg_write = write;
      pin_reg_addr = addr;
      pin_reg_wdata = wdata;
      pin_reg_req = 1'b1;
      -> pins_changed;
      waited = 0;
      forever begin
        @(negedge clk_reg);
        if (reg_abort) begin
          pin_reg_req = 1'b0;
          -> pins_changed;
          return;
        end
        if (reg_ack === 1'b1)
          break;
        waited = waited + 1;
        if (waited > 300) begin
          fail($sformatf("no acknowledge for register 0x%04h", addr));
          pin_reg_req = 1'b0;
          -> pins_changed;
          return;
        end
      end
      rdata = reg_rdata;
      error = reg_error === 1'b1;
      if ($isunknown({reg_error, reg_rdata}) && !error)
        fail($sformatf("register 0x%04h answered with unknown bits", addr));
      pin_reg_req = 1'b0;
      -> pins_changed;
      waited = 0;
      forever begin
        @(negedge clk_reg);
        if (reg_abort)
          return;
        if (reg_ack === 1'b0)
          break;
        waited = waited + 1;
        if (waited > 300) begin
          fail($sformatf("reg_ack stays high after register 0x%04h", addr));
          return;
        end
      end
      done = 1'b1;
    endtask

    task reg_put(bit [15:0] addr, bit [31:0] data);
      bit [31:0] rdata;
      bit error;
      bit done;
      bit expect_error;
      bit walked;
      expect_error = model.reg_write(addr, data, walked);
      take_pending_msi();
      reg_access(1'b1, addr, data, 1'b0, rdata, error, done);
      if (done && error != expect_error)
        fail($sformatf("write of register 0x%04h: error %0d, expected %0d", addr, error, expect_error));
    endtask

    task reg_get(bit [15:0] addr, output bit [31:0] value);
      bit [31:0] expected;
      bit [31:0] care;
      bit error;
      bit done;
      bit expect_error;
      expect_error = model.reg_read(addr, expected, care);
      reg_access(1'b0, addr, 32'd0, 1'b0, value, error, done);
      if (!done)
        return;
      if (error != expect_error)
        fail($sformatf("read of register 0x%04h: error %0d, expected %0d", addr, error, expect_error));
      else if (!error && ((value ^ expected) & care) != 32'd0)
        fail($sformatf("read of register 0x%04h: 0x%08h, expected 0x%08h (mask 0x%08h)", addr, value, expected,
                       care));
    endtask

    // read without a prediction
    task reg_read_raw(bit [15:0] addr, output bit [31:0] value);
      bit error;
      bit done;
      reg_access(1'b0, addr, 32'd0, 1'b0, value, error, done);
      if (error || !done)
        fail($sformatf("read of register 0x%04h failed", addr));
    endtask

    task reg_check(bit [15:0] addr);
      bit [31:0] value;
      reg_get(addr, value);
    endtask

    // resets and PLL start
    task power_on();
      pin_rst_n = 1'b0;
      pin_rst_reg_n = 1'b0;
      -> pins_changed;
      model.reset_all();
      core_quiet = 1'b1;
      #(RST_N_MIN_NS);
      pin_rst_reg_n = 1'b1;
      pin_rst_n = 1'b1;
      -> pins_changed;
      repeat (4) @(negedge clk_reg);
      ack_checking = 1'b1;
      enable_pll();
    endtask

    task enable_pll();
      bit [31:0] status;
      bit error;
      bit done;
      int polls;
      core_quiet = 1'b0;
      reg_put(16'h0000, {18'd0, 6'd12, 7'd0, 1'b1});
      polls = 0;
      status = '0;
      while (!status[2] && polls < 200) begin
        reg_access(1'b0, 16'h0004, 32'd0, 1'b0, status, error, done);
        polls = polls + 1;
      end
      if (!status[2])
        fail("core not ready after the PLL was enabled");

      // first core access after reset
      reg_access(1'b0, 16'h0100, 32'd0, 1'b1, status, error, done);
      if (!done || error || status[31:16] != 16'h5653)
        fail($sformatf("first core access after the core reset: error %0d, data 0x%08h", error, status));
      wait (up_rx_ready === 1'b1 && dn_rx_ready === 1'b1);
      model.core_up = 1'b1;
      checking = 1'b1;
    endtask

    // initial credits and ID register
    task check_credits_and_id();
      bit [31:0] id;
      wait_cycles(CREDITS + 40);
      if (down_queue.size() == 0 && up_queue.size() == 0 && (down_credits != CREDITS || up_credits != CREDITS))
        fail($sformatf("initial credits west %0d, east %0d, expected %0d", down_credits, up_credits, CREDITS));
      reg_get(16'h0100, id);
      if (!bridges_printed)
        $display("FIGURE bridges %0d", id[7:0]);
      bridges_printed = 1'b1;
    endtask

    // bridge count
    task read_bridges();
      bit [31:0] id;
      bit error;
      bit done;
      reg_access(1'b0, 16'h0100, 32'd0, 1'b0, id, error, done);
      if (error || !done || id[31:16] != 16'h5653) begin
        fail($sformatf("ID register reads 0x%08h", id));
        return;
      end
      bridges = id[7:0];
      model.bridges = bridges;
    endtask

    // bridge 0, six dock ports and a chained device behind bridge 7
    int plan_count = 0;
    int plan_bridge[64];
    int plan_parent[64];
    int plan_device[64];
    int plan_path[64];
    bit [7:0] plan_secondary[64];
    bit [7:0] plan_subordinate[64];
    bit [11:0] plan_mem_base[64];
    bit [11:0] plan_mem_limit[64];
    bit [43:0] plan_pref_base[64];
    bit [43:0] plan_pref_limit[64];
    bit [19:0] plan_io_base[64];
    bit [19:0] plan_io_limit[64];

    function void plan_add(int b, int parent, int dev, int p, bit [7:0] sec, bit [7:0] sub,
                                     bit [11:0] mem_base, bit [11:0] mem_limit, bit [43:0] pref_base,
                                     bit [43:0] pref_limit, bit [19:0] io_base, bit [19:0] io_limit);
      plan_bridge[plan_count] = b;
      plan_parent[plan_count] = parent;
      plan_device[plan_count] = dev;
      plan_path[plan_count] = p;
      plan_secondary[plan_count] = sec;
      plan_subordinate[plan_count] = sub;
      plan_mem_base[plan_count] = mem_base;
      plan_mem_limit[plan_count] = mem_limit;
      plan_pref_base[plan_count] = pref_base;
      plan_pref_limit[plan_count] = pref_limit;
      plan_io_base[plan_count] = io_base;
      plan_io_limit[plan_count] = io_limit;
      plan_count = plan_count + 1;
    endfunction

    function void plan_standard();
      plan_count = 0;
      plan_add(0, 0, 0, 0, 8'h01, 8'h7F, 12'h800, 12'hBFF, 44'h10000, 44'h1FFFF, 20'h1, 20'hF);
      for (int k = 1; k <= 6; k++)
        plan_add(k, 0, k - 1, k - 1, 8'(16 * k), 8'(16 * k + 7), 12'(12'h800 + 16 * k), 12'(12'h80F + 16 * k),
                 44'(44'h10000 + 44'h1000 * k), 44'(44'h10FFF + 44'h1000 * k), 20'(k), 20'(k));
      plan_add(7, 0, 6, 6, 8'h70, 8'h7F, 12'h880, 12'h8BF, 44'h18000, 44'h1BFFF, 20'h8, 20'hB);
      plan_add(8, 7, 0, 6, 8'h71, 8'h7F, 12'h880, 12'h8BF, 44'h18000, 44'h1BFFF, 20'h8, 20'hB);
      plan_add(9, 8, 0, 7, 8'h72, 8'h77, 12'h880, 12'h89F, 44'h18000, 44'h19FFF, 20'h8, 20'h9);
      plan_add(10, 8, 1, 8, 8'h78, 8'h7F, 12'h8A0, 12'h8BF, 44'h1A000, 44'h1BFFF, 20'hA, 20'hB);
    endfunction

    function int plan_index(int b);
      for (int i = 0; i < plan_count; i++)
        if (plan_bridge[i] == b)
          return i;
      return -1;
    endfunction

    function bit [7:0] plan_parent_bus(int i);
      int parent_index;
      parent_index = plan_index(plan_parent[i]);
      return parent_index >= 0 ? plan_secondary[parent_index] : 8'd0;
    endfunction

    // addresses in a bridge's windows
    function bit [63:0] mem_address(int b, int offset);
      int i;
      i = plan_index(b);
      return {32'd0, plan_mem_base[i], 20'd0} + 64'(offset);
    endfunction

    function bit [63:0] pref_address(int b, int offset);
      int i;
      i = plan_index(b);
      return {plan_pref_base[i], 20'd0} + 64'(offset);
    endfunction

    function bit [31:0] io_address(int b, int offset);
      int i;
      i = plan_index(b);
      return {plan_io_base[i], 12'd0} + 32'(offset);
    endfunction

    // firmware writes the order before the topology
    task program_topology();
      for (int i = 0; i < bridges; i++)
        reg_put(16'(16'h1100 + 4 * i), i < plan_count ? 32'(plan_bridge[i]) : 32'd0);
      for (int i = 0; i < plan_count; i++)
        reg_put(16'(16'h1000 + 4 * plan_bridge[i]),
                {4'd0, 4'(plan_path[i]), 3'd0, 5'(plan_device[i]), 2'd0, 6'(plan_parent[i]), 7'd0, 1'b1});
      reg_put(16'h1200, 32'd1);
    endtask

    // host configuration request to a planned bridge
    function vse_tlp plan_cfg(int i, bit write, int dword, bit [3:0] be, bit [31:0] data, bit [7:0] tag);
      bit type1;
      bit [7:0] bus;
      string kind;
      type1 = plan_bridge[i] != 0;
      bus = type1 ? plan_parent_bus(i) : 8'd0;
      kind = "read";
      if (write)
        kind = "write";
      return cfg_request(rng, write, type1, bus, 5'(plan_device[i]), 3'd0, dword, be, data, 16'h0000, tag,
                         $sformatf("cfg %s bridge %0d dword 0x%0h", kind, plan_bridge[i], 4 * dword));
    endfunction

    task host_cfg_write(int b, int dword, bit [31:0] data);
      down_queue.push_back(plan_cfg(plan_index(b), 1'b1, dword, 4'hF, data, 8'(rng.below(256))));
    endtask

    task host_cfg_read(int b, int dword);
      down_queue.push_back(plan_cfg(plan_index(b), 1'b0, dword, 4'hF, 32'd0, 8'(rng.below(256))));
    endtask

    // host enumeration, bus numbers first
    task program_windows();
      for (int i = 0; i < plan_count; i++) begin
        int b;
        b = plan_bridge[i];
        host_cfg_write(b, DW_BUS, {8'd0, plan_subordinate[i], plan_secondary[i], plan_parent_bus(i)});
        host_cfg_write(b, DW_IO, {16'd0, plan_io_limit[i][3:0], 4'd0, plan_io_base[i][3:0], 4'd0});
        host_cfg_write(b, DW_IO_HI, {plan_io_limit[i][19:4], plan_io_base[i][19:4]});
        host_cfg_write(b, DW_MEM, {plan_mem_limit[i], 4'd0, plan_mem_base[i], 4'd0});
        host_cfg_write(b, DW_PREF, {plan_pref_limit[i][11:0], 4'd0, plan_pref_base[i][11:0], 4'd0});
        host_cfg_write(b, DW_PREF_BASE_HI, plan_pref_base[i][43:12]);
        host_cfg_write(b, DW_PREF_LIMIT_HI, plan_pref_limit[i][43:12]);
        host_cfg_write(b, DW_COMMAND, 32'h0000_0007);
      end
      wait_idle(20000);
    endtask

    task setup_standard();
      power_on();
      read_bridges();
      check_credits_and_id();
      plan_standard();
      program_topology();
      program_windows();
    endtask

    // traffic from a leaf's device
    function vse_tlp device_write(int b, bit [63:0] addr, int length, string label);
      vse_tlp t;
      int p;
      p = plan_path[plan_index(b)];
      t = mem_request(rng, 1'b1, addr, length, {local_bus[p], 5'd0, 3'd0}, 8'(rng.below(256)), label);
      t.path = 4'(p);
      return t;
    endfunction

    function vse_tlp device_completion(int b, int length, string label);
      vse_tlp t;
      int p;
      p = plan_path[plan_index(b)];
      t = completion(rng, {local_bus[p], 5'd0, 3'd0}, 3'b000, {8'd0, 5'd0, 3'd0}, 8'(rng.below(256)), length,
                     label);
      t.path = 4'(p);
      return t;
    endfunction

    // leaves of the standard topology
    int leaves[8] = '{1, 2, 3, 4, 5, 6, 9, 10};

    function vse_tlp host_stream_tlp(int count, int leaf);
      int kind;
      int length;
      kind = rng.below(10);
      length = rng.range(1, 16);
      if (kind < 4)
        return mem_request(rng, 1'b1, mem_address(leaf, 64 * rng.below(4096)), length, 16'h0000,
                           8'(count), $sformatf("host write %0d", count));
      if (kind < 6)
        return mem_request(rng, 1'b1, pref_address(leaf, 64 * rng.below(65536)), length, 16'h0000,
                           8'(count), $sformatf("host pref write %0d", count));
      if (kind < 8)
        return mem_request(rng, 1'b0, mem_address(leaf, 64 * rng.below(4096)), length, 16'h0000,
                           8'(count), $sformatf("host read %0d", count));
      return completion(rng, 16'h0000, 3'b000, {plan_secondary[plan_index(leaf)], 5'd0, 3'd0}, 8'(count), length,
                        $sformatf("host completion %0d", count));
    endfunction

    function vse_tlp device_stream_tlp(int count, int leaf);
      int kind;
      int length;
      kind = rng.below(10);
      length = rng.range(1, 16);
      if (kind < 6)
        return device_write(leaf, {24'd0, 8'(2 + rng.below(4)), 20'(rng.below(1 << 20)), 12'd0}, length,
                            $sformatf("device write %0d", count));
      if (kind < 9)
        return device_completion(leaf, length, $sformatf("device completion %0d", count));
      begin
        vse_tlp t;
        t = message(rng, 3'b000, {8'd1, 5'd0, 3'd0}, 16'd0, rng.below(2) * length, $sformatf("device message %0d",
                    count));
        t.path = 4'(plan_path[plan_index(leaf)]);
        return t;
      end
    endfunction

    // workload run
    task run_workload();
      int down_flits;
      int up_flits;
      int count;
      real down_rate;
      real up_rate;
      setup_standard();
      east_board.report_latency = 1'b1;
      west_board.report_latency = 1'b1;

      // uncontended latency, one TLP at a time
      for (int k = 0; k < 8; k++) begin
        down_queue.push_back(host_stream_tlp(k, leaves[k]));
        up_queue.push_back(device_stream_tlp(k, leaves[k]));
        wait_idle(200);
      end

      // back-to-back traffic both ways
      down_flits = 0;
      up_flits = 0;
      count = 0;
      while (down_flits < 3200 || up_flits < 3200) begin
        vse_tlp t;
        if (down_flits < 3200) begin
          t = host_stream_tlp(count, leaves[rng.below(8)]);
          down_flits = down_flits + t.flits();
          down_queue.push_back(t);
        end
        if (up_flits < 3200) begin
          t = device_stream_tlp(count, leaves[rng.below(8)]);
          up_flits = up_flits + t.flits();
          up_queue.push_back(t);
        end
        count = count + 1;
      end
      window_start = cycle + 400;
      window_end = window_start + 2000;
      east_window_flits = 0;
      west_window_flits = 0;
      wait_idle(8000);
      if (cycle < window_end)
        fail("workload ended before its measurement window");
      down_rate = real'(east_window_flits) / real'(window_end - window_start);
      up_rate = real'(west_window_flits) / real'(window_end - window_start);
      note($sformatf("workload: %0d flits each way, window %0d to %0d", down_flits, window_start, window_end));
      $display("FIGURE downstream_flits_per_cycle %0.3f", down_rate);
      $display("FIGURE upstream_flits_per_cycle %0.3f", up_rate);
      $display("FIGURE downstream_latency_cycles %0d", east_board.max_latency);
      $display("FIGURE upstream_latency_cycles %0d", west_board.max_latency);
      if (down_rate < 1.0 || up_rate < 1.0)
        fail($sformatf("throughput %0.3f down, %0.3f up, below one flit a cycle", down_rate, up_rate));
      if (east_board.max_latency > 9 || west_board.max_latency > 9)
        fail($sformatf("latency %0d down, %0d up, above 9 cycles", east_board.max_latency, west_board.max_latency));
    endtask

    // config run
    task run_config();
      power_on();
      read_bridges();
      check_credits_and_id();

      // first enumeration read, from reset values, on a non-zero bus
      down_queue.push_back(cfg_request(rng, 1'b0, 1'b0, 8'h05, 5'd0, 3'd0, 0, 4'hF, 32'd0, 16'h0000, 8'h11,
                                       "type 0 read on bus 5"));
      down_queue.push_back(cfg_request(rng, 1'b0, 1'b0, 8'h05, 5'd0, 3'd1, 0, 4'hF, 32'd0, 16'h0000, 8'h12,
                                       "type 0 read of function 1"));
      down_queue.push_back(cfg_request(rng, 1'b0, 1'b0, 8'h05, 5'd0, 3'd0, DW_BUS, 4'hF, 32'd0, 16'h0000, 8'h13,
                                       "type 0 read of the bus numbers"));
      wait_idle(2000);

      // identity written by firmware
      reg_put(16'h8000, 32'h5653_1AF4);
      reg_put(16'h8008, 32'h0604_0000);
      reg_check(16'h8000);
      down_queue.push_back(cfg_request(rng, 1'b1, 1'b0, 8'h05, 5'd0, 3'd0, 0, 4'hF, 32'hDEAD_BEEF, 16'h0000, 8'h14,
                                       "type 0 write of the IDs"));
      down_queue.push_back(cfg_request(rng, 1'b0, 1'b0, 8'h05, 5'd0, 3'd0, 0, 4'hF, 32'd0, 16'h0000, 8'h15,
                                       "type 0 read of the IDs"));
      wait_idle(2000);

      // a Type 0 write takes bridge 0's bus number
      down_queue.push_back(cfg_request(rng, 1'b1, 1'b0, 8'h03, 5'd0, 3'd0, 16, 4'hF, 32'h0102_0304, 16'h0000, 8'h16,
                                       "type 0 write on bus 3"));
      down_queue.push_back(cfg_request(rng, 1'b0, 1'b0, 8'h07, 5'd0, 3'd0, 16, 4'hF, 32'd0, 16'h0100, 8'h17,
                                       "type 0 read after bus 3"));
      wait_idle(2000);
      reg_check(16'h1400);

      // topology and enumeration
      plan_standard();
      program_topology();
      for (int i = 0; i < plan_count; i++) begin
        reg_check(16'(16'h1000 + 4 * plan_bridge[i]));
        reg_check(16'(16'h1100 + 4 * i));
      end
      reg_check(16'h1200);
      for (int p = 0; p < 16; p++)
        reg_put(16'(16'h1300 + 4 * p), 32'(8'h20 + p));
      for (int p = 0; p < 16; p++)
        reg_check(16'(16'h1300 + 4 * p));
      for (int p = 0; p < 16; p++)
        reg_put(16'(16'h1300 + 4 * p), 32'd1);
      for (int p = 0; p < 16; p++)
        reg_check(16'(16'h1300 + 4 * p));
      program_windows();
      reg_check(16'h1400);
      for (int i = 0; i < plan_count; i++)
        for (int d = 0; d < 16; d++)
          down_queue.push_back(plan_cfg(i, 1'b0, d, 4'hF, 32'd0, 8'(16 * i + d)));
      wait_idle(20000);
      for (int i = 0; i < plan_count; i++) begin
        reg_check(16'(16'h8000 + 16'h200 * plan_bridge[i] + 4 * DW_BUS));
        reg_check(16'(16'h8000 + 16'h200 * plan_bridge[i] + 4 * DW_MEM));
      end

      // byte enables on a plain dword and on window dwords
      host_cfg_write(3, 16, 32'h1122_3344);
      for (int k = 0; k < 16; k++) begin
        down_queue.push_back(plan_cfg(plan_index(3), 1'b1, 16 + k % 4, 4'(k), rng.word(), 8'(k)));
        down_queue.push_back(plan_cfg(plan_index(3), 1'b0, 16 + k % 4, 4'hF, 32'd0, 8'(k + 16)));
      end
      for (int k = 0; k < 16; k++) begin
        int d;
        d = k < 8 ? DW_MEM : DW_COMMAND;
        down_queue.push_back(plan_cfg(plan_index(4), 1'b1, d, 4'(k), rng.word() | 32'h0000_0002, 8'(k)));
        down_queue.push_back(plan_cfg(plan_index(4), 1'b0, d, 4'hF, 32'd0, 8'(k + 16)));
      end
      host_cfg_write(4, DW_MEM, {plan_mem_limit[plan_index(4)], 4'd0, plan_mem_base[plan_index(4)], 4'd0});
      host_cfg_write(4, DW_COMMAND, 32'h0000_0007);
      wait_idle(20000);
      reg_check(16'(16'h8000 + 16'h200 * 3 + 4 * 17));
      window_byte_enables(4);

      // extended registers read zero and ignore writes
      down_queue.push_back(plan_cfg(plan_index(2), 1'b1, 200, 4'hF, 32'h5555_AAAA, 8'h40));
      down_queue.push_back(plan_cfg(plan_index(2), 1'b0, 200, 4'hF, 32'd0, 8'h41));
      down_queue.push_back(plan_cfg(plan_index(2), 1'b0, 128, 4'hF, 32'd0, 8'h42));

      // requests answered with UR
      down_queue.push_back(cfg_request(rng, 1'b0, 1'b1, 8'h01, 5'd20, 3'd0, 0, 4'hF, 32'd0, 16'h0000, 8'h43,
                                       "type 1 read of a missing device"));
      down_queue.push_back(cfg_request(rng, 1'b0, 1'b1, 8'h01, 5'd1, 3'd3, 0, 4'hF, 32'd0, 16'h0000, 8'h44,
                                       "type 1 read of function 3"));
      down_queue.push_back(cfg_request(rng, 1'b1, 1'b1, 8'hC0, 5'd0, 3'd0, 0, 4'hF, 32'd1, 16'h0000, 8'h45,
                                       "type 1 write to bus C0"));
      down_queue.push_back(cfg_request(rng, 1'b0, 1'b1, 8'h70, 5'd3, 3'd0, 0, 4'hF, 32'd0, 16'h0000, 8'h46,
                                       "type 1 read of a missing chained device"));
      wait_idle(5000);

      // event counters and unmapped addresses
      reg_check(16'h0110);
      reg_check(16'h011C);
      reg_put(16'h0110, 32'd0);
      reg_check(16'h0110);
      reg_check(16'h0148);
      reg_put(16'h0148, 32'd30);
      reg_check(16'h0148);
      reg_check(16'h0008);
      reg_check(16'h0104);
      reg_check(16'h2000);
      reg_check(16'(16'h1000 + 4 * bridges));
      if (bridges < 64)
        reg_check(16'(16'h8000 + 16'h200 * bridges));
      reg_put(16'h0100, 32'd0);
      reg_check(16'h0100);
      reg_check(16'h0000);
    endtask

    // data for a window dword of planned bridge i, with bus numbers inside its own planned range
    function bit [31:0] window_data(int i, int dword);
      bit [31:0] data;
      data = rng.word();
      if (dword == DW_BUS) begin
        data[15:8] = plan_secondary[i] + 8'(rng.below(plan_subordinate[i] - plan_secondary[i] + 1));
        data[23:16] = plan_secondary[i] + 8'(rng.below(plan_subordinate[i] - plan_secondary[i] + 1));
      end
      return data;
    endfunction

    // byte-enabled host writes to every window dword of leaf b, each read back whole
    task window_byte_enables(int b);
      int window_dwords[8] = '{DW_COMMAND, DW_BUS, DW_IO, DW_MEM, DW_PREF, DW_PREF_BASE_HI, DW_PREF_LIMIT_HI,
                               DW_IO_HI};
      bit [3:0] patterns[7] = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0110, 4'b1001, 4'b1110};
      bit [15:0] order_address;
      bit [15:0] address;
      bit [31:0] expected;
      bit [31:0] fields;
      bit [31:0] data;
      bit [31:0] value;
      int i;
      int d;
      i = plan_index(b);
      order_address = 16'(16'h1100 + 4 * i);

      // Bits outside the window fields must start no walk. A bad visiting order makes any walk set the order error.
      reg_put(16'h1100, 32'(b));
      reg_put(order_address, 32'd0);
      foreach (window_dwords[k]) begin
        d = window_dwords[k];
        fields = model.window_fields(b, d);
        for (int j = 0; j < 3; j++) begin
          data = fields | (rng.word() & ~model.window_mask(d));
          down_queue.push_back(plan_cfg(i, 1'b1, d, j == 0 ? 4'hF : 4'(5 << (j - 1)), data, 8'(8 * k + j)));
        end
        down_queue.push_back(plan_cfg(i, 1'b0, d, 4'hF, 32'd0, 8'(8 * k + 3)));
      end
      wait_idle(5000);
      reg_get(16'h1200, value);
      if (value[0])
        fail("a write outside the window fields started a walk");
      host_cfg_write(b, DW_COMMAND, 32'h0000_0003);
      wait_idle(5000);
      reg_get(16'h1200, value);
      if (!value[0])
        fail("a write of the command enables started no walk");
      reg_put(16'h1100, 32'd0);
      reg_put(order_address, 32'(b));
      reg_put(16'h1200, 32'd1);

      // every byte after each write, by the host and by the register port
      foreach (window_dwords[k]) begin
        d = window_dwords[k];
        address = 16'(16'h8000 + 16'h200 * b + 4 * d);
        expected = window_data(i, d);
        down_queue.push_back(plan_cfg(i, 1'b1, d, 4'hF, expected, 8'(8 * k)));
        foreach (patterns[j]) begin
          data = window_data(i, d);
          for (int n = 0; n < 4; n++)
            if (patterns[j][n])
              expected[8 * n +: 8] = data[8 * n +: 8];
          down_queue.push_back(plan_cfg(i, 1'b1, d, patterns[j], data, 8'(8 * k + j + 1)));
          down_queue.push_back(plan_cfg(i, 1'b0, d, 4'hF, 32'd0, 8'(8 * k + j + 1)));
          wait_idle(5000);
          if (model.config_known[b][d] != '1 || model.config_data[b][d] != expected)
            fail($sformatf("model holds 0x%08h (known 0x%08h) for dword 0x%02h of bridge %0d, expected 0x%08h",
                           model.config_data[b][d], model.config_known[b][d], 4 * d, b, expected));
          reg_get(address, value);
          if (value != expected)
            fail($sformatf("dword 0x%02h of bridge %0d reads 0x%08h after byte enables %04b, expected 0x%08h",
                           4 * d, b, value, patterns[j], expected));
        end
      end

      // planned windows again
      host_cfg_write(b, DW_BUS, {8'd0, plan_subordinate[i], plan_secondary[i], plan_parent_bus(i)});
      host_cfg_write(b, DW_IO, {16'd0, plan_io_limit[i][3:0], 4'd0, plan_io_base[i][3:0], 4'd0});
      host_cfg_write(b, DW_IO_HI, {plan_io_limit[i][19:4], plan_io_base[i][19:4]});
      host_cfg_write(b, DW_MEM, {plan_mem_limit[i], 4'd0, plan_mem_base[i], 4'd0});
      host_cfg_write(b, DW_PREF, {plan_pref_limit[i][11:0], 4'd0, plan_pref_base[i][11:0], 4'd0});
      host_cfg_write(b, DW_PREF_BASE_HI, plan_pref_base[i][43:12]);
      host_cfg_write(b, DW_PREF_LIMIT_HI, plan_pref_limit[i][43:12]);
      host_cfg_write(b, DW_COMMAND, 32'h0000_0007);
      wait_idle(5000);
      reg_check(16'h1200);
    endtask

    // enumeration run
    task run_enumeration();
      power_on();
      read_bridges();
      check_credits_and_id();
      plan_standard();
      for (int p = 0; p < 4; p++) begin
        local_bus[p] = 8'(2 + 3 * p);
        reg_put(16'(16'h1300 + 4 * p), 32'(local_bus[p]));
        reg_check(16'(16'h1300 + 4 * p));
      end
      program_topology();
      program_windows();
      respond = 1'b1;

      // devices found with no remap entry
      for (int k = 0; k < 8; k++) begin
        int i;
        i = plan_index(leaves[k]);
        down_queue.push_back(cfg_request(rng, 1'b0, 1'b1, plan_secondary[i], 5'd0, 3'd0, 0, 4'hF, 32'd0, 16'h0000,
                                         8'(k), $sformatf("enumerate behind bridge %0d", leaves[k])));
        down_queue.push_back(cfg_request(rng, 1'b1, 1'b1, plan_secondary[i], 5'd0, 3'd0, 4, 4'hF, 32'h0000_0006,
                                         16'h0000, 8'(k + 8), $sformatf("enable device behind bridge %0d",
                                                                        leaves[k])));
        // a bus below the leaf passes unchanged
        down_queue.push_back(cfg_request(rng, 1'b0, 1'b1, plan_secondary[i] + 8'd2, 5'd3, 3'd1, 0, 4'hF, 32'd0,
                                         16'h0000, 8'(k + 16), $sformatf("below bridge %0d", leaves[k])));
      end
      wait_idle(20000);
      respond = 1'b0;

      // traffic on local and lower buses
      for (int k = 0; k < 8; k++) begin
        int i;
        vse_tlp t;
        i = plan_index(leaves[k]);
        up_queue.push_back(device_write(leaves[k], 64'h0000_0003_0000_0000 + 64'(4096 * k), 4, "device dma"));
        t = mem_request(rng, 1'b0, 64'h0000_0003_1000_0000, 8, {plan_secondary[i] + 8'd3, 5'd2, 3'd0}, 8'(k),
                        "device below the leaf reads");
        t.path = 4'(plan_path[i]);
        up_queue.push_back(t);
        down_queue.push_back(completion(rng, 16'h0000, 3'b000, {plan_secondary[i], 5'd0, 3'd0}, 8'(k), 2,
                                        "completion to the device"));
        down_queue.push_back(completion(rng, 16'h0000, 3'b000, {plan_secondary[i] + 8'd3, 5'd2, 3'd0}, 8'(k), 2,
                                        "completion below the leaf"));
        down_queue.push_back(message(rng, 3'b010, 16'h0000, {plan_secondary[i], 8'd0}, 1, "message to the device"));
      end
      wait_idle(20000);

      // renumbered leaves answer at once
      respond = 1'b1;
      for (int k = 0; k < 3; k++) begin
        int i;
        bit [7:0] new_secondary;
        i = plan_index(leaves[k]);
        new_secondary = plan_secondary[i] + 8'd1;
        host_cfg_write(leaves[k], DW_BUS, {8'd0, plan_subordinate[i], new_secondary, plan_parent_bus(i)});
        down_queue.push_back(cfg_request(rng, 1'b0, 1'b1, new_secondary, 5'd0, 3'd0, 0, 4'hF, 32'd0, 16'h0000,
                                         8'(k + 32), "read right behind the renumbering"));
        plan_secondary[i] = new_secondary;
      end
      wait_idle(20000);
      respond = 1'b0;
      for (int k = 0; k < 3; k++)
        up_queue.push_back(device_write(leaves[k], 64'h0000_0003_2000_0000, 1, "device after renumbering"));
      wait_idle(5000);
      reg_check(16'h4000 + 16'h400 * 16'd1 + 16'd4);
    endtask

    // window run
    int hold_figure = 0;

    // The hold is measured at the ports, as the extra delay of the TLP right behind the write over the TLP right
    // before it. Upstream it is the rise of a steady stream's latency, less the slot of the write's completion.
    task hold_event(vse_tlp write_tlp, int quiet_path, output int hold);
      int latency_before;
      int latency_after;
      int base_up;
      int most_up;

      for (int k = 0; k < 60; k++) begin
        vse_tlp t;
        t = mem_request(rng, 1'b1, mem_address(leaves[k % 6], 64 * k), 1, 16'h0000, 8'(k),
                        $sformatf("hold stream %0d", k));
        if (k == 29)
          t.label = "before write";
        down_queue.push_back(t);
        if (k == 29) begin
          down_queue.push_back(write_tlp);
          down_queue.push_back(mem_request(rng, 1'b1, mem_address(leaves[(k + 1) % 6], 64), 1, 16'h0000, 8'hEE,
                                           "behind write"));
        end
      end
      for (int k = 0; k < 120; k++) begin
        int leaf;
        leaf = leaves[k % 6];
        if (plan_path[plan_index(leaf)] == quiet_path)
          leaf = leaves[6];
        up_queue.push_back(device_write(leaf, 64'h0000_0004_0000_0000 + 64'(64 * k), 1, $sformatf("up %0d", k)));
      end
      east_board.latency_of.delete();
      west_board.latency_of.delete();
      wait_idle(4000);
      base_up = 1000;
      most_up = 0;
      for (int k = 0; k < 120; k++) begin
        string label;
        label = $sformatf("up %0d", k);
        if (west_board.latency_of.exists(label)) begin
          if (west_board.latency_of[label] < base_up)
            base_up = west_board.latency_of[label];
          if (west_board.latency_of[label] > most_up)
            most_up = west_board.latency_of[label];
        end
      end
      latency_before = east_board.latency_of.exists("before write") ? east_board.latency_of["before write"] : 0;
      latency_after = east_board.latency_of.exists("behind write") ? east_board.latency_of["behind write"] : 0;
      if (latency_before == 0 || latency_after == 0)
        fail("hold measurement lost its marked TLPs");
      hold = latency_after - latency_before;
      if (most_up - base_up - 1 > hold)
        hold = most_up - base_up - 1;
      note($sformatf("hold: downstream %0d cycles, upstream %0d cycles", latency_after - latency_before,
                     most_up - base_up - 1));
      if (hold > hold_figure)
        hold_figure = hold;
    endtask

    // register-port hold under a steady stream
    task register_hold(int b, bit [31:0] topology, output int hold);
      int base;
      int most;
      for (int k = 0; k < 80; k++)
        down_queue.push_back(mem_request(rng, 1'b1, mem_address(leaves[k % 6], 64 * k), 1, 16'h0000, 8'(k),
                                         $sformatf("register stream %0d", k)));
      east_board.latency_of.delete();
      wait_cycles(20);
      reg_put(16'(16'h1000 + 4 * b), topology);
      wait_idle(4000);
      base = 1000;
      most = 0;
      for (int k = 0; k < 80; k++) begin
        string label;
        label = $sformatf("register stream %0d", k);
        if (east_board.latency_of.exists(label)) begin
          if (east_board.latency_of[label] < base)
            base = east_board.latency_of[label];
          if (east_board.latency_of[label] > most)
            most = east_board.latency_of[label];
        end
      end
      hold = most - base;
      note($sformatf("register-port hold: downstream %0d cycles", hold));
    endtask

    task run_window();
      int hold;
      int chain_parent;
      int chain_child;
      bit [31:0] value;
      setup_standard();

      // window-changing host writes under traffic
      hold_event(plan_cfg(plan_index(3), 1'b1, DW_MEM, 4'hF, {12'h82F, 4'd0, 12'h824, 4'd0}, 8'h50), -1, hold);
      hold_event(plan_cfg(plan_index(2), 1'b1, DW_PREF_LIMIT_HI, 4'hF, 32'h0000_0011, 8'h51), -1, hold);
      hold_event(plan_cfg(plan_index(5), 1'b1, DW_BUS, 4'hF, {8'd0, 8'h57, 8'h51, 8'h01}, 8'h52), 4, hold);
      hold_event(plan_cfg(plan_index(9), 1'b1, DW_COMMAND, 4'hF, 32'h0000_0003, 8'h53), 7, hold);
      hold_event(plan_cfg(plan_index(9), 1'b1, DW_COMMAND, 4'hF, 32'h0000_0007, 8'h54), 7, hold);
      hold_event(plan_cfg(plan_index(0), 1'b1, DW_PREF_LIMIT_HI, 4'hF, 32'h0000_001E, 8'h55), -1, hold);
      hold_event(plan_cfg(plan_index(4), 1'b1, 16, 4'hF, 32'h0000_1234, 8'h56), -1, hold);
      hold_event(plan_cfg(plan_index(4), 1'b1, DW_MEM, 4'hF, {plan_mem_limit[plan_index(4)], 4'd0,
                                                              plan_mem_base[plan_index(4)], 4'd0}, 8'h57), -1, hold);

      // register-port topology writes
      register_hold(bridges - 3, {4'd0, 4'd3, 3'd0, 5'd7, 2'd0, 6'd0, 7'd0, 1'b0}, hold);
      if (hold > hold_figure)
        hold_figure = hold;
      register_hold(bridges - 3, 32'd0, hold);
      if (hold > hold_figure)
        hold_figure = hold;
      $display("FIGURE window_hold_cycles %0d", hold_figure);
      if (hold_figure > bridges + 8)
        fail($sformatf("window hold %0d cycles, above BRIDGES + 8", hold_figure));

      // bridge 9 wider than the root
      host_cfg_write(9, DW_MEM, {12'hC0F, 4'd0, 12'h7F0, 4'd0});
      host_cfg_write(9, DW_PREF, {12'h0FF, 4'd0, 12'h000, 4'd0});
      host_cfg_write(9, DW_PREF_BASE_HI, 32'h0000_000F);
      host_cfg_write(9, DW_PREF_LIMIT_HI, 32'h0000_001F);
      host_cfg_write(9, DW_IO, {16'd0, 4'h0, 4'd0, 4'h0, 4'd0});
      host_cfg_write(9, DW_IO_HI, {16'h0001, 16'h0000});
      wait_idle(5000);
      clip_traffic();

      // narrower parent without bus master
      host_cfg_write(8, DW_MEM, {12'h89F, 4'd0, 12'h890, 4'd0});
      host_cfg_write(8, DW_COMMAND, 32'h0000_0003);
      wait_idle(5000);
      clip_traffic();
      host_cfg_write(8, DW_MEM, {12'h8BF, 4'd0, 12'h880, 4'd0});
      host_cfg_write(8, DW_COMMAND, 32'h0000_0007);
      wait_idle(5000);
      clip_traffic();

      // child at a lower index than its parent
      if (bridges < 14) begin
        note("too few bridges for the reordered chain");
        return;
      end
      chain_parent = bridges - 1;
      chain_child = bridges - 2;
      plan_add(chain_parent, 6, 0, 5, 8'h61, 8'h67, 12'h860, 12'h86F, 44'h16000, 44'h16FFF, 20'h6, 20'h6);
      plan_add(chain_child, chain_parent, 0, 9, 8'h62, 8'h62, 12'h860, 12'h867, 44'h16000, 44'h167FF, 20'h6, 20'h6);
      reg_put(16'(16'h1100 + 4 * (plan_count - 2)), chain_parent);
      reg_put(16'(16'h1100 + 4 * (plan_count - 1)), chain_child);
      reg_put(16'(16'h1000 + 4 * chain_parent), {4'd0, 4'd5, 3'd0, 5'd0, 2'd0, 6'd6, 7'd0, 1'b1});
      reg_put(16'(16'h1000 + 4 * chain_child), {4'd0, 4'd9, 3'd0, 5'd0, 2'd0, 6'(chain_parent), 7'd0, 1'b1});
      reg_check(16'h1200);
      for (int i = plan_count - 2; i < plan_count; i++) begin
        int b;
        b = plan_bridge[i];
        host_cfg_write(b, DW_BUS, {8'd0, plan_subordinate[i], plan_secondary[i], plan_parent_bus(i)});
        host_cfg_write(b, DW_MEM, {plan_mem_limit[i], 4'd0, plan_mem_base[i], 4'd0});
        host_cfg_write(b, DW_PREF, {plan_pref_limit[i][11:0], 4'd0, plan_pref_base[i][11:0], 4'd0});
        host_cfg_write(b, DW_PREF_BASE_HI, plan_pref_base[i][43:12]);
        host_cfg_write(b, DW_PREF_LIMIT_HI, plan_pref_limit[i][43:12]);
        host_cfg_write(b, DW_COMMAND, 32'h0000_0007);
      end
      wait_idle(10000);
      window_traffic(chain_child);

      // child visited before its parent
      reg_put(16'(16'h1100 + 4 * (plan_count - 2)), chain_child);
      reg_put(16'(16'h1100 + 4 * (plan_count - 1)), chain_parent);
      reg_check(16'h1200);
      reg_put(16'(16'h1000 + 4 * chain_child), {4'd0, 4'd9, 3'd0, 5'd1, 2'd0, 6'(chain_parent), 7'd0, 1'b1});
      reg_get(16'h1200, value);
      if (!value[0])
        fail("bad visiting order did not set the order error");
      window_traffic(chain_child);
      reg_put(16'h1200, 32'd1);
      reg_check(16'h1200);
      reg_put(16'(16'h1100 + 4 * (plan_count - 2)), chain_parent);
      reg_put(16'(16'h1100 + 4 * (plan_count - 1)), chain_child);
      reg_put(16'(16'h1000 + 4 * chain_child), {4'd0, 4'd9, 3'd0, 5'd0, 2'd0, 6'(chain_parent), 7'd0, 1'b1});
      reg_check(16'h1200);
      window_traffic(chain_child);
    endtask

    // traffic at the window edges
    task clip_traffic();
      bit [63:0] edges[12] = '{64'h0000_0000_7F00_0000, 64'h0000_0000_8700_0000, 64'h0000_0000_8800_0000,
                               64'h0000_0000_8A00_0000, 64'h0000_0000_8BF0_0000, 64'h0000_0000_8C00_0000,
                               64'h0000_0000_C000_0000, 64'h0000_000F_0000_0000, 64'h0000_0017_0000_0000,
                               64'h0000_0018_0000_0000, 64'h0000_001B_FFF0_0000, 64'h0000_001F_0000_0000};
      bit [31:0] ports[6] = '{32'h0000_0000, 32'h0000_7000, 32'h0000_8000, 32'h0000_BFFC, 32'h0000_C000,
                              32'h0001_0000};
      foreach (edges[k]) begin
        down_queue.push_back(mem_request(rng, 1'b0, edges[k], 1, 16'h0000, 8'(k), "read at a window edge"));
        down_queue.push_back(mem_request(rng, 1'b1, edges[k] + 64'h8_0000, 2, 16'h0000, 8'(k),
                                         "write in a window"));
      end
      foreach (ports[k])
        down_queue.push_back(io_request(rng, 1'b0, ports[k], 16'h0000, 8'(k), "I/O at a window edge"));
      for (int k = 0; k < 4; k++) begin
        vse_tlp t;
        up_queue.push_back(device_write(9 + k % 2, 64'h0000_0004_8000_0000, 2, "from the chained device"));
        t = mem_request(rng, 1'b0, 64'h0000_0004_8000_0000, 1, {8'd1, 5'd0, 3'd0}, 8'(k), "read from the chain");
        t.path = 4'(plan_path[plan_index(9 + k % 2)]);
        up_queue.push_back(t);
      end
      wait_idle(5000);
    endtask

    // traffic of the reordered chain
    task window_traffic(int child);
      for (int k = 0; k < 6; k++) begin
        down_queue.push_back(mem_request(rng, 1'b1, mem_address(child, 64 * k), 2, 16'h0000, 8'(k), "to child"));
        down_queue.push_back(mem_request(rng, 1'b0, mem_address(child, 4096 * k), 1, 16'h0000, 8'(k + 8),
                                         "read child"));
        down_queue.push_back(mem_request(rng, 1'b0, mem_address(child, 32'h0080_0000 + 4096 * k), 1, 16'h0000,
                                         8'(k + 16), "read outside child"));
        down_queue.push_back(mem_request(rng, 1'b1, pref_address(child, 4096 * k), 3, 16'h0000, 8'(k + 24),
                                         "to child prefetchable"));
        up_queue.push_back(device_write(child, 64'h0000_0004_4000_0000, 2, "from child"));
      end
      wait_idle(5000);
    endtask

    // hotplug run
    task set_path(int p, bit lost);
      @(negedge clk_west);
      if (lost)
        note($sformatf("path %0d lost", p));
      else
        note($sformatf("path %0d back", p));
      pin_path_lost[p] = lost;
      -> pins_changed;
      model.set_path_lost(pin_path_lost);
      take_pending_msi();
    endtask

    task run_hotplug();
      int reads;
      bit [31:0] value;
      setup_standard();

      // 64-bit MSI on bridge 4, 32-bit on bridge 5
      host_cfg_write(4, DW_MSI_ADDR_LO, 32'hFEE0_1004);
      host_cfg_write(4, DW_MSI_ADDR_HI, 32'h0000_0001);
      host_cfg_write(4, DW_MSI_DATA, 32'h0000_4321);
      host_cfg_write(4, DW_MSI_CTRL, 32'h0001_0005);
      host_cfg_write(4, DW_SLOT, 32'h0000_1028);
      host_cfg_write(5, DW_MSI_ADDR_LO, 32'hFEE0_2008);
      host_cfg_write(5, DW_MSI_ADDR_HI, 32'h0000_0000);
      host_cfg_write(5, DW_MSI_DATA, 32'h0000_5A5A);
      host_cfg_write(5, DW_MSI_CTRL, 32'h0001_0005);
      host_cfg_write(5, DW_SLOT, 32'h0000_0028);
      host_cfg_read(4, DW_SLOT);
      host_cfg_read(4, DW_LINK);
      wait_idle(5000);

      // full upstream load behind a window hold
      for (int k = 0; k < 1500; k++) begin
        int leaf;
        leaf = leaves[k % 8];
        if (leaf == 4)
          leaf = 2;
        up_queue.push_back(device_write(leaf, 64'h0000_0005_0000_0000 + 64'(64 * k), 1 + (k % 3) * 4,
                                        $sformatf("load %0d", k)));
      end
      wait_cycles(100);
      host_cfg_write(3, DW_MEM, {12'h83E, 4'd0, 12'h830, 4'd0});
      wait_cycles(20);

      // back-to-back reads to a lost path
      set_path(3, 1'b1);
      wait_cycles(8);
      reads = 80;
      for (int k = 0; k < reads; k++)
        down_queue.push_back(mem_request(rng, 1'b0, mem_address(4, 64 * k), 1, 16'h0000, 8'(k),
                                         $sformatf("read to lost path %0d", k)));
      for (int k = 0; k < 10; k++)
        down_queue.push_back(mem_request(rng, 1'b1, mem_address(4, 64 * k), 2, 16'h0000, 8'(k),
                                         "write to lost path"));
      down_queue.push_back(cfg_request(rng, 1'b0, 1'b1, 8'h40, 5'd0, 3'd0, 0, 4'hF, 32'd0, 16'h0000, 8'hA0,
                                       "configuration read to lost path"));
      wait_idle(40000);
      reg_check(16'h0110);
      reg_check(16'h011C);
      reg_check(16'h0118);

      // slot status and its clearing
      host_cfg_read(4, DW_SLOT);
      host_cfg_read(4, DW_LINK);
      host_cfg_read(3, DW_SLOT);
      down_queue.push_back(plan_cfg(plan_index(4), 1'b1, DW_SLOT, 4'b0100, 32'h0008_0000, 8'hA1));
      host_cfg_read(4, DW_SLOT);
      down_queue.push_back(plan_cfg(plan_index(4), 1'b1, DW_SLOT, 4'b1000, 32'h0100_0000, 8'hA2));
      host_cfg_read(4, DW_SLOT);
      wait_idle(5000);

      // second loss, then both paths back
      set_path(4, 1'b1);
      wait_cycles(50);
      set_path(3, 1'b0);
      set_path(4, 1'b0);
      wait_cycles(20);
      for (int k = 0; k < 6; k++)
        down_queue.push_back(mem_request(rng, 1'b0, mem_address(4 + k % 2, 64 * k), 1, 16'h0000, 8'(k),
                                         "read after the path is back"));
      host_cfg_read(4, DW_SLOT);
      host_cfg_read(5, DW_LINK);
      wait_idle(5000);
      reg_get(16'h0118, value);
      ur_behind_backlog();
    endtask

    // A UR leaves after every upstream TLP that entered before its request, also when those still wait behind
    // a hold. One UR a round, so that the URs take each inject queue entry in turn.
    task ur_behind_backlog();
      bit [15:0] addr;
      addr = 16'(16'h1000 + 4 * (bridges - 3));
      for (int k = 0; k < 8; k++) begin
        bit [31:0] topology;
        bit walked;
        bit error;
        int quiet;
        int waited;
        for (int j = 0; j < 150; j++)
          up_queue.push_back(device_write(leaves[j % 6], 64'h0000_0005_8000_0000 + 64'(64 * j), 1, "backlog"));
        wait_cycles(30);
        topology = {4'd0, 4'd3, 3'd0, 5'(k + 8), 2'd0, 6'd0, 7'd0, 1'b0};
        void'(model.reg_write(addr, topology, walked));
        start_access(1'b1, addr, topology);

        // the west output stops once the hold has taken the upstream head
        quiet = 0;
        waited = 0;
        while (quiet < 12 && waited < 400) begin
          @(negedge clk_west);
          waited = waited + 1;
          quiet = up_tx_valid === 1'b1 ? 0 : quiet + 1;
        end
        if (quiet < 12)
          fail("west output did not stop for the register-port hold");
        down_queue.push_back(mem_request(rng, 1'b0, 64'h0000_0000_4000_0000, 1, 16'h0000, 8'(k),
                                         "read behind an upstream backlog"));
        finish_access(error);
        if (error)
          fail("topology write refused");
        wait_idle(4000);
      end
    endtask

    // remap run
    task run_remap();
      vse_tlp t;
      setup_standard();

      // path 1, local bus 5 as global 23
      reg_put(16'h4000 + 16'h400 * 16'd1 + 16'd4 * 16'd5, {23'd0, 1'b1, 8'h23});
      reg_check(16'h4000 + 16'h400 * 16'd1 + 16'd4 * 16'd5);
      remap_traffic(8'h23, 8'h24);

      // moved to global 24
      reg_put(16'h4000 + 16'h400 * 16'd1 + 16'd4 * 16'd5, {23'd0, 1'b1, 8'h24});
      remap_traffic(8'h23, 8'h24);

      // path 2 claiming a bus of path 1
      reg_put(16'h4000 + 16'h400 * 16'd2 + 16'd4 * 16'd7, {23'd0, 1'b1, 8'h21});
      reg_put(16'h4000 + 16'h400 * 16'd2 + 16'd4 * 16'd6, {23'd0, 1'b1, 8'h35});
      reg_check(16'h4000 + 16'h400 * 16'd2 + 16'd4 * 16'd7);
      for (int k = 0; k < 4; k++) begin
        t = mem_request(rng, 1'b1, 64'h0000_0006_0000_0000, 2, {8'd7, 5'd0, 3'd0}, 8'(k), "wrong path write");
        t.path = 4'd2;
        up_queue.push_back(t);
        t = mem_request(rng, 1'b0, 64'h0000_0006_0000_0000, 2, {8'd7, 5'd1, 3'd2}, 8'(k + 4), "wrong path read");
        t.path = 4'd2;
        up_queue.push_back(t);
        t = mem_request(rng, 1'b0, 64'h0000_0006_0000_0000, 2, {8'd6, 5'd1, 3'd2}, 8'(k + 8), "remapped read");
        t.path = 4'd2;
        up_queue.push_back(t);
      end
      wait_idle(5000);

      // other source checks
      for (int k = 0; k < 3; k++) begin
        t = mem_request(rng, 1'b0, 64'h0000_0006_0000_0000, 1, {8'h99, 5'd0, 3'd0}, 8'(k), "unknown source read");
        t.path = 4'd0;
        up_queue.push_back(t);
        t = mem_request(rng, 1'b1, 64'h0000_0006_0000_0000, 1, {8'h99, 5'd0, 3'd0}, 8'(k), "unknown source write");
        t.path = 4'd0;
        up_queue.push_back(t);
        t = mem_request(rng, 1'b1, mem_address(1, 64 * k), 2, {8'd1, 5'd0, 3'd0}, 8'(k), "own window write");
        t.path = 4'd0;
        up_queue.push_back(t);
        t = mem_request(rng, 1'b0, pref_address(1, 64 * k), 2, {8'd1, 5'd0, 3'd0}, 8'(k), "own window read");
        t.path = 4'd0;
        up_queue.push_back(t);
        t = mem_request(rng, 1'b1, mem_address(2, 64 * k), 2, {8'd1, 5'd0, 3'd0}, 8'(k), "peer window write");
        t.path = 4'd0;
        up_queue.push_back(t);
        t = io_request(rng, 1'b0, io_address(1, 16), {8'd1, 5'd0, 3'd0}, 8'(k), "own I/O read");
        t.path = 4'd0;
        up_queue.push_back(t);
        t = io_request(rng, 1'b1, io_address(3, 16), {8'd1, 5'd0, 3'd0}, 8'(k), "peer I/O write");
        t.path = 4'd0;
        up_queue.push_back(t);
        t = cfg_request(rng, 1'b0, 1'b1, 8'h10, 5'd0, 3'd0, 0, 4'hF, 32'd0, {8'd1, 5'd0, 3'd0}, 8'(k),
                        "configuration from a device");
        t.path = 4'd0;
        up_queue.push_back(t);
        t = device_completion(1, 1, "completion from a device");
        up_queue.push_back(t);
      end
      wait_idle(5000);

      // bus master disabled on bridge 3
      host_cfg_write(3, DW_COMMAND, 32'h0000_0003);
      wait_idle(2000);
      for (int k = 0; k < 3; k++) begin
        up_queue.push_back(device_write(3, 64'h0000_0006_0000_0000, 1, "write without bus master"));
        t = mem_request(rng, 1'b0, 64'h0000_0006_0000_0000, 1, {8'd1, 5'd0, 3'd0}, 8'(k), "read without bus master");
        t.path = 4'd2;
        up_queue.push_back(t);
        up_queue.push_back(device_completion(3, 1, "completion without bus master"));
      end
      wait_idle(5000);
      host_cfg_write(3, DW_COMMAND, 32'h0000_0007);
      wait_idle(2000);

      // invalidated entry
      reg_put(16'h4000 + 16'h400 * 16'd1 + 16'd4 * 16'd5, 32'd0);
      remap_traffic(8'h23, 8'h24);
      reg_check(16'h0114);
      reg_check(16'h0118);
      reg_check(16'h0120);
    endtask

    // traffic through path 1's exception
    task remap_traffic(bit [7:0] first, bit [7:0] second);
      vse_tlp t;
      for (int k = 0; k < 3; k++) begin
        t = mem_request(rng, 1'b1, 64'h0000_0006_0000_0000, 3, {8'd5, 5'd1, 3'd0}, 8'(k), "remapped write");
        t.path = 4'd1;
        up_queue.push_back(t);
        t = mem_request(rng, 1'b0, 64'h0000_0006_0000_0000, 3, {8'd5, 5'd1, 3'd0}, 8'(k), "remapped read");
        t.path = 4'd1;
        up_queue.push_back(t);
        t = completion(rng, {8'd5, 5'd1, 3'd0}, 3'b000, 16'h0000, 8'(k), 2, "remapped completion");
        t.path = 4'd1;
        up_queue.push_back(t);
        down_queue.push_back(completion(rng, 16'h0000, 3'b000, {first, 5'd1, 3'd0}, 8'(k), 2, "completion first"));
        down_queue.push_back(completion(rng, 16'h0000, 3'b000, {second, 5'd1, 3'd0}, 8'(k), 2,
                                        "completion second"));
        down_queue.push_back(cfg_request(rng, 1'b0, 1'b1, first, 5'd1, 3'd0, 0, 4'hF, 32'd0, 16'h0000, 8'(k),
                                         "type 1 first"));
        down_queue.push_back(cfg_request(rng, 1'b1, 1'b1, second, 5'd1, 3'd0, 0, 4'hF, 32'd7, 16'h0000, 8'(k),
                                         "type 1 second"));
        down_queue.push_back(message(rng, 3'b010, 16'h0000, {second, 8'd8}, 0, "message second"));
      end
      wait_idle(5000);
    endtask

    // monitor run
    task measure_period(output real period_ps);
      realtime start;
      @(posedge clk_west);
      start = $realtime;
      repeat (4000) @(posedge clk_west);
      period_ps = ($realtime - start) * 1000.0 / 4000.0;
    endtask

    task run_monitor();
      real offsets[6] = '{0.0, 1000.0, -1000.0, 3000.0, -3000.0, 0.0};
      bit [31:0] count;
      bit [31:0] status;
      real period;
      int expected;
      setup_short();
      reg_check(16'h0148);
      for (int k = 0; k < 6; k++) begin
        bit flag_expected;
        pll_stim_pkg::offset_ppm = offsets[k];
        wait_ns(21000.0);
        measure_period(period);
        reg_get(16'h0144, count);
        reg_get(16'h0140, status);
        expected = model.monitor_expected(offsets[k]);
        flag_expected = offsets[k] > 2000.0 || offsets[k] < -2000.0;
        $display("monitor: offset %0.1f ppm, count %0d (expected about %0d), measured period %0.4f ps, deviation %0d",
                 offsets[k], count[15:0], expected, period, status[0]);
        if (int'(count[15:0]) < expected - 2 || int'(count[15:0]) > expected + 2)
          fail($sformatf("monitor count %0d, expected %0d within two", count[15:0], expected));
        if (status[0] != flag_expected || status[0] != model.monitor_flag(count[15:0]))
          fail($sformatf("monitor deviation bit %0d at %0.1f ppm", status[0], offsets[k]));
        if (!status[2])
          fail("monitor reports no completed measurement");
        if (flag_expected && !status[1])
          fail("monitor sticky deviation bit not set");
        if (status[1]) begin
          reg_put(16'h0140, 32'h0000_0002);
          reg_get(16'h0140, status);
          if (status[1] && !flag_expected)
            fail("sticky deviation bit not cleared");
        end
      end

      // a tighter limit flags the 0.1% offset
      reg_put(16'h0148, 32'd8);
      pll_stim_pkg::offset_ppm = 1000.0;
      wait_ns(21000.0);
      reg_get(16'h0144, count);
      reg_get(16'h0140, status);
      if (status[0] != model.monitor_flag(count[15:0]))
        fail($sformatf("monitor deviation bit %0d with limit 8 and count %0d", status[0], count[15:0]));
      pll_stim_pkg::offset_ppm = 0.0;
    endtask

    // bring-up only
    task setup_short();
      power_on();
      read_bridges();
      check_credits_and_id();
    endtask

    // lock run
    task run_lock();
      bit [31:0] value;
      bit error;
      bit done;
      realtime enabled_at;
      setup_standard();

      // lock loss in mid-traffic
      for (int k = 0; k < 300; k++) begin
        down_queue.push_back(host_stream_tlp(k, leaves[k % 8]));
        up_queue.push_back(device_stream_tlp(k, leaves[k % 8]));
      end
      wait_cycles(300);
      pll_stim_pkg::lose_lock = 1'b1;
      model.lock_lost = 1'b1;
      wait_ns(100.0);
      reg_get(16'h0004, value);
      if (value[0] || !value[1])
        fail($sformatf("PLL_STATUS 0x%0h after lock loss, expected lock 0 and lock lost 1", value));
      reg_access(1'b0, 16'h0100, 32'd0, 1'b0, value, error, done);
      if (!error)
        fail("core access answered while the PLL is not locked");
      wait_ns(300.0);
      pll_stim_pkg::lose_lock = 1'b0;
      wait_ns(100.0);
      reg_get(16'h0004, value);
      if (!value[0] || !value[1] || !value[2])
        fail($sformatf("PLL_STATUS 0x%0h after lock returned", value));
      reg_put(16'h0004, 32'h0000_0002);
      reg_check(16'h0004);
      wait_idle(20000);
      reg_check(16'h0100);

      // divider kept while enabled
      reg_put(16'h0000, {18'd0, 6'd10, 7'd0, 1'b1});
      reg_check(16'h0000);

      // PLL disabled
      reg_put(16'h0000, {18'd0, 6'd12, 7'd0, 1'b0});
      core_quiet = 1'b1;
      checking = 1'b0;
      model.reset_core();
      forget_traffic();
      wait_ns(300.0);
      reg_get(16'h0004, value);
      if (value[0] || value[1] || value[2])
        fail($sformatf("PLL_STATUS 0x%0h while disabled", value));
      reg_check(16'h0100);
      reg_check(16'h0000);

      // enabled again
      enabled_at = $realtime;
      enable_pll();
      if (ready_rise_time - enabled_at < 185.0)
        fail($sformatf("ready rose %0.1f ns after the enable, before the PLL can lock", ready_rise_time - enabled_at));
      clear_race();
      check_credits_and_id();

      // stale lock
      reg_put(16'h0000, {18'd0, 6'd12, 7'd0, 1'b0});
      core_quiet = 1'b1;
      checking = 1'b0;
      model.reset_core();
      forget_traffic();
      wait_ns(300.0);
      pll_stim_pkg::lose_lock = 1'b1;
      reg_put(16'h0000, {18'd0, 6'd12, 7'd0, 1'b1});
      wait_ns(1500.0);
      reg_get(16'h0004, value);
      if (value[0] || value[2])
        fail($sformatf("PLL_STATUS 0x%0h while the PLL runs unlocked", value));
      reg_access(1'b0, 16'h0100, 32'd0, 1'b0, value, error, done);
      if (!error)
        fail("core access answered before the first lock");
      enabled_at = $realtime;
      pll_stim_pkg::lose_lock = 1'b0;
      enable_pll();
      if (ready_rise_time < enabled_at)
        fail("ready rose before the PLL locked");
      check_credits_and_id();

      // traffic again after programming
      plan_standard();
      program_topology();
      program_windows();
      for (int k = 0; k < 100; k++) begin
        down_queue.push_back(host_stream_tlp(k, leaves[k % 8]));
        up_queue.push_back(device_stream_tlp(k, leaves[k % 8]));
      end
      wait_idle(10000);
      test_mode_port();
    endtask

    // A register-port write that reaches the engine while it clears its memories after the core reset is
    // served before a host read of the same dword that arrives later.
    task clear_race();
      bit [15:0] addr;
      bit walked;
      bit error;
      addr = 16'(16'h8000 + 4 * 16);
      void'(model.reg_write(addr, 32'h600D_CAFE, walked));
      start_access(1'b1, addr, 32'h600D_CAFE);
      wait_ns(40.0);
      down_queue.push_back(cfg_request(rng, 1'b0, 1'b0, 8'h00, 5'd0, 3'd0, 16, 4'hF, 32'd0, 16'h0000, 8'h31,
                                       "read behind a register write during the clear"));
      finish_access(error);
      if (error)
        fail("register write during the memory clear refused");
      wait_idle(2000);
    endtask

    // In test mode the register port runs on the scan clock, so it answers with its own clock stopped.
    task test_mode_port();
      realtime start;
      int waited;
      bit seen;
      checking = 1'b0;
      ack_checking = 1'b0;
      pin_test_mode = 1'b1;
      -> pins_changed;
      @(posedge clk_reg);
      clk_reg_stopped = 1'b1;
      repeat (8) @(negedge clk_scan);
      @(posedge clk_west);
      start = $realtime;
      repeat (10) @(posedge clk_west);
      if ($realtime - start < 99.9 || $realtime - start > 100.1)
        fail($sformatf("clk_west period %0.3f ns in test mode, expected the scan clock's 10 ns",
                       ($realtime - start) / 10.0));
      pin_reg_write = 1'b0;
      pin_reg_addr = 16'h0004;
      pin_reg_req = 1'b1;
      -> pins_changed;
      seen = 1'b0;
      waited = 0;
      while (!seen && waited < 50) begin
        @(negedge clk_scan);
        waited = waited + 1;
        seen = reg_ack === 1'b1;
      end
      if (!seen)
        fail("no acknowledge in test mode with the register clock stopped");
      pin_reg_req = 1'b0;
      -> pins_changed;
      seen = 1'b0;
      waited = 0;
      while (!seen && waited < 50) begin
        @(negedge clk_scan);
        waited = waited + 1;
        seen = reg_ack === 1'b0;
      end
      if (!seen)
        fail("reg_ack stays high in test mode");
    endtask

    // resets run
    bit [15:0] scratch_address;

    // two writes read back, which shows a lost, repeated or late write
    task check_register_sequence(bit [15:0] addr, bit [31:0] first, bit at_once);
      bit [31:0] value;
      bit error;
      bit done;
      bit walked;
      bit expect_error;
      int rises;
      rises = reg_ack_rises;
      expect_error = model.reg_write(addr, first, walked);
      reg_access(1'b1, addr, first, at_once, value, error, done);
      if (!done)
        fail($sformatf("first access after the reset to 0x%04h not finished", addr));
      else if (error != expect_error)
        fail($sformatf("first access after the reset to 0x%04h: error %0d, expected %0d", addr, error,
                       expect_error));
      if (reg_ack_rises != rises + 1)
        fail($sformatf("%0d acknowledges for one access", reg_ack_rises - rises));
      reg_check(addr);
      void'(model.reg_write(addr, first ^ 32'h0000_0101, walked));
      reg_access(1'b1, addr, first ^ 32'h0000_0101, 1'b0, value, error, done);
      reg_check(addr);
      reg_check(addr);
    endtask

    // shortest register-port reset
    task pulse_reg_reset();
      reg_abort = 1'b1;
      pin_rst_reg_n = 1'b0;
      pin_reg_req = 1'b0;
      -> pins_changed;
      #(RST_REG_MIN_NS);
      pin_rst_reg_n = 1'b1;
      -> pins_changed;
      reg_abort = 1'b0;
      @(negedge clk_reg);
    endtask

    // access left running
    task start_access(bit write, bit [15:0] addr, bit [31:0] data);
      @(negedge clk_reg);
      while (reg_ack !== 1'b0)
        @(negedge clk_reg);
      pin_reg_write = write;
      pin_reg_addr = addr;
      pin_reg_wdata = data;
      pin_reg_req = 1'b1;
      -> pins_changed;
    endtask

    // traffic lost in a core reset
    function void forget_traffic();
      east_board.flush();
      west_board.flush();
      down_queue.delete();
      up_queue.delete();
      down_current = null;
      up_current = null;
      east_seen = null;
      west_seen = null;
    endfunction

    // shortest block reset
    task block_reset(bit with_reg_reset);
      pin_rst_n = 1'b0;
      -> pins_changed;
      if (with_reg_reset) begin
        reg_abort = 1'b1;
        pin_rst_reg_n = 1'b0;
        pin_reg_req = 1'b0;
        -> pins_changed;
      end
      core_quiet = 1'b1;
      checking = 1'b0;
      model.reset_all();
      #0.3;
      forget_traffic();
      #(RST_N_MIN_NS - 0.3);
      pin_rst_n = 1'b1;
      -> pins_changed;
      if (with_reg_reset) begin
        pin_rst_reg_n = 1'b1;
        -> pins_changed;
        reg_abort = 1'b0;
      end
      @(negedge clk_reg);
    endtask

    // PLL start in the first cycle after a block reset
    task restart_after_block_reset();
      bit [31:0] value;
      bit error;
      bit done;
      int rises;
      rises = reg_ack_rises;
      reg_access(1'b1, 16'h0000, {18'd0, 6'd12, 7'd0, 1'b1}, 1'b1, value, error, done);
      if (!done || error)
        fail("PLL_CTRL write in the first cycle after the block reset refused");
      if (reg_ack_rises != rises + 1)
        fail($sformatf("%0d acknowledges for one access", reg_ack_rises - rises));
      void'(model.reg_write(16'h0000, {18'd0, 6'd12, 7'd0, 1'b1}, done));
      reg_check(16'h0000);
      enable_pll();
      reg_check(16'h0148);
    endtask

    task run_resets();
      bit [31:0] value;
      bit error;
      bit done;
      int length;
      int rises;
      setup_standard();
      scratch_address = 16'(16'h8000 + 16'h200 * (bridges - 1) + 4 * 17);

      // length of an engine transfer
      start_access(1'b1, scratch_address, 32'h0000_0001);
      length = 0;
      while (reg_ack !== 1'b1 && length < 200) begin
        @(negedge clk_reg);
        length = length + 1;
      end
      pin_reg_req = 1'b0;
      -> pins_changed;
      while (reg_ack !== 1'b0)
        @(negedge clk_reg);
      void'(model.reg_write(scratch_address, 32'h0000_0001, done));
      note($sformatf("engine access takes %0d clk_reg cycles to the acknowledge", length));

      // register-port reset in mid-traffic
      for (int k = 0; k < 200; k++) begin
        down_queue.push_back(host_stream_tlp(k, leaves[k % 8]));
        up_queue.push_back(device_stream_tlp(k, leaves[k % 8]));
      end
      wait_cycles(200);
      pulse_reg_reset();
      check_register_sequence(16'h0148, 32'd40, 1'b1);
      wait_idle(10000);

      // register-port reset in each transfer cycle
      for (int k = 0; k <= length + 4; k++) begin
        start_access(1'b1, scratch_address, 32'h1000_0000 + k);
        repeat (k) @(negedge clk_reg);
        pulse_reg_reset();
        check_register_sequence(scratch_address, 32'h2000_0000 + k, 1'b1);
      end
      for (int k = 0; k <= 10; k++) begin
        start_access(1'b1, 16'h0148, 32'd100 + k);
        repeat (k) @(negedge clk_reg);
        #(0.4 * (k % 3));
        pulse_reg_reset();
        check_register_sequence(16'h0148, 32'd200 + k, 1'b1);
      end

      // block reset in mid-traffic
      for (int k = 0; k < 200; k++) begin
        down_queue.push_back(host_stream_tlp(k, leaves[k % 8]));
        up_queue.push_back(device_stream_tlp(k, leaves[k % 8]));
      end
      wait_cycles(150);
      block_reset(1'b0);

      // traffic at the first credit
      for (int k = 0; k < 6; k++) begin
        vse_tlp t;
        down_queue.push_back(mem_request(rng, 1'b0, 64'h0000_0000_8100_0000 + 64'(4096 * k), 1, 16'h0000, 8'(k),
                                         "read in the first cycle"));
        t = mem_request(rng, k % 2, 64'h0000_0002_0000_0000, 2, {8'd1, 5'd0, 3'd0}, 8'(k),
                        "device request in the first cycle");
        t.path = 4'(k);
        up_queue.push_back(t);
      end
      restart_after_block_reset();
      wait_idle(3000);
      check_credits_and_id();
      down_queue.push_back(mem_request(rng, 1'b0, 64'h0000_0000_8100_0000, 1, 16'h0000, 8'h01,
                                       "request that nobody claims after the reset"));
      wait_idle(2000);

      // block reset in each transfer cycle
      for (int k = 0; k <= 8; k++) begin
        rises = reg_ack_rises;
        start_access(1'b1, 16'h0148, 32'd300 + k);
        repeat (k) @(negedge clk_reg);
        #(1.7 * (k % 3));
        fork
          block_reset(1'b0);
        join_none
        length = 0;
        while (reg_ack !== 1'b1 && length < 200) begin
          @(negedge clk_reg);
          length = length + 1;
        end
        if (reg_ack !== 1'b1)
          fail("access in flight at the block reset never answered");
        pin_reg_req = 1'b0;
        -> pins_changed;
        while (reg_ack !== 1'b0)
          @(negedge clk_reg);
        wait (rst_n === 1'b1);
        if (reg_ack_rises != rises + 1)
          fail($sformatf("%0d acknowledges for the access in flight at the block reset", reg_ack_rises - rises));
        reg_access(1'b0, 16'h0148, 32'd0, 1'b1, value, error, done);
        if (!error)
          fail("core access answered while the core is in reset");
        restart_after_block_reset();
      end

      // both resets together from a busy state
      for (int k = 0; k < 3; k++) begin
        plan_standard();
        program_topology();
        program_windows();
        for (int j = 0; j < 100; j++) begin
          down_queue.push_back(host_stream_tlp(j, leaves[j % 8]));
          up_queue.push_back(device_stream_tlp(j, leaves[j % 8]));
        end
        wait_cycles(rng.range(20, 200));
        start_access(1'b1, scratch_address, 32'h3000_0000 + k);
        repeat (k) @(negedge clk_reg);
        block_reset(1'b1);
        restart_after_block_reset();
        check_credits_and_id();
        check_register_sequence(16'h0148, 32'd500 + k, 1'b0);
        check_register_sequence(scratch_address, 32'h4000_0000 + k, 1'b0);
      end
      plan_standard();
      program_topology();
      program_windows();
      for (int j = 0; j < 50; j++) begin
        down_queue.push_back(host_stream_tlp(j, leaves[j % 8]));
        up_queue.push_back(device_stream_tlp(j, leaves[j % 8]));
      end
      wait_idle(5000);
    endtask

    // model_cex run
    // end of an access left running
    task finish_access(output bit error);
      int waited;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 300) begin
        @(negedge clk_reg);
        waited = waited + 1;
      end
      if (reg_ack !== 1'b1)
        fail("no acknowledge for the access in flight");
      error = reg_error === 1'b1;
      pin_reg_req = 1'b0;
      -> pins_changed;
      while (reg_ack !== 1'b0)
        @(negedge clk_reg);
    endtask

    // MSI set-up by the host
    task msi_setup(int b, bit [31:0] address_high);
      host_cfg_write(b, DW_MSI_ADDR_LO, 32'hFEE0_0000 + 32'(16 * b));
      host_cfg_write(b, DW_MSI_ADDR_HI, address_high);
      host_cfg_write(b, DW_MSI_DATA, 32'(16'h4000 + b));
      host_cfg_write(b, DW_MSI_CTRL, 32'h0001_0005);
      host_cfg_write(b, DW_SLOT, 32'h0000_1028);
    endtask

    // change bits cleared by the host
    task slot_clear(int b);
      down_queue.push_back(plan_cfg(plan_index(b), 1'b1, DW_SLOT, 4'b1110, 32'h0108_1028, 8'hC0));
    endtask

    // path back, with one MSI
    task path_back(int p, int b);
      slot_clear(b);
      wait_idle(2000);
      set_path(p, 1'b0);
      wait_idle(2000);
      slot_clear(b);
      wait_idle(2000);
    endtask

    function int labelled_delay(string first, string second);
      if (!east_board.latency_of.exists(first) || !east_board.latency_of.exists(second)) begin
        fail($sformatf("lost the marked TLPs %s and %s", first, second));
        return 0;
      end
      return east_board.latency_of[second] - east_board.latency_of[first];
    endfunction

    // case 1, MSI during a write hold
    task cex_msi_during_hold();
      int delay;
      msi_setup(1, 32'd0);
      msi_setup(2, 32'd0);
      wait_idle(5000);
      for (int k = 0; k < 300; k++)
        up_queue.push_back(device_write(2, 64'h0000_0007_0000_0000 + 64'(64 * k), 4, "path 1 load"));
      wait_cycles(30);
      set_path(1, 1'b1);
      wait_cycles(8);
      for (int k = 0; k < 6; k++)
        down_queue.push_back(mem_request(rng, 1'b0, mem_address(2, 64 * k), 1, 16'h0000, 8'(k), "read to lost path"));
      down_queue.push_back(mem_request(rng, 1'b1, mem_address(3, 0), 1, 16'h0000, 8'h70, "before cex write"));
      down_queue.push_back(plan_cfg(plan_index(0), 1'b1, DW_MEM, 4'hF, {12'hBFE, 4'd0, 12'h800, 4'd0}, 8'h71));
      down_queue.push_back(mem_request(rng, 1'b1, mem_address(3, 64), 1, 16'h0000, 8'h72, "behind cex write"));
      east_board.latency_of.delete();
      while (down_last_label != "behind cex write")
        @(negedge clk_west);
      set_path(0, 1'b1);
      wait_idle(20000);
      delay = labelled_delay("before cex write", "behind cex write");
      note($sformatf("case 1: hold %0d cycles with an MSI waiting", delay));
      if (delay > bridges + 8)
        fail($sformatf("case 1: hold %0d cycles, above BRIDGES + 8", delay));
      path_back(0, 1);
      path_back(1, 2);
    endtask

    // case 2, read forwarded before a loss
    task cex_read_then_loss();
      down_queue.push_back(mem_request(rng, 1'b0, mem_address(2, 256), 1, 16'h0000, 8'h01, "read before the loss"));
      wait_idle(2000);
      set_path(1, 1'b1);
      wait_cycles(8);
      down_queue.push_back(mem_request(rng, 1'b0, mem_address(2, 512), 1, 16'h0000, 8'h02, "read after the loss"));
      wait_idle(2000);
      path_back(1, 2);
    endtask

    // case 3, UR lost to a full queue
    task cex_lost_device_ur();
      bit [31:0] value;
      reg_put(16'h0118, 32'd0);
      east_board.injected_lost = 0;
      set_path(1, 1'b1);
      wait_cycles(8);
      host_cfg_write(3, DW_MEM, {12'h83D, 4'd0, 12'h830, 4'd0});
      for (int k = 0; k < 60; k++) begin
        up_queue.push_back(device_write(1, 64'h0000_0007_0000_0000 + 64'(64 * k), 8, "path 0 load"));
        if (k % 4 == 3) begin
          vse_tlp t;
          t = mem_request(rng, 1'b0, 64'h0000_0007_8000_0000, 1, {8'h20, 5'd0, 3'd0}, 8'(k), "wrong path read");
          t.path = 4'd0;
          up_queue.push_back(t);
        end
      end
      for (int k = 0; k < 40; k++)
        down_queue.push_back(mem_request(rng, 1'b0, mem_address(2, 64 * k), 1, 16'h0000, 8'(k), "read to lost path"));
      wait_idle(20000);
      reg_read_raw(16'h0118, value);
      note($sformatf("case 3: %0d URs to devices lost to a full queue", east_board.injected_lost));
      if (value[15:0] != east_board.injected_lost)
        fail($sformatf("case 3: UP_UR_LOST %0d, but %0d URs did not arrive", value[15:0], east_board.injected_lost));
      model.count_up_ur = model.count_up_ur - east_board.injected_lost;
      path_back(1, 2);
    endtask

    // case 4, child right after its parent
    task cex_walk_bypass();
      reg_put(16'h1000 + 16'd4 * 16'd10, {4'd0, 4'd8, 3'd0, 5'd2, 2'd0, 6'd8, 7'd0, 1'b1});
      reg_check(16'h1200);
      for (int k = 0; k < 4; k++)
        down_queue.push_back(mem_request(rng, 1'b1, mem_address(1, 64 * k), 2, 16'h0000, 8'(k), "after the walk"));
      wait_idle(2000);
      reg_put(16'h1000 + 16'd4 * 16'd10, {4'd0, 4'd8, 3'd0, 5'd1, 2'd0, 6'd8, 7'd0, 1'b1});
    endtask

    // case 5, register access against a write
    // Each cycle of the sweep runs with and without the write, and the write may add at most BRIDGES + 8
    // cycles to the TLP behind it. A register access that stops the head before the write is issued makes
    // one stall of both holds, which the run without the write also sees.
    task sweep_trial(int k, bit with_write, output int delay);
      bit [31:0] topology;
      bit error;
      bit walked;
      topology = {4'd0, 4'd3, 3'd0, 5'(2 * k + with_write), 2'd0, 6'd0, 7'd0, 1'b0};
      east_board.latency_of.delete();
      void'(model.reg_write(16'(16'h1000 + 4 * (bridges - 3)), topology, walked));
      start_access(1'b1, 16'(16'h1000 + 4 * (bridges - 3)), topology);
      wait_cycles(8 + k);
      down_queue.push_back(mem_request(rng, 1'b1, mem_address(2, 0), 1, 16'h0000, 8'h80, "before sweep write"));
      if (with_write)
        down_queue.push_back(plan_cfg(plan_index(1), 1'b1, DW_MEM, 4'hF,
                                      {12'h81E + 12'(k % 2), 4'd0, 12'h810, 4'd0}, 8'h81));
      down_queue.push_back(mem_request(rng, 1'b1, mem_address(2, 64), 1, 16'h0000, 8'h82, "behind sweep write"));
      finish_access(error);
      if (error)
        fail("case 5: register access refused");
      wait_idle(5000);
      delay = labelled_delay("before sweep write", "behind sweep write");
    endtask

    task cex_register_against_write();
      int alone;
      int delay;
      int most;
      most = 0;
      for (int k = 0; k < 12; k++) begin
        sweep_trial(k, 1'b0, alone);
        sweep_trial(k, 1'b1, delay);
        if (delay - alone > most)
          most = delay - alone;
        if (delay - alone > bridges + 8)
          fail($sformatf("case 5: the write adds %0d cycles (%0d against %0d) with the access %0d cycles ahead",
                         delay - alone, delay, alone, 8 + k));
      end
      note($sformatf("case 5: the write adds at most %0d cycles", most));
    endtask

    // case 6, register access against a two-flit MSI
    task cex_register_hold_msi();
      int hold;
      msi_setup(1, 32'h0000_0002);
      wait_idle(5000);
      for (int k = 0; k < 6; k++) begin
        set_path(0, 1'b1);
        wait_cycles(k);
        register_hold(bridges - 3, {4'd0, 4'd3, 3'd0, 5'(k), 2'd0, 6'd0, 7'd0, 1'b0}, hold);
        if (hold > bridges + 8)
          fail($sformatf("case 6: register-port hold %0d cycles", hold));
        path_back(0, 1);
      end
    endtask

    // case 7, topology write against an upstream header
    task cex_topology_under_header();
      bit walked;
      bit error;
      bit [31:0] topology;
      topology = {4'd0, 4'd1, 3'd0, 5'd1, 2'd0, 6'd1, 7'd0, 1'b1};
      for (int k = 0; k < 40; k++) begin
        vse_tlp t;
        t = device_write(2, 64'h0000_0000_0400_0000 + 64'(64 * k), 1, $sformatf("under the topology write %0d", k));
        t.may_be_lost = 1'b1;
        up_queue.push_back(t);
      end
      start_access(1'b1, 16'h1000 + 16'd4 * 16'd2, topology);
      while (up_queue.size() > 0)
        @(negedge clk_west);
      finish_access(error);
      void'(model.reg_write(16'h1000 + 16'd4 * 16'd2, topology, walked));
      wait_idle(3000);
      note($sformatf("case 7: %0d of 40 device writes routed on the new topology", west_board.optional_dropped));
      west_board.optional_dropped = 0;
      for (int k = 0; k < 3; k++)
        up_queue.push_back(device_write(2, 64'h0000_0000_0400_0000, 1, "after the topology write"));
      wait_idle(2000);
      reg_put(16'h1000 + 16'd4 * 16'd2, {4'd0, 4'd1, 3'd0, 5'd1, 2'd0, 6'd0, 7'd0, 1'b1});
    endtask

    task run_model_cex();
      setup_standard();
      cex_msi_during_hold();
      cex_read_then_loss();
      cex_lost_device_ur();
      cex_walk_bypass();
      cex_register_against_write();
      cex_register_hold_msi();
      cex_topology_under_header();
    endtask

    // random run
    function vse_tlp random_down(int count);
      int kind;
      int leaf;
      int length;
      bit [7:0] bus;
      leaf = leaves[rng.below(8)];
      length = rng.range(1, 24);
      kind = rng.below(16);
      case (kind)
        0, 1: return mem_request(rng, 1'b1, mem_address(leaf, 16 * rng.below(1 << 16)), length, 16'h0000,
                                 8'(count), "random write");
        2: return mem_request(rng, 1'b0, pref_address(leaf, 16 * rng.below(1 << 20)), length, 16'h0000,
                              8'(count), "random pref read");
        3: return mem_request(rng, rng.below(2), {32'd0, 12'(12'h800 + rng.below(1024)), 20'(rng.below(1 << 20))},
                              length, 16'h0000, 8'(count), "random address");
        4: return mem_request(rng, rng.below(2), {20'(rng.below(1 << 20)), 44'(rng.next())}, length, 16'h0000,
                              8'(count), "random 64-bit address");
        5: return io_request(rng, rng.below(2), io_address(leaf, 4 * rng.below(1024)), 16'h0000, 8'(count),
                             "random I/O");
        6: return io_request(rng, rng.below(2), rng.word(), 16'h0000, 8'(count), "random I/O address");
        7: begin
          int i;
          i = rng.below(plan_count);
          return plan_cfg(i, 1'b0, rng.below(140), 4'hF, 32'd0, 8'(count));
        end
        8: begin
          int i;
          i = rng.below(plan_count);
          return plan_cfg(i, 1'b1, 16 + rng.below(4), 4'(rng.below(16)), rng.word(), 8'(count));
        end
        9: begin
          bus = plan_secondary[plan_index(leaf)] + 8'(rng.below(3));
          return cfg_request(rng, rng.below(2), 1'b1, bus, 5'(rng.below(4)), 3'(rng.below(2)), rng.below(64),
                             4'hF, rng.word(), 16'h0000, 8'(count), "random forwarded configuration");
        end
        10: return cfg_request(rng, 1'b0, rng.below(2), 8'(rng.below(256)), 5'(rng.below(32)), 3'(rng.below(8)),
                               rng.below(64), 4'hF, 32'd0, 16'h0000, 8'(count), "random configuration read");
        11, 12: return completion(rng, 16'h0000, 3'b000, {plan_secondary[plan_index(leaf)] + 8'(rng.below(9)),
                                  5'd0, 3'd0}, 8'(count), rng.below(8), "random completion");
        13: return completion(rng, 16'h0000, 3'b000, {8'(rng.below(256)), 5'd0, 3'd0}, 8'(count), 1,
                              "random completion bus");
        14: return message(rng, 3'(rng.below(8)), 16'h0000, {plan_secondary[plan_index(leaf)] + 8'(rng.below(9)),
                           8'd0}, rng.below(3), "random message");
        default: return mem_request(rng, 1'b1, {plan_pref_base[plan_index(leaf)], 20'd0}, length, 16'h0000,
                                    8'(count), "random pref write");
      endcase
    endfunction

    function vse_tlp random_up(int count);
      vse_tlp t;
      int kind;
      int leaf;
      int length;
      bit [7:0] source;
      leaf = leaves[rng.below(8)];
      length = rng.range(1, 24);
      kind = rng.below(12);
      source = rng.below(8) == 0 ? 8'(rng.below(256)) : 8'd1;
      case (kind)
        0, 1, 2: t = mem_request(rng, 1'b1, {20'h0, 12'(rng.below(4096)), rng.word()}, length,
                                 {source, 5'd0, 3'd0}, 8'(count), "random device write");
        3: t = mem_request(rng, rng.below(2), {32'd0, 12'(12'h800 + rng.below(1024)), 20'(rng.below(1 << 20))},
                           length, {source, 5'd0, 3'd0}, 8'(count), "random device peer");
        4: t = mem_request(rng, 1'b0, {20'h0, 12'(rng.below(4096)), rng.word()}, length, {source, 5'd0, 3'd0},
                           8'(count), "random device read");
        5: t = io_request(rng, rng.below(2), 32'(rng.below(1 << 16)), {source, 5'd0, 3'd0}, 8'(count),
                          "random device I/O");
        6, 7, 8: t = completion(rng, {source, 5'd0, 3'd0}, 3'b000, 16'h0000, 8'(count), rng.below(12),
                                "random device completion");
        9: t = message(rng, 3'(rng.below(8)), {source, 5'd0, 3'd0}, 16'h0000, rng.below(2), "random device message");
        10: t = cfg_request(rng, rng.below(2), 1'b1, 8'h10, 5'd0, 3'd0, 0, 4'hF, 32'd0, {source, 5'd0, 3'd0},
                            8'(count), "random device configuration");
        default: t = mem_request(rng, 1'b1, {20'h0, 12'(rng.below(4096)), rng.word()}, length,
                                 {source, 5'd0, 3'd0}, 8'(count), "random device write");
      endcase
      t.path = rng.below(10) == 0 ? 4'(rng.below(16)) : 4'(plan_path[plan_index(leaf)]);
      return t;
    endfunction

    task run_random();
      bit [31:0] value;
      int lost;
      setup_standard();
      reg_put(16'h4000 + 16'h400 * 16'd2 + 16'd4 * 16'd9, {23'd0, 1'b1, 8'h33});
      for (int k = 0; k < 1500; k++) begin
        vse_tlp t;
        t = random_down(k);
        t.gap = rng.below(4) == 0 ? rng.below(6) : 0;
        down_queue.push_back(t);
        t = random_up(k);
        t.gap = rng.below(4) == 0 ? rng.below(6) : 0;
        up_queue.push_back(t);
      end
      wait_idle(60000);
      reg_check(16'h0110);
      reg_check(16'h011C);
      reg_check(16'h0120);
      lost = east_board.injected_lost;
      reg_read_raw(16'h0118, value);
      if (value[15:0] != lost)
        fail($sformatf("UP_UR_LOST %0d, but %0d URs to devices did not arrive", value[15:0], lost));
      reg_read_raw(16'h0114, value);
      if (value[15:0] + lost != model.count_up_ur)
        fail($sformatf("UP_UR %0d, expected %0d", value[15:0], model.count_up_ur - lost));
      note($sformatf("random: %0d TLPs each way, %0d URs to devices lost to a full queue", 1500, lost));
    endtask

    // bridges run
    // Every bridge is a leaf of bridge 0 (from bridge 33 on they hang below bridge 1), and its windows leave a
    // gap on each side, so that an access just outside one is claimed by bridge 0 alone. The prefetchable
    // windows lie below 4 GB first and above it later.
    function void plan_every(bit high_pref);
      int span;
      plan_count = 0;
      plan_add(0, 0, 0, 0, 8'h01, 8'hFF, 12'h800, 12'hBFF, 44'h00000, 44'h1FFFF, 20'h10, 20'h3FF);
      span = 253 / (bridges - 1);
      for (int i = 0; i < bridges - 1; i++) begin
        bit [7:0] secondary;
        bit [11:0] mem_base;
        bit [43:0] pref_base;
        bit [43:0] pref_limit;
        bit [19:0] io_base;
        secondary = 8'(2 + span * i);
        mem_base = 12'(12'h800 + 16 * i);
        if (high_pref) begin
          pref_base = 44'(44'h10100 + 44'h400 * i);
          pref_limit = pref_base + 44'h1FF;
        end else begin
          pref_base = 44'(44'hC00 + 16 * i);
          pref_limit = pref_base + 44'hB;
        end
        io_base = 20'(20'h20 + 16 * i);
        plan_add(i + 1, i < 32 ? 0 : 1, i % 32, i % 16, secondary, 8'(secondary + span - 1), mem_base,
                 12'(mem_base + 12'hB), pref_base, pref_limit, io_base, 20'(io_base + 20'h7));
      end
    endfunction

    // the upper prefetchable dwords are left at their reset value of zero where the window is below 4 GB
    task program_every();
      for (int i = 0; i < plan_count; i++) begin
        int b;
        b = plan_bridge[i];
        host_cfg_write(b, DW_BUS, {8'd0, plan_subordinate[i], plan_secondary[i], plan_parent_bus(i)});
        host_cfg_write(b, DW_IO, {16'd0, plan_io_limit[i][3:0], 4'd0, plan_io_base[i][3:0], 4'd0});
        host_cfg_write(b, DW_IO_HI, {plan_io_limit[i][19:4], plan_io_base[i][19:4]});
        host_cfg_write(b, DW_MEM, {plan_mem_limit[i], 4'd0, plan_mem_base[i], 4'd0});
        host_cfg_write(b, DW_PREF, {plan_pref_limit[i][11:0], 4'd0, plan_pref_base[i][11:0], 4'd0});
        if (plan_pref_base[i][43:12] != 32'd0)
          host_cfg_write(b, DW_PREF_BASE_HI, plan_pref_base[i][43:12]);
        if (plan_pref_limit[i][43:12] != 32'd0)
          host_cfg_write(b, DW_PREF_LIMIT_HI, plan_pref_limit[i][43:12]);
        host_cfg_write(b, DW_COMMAND, 32'h0000_0007);
      end
      wait_idle(20000);
    endtask

    // prefetchable windows moved above 4 GB, with no command write after them
    task move_pref_windows();
      plan_every(1'b1);
      for (int i = 1; i < plan_count; i++) begin
        host_cfg_write(plan_bridge[i], DW_PREF, {plan_pref_limit[i][11:0], 4'd0, plan_pref_base[i][11:0], 4'd0});
        host_cfg_write(plan_bridge[i], DW_PREF_BASE_HI, plan_pref_base[i][43:12]);
        host_cfg_write(plan_bridge[i], DW_PREF_LIMIT_HI, plan_pref_limit[i][43:12]);
      end
      wait_idle(20000);
    endtask

    // accesses at both edges of every window, and just outside them
    task edge_traffic();
      for (int i = 1; i < plan_count; i++) begin
        bit [63:0] edges[4];
        bit [31:0] ports[2];
        bit [15:0] own;
        vse_tlp t;
        edges[0] = {32'd0, plan_mem_base[i], 20'd0};
        edges[1] = {32'd0, plan_mem_limit[i], 20'hFFFF0};
        edges[2] = {plan_pref_base[i], 20'd0};
        edges[3] = {plan_pref_limit[i], 20'hFFFF0};
        ports[0] = {plan_io_base[i], 12'd0};
        ports[1] = {plan_io_limit[i], 12'hFFC};
        foreach (edges[k]) begin
          down_queue.push_back(mem_request(rng, 1'b0, edges[k], 1, 16'h0000, 8'(k), "read at a window edge"));
          down_queue.push_back(mem_request(rng, 1'b0, k % 2 == 0 ? edges[k] - 64'd16 : edges[k] + 64'd16, 1,
                                           16'h0000, 8'(k), "read beside a window"));
          down_queue.push_back(mem_request(rng, 1'b1, edges[k], 1, 16'h0000, 8'(k), "write at a window edge"));
        end
        down_queue.push_back(io_request(rng, 1'b0, ports[0], 16'h0000, 8'd1, "I/O at a window edge"));
        down_queue.push_back(io_request(rng, 1'b0, ports[1], 16'h0000, 8'd2, "I/O at a window edge"));
        down_queue.push_back(io_request(rng, 1'b0, ports[0] - 32'd4, 16'h0000, 8'd3, "I/O beside a window"));
        down_queue.push_back(io_request(rng, 1'b1, ports[1] + 32'd4, 16'h0000, 8'd4, "I/O beside a window"));
        down_queue.push_back(completion(rng, 16'h0000, 3'b000, {plan_secondary[i], 5'd0, 3'd0}, 8'(i), 1,
                                        "completion to a secondary bus"));
        down_queue.push_back(completion(rng, 16'h0000, 3'b000, {plan_subordinate[i], 5'd2, 3'd0}, 8'(i), 1,
                                        "completion to a subordinate bus"));
        down_queue.push_back(cfg_request(rng, 1'b0, 1'b1, plan_secondary[i], 5'd0, 3'd0, 0, 4'hF, 32'd0, 16'h0000,
                                         8'(i), "type 1 read of a secondary bus"));

        // a device request passes only outside its own bridge's windows
        own = {plan_secondary[i], 5'd0, 3'd0};
        foreach (edges[k]) begin
          t = mem_request(rng, 1'b1, edges[k], 1, own, 8'(k), "device write at its own window edge");
          t.path = 4'(plan_path[i]);
          up_queue.push_back(t);
          t = mem_request(rng, 1'b0, k % 2 == 0 ? edges[k] - 64'd16 : edges[k] + 64'd16, 1, own, 8'(k),
                          "device read beside its own window");
          t.path = 4'(plan_path[i]);
          up_queue.push_back(t);
        end
        t = io_request(rng, 1'b1, ports[1] + 32'd4, own, 8'd5, "device I/O beside its own window");
        t.path = 4'(plan_path[i]);
        up_queue.push_back(t);
      end
      wait_idle(40000);
    endtask

    // every global bus in turn through one remap entry, each moved on from the one before
    task reverse_sweep();
      bit [15:0] entry;
      entry = 16'(16'h4000 + 16'h400 * 3 + 4 * 8'h50);
      for (int g = 2; g <= plan_subordinate[plan_count - 1]; g++) begin
        reg_put(entry, {23'd0, 1'b1, 8'(g)});
        down_queue.push_back(completion(rng, 16'h0000, 3'b000, {8'(g), 5'd1, 3'd0}, 8'(g), 1,
                                        "completion to a remapped bus"));
        down_queue.push_back(completion(rng, 16'h0000, 3'b000, {8'(g - 1), 5'd1, 3'd0}, 8'(g), 1,
                                        "completion to the bus remapped before"));
        wait_idle(2000);
      end
      reg_put(entry, 32'd0);
      down_queue.push_back(completion(rng, 16'h0000, 3'b000, {plan_subordinate[plan_count - 1], 5'd1, 3'd0}, 8'd0,
                                      1, "completion after the entry is cleared"));
      wait_idle(2000);
    endtask

    // all path-loss lines at once
    task set_paths(bit [15:0] lost);
      @(negedge clk_west);
      note($sformatf("path-loss lines 0x%04h", lost));
      pin_path_lost = lost;
      -> pins_changed;
      model.set_path_lost(pin_path_lost);
      take_pending_msi();
    endtask

    task read_slots();
      for (int i = 0; i < plan_count; i++) begin
        down_queue.push_back(plan_cfg(i, 1'b0, DW_SLOT, 4'hF, 32'd0, 8'(i)));
        down_queue.push_back(plan_cfg(i, 1'b0, DW_LINK, 4'hF, 32'd0, 8'(i)));
      end
      wait_idle(20000);
    endtask

    // Each round gives every bridge another mix of the three slot enables, so every bridge meets every mix.
    task slot_rounds();
      for (int b = 1; b < bridges; b++) begin
        host_cfg_write(b, DW_MSI_ADDR_LO, 32'hFEE0_0000 + 32'(16 * b));
        host_cfg_write(b, DW_MSI_ADDR_HI, b % 3 == 0 ? 32'd1 : 32'd0);
        host_cfg_write(b, DW_MSI_DATA, 32'(16'h4000 + b));
        host_cfg_write(b, DW_MSI_CTRL, 32'h0001_0005);
      end
      wait_idle(20000);
      read_slots();
      for (int r = 0; r < 8; r++) begin
        for (int b = 1; b < bridges; b++) begin
          bit [2:0] mix;
          mix = 3'((b + r) % 8);
          host_cfg_write(b, DW_SLOT, {19'd0, mix[1], 6'd0, mix[2], 1'b0, mix[0], 3'd0});
        end
        wait_idle(20000);
        set_paths(16'hFFFF);
        wait_idle(20000);
        read_slots();

        // one change bit cleared, then the other
        for (int i = 1; i < plan_count; i++) begin
          if ((i + r) % 2 == 0)
            down_queue.push_back(plan_cfg(i, 1'b1, DW_SLOT, 4'b0100, 32'h0008_0000, 8'(i)));
          else
            down_queue.push_back(plan_cfg(i, 1'b1, DW_SLOT, 4'b1000, 32'h0100_0000, 8'(i)));
        end
        read_slots();
        set_paths(16'h0000);
        wait_idle(20000);
        read_slots();
        for (int i = 1; i < plan_count; i++)
          down_queue.push_back(plan_cfg(i, 1'b1, DW_SLOT, 4'b1100, 32'h0108_0000, 8'(i)));
        read_slots();
      end
    endtask

    task run_bridges();
      power_on();
      read_bridges();
      check_credits_and_id();
      plan_every(1'b0);
      program_topology();
      program_every();
      edge_traffic();
      move_pref_windows();
      edge_traffic();
      reverse_sweep();
      slot_rounds();
    endtask
  endclass

  vse_bench bench;

  // outputs sampled and inputs driven at the falling edge
  always @(negedge clk_west) begin
    if (bench != null && !finished) begin
      bench.take_east_flit();
      bench.take_west_flit();
      bench.drive_east_input();
      bench.drive_west_input();
    end
    up_rx_valid = west_drive_valid;
    up_rx_sop = west_drive_sop;
    up_rx_eop = west_drive_eop;
    up_rx_data = west_drive_data;
    dn_rx_valid = east_drive_valid;
    dn_rx_sop = east_drive_sop;
    dn_rx_eop = east_drive_eop;
    dn_rx_path = east_drive_path;
    dn_rx_data = east_drive_data;
  end

  // Pins are written by module processes only. A change made from a class routine was seen to miss the
  // clock gates' latches in the compiled simulator, so the first flit after an idle gap was lost.
  always @(pins_changed) begin
    reg_req = pin_reg_req;
    reg_write = pin_reg_write;
    reg_addr = pin_reg_addr;
    reg_wdata = pin_reg_wdata;
    rst_n = pin_rst_n;
    rst_reg_n = pin_rst_reg_n;
    path_lost = pin_path_lost;
    test_mode = pin_test_mode;
  end

  // no transfer signalled in reset
  always @(posedge clk_ref) begin
    if (bench != null && core_quiet && !finished) begin
      if (up_rx_ready !== 1'b0 || dn_rx_ready !== 1'b0)
        bench.fail("ready high while the core is held in reset");
      if (up_rx_credit !== 1'b0 || dn_rx_credit !== 1'b0)
        bench.fail("credit returned while the core is held in reset");
      if (up_tx_valid !== 1'b0 || dn_tx_valid !== 1'b0)
        bench.fail("valid output while the core is held in reset");
    end
  end

  always @(posedge up_rx_ready)
    ready_rise_time = $realtime;

  // four-phase rules
  always @(posedge clk_reg) begin
    #1;
    if (bench != null && ack_checking && !finished) begin
      if ($isunknown(reg_ack))
        bench.fail("reg_ack unknown");
      if (rst_reg_n === 1'b0 && reg_ack !== 1'b0)
        bench.fail("reg_ack high during the register-port reset");
      if (reg_ack === 1'b1 && !last_ack) begin
        reg_ack_rises = reg_ack_rises + 1;
        if (reg_req !== 1'b1)
          bench.fail("reg_ack rose without a request");
      end
      if (reg_ack === 1'b0 && last_ack && reg_req === 1'b1 && rst_reg_n === 1'b1)
        bench.fail("reg_ack fell while the request is high");
    end
    last_ack = reg_ack === 1'b1;
  end

  // run time limit
  initial begin
    realtime limit;
    limit = 1500000.0;
    if ($test$plusargs("test=monitor"))
      limit = 300000.0;
    #(limit);
    bench.fail($sformatf("watchdog: run still going at %0t", $realtime));
    bench.end_run();
  end

  // run selection
  initial begin
    $timeformat(-9, 3, " ns", 0);
    up_rx_valid = 1'b0;
    up_rx_sop = 1'b0;
    up_rx_eop = 1'b0;
    up_rx_data = '0;
    dn_rx_valid = 1'b0;
    dn_rx_sop = 1'b0;
    dn_rx_eop = 1'b0;
    dn_rx_path = '0;
    dn_rx_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    path_lost = '0;
    rst_n = 1'b0;
    rst_reg_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    foreach (local_bus[p])
      local_bus[p] = 8'd1;
    pll_stim_pkg::offset_ppm = 0.0;
    pll_stim_pkg::lose_lock = 1'b0;
    pll_stim_pkg::lock_ref_cycles = 20;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(seed);
    model = new(bridges);
    east_board = new("east output");
    west_board = new("west output");
    bench = new();
    $display("run %s, seed %0d", test_name, seed);

    case (test_name)
      "workload": bench.run_workload();
      "config": bench.run_config();
      "enumeration": bench.run_enumeration();
      "window": bench.run_window();
      "hotplug": bench.run_hotplug();
      "remap": bench.run_remap();
      "monitor": bench.run_monitor();
      "lock": bench.run_lock();
      "resets": bench.run_resets();
      "random": bench.run_random();
      "model_cex": bench.run_model_cex();
      "bridges": bench.run_bridges();
      default: bench.fail($sformatf("no run named %s", test_name));
    endcase

    bench.wait_idle(5000);
    bench.end_run();
  end

endmodule
