`timescale 1ns/1fs

module scan_shift_tb;

  localparam int CHAINS = 16;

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
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;

  // functional inputs are held at 0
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
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(16'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata),
    .path_lost(16'd0),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_scan(clk_scan),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .clk_ref(clk_ref)
  );

  // the reference runs, so only the forced-low enable keeps the pll from locking
  always #5 clk_ref = ~clk_ref;
  always #2.5 clk_reg = ~clk_reg;
  always #5 clk_scan = ~clk_scan;

  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  int total_flops = 0;
  int margin = 64;
  int errors = 0;
  int compared = 0;
  int captured = 0;
  bit pll_active = 1'b0;
  int changed = 0;
  int edges = 0;
  int capture_edge = -1;
  logic [15:0] applied [];
  bit [31:0] lfsr = 32'h1d87_2b41;
  event memories_refill;

  function automatic void fail(string text);
    $display("SCAN SHIFT FAIL %s", text);
    $fatal(1);
  endfunction

  function automatic void mismatch(string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("%0t: %s", $realtime, text);
  endfunction

  // 32-bit galois lfsr, 16 steps for each shift cycle
  function automatic logic [15:0] next_pattern();
    logic [15:0] bits;
    for (int i = 0; i < 16; i++) begin
      lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'h8020_0003 : lfsr >> 1;
      bits[i] = lfsr[0];
    end
    return bits;
  endfunction

  task automatic read_chains(input string path);
    int handle;
    string line;
    int chain;
    int flops;
    int inversions;
    int polarity;
    int count;
    int total = -1;
    string lockups;
    string name;
    string master;
    bit seen [CHAINS];

    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("no chain file %s", path));
    while ($fgets(line, handle) > 0) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n")
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0)
        continue;
      if ($sscanf(line, "chains %d flops %d longest %d", count, total, flops) == 3) begin
        if (count != CHAINS)
          fail($sformatf("chain file lists %0d chains", count));
      end else if ($sscanf(line, "chain %d flops %d inversions %d invert %d lockups %s",
                           chain, flops, inversions, polarity, lockups) == 5) begin
        if (chain < 0 || chain >= CHAINS || seen[chain])
          fail($sformatf("chain file line: %s", line));
        if (flops < 1 || polarity != inversions % 2)
          fail($sformatf("chain file line: %s", line));
        seen[chain] = 1'b1;
        length[chain] = flops;
        total_flops = total_flops + flops;
        invert[chain] = polarity[0];
        if (flops > longest)
          longest = flops;
      end else if ($sscanf(line, "off_chain %s %s", name, master) != 2) begin
        fail($sformatf("unparsed chain file line: %s", line));
      end
    end
    $fclose(handle);
    foreach (seen[k])
      if (!seen[k])
        fail($sformatf("chain %0d missing from %s", k, path));
    if (total != total_flops)
      fail($sformatf("chain file counts %0d flops, its chains %0d", total, total_flops));
  endtask

  // scan_in changes and scan_out is sampled on the falling edge, half a cycle from each clk_scan edge.
  // a bit that passed the capture edge is the captured value of a flop, and it counts as changed
  // where it differs from the bit that a shift in its place would have brought
  task automatic clock_edge(input string phase);
    int source;
    logic expected;
    @(posedge clk_scan);
    @(negedge clk_scan);
    for (int k = 0; k < CHAINS; k++) begin
      source = edges - length[k] + 1;
      if (source < 0)
        continue;
      expected = applied[source][k] ^ invert[k];
      if (capture_edge >= 0 && source <= capture_edge) begin
        captured = captured + 1;
        if ($isunknown(scan_out[k]))
          mismatch($sformatf("%s: captured bit on scan_out[%0d] is %b", phase, k, scan_out[k]));
        else if (scan_out[k] !== expected)
          changed = changed + 1;
      end else begin
        compared = compared + 1;
        if (scan_out[k] !== expected)
          mismatch($sformatf("%s: scan_out[%0d] is %b, expected %b", phase, k, scan_out[k], expected));
      end
    end
    edges = edges + 1;
  endtask

  task automatic shift(input int cycles, input string phase);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      applied[edges] = next_pattern();
      scan_in = applied[edges];
      clock_edge(phase);
    end
  endtask

  always @(posedge clk_scan)
    if (dut.u_pll.lock !== 1'b0 || dut.u_pll.enable !== 1'b0)
      pll_active = 1'b1;

  initial begin
    #2ms;
    fail("timeout after 2 ms");
  end

  initial begin
    string path;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("chains=%s", path))
      fail("no +chains=FILE");
    void'($value$plusargs("margin=%d", margin));
    read_chains(path);

    // resets asserted in test mode clear the reset synchronizers, then stay released
    repeat (4) @(negedge clk_scan);
    rst_n = 1'b1;
    rst_reg_n = 1'b1;

    // flops power up unknown here, and while the chains still carry unknowns the shift writes unknown words
    // into the memories, which silicon would not. a first pass of zeros makes every chain flop known, and the
    // memories then take their known words again
    scan_in = '0;
    repeat (longest + margin) begin
      @(posedge clk_scan);
      @(negedge clk_scan);
    end
    -> memories_refill;

    applied = new[2 * (longest + margin) + 1];
    shift(longest + margin, "load");

    // one capture cycle, scan_in held
    scan_en = 1'b0;
    applied[edges] = scan_in;
    capture_edge = edges;
    clock_edge("capture");
    scan_en = 1'b1;

    shift(longest + margin, "unload");

    if (pll_active)
      fail("pll enabled or locked in test mode");
    if (errors > 0)
      fail($sformatf("%0d mismatches or unknown bits in %0d compared and %0d captured bits", errors, compared,
                     captured));
    if (captured != total_flops || changed == 0)
      fail($sformatf("%0d captured bits for %0d flops, %0d changed by the capture", captured, total_flops, changed));
    $display("SCAN SHIFT PASS: %0d chains, longest %0d, %0d shifted bits compared, %0d captured bits known, %0d %s",
             CHAINS, longest, compared, captured, changed, "changed by the capture");
    $finish;
  end

endmodule

// the memories start with known words, as they would in silicon, so that only the logic can
// bring an unknown value into the capture. the fill writes the model's own variables at time 0 and again
// after the first pass of the chains.
module scan_ram_fill;

  task automatic fill();
    for (int word = 0; word < $size(fakeram7_256x32.mem); word++)
      fakeram7_256x32.mem[word] = 32'h9e37_79b9 * (word + 1);
    fakeram7_256x32.rd_out = '0;
  endtask

  initial fill();
  always @(scan_shift_tb.memories_refill) fill();

endmodule

module scan_regfile_fill;

  task automatic fill();
    for (int word = 0; word < $size(fakeregfile_128x64.mem); word++)
      fakeregfile_128x64.mem[word] = {32'h85eb_ca6b * (word + 1), 32'hc2b2_ae35 * (word + 1)};
    fakeregfile_128x64.rdata_out = '0;
  endtask

  initial fill();
  always @(scan_shift_tb.memories_refill) fill();

endmodule

bind fakeram7_256x32 scan_ram_fill u_scan_fill ();
bind fakeregfile_128x64 scan_regfile_fill u_scan_fill ();
