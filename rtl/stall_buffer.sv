module stall_buffer #(
  parameter bit DOWNSTREAM = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [3:0]   rx_path,
  input  logic [127:0] rx_data,
  output logic         rx_credit,
  output logic         rx_ready,
  output logic         head_valid,
  output logic         head_sop,
  output logic         head_eop,
  output logic [3:0]   head_path,
  output logic [127:0] head_data,
  output logic         head_inject,
  input  logic         hold_req,
  output logic         held,
  input  logic         cfg_release,
  input  logic         cfg_hold,
  output logic         cfg_write_wait,
  output logic         cfg_request_wait,
  input  logic         np_can_issue,
  output logic         np_reserve,
  input  logic         inj_ready,
  input  logic [1:0]   inj_flits,
  output logic         inj_issue,
  output logic [15:0]  wr_count,
  output logic [15:0]  rd_count
);

  import vse_pkg::*;

  // stage 1, input register
  logic in_valid;
  logic in_sop;
  logic in_eop;
  logic [3:0] in_path;
  logic [127:0] in_data;
  logic in_nonposted;
  logic in_cfg;
  logic in_clk;

  clock_gate u_in_gate (
    .clk(clk),
    .enable(rx_valid),
    .test_enable(scan_en),
    .gclk(in_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= rx_valid;
  end

  // The non-posted class and configuration requests are decoded here, because the input port has
  // time to spare and the head's issue decision has none.
  always_ff @(posedge in_clk) begin
    in_sop <= rx_sop;
    in_eop <= rx_eop;
    in_path <= rx_path;
    in_data <= rx_data;
    in_nonposted <= tlp_is_nonposted(rx_data);
    in_cfg <= tlp_is_cfg(rx_data);
  end

  // buffer state
  logic [7:0] sram_count;
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic read_pending;
  logic [5:0] read_side;
  logic [63:0] read_low;
  logic [63:0] read_high;
  logic [5:0] side [BUFFER_FLITS];
  logic side_clk;

  // output stage after the sram read, two entries
  logic [1:0] out_count;
  logic output_waiting;
  logic out0_sop;
  logic out0_eop;
  logic [3:0] out0_path;
  logic [127:0] out0_data;
  logic out0_nonposted;
  logic out0_cfg;
  logic out0_load;
  logic out0_clk;
  logic out1_sop;
  logic out1_eop;
  logic [3:0] out1_path;
  logic [127:0] out1_data;
  logic out1_nonposted;
  logic out1_cfg;
  logic out1_load;
  logic out1_clk;

  // head control
  logic mid_tlp;
  logic [1:0] inject_left;
  logic cfg_wait;
  logic buffer_empty;
  logic from_output;
  logic available;
  logic next_sop;
  logic next_eop;
  logic [3:0] next_path;
  logic [127:0] next_data;
  logic next_nonposted;
  logic next_cfg;
  logic hold_now;
  logic start_inject;
  logic emit_slot;
  logic slot_last;
  logic np_block;
  logic cfg_block;
  logic issue_flit;
  logic start_tlp;
  logic head_clk;

  // buffer moves
  logic pop_output;
  logic bypass;
  logic in_to_output;
  logic sram_write;
  logic sram_read;
  logic [2:0] out_after_pop;
  logic [2:0] out_and_pending;
  logic output_fill;
  logic fill_sop;
  logic fill_eop;
  logic [3:0] fill_path;
  logic [127:0] fill_data;
  logic fill_nonposted;
  logic fill_cfg;
  logic [7:0] credit_owed;
  logic credit_next;

  // next flit for the head
  assign buffer_empty = (sram_count == 8'd0) && !read_pending && !output_waiting;
  assign from_output = out_count != 2'd0;
  assign available = output_waiting || (buffer_empty && in_valid);
  assign next_sop = output_waiting ? out0_sop : in_sop;
  assign next_eop = from_output ? out0_eop : in_eop;
  assign next_path = from_output ? out0_path : in_path;
  assign next_data = from_output ? out0_data : in_data;
  assign next_nonposted = output_waiting ? out0_nonposted : in_nonposted;
  assign next_cfg = output_waiting ? out0_cfg : in_cfg;

  // issue decision: inject slots, then holds, then the next tlp
  assign hold_now = hold_req || cfg_wait;
  assign start_inject = !mid_tlp && (inject_left == 2'd0) && inj_ready;
  assign emit_slot = start_inject || (inject_left != 2'd0);
  assign slot_last = start_inject ? (inj_flits != 2'd2) : (inject_left == 2'd1);
  assign np_block = DOWNSTREAM && next_sop && next_nonposted && !np_can_issue;
  // A configuration request does not start while a register access waits for the engine, which defers
  // to the requests past the head: a stream of them would keep the access waiting until its watchdog.
  assign cfg_block = DOWNSTREAM && next_sop && next_cfg && cfg_hold;
  assign issue_flit = available && (mid_tlp || (!emit_slot && !hold_now && !np_block && !cfg_block));
  assign start_tlp = issue_flit && !mid_tlp && next_sop;
  assign held = !mid_tlp && !emit_slot && hold_now;
  assign inj_issue = start_inject;
  assign np_reserve = DOWNSTREAM && start_tlp && next_nonposted;

  // where each flit goes
  assign pop_output = issue_flit && output_waiting;
  assign bypass = issue_flit && !output_waiting;
  assign out_after_pop = {1'b0, out_count} - {2'b00, pop_output};
  assign in_to_output = in_valid && !bypass && (sram_count == 8'd0) && !read_pending && (out_after_pop != 3'd2);
  assign sram_write = in_valid && !bypass && !in_to_output;
  assign out_and_pending = {1'b0, out_count} + {2'b00, read_pending};
  assign sram_read = (sram_count != 8'd0) && (pop_output ? (out_and_pending <= 3'd2) : (out_and_pending <= 3'd1));

  // sram, 128 bits in two halves
  sram_2p_128x64 u_sram_low (
    .clk(clk),
    .wen(sram_write),
    .waddr(write_pointer),
    .wdata(in_data[63:0]),
    .ren(sram_read),
    .raddr(read_pointer),
    .rdata(read_low)
  );

  sram_2p_128x64 u_sram_high (
    .clk(clk),
    .wen(sram_write),
    .waddr(write_pointer),
    .wdata(in_data[127:64]),
    .ren(sram_read),
    .raddr(read_pointer),
    .rdata(read_high)
  );

  // sop, eop and path beside the sram
  clock_gate u_side_gate (
    .clk(clk),
    .enable(sram_write),
    .test_enable(scan_en),
    .gclk(side_clk)
  );

  always_ff @(posedge side_clk) begin
    side[write_pointer] <= {in_sop, in_eop, in_path};
  end

  always_ff @(posedge clk) begin
    if (sram_read)
      read_side <= side[read_pointer];
  end

  // the counts step by late enables, so each step is formed ahead and only selected
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_count <= 8'd0;
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      read_pending <= 1'b0;
      out_count <= 2'd0;
      output_waiting <= 1'b0;
    end else begin
      if (sram_write && !sram_read)
        sram_count <= sram_count + 8'd1;
      else if (sram_read && !sram_write)
        sram_count <= sram_count - 8'd1;
      if (sram_write)
        write_pointer <= write_pointer + 7'd1;
      if (sram_read)
        read_pointer <= read_pointer + 7'd1;
      read_pending <= sram_read;
      out_count <= out_after_pop[1:0] + {1'b0, output_fill};
      output_waiting <= (out_after_pop[1:0] + {1'b0, output_fill}) != 2'd0;
    end
  end

  // a copy of from_output for the issue decision, because from_output selects the head data
  assert property (@(posedge clk) disable iff (!rst_n) output_waiting == from_output);

  // output stage fill and shift
  assign output_fill = read_pending || in_to_output;
  assign fill_sop = read_pending ? read_side[5] : in_sop;
  assign fill_eop = read_pending ? read_side[4] : in_eop;
  assign fill_path = read_pending ? read_side[3:0] : in_path;
  assign fill_data = read_pending ? {read_high, read_low} : in_data;
  assign fill_nonposted = read_pending ? tlp_is_nonposted({read_high, read_low}) : in_nonposted;
  assign fill_cfg = read_pending ? tlp_is_cfg({read_high, read_low}) : in_cfg;
  assign out0_load = (pop_output && (out_count == 2'd2)) || (output_fill && (out_after_pop == 3'd0));
  assign out1_load = output_fill && (out_after_pop == 3'd1);

  clock_gate u_out0_gate (
    .clk(clk),
    .enable(out0_load),
    .test_enable(scan_en),
    .gclk(out0_clk)
  );

  // with two entries out0 can only shift, so the select needs no issue decision
  always_ff @(posedge out0_clk) begin
    if (out_count == 2'd2) begin
      out0_sop <= out1_sop;
      out0_eop <= out1_eop;
      out0_path <= out1_path;
      out0_data <= out1_data;
      out0_nonposted <= out1_nonposted;
      out0_cfg <= out1_cfg;
    end else begin
      out0_sop <= fill_sop;
      out0_eop <= fill_eop;
      out0_path <= fill_path;
      out0_data <= fill_data;
      out0_nonposted <= fill_nonposted;
      out0_cfg <= fill_cfg;
    end
  end

  clock_gate u_out1_gate (
    .clk(clk),
    .enable(out1_load),
    .test_enable(scan_en),
    .gclk(out1_clk)
  );

  always_ff @(posedge out1_clk) begin
    out1_sop <= fill_sop;
    out1_eop <= fill_eop;
    out1_path <= fill_path;
    out1_data <= fill_data;
    out1_nonposted <= fill_nonposted;
    out1_cfg <= fill_cfg;
  end

  // stage 2, head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_inject <= 1'b0;
      head_sop <= 1'b0;
      head_eop <= 1'b0;
    end else begin
      head_valid <= issue_flit;
      head_inject <= emit_slot;
      head_sop <= issue_flit ? next_sop : start_inject;
      head_eop <= issue_flit ? next_eop : (emit_slot && slot_last);
    end
  end

  clock_gate u_head_gate (
    .clk(clk),
    .enable(issue_flit),
    .test_enable(scan_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_path <= next_path;
    head_data <= next_data;
  end

  // tlp boundary and inject slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_tlp <= 1'b0;
      inject_left <= 2'd0;
    end else begin
      if (issue_flit)
        mid_tlp <= !next_eop;
      if (start_inject)
        inject_left <= (inj_flits == 2'd2) ? 2'd1 : 2'd0;
      else if (inject_left != 2'd0)
        inject_left <= inject_left - 2'd1;
    end
  end

  // configuration wait, downstream only
  if (DOWNSTREAM) begin : g_cfg_wait
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_wait <= 1'b0;
        cfg_write_wait <= 1'b0;
      end else if (start_tlp && tlp_is_cfg(next_data)) begin
        cfg_wait <= 1'b1;
        cfg_write_wait <= tlp_is_cfg_write(next_data);
      end else if (cfg_release) begin
        cfg_wait <= 1'b0;
        cfg_write_wait <= 1'b0;
      end
    end
    assign cfg_request_wait = cfg_wait;
  end else begin : g_no_cfg_wait
    assign cfg_wait = 1'b0;
    assign cfg_request_wait = 1'b0;
    assign cfg_write_wait = 1'b0;

    // the upstream head has no configuration wait
    assert property (@(posedge clk) disable iff (!rst_n) !cfg_release);
  end

  // credits: 128 after reset, then one for each flit that leaves
  assign credit_next = (credit_owed != 8'd0) || issue_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= 8'(BUFFER_FLITS);
      rx_credit <= 1'b0;
      rx_ready <= 1'b0;
    end else begin
      if (!issue_flit && (credit_owed != 8'd0))
        credit_owed <= credit_owed - 8'd1;
      rx_credit <= credit_next;
      rx_ready <= 1'b1;
    end
  end

  // flit counts for the inject stamps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_count <= 16'd0;
      rd_count <= 16'd0;
    end else begin
      wr_count <= wr_count + {15'd0, in_valid};
      if (issue_flit)
        rd_count <= rd_count + 16'd1;
    end
  end

endmodule
