module inject_queue #(
  parameter bit RESERVED = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  stamp_count,
  input  logic [15:0]  rd_count,
  input  logic         a_valid,
  input  logic [1:0]   a_flits,
  input  logic [3:0]   a_path,
  input  logic [127:0] a_flit0,
  input  logic [31:0]  a_flit1,
  input  logic         b_valid,
  input  logic [1:0]   b_flits,
  input  logic [3:0]   b_path,
  input  logic [127:0] b_flit0,
  input  logic [31:0]  b_flit1,
  output logic         full,
  output logic         np_can_issue,
  input  logic         np_reserve,
  input  logic         unreserve,
  output logic         msi_can_reserve,
  input  logic         msi_reserve,
  output logic         ready,
  output logic [1:0]   flits,
  input  logic         issue,
  output logic [127:0] merge_flit0,
  output logic [31:0]  merge_flit1,
  output logic [3:0]   merge_path,
  input  logic         pop
);

  import vse_pkg::*;

  localparam int PW = $clog2(INJ_ENTRIES);

  // rd_count - stamp >= 0 as a signed 16-bit difference, without the carry chain of the
  // subtraction. Its sign is the parity of the two top bits and of a compare of the lower
  // 15 bits, merged from four-bit chunks as a log-depth tree.
  function automatic logic count_passed(input logic [15:0] count, input logic [15:0] stamp);
    logic [15:0] low_count;
    logic [15:0] low_stamp;
    logic [3:0] greater;
    logic [3:0] equal;
    low_count = {1'b0, count[14:0]};
    low_stamp = {1'b0, stamp[14:0]};
    for (int c = 0; c < 4; c++) begin
      greater[c] = low_count[4 * c +: 4] > low_stamp[4 * c +: 4];
      equal[c] = low_count[4 * c +: 4] == low_stamp[4 * c +: 4];
    end
    for (int span = 1; span < 4; span = span * 2) begin
      for (int i = 0; i + span < 4; i = i + 2 * span) begin
        greater[i] = greater[i + span] | (equal[i + span] & greater[i]);
        equal[i] = equal[i + span] & equal[i];
      end
    end
    return count[15] ^ stamp[15] ^ (greater[0] | equal[0]);
  endfunction

  // entries
  logic [1:0] entry_flits [INJ_ENTRIES];
  logic [3:0] entry_path [INJ_ENTRIES];
  logic [127:0] entry_flit0 [INJ_ENTRIES];
  logic [31:0] entry_flit1 [INJ_ENTRIES];
  logic [15:0] entry_stamp [INJ_ENTRIES];
  logic [INJ_ENTRIES-1:0] entry_passed;
  logic [INJ_ENTRIES-1:0] entry_write;
  logic [INJ_ENTRIES-1:0] entry_load;
  logic [INJ_ENTRIES-1:0] entry_from_b;

  // pointers with a wrap bit: write, issue, pop
  logic [PW:0] write_pointer;
  logic [PW:0] issue_pointer;
  logic [PW:0] pop_pointer;
  logic [PW:0] write_pointer_next;
  logic [PW:0] pop_pointer_next;
  logic [PW:0] used;
  logic [PW:0] free;
  logic [PW:0] free_next;
  logic [PW:0] reserved;
  logic a_write;
  logic b_write;
  logic [PW-1:0] a_index;
  logic [PW-1:0] b_index;
  logic issue_ok;
  logic pop_ok;

  assign used = write_pointer - pop_pointer;
  assign free = (PW+1)'(INJ_ENTRIES) - used;
  assign full = free == '0;

  // port a writes before port b in the same cycle
  assign a_write = a_valid && (free != '0);
  assign b_write = b_valid && (free > (PW+1)'(a_write));
  assign a_index = write_pointer[PW-1:0];
  assign b_index = write_pointer[PW-1:0] + PW'(a_write);

  // The valids arrive late from the stage 6 decisions, so the free entries at the write pointer
  // load the port data in every cycle and the valids only move the pointers. A free entry shows
  // only on the flits and merge outputs while no entry waits there, and nothing reads them then.
  for (genvar i = 0; i < INJ_ENTRIES; i++) begin : g_entry
    assign entry_write[i] = (a_write && (a_index == PW'(i))) || (b_write && (b_index == PW'(i)));
    assign entry_load[i] = ((a_index == PW'(i)) && (free != '0))
                           || (b_valid && (a_index + PW'(1) == PW'(i)) && (free > (PW+1)'(1)));
    assign entry_from_b[i] = (a_index != PW'(i)) || (b_valid && !a_valid);

    always_ff @(posedge clk) begin
      if (entry_load[i]) begin
        entry_flits[i] <= entry_from_b[i] ? b_flits : a_flits;
        entry_path[i] <= entry_from_b[i] ? b_path : a_path;
        entry_flit0[i] <= entry_from_b[i] ? b_flit0 : a_flit0;
        entry_flit1[i] <= entry_from_b[i] ? b_flit1 : a_flit1;
        entry_stamp[i] <= stamp_count;
      end
    end

    // the stamp is passed once every flit counted before it has left the head
    always_ff @(posedge clk) begin
      if (!rst_n || entry_write[i])
        entry_passed[i] <= 1'b0;
      else if (count_passed(rd_count, entry_stamp[i]))
        entry_passed[i] <= 1'b1;
    end
  end

  // head of the issue order
  assign ready = (issue_pointer != write_pointer) && entry_passed[issue_pointer[PW-1:0]];
  assign flits = entry_flits[issue_pointer[PW-1:0]];
  assign issue_ok = issue && (issue_pointer != write_pointer);

  // oldest entry, merged into the stream at stage 6
  assign merge_flit0 = entry_flit0[pop_pointer[PW-1:0]];
  assign merge_flit1 = entry_flit1[pop_pointer[PW-1:0]];
  assign merge_path = entry_path[pop_pointer[PW-1:0]];
  assign pop_ok = pop && (pop_pointer != issue_pointer);

  assign write_pointer_next = write_pointer + (PW+1)'(a_write) + (PW+1)'(b_write);
  assign pop_pointer_next = pop_pointer + (PW+1)'(pop_ok);
  assign free_next = (PW+1)'(INJ_ENTRIES) - (write_pointer_next - pop_pointer_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      issue_pointer <= '0;
      pop_pointer <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      issue_pointer <= issue_pointer + (PW+1)'(issue_ok);
      pop_pointer <= pop_pointer_next;
    end
  end

  // reservations, each ended by a write or an unreserve
  if (RESERVED) begin : g_reserve
    logic [PW+2:0] reserved_sum;
    logic [PW+2:0] reserved_sum_np;
    logic [PW:0] reserved_next;
    logic [PW:0] reserved_next_np;

    // np_reserve comes late from the downstream head, so the sum is formed both ways
    // and np_reserve only selects
    assign reserved_sum = (PW+3)'(reserved) + (PW+3)'(msi_reserve)
                          - (PW+3)'(unreserve) - (PW+3)'(a_write) - (PW+3)'(b_write);
    assign reserved_sum_np = reserved_sum + (PW+3)'(1);
    assign reserved_next = reserved_sum[PW+2] ? '0 : reserved_sum[PW:0];
    assign reserved_next_np = reserved_sum_np[PW+2] ? '0 : reserved_sum_np[PW:0];

    // np_can_issue is registered from the same next values, because the downstream head's issue
    // decision waits for it across the die.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserved <= '0;
        np_can_issue <= 1'b1;
      end else if (np_reserve) begin
        reserved <= reserved_next_np;
        np_can_issue <= free_next > reserved_next_np;
      end else begin
        reserved <= reserved_next;
        np_can_issue <= free_next > reserved_next;
      end
    end
  end else begin : g_no_reserve
    assign reserved = '0;

    always_ff @(posedge clk) begin
      if (!rst_n)
        np_can_issue <= 1'b1;
      else
        np_can_issue <= free_next != '0;
    end

    // nothing reserves entries in this queue
    assert property (@(posedge clk) disable iff (!rst_n) !(np_reserve || unreserve || msi_reserve));
  end

  assign msi_can_reserve = free > (reserved + (PW+1)'(1));

endmodule
