package vse_tb_pkg;

  import vse_model_pkg::*;

  // xorshift generator, so that every simulator sees the same stimulus for a seed
  class vse_random;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hBF58_476D_1CE4_E5B9);
      if (state == 64'd0)
        state = 64'd1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1)
        return 0;
      value = next();
      return int'(value[62:32] % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit [31:0] word();
      bit [63:0] value;
      value = next();
      return value[47:16];
    endfunction

    function bit [127:0] flit();
      return {word(), word(), word(), word()};
    endfunction
  endclass

  // header dwords and payload packed four dwords a flit
  function automatic vse_tlp pack(bit [31:0] header[$], bit [31:0] payload[$], bit [127:0] fill, string label);
    vse_tlp t;
    bit [31:0] dwords[$];
    int count;
    t = new();
    t.label = label;
    dwords = header;
    foreach (payload[i])
      dwords.push_back(payload[i]);
    count = (dwords.size() + 3) / 4;
    for (int f = 0; f < count; f++) begin
      bit [127:0] value;
      bit [127:0] mask;
      value = fill;
      mask = '0;
      for (int k = 0; k < 4; k++) begin
        if (4 * f + k < dwords.size()) begin
          value[32 * k +: 32] = dwords[4 * f + k];
          mask[32 * k +: 32] = '1;
        end
      end
      t.add_flit(value, mask);
    end
    return t;
  endfunction

  function automatic void random_payload(vse_random rng, int count, ref bit [31:0] payload[$]);
    payload.delete();
    for (int i = 0; i < count; i++)
      payload.push_back(rng.word());
  endfunction

  // memory write or read, 3DW below 4 GB and 4DW above
  function automatic vse_tlp mem_request(vse_random rng, bit write, bit [63:0] addr, int length,
                                         bit [15:0] requester, bit [7:0] tag, string label);
    bit [31:0] header[$];
    bit [31:0] payload[$];
    bit four;
    bit [2:0] fmt;
    four = addr[63:32] != 32'd0;
    fmt = {1'b0, write, four};
    header.push_back(make_dw0(fmt, 5'b00000, 3'(rng.below(2)), 3'd0, 10'(length)));
    header.push_back({requester, tag, length > 1 ? 4'b1111 : 4'b0000, 4'b1111});
    if (four) begin
      header.push_back(addr[63:32]);
      header.push_back({addr[31:2], 2'b00});
    end else begin
      header.push_back({addr[31:2], 2'b00});
    end
    if (write)
      random_payload(rng, length, payload);
    return pack(header, payload, rng.flit(), label);
  endfunction

  function automatic vse_tlp io_request(vse_random rng, bit write, bit [31:0] addr, bit [15:0] requester,
                                        bit [7:0] tag, string label);
    bit [31:0] header[$];
    bit [31:0] payload[$];
    header.push_back(make_dw0({1'b0, write, 1'b0}, 5'b00010, 3'd0, 3'd0, 10'd1));
    header.push_back({requester, tag, 4'b0000, 4'b1111});
    header.push_back({addr[31:2], 2'b00});
    if (write)
      payload.push_back(rng.word());
    return pack(header, payload, rng.flit(), label);
  endfunction

  function automatic vse_tlp cfg_request(vse_random rng, bit write, bit type1, bit [7:0] bus, bit [4:0] dev,
                                         bit [2:0] fn, int dword, bit [3:0] be, bit [31:0] data,
                                         bit [15:0] requester, bit [7:0] tag, string label);
    bit [31:0] header[$];
    bit [31:0] payload[$];
    bit [9:0] index;
    index = 10'(dword);
    header.push_back(make_dw0({1'b0, write, 1'b0}, {4'b0010, type1}, 3'd0, 3'd0, 10'd1));
    header.push_back({requester, tag, 4'b0000, be});
    header.push_back({bus, dev, fn, 4'd0, index[9:6], index[5:0], 2'b00});
    if (write)
      payload.push_back(data);
    return pack(header, payload, rng.flit(), label);
  endfunction

  function automatic vse_tlp completion(vse_random rng, bit [15:0] completer, bit [2:0] status,
                                        bit [15:0] requester, bit [7:0] tag, int length, string label);
    bit [31:0] header[$];
    bit [31:0] payload[$];
    header.push_back(make_dw0({1'b0, length > 0, 1'b0}, 5'b01010, 3'd0, 3'd0, 10'(length)));
    header.push_back({completer, status, 1'b0, 12'(4 * (length > 0 ? length : 1))});
    header.push_back({requester, tag, 1'b0, 7'd0});
    random_payload(rng, length, payload);
    return pack(header, payload, rng.flit(), label);
  endfunction

  // message, routed by ID when routing is 010
  function automatic vse_tlp message(vse_random rng, bit [2:0] routing, bit [15:0] requester, bit [15:0] target,
                                     int length, string label);
    bit [31:0] header[$];
    bit [31:0] payload[$];
    header.push_back(make_dw0({1'b0, length > 0, 1'b1}, {2'b10, routing}, 3'd0, 3'd0, 10'(length)));
    header.push_back({requester, 8'd0, 8'h7F});
    header.push_back({target, 16'd0});
    header.push_back(32'd0);
    random_payload(rng, length, payload);
    return pack(header, payload, rng.flit(), label);
  endfunction

  // expected TLPs leaving one edge
  class vse_scoreboard;
    string name;
    vse_tlp forwarded[$];
    vse_tlp injected[$];
    vse_tlp unordered[$];
    int forwarded_expected;
    int forwarded_seen;
    int injected_lost;
    int optional_dropped;
    int max_latency;
    bit report_latency;
    int first_latency;
    int latency_of[string];

    function new(string edge_name);
      name = edge_name;
      forwarded_expected = 0;
      forwarded_seen = 0;
      injected_lost = 0;
      optional_dropped = 0;
      max_latency = 0;
      report_latency = 1'b0;
      first_latency = 0;
    endfunction

    function void expect_forward(vse_tlp t);
      forwarded.push_back(t);
      forwarded_expected = forwarded_expected + 1;
    endfunction

    // need counts the forwarded TLPs that must leave first
    function void expect_inject(vse_tlp t, int need);
      t.need = need;
      injected.push_back(t);
    endfunction

    function void expect_any(vse_tlp t);
      unordered.push_back(t);
    endfunction

    function void flush();
      injected_lost = 0;
      forwarded.delete();
      injected.delete();
      unordered.delete();
      forwarded_expected = forwarded_seen;
    endfunction

    function bit idle();
      foreach (injected[i])
        if (!injected[i].may_be_lost)
          return 1'b0;
      foreach (forwarded[i])
        if (!forwarded[i].may_be_lost)
          return 1'b0;
      return unordered.size() == 0;
    endfunction

    function int pending();
      return forwarded.size() + injected.size() + unordered.size();
    endfunction

    // a TLP seen at the edge, with an error text when unexpected
    // an optional forwarded TLP may be dropped instead, but then the later ones of its group must be too
    function string observe(vse_tlp seen);
      while (forwarded.size() > 0 && forwarded[0].may_be_lost && !forwarded[0].same(seen)) begin
        void'(forwarded.pop_front());
        optional_dropped = optional_dropped + 1;
      end
      if (forwarded.size() > 0 && forwarded[0].same(seen)) begin
        vse_tlp e;
        e = forwarded.pop_front();
        if (e.may_be_lost && optional_dropped > 0)
          return $sformatf("%s: %s forwarded after an earlier one of its group was dropped", name, e.label);
        if (!e.may_be_lost)
          optional_dropped = 0;
        for (int i = 0; i < seen.flits(); i++) begin
          int latency;
          latency = int'(seen.out_cycle[i] - e.in_cycle[i]) + 1;
          if (report_latency && latency > max_latency && latency > 9)
            $display("%s: latency %0d cycles for flit %0d of %s", name, latency, i, e.label);
          if (latency > max_latency)
            max_latency = latency;
          if (i == 0)
            first_latency = latency;
        end
        if (e.label != "")
          latency_of[e.label] = first_latency;
        forwarded_seen = forwarded_seen + 1;
        return "";
      end
      for (int i = 0; i < injected.size(); i++) begin
        if (injected[i].same(seen)) begin
          if (forwarded_seen < injected[i].need)
            return $sformatf("%s: %s left before %0d forwarded TLPs accepted ahead of it (%0d left)", name,
                             injected[i].label, injected[i].need, forwarded_seen);
          for (int k = 0; k < i; k++)
            injected_lost = injected_lost + 1;
          for (int k = 0; k <= i; k++)
            void'(injected.pop_front());
          return "";
        end
        if (!injected[i].may_be_lost)
          break;
      end
      foreach (unordered[i]) begin
        if (unordered[i].same(seen)) begin
          if (forwarded_seen < unordered[i].need)
            return $sformatf("%s: %s left before %0d forwarded TLPs accepted ahead of it (%0d left)", name,
                             unordered[i].label, unordered[i].need, forwarded_seen);
          unordered.delete(i);
          return "";
        end
      end
      return $sformatf("%s: unexpected %s; next forwarded %s; next injected %s; %0d others expected", name,
                       seen.show(), forwarded.size() > 0 ? forwarded[0].show() : "none",
                       injected.size() > 0 ? injected[0].show() : "none", unordered.size());
    endfunction
  endclass

endpackage
