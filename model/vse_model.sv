package vse_model_pkg;

  localparam int MAX_BRIDGES = 64;
  localparam int PATHS = 16;

  localparam int SPACE_MEM = 1;
  localparam int SPACE_IO = 2;
  localparam int SPACE_BUS = 3;

  // configuration dword indexes
  localparam int DW_COMMAND = 1;
  localparam int DW_BUS = 6;
  localparam int DW_IO = 7;
  localparam int DW_MEM = 8;
  localparam int DW_PREF = 9;
  localparam int DW_PREF_BASE_HI = 10;
  localparam int DW_PREF_LIMIT_HI = 11;
  localparam int DW_IO_HI = 12;
  localparam int DW_MSI_CTRL = 20;
  localparam int DW_MSI_ADDR_LO = 21;
  localparam int DW_MSI_ADDR_HI = 22;
  localparam int DW_MSI_DATA = 23;
  localparam int DW_LINK = 28;
  localparam int DW_SLOT = 30;

  typedef enum int {ACT_FORWARD, ACT_DROP, ACT_UR, ACT_ENGINE} action_e;

  // TLP with the bits that are compared
  class vse_tlp;
    bit [127:0] flit[$];
    bit [127:0] care[$];
    bit [127:0] unknown[$];
    bit [3:0] path;
    bit path_care;
    longint in_cycle[$];
    longint out_cycle[$];
    int need;
    bit may_be_lost;
    int gap;
    string label;

    function new();
      path = 4'd0;
      path_care = 1'b0;
      need = 0;
      may_be_lost = 1'b0;
      gap = 0;
      label = "";
    endfunction

    function void add_flit(bit [127:0] data, bit [127:0] mask);
      flit.push_back(data);
      care.push_back(mask);
    endfunction

    function int flits();
      return flit.size();
    endfunction

    function bit [31:0] dw(int k);
      bit [127:0] f;
      if (k / 4 >= flit.size())
        return 32'd0;
      f = flit[k / 4];
      return f[32 * (k % 4) +: 32];
    endfunction

    function void set_dw(int k, bit [31:0] value);
      bit [127:0] f;
      while (k / 4 >= flit.size())
        add_flit('0, '1);
      f = flit[k / 4];
      f[32 * (k % 4) +: 32] = value;
      flit[k / 4] = f;
    endfunction

    function void ignore_dw(int k, bit [31:0] mask);
      bit [127:0] c;
      if (k / 4 >= care.size())
        return;
      c = care[k / 4];
      c[32 * (k % 4) +: 32] = c[32 * (k % 4) +: 32] & ~mask;
      care[k / 4] = c;
    endfunction

    function vse_tlp copy();
      vse_tlp t;
      t = new();
      foreach (flit[i])
        t.add_flit(flit[i], care[i]);
      t.path = path;
      t.path_care = path_care;
      t.need = need;
      t.may_be_lost = may_be_lost;
      t.gap = gap;
      t.label = label;
      return t;
    endfunction

    function bit same(vse_tlp seen);
      if (seen.flit.size() != flit.size())
        return 1'b0;
      foreach (flit[i])
        if (((flit[i] ^ seen.flit[i]) & care[i]) != '0)
          return 1'b0;
      foreach (seen.unknown[i])
        if (i < care.size() && (seen.unknown[i] & care[i]) != '0)
          return 1'b0;
      if (path_care && seen.path != path)
        return 1'b0;
      return 1'b1;
    endfunction

    function string show();
      string s;
      s = $sformatf("%s path %0d:", label, path);
      foreach (flit[i])
        s = {s, $sformatf(" %032h", flit[i])};
      return s;
    endfunction
  endclass

  class vse_result;
    action_e action;
    vse_tlp out;
    vse_tlp reply;
    bit walked;

    function new();
      action = ACT_DROP;
      out = null;
      reply = null;
      walked = 1'b0;
    endfunction
  endclass

  // header fields
  function automatic bit is_cfg(bit [31:0] dw0);
    return dw0[28:25] == 4'b0010;
  endfunction

  function automatic bit is_cpl(bit [31:0] dw0);
    return dw0[28:25] == 4'b0101;
  endfunction

  function automatic bit is_mem(bit [31:0] dw0);
    return dw0[28:25] == 4'b0000;
  endfunction

  function automatic bit is_io(bit [31:0] dw0);
    return dw0[28:24] == 5'b00010;
  endfunction

  function automatic bit is_msg(bit [31:0] dw0);
    return dw0[28:27] == 2'b10;
  endfunction

  function automatic bit is_nonposted(bit [31:0] dw0);
    bit [2:0] fmt;
    bit [4:0] kind;
    fmt = dw0[31:29];
    kind = dw0[28:24];
    if (kind[4:1] == 4'b0000 && !fmt[1])
      return 1'b1;
    if (kind == 5'b00010 || kind[4:1] == 4'b0010)
      return 1'b1;
    if (fmt[1] && (kind == 5'b01100 || kind == 5'b01101 || kind == 5'b01110))
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit [31:0] make_dw0(bit [2:0] fmt, bit [4:0] kind, bit [2:0] tc, bit [2:0] attr,
                                         bit [9:0] length);
    return {fmt, kind, 1'b0, tc, 1'b0, attr[2], 4'b0000, attr[1:0], 2'b00, length};
  endfunction

  function automatic bit [63:0] tlp_address(vse_tlp t);
    bit [31:0] dw0;
    dw0 = t.dw(0);
    if (dw0[29])
      return {t.dw(2), t.dw(3)[31:2], 2'b00};
    return {32'd0, t.dw(2)[31:2], 2'b00};
  endfunction

  // one-flit completion
  function automatic vse_tlp make_cpl(bit with_data, bit [15:0] completer, bit [2:0] status, bit [15:0] requester,
                                      bit [7:0] tag, bit [2:0] tc, bit [2:0] attr, bit [31:0] data,
                                      bit [31:0] data_care);
    vse_tlp t;
    t = new();
    t.add_flit('0, '1);
    t.set_dw(0, make_dw0(with_data ? 3'b010 : 3'b000, 5'b01010, tc, attr, with_data ? 10'd1 : 10'd0));
    t.set_dw(1, {completer, status, 1'b0, 12'd4});
    t.set_dw(2, {requester, tag, 1'b0, 7'd0});
    t.set_dw(3, with_data ? data : 32'd0);
    if (with_data)
      t.ignore_dw(3, ~data_care);
    return t;
  endfunction

  class vse_model;
    int bridges;

    // programmed window registers
    bit [2:0] command[MAX_BRIDGES];
    bit [7:0] primary[MAX_BRIDGES];
    bit [7:0] secondary[MAX_BRIDGES];
    bit [7:0] subordinate[MAX_BRIDGES];
    bit [19:0] io_base[MAX_BRIDGES];
    bit [19:0] io_limit[MAX_BRIDGES];
    bit [11:0] mem_base[MAX_BRIDGES];
    bit [11:0] mem_limit[MAX_BRIDGES];
    bit [43:0] pref_base[MAX_BRIDGES];
    bit [43:0] pref_limit[MAX_BRIDGES];

    // topology
    bit active[MAX_BRIDGES];
    bit [5:0] parent[MAX_BRIDGES];
    bit [4:0] device[MAX_BRIDGES];
    bit [3:0] path[MAX_BRIDGES];
    bit [5:0] order[MAX_BRIDGES];
    bit walk_error;

    // effective windows
    bit eff_io_ok[MAX_BRIDGES];
    bit [19:0] eff_io_base[MAX_BRIDGES];
    bit [19:0] eff_io_limit[MAX_BRIDGES];
    bit eff_mem_ok[MAX_BRIDGES];
    bit [11:0] eff_mem_base[MAX_BRIDGES];
    bit [11:0] eff_mem_limit[MAX_BRIDGES];
    bit eff_pref_ok[MAX_BRIDGES];
    bit [43:0] eff_pref_base[MAX_BRIDGES];
    bit [43:0] eff_pref_limit[MAX_BRIDGES];
    bit eff_master[MAX_BRIDGES];

    // bus translation
    bit [7:0] bus0;
    bit [7:0] local_secondary[PATHS];
    bit [7:0] path_secondary[PATHS];
    bit [8:0] remap[PATHS][256];
    bit [8:0] remap_known[PATHS][256];
    bit reverse_valid[256];
    bit [7:0] reverse_local[256];

    // configuration space, with the bits that are known
    bit [31:0] config_data[MAX_BRIDGES][128];
    bit [31:0] config_known[MAX_BRIDGES][128];

    // hot-plug
    bit [15:0] path_down;
    bit presence_changed[MAX_BRIDGES];
    bit link_changed[MAX_BRIDGES];
    bit msi_event[MAX_BRIDGES];
    vse_tlp pending_msi[$];

    // event counters
    int unsigned count_dn_ur;
    int unsigned count_up_ur;
    int unsigned count_up_ur_lost;
    int unsigned count_dn_drop;
    int unsigned count_up_drop;

    // register-port state
    bit pll_enable;
    bit [5:0] pll_divider;
    bit lock_lost;
    bit core_up;
    bit [15:0] mon_limit;

    function new(int bridge_count);
      bridges = bridge_count;
      reset_all();
    endfunction

    // block reset
    function void reset_all();
      pll_enable = 1'b0;
      pll_divider = 6'd12;
      lock_lost = 1'b0;
      reset_core();
    endfunction

    // core reset, which also clears the memories
    function void reset_core();
      core_up = 1'b0;
      foreach (config_data[b, d]) begin
        config_data[b][d] = '0;
        config_known[b][d] = '1;
      end
      foreach (remap[p, l]) begin
        remap[p][l] = '0;
        remap_known[p][l] = '1;
      end
      pending_msi.delete();
      for (int b = 0; b < MAX_BRIDGES; b++) begin
        command[b] = '0;
        primary[b] = '0;
        secondary[b] = '0;
        subordinate[b] = '0;
        io_base[b] = '0;
        io_limit[b] = '0;
        mem_base[b] = '0;
        mem_limit[b] = '0;
        pref_base[b] = '0;
        pref_limit[b] = '0;
        active[b] = 1'b0;
        parent[b] = '0;
        device[b] = '0;
        path[b] = '0;
        order[b] = '0;
        eff_io_ok[b] = 1'b0;
        eff_mem_ok[b] = 1'b0;
        eff_pref_ok[b] = 1'b0;
        eff_master[b] = 1'b0;
        presence_changed[b] = 1'b0;
        link_changed[b] = 1'b0;
        msi_event[b] = 1'b0;
      end
      walk_error = 1'b0;
      bus0 = '0;
      for (int p = 0; p < PATHS; p++) begin
        local_secondary[p] = 8'd1;
        path_secondary[p] = 8'd0;
      end
      for (int g = 0; g < 256; g++) begin
        reverse_valid[g] = 1'b0;
        reverse_local[g] = '0;
      end
      path_down = '0;
      count_dn_ur = 0;
      count_up_ur = 0;
      count_up_ur_lost = 0;
      count_dn_drop = 0;
      count_up_drop = 0;
      mon_limit = 16'd24;
    endfunction

    // topology queries
    function bit has_children(int b);
      for (int c = 0; c < bridges; c++)
        if (c != b && active[c] && parent[c] == b)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit is_leaf(int b);
      return !has_children(b);
    endfunction

    function bit [15:0] completer_id(int b);
      if (b == 0)
        return {bus0, 5'd0, 3'd0};
      return {secondary[parent[b]], device[b], 3'd0};
    endfunction

    // compare and resolve
    function bit bus_hit(int b, bit [7:0] bus);
      return active[b] && secondary[b] <= bus && bus <= subordinate[b];
    endfunction

    function bit mem_hit(int b, bit [63:0] addr);
      bit hit;
      hit = 1'b0;
      if (eff_pref_ok[b] && eff_pref_base[b] <= addr[63:20] && addr[63:20] <= eff_pref_limit[b])
        hit = 1'b1;
      if (eff_mem_ok[b] && addr[63:32] == 32'd0 && eff_mem_base[b] <= addr[31:20] && addr[31:20] <= eff_mem_limit[b])
        hit = 1'b1;
      return hit;
    endfunction

    function bit io_hit(int b, bit [63:0] addr);
      return eff_io_ok[b] && addr[63:32] == 32'd0 && eff_io_base[b] <= addr[31:12] && addr[31:12] <= eff_io_limit[b];
    endfunction

    function bit space_hit(int b, int space, bit [63:0] addr, bit [7:0] bus);
      if (space == SPACE_MEM)
        return mem_hit(b, addr);
      if (space == SPACE_IO)
        return io_hit(b, addr);
      return bus_hit(b, bus);
    endfunction

    // deepest claimant, -1 when none
    function int resolve(int space, bit [63:0] addr, bit [7:0] bus);
      bit hit[MAX_BRIDGES];
      for (int b = 0; b < bridges; b++)
        hit[b] = space_hit(b, space, addr, bus);
      for (int b = 0; b < bridges; b++) begin
        bit cleared;
        if (!hit[b])
          continue;
        cleared = 1'b0;
        for (int c = 0; c < bridges; c++)
          if (c != b && active[c] && parent[c] == b && hit[c])
            cleared = 1'b1;
        if (!cleared)
          return b;
      end
      return -1;
    endfunction

    function int find_child(bit [7:0] bus, bit [4:0] dev);
      for (int c = 1; c < bridges; c++)
        if (active[c] && device[c] == dev && secondary[parent[c]] == bus)
          return c;
      return -1;
    endfunction

    // effective windows
    function void walk();
      bit visited[MAX_BRIDGES];
      for (int b = 0; b < MAX_BRIDGES; b++) begin
        visited[b] = 1'b0;
        eff_io_ok[b] = 1'b0;
        eff_mem_ok[b] = 1'b0;
        eff_pref_ok[b] = 1'b0;
        eff_master[b] = 1'b0;
      end
      for (int i = 0; i < bridges; i++) begin
        int b;
        int p;
        b = order[i];
        if (b >= bridges)
          continue;
        p = parent[b];
        if (b == 0) begin
          eff_io_base[b] = io_base[b];
          eff_io_limit[b] = io_limit[b];
          eff_io_ok[b] = active[b] && command[b][0] && io_base[b] <= io_limit[b];
          eff_mem_base[b] = mem_base[b];
          eff_mem_limit[b] = mem_limit[b];
          eff_mem_ok[b] = active[b] && command[b][1] && mem_base[b] <= mem_limit[b];
          eff_pref_base[b] = pref_base[b];
          eff_pref_limit[b] = pref_limit[b];
          eff_pref_ok[b] = active[b] && command[b][1] && pref_base[b] <= pref_limit[b];
          eff_master[b] = active[b] && command[b][2];
        end else if (!active[b]) begin
          eff_io_ok[b] = 1'b0;
          eff_mem_ok[b] = 1'b0;
          eff_pref_ok[b] = 1'b0;
          eff_master[b] = 1'b0;
        end else if (p < bridges && visited[p]) begin
          eff_io_base[b] = io_base[b] > eff_io_base[p] ? io_base[b] : eff_io_base[p];
          eff_io_limit[b] = io_limit[b] < eff_io_limit[p] ? io_limit[b] : eff_io_limit[p];
          eff_io_ok[b] = command[b][0] && eff_io_ok[p] && eff_io_base[b] <= eff_io_limit[b];
          eff_mem_base[b] = mem_base[b] > eff_mem_base[p] ? mem_base[b] : eff_mem_base[p];
          eff_mem_limit[b] = mem_limit[b] < eff_mem_limit[p] ? mem_limit[b] : eff_mem_limit[p];
          eff_mem_ok[b] = command[b][1] && eff_mem_ok[p] && eff_mem_base[b] <= eff_mem_limit[b];
          eff_pref_base[b] = pref_base[b] > eff_pref_base[p] ? pref_base[b] : eff_pref_base[p];
          eff_pref_limit[b] = pref_limit[b] < eff_pref_limit[p] ? pref_limit[b] : eff_pref_limit[p];
          eff_pref_ok[b] = command[b][1] && eff_pref_ok[p] && eff_pref_base[b] <= eff_pref_limit[b];
          eff_master[b] = command[b][2] && eff_master[p];
        end else begin
          eff_io_ok[b] = 1'b0;
          eff_mem_ok[b] = 1'b0;
          eff_pref_ok[b] = 1'b0;
          eff_master[b] = 1'b0;
          walk_error = 1'b1;
        end
        visited[b] = 1'b1;
      end
    endfunction

    // downstream bus translation for the winner's path
    function bit [7:0] translate_down(int p, bit [7:0] bus);
      if (bus == path_secondary[p])
        return local_secondary[p];
      if (reverse_valid[bus])
        return reverse_local[bus];
      return bus;
    endfunction

    // upstream bus translation
    function bit [7:0] translate_up(int p, bit [7:0] bus);
      bit [8:0] entry;
      entry = remap[p][bus];
      if (remap_known[p][bus][8] && entry[8])
        return entry[7:0];
      if (bus == local_secondary[p])
        return path_secondary[p];
      return bus;
    endfunction

    // window fields as a configuration dword
    function bit is_window_dword(int d);
      return d == DW_COMMAND || (d >= DW_BUS && d <= DW_IO_HI);
    endfunction

    function bit [31:0] window_fields(int b, int d);
      case (d)
        DW_COMMAND: return {29'd0, command[b]};
        DW_BUS: return {8'd0, subordinate[b], secondary[b], primary[b]};
        DW_IO: return {16'd0, io_limit[b][3:0], 4'd0, io_base[b][3:0], 4'd0};
        DW_MEM: return {mem_limit[b], 4'd0, mem_base[b], 4'd0};
        DW_PREF: return {pref_limit[b][11:0], 4'd0, pref_base[b][11:0], 4'd0};
        DW_PREF_BASE_HI: return pref_base[b][43:12];
        DW_PREF_LIMIT_HI: return pref_limit[b][43:12];
        DW_IO_HI: return {io_limit[b][19:4], io_base[b][19:4]};
        default: return 32'd0;
      endcase
    endfunction

    function bit [31:0] window_mask(int d);
      case (d)
        DW_COMMAND: return 32'h0000_0007;
        DW_BUS: return 32'h00FF_FFFF;
        DW_IO: return 32'h0000_F0F0;
        DW_MEM: return 32'hFFF0_FFF0;
        DW_PREF: return 32'hFFF0_FFF0;
        default: return 32'hFFFF_FFFF;
      endcase
    endfunction

    // returns 1 when a field changed
    function bit set_window_fields(int b, int d, bit [31:0] v);
      bit [31:0] old;
      old = window_fields(b, d);
      case (d)
        DW_COMMAND: command[b] = v[2:0];
        DW_BUS: begin
          primary[b] = v[7:0];
          secondary[b] = v[15:8];
          subordinate[b] = v[23:16];
        end
        DW_IO: begin
          io_base[b][3:0] = v[7:4];
          io_limit[b][3:0] = v[15:12];
        end
        DW_MEM: begin
          mem_base[b] = v[15:4];
          mem_limit[b] = v[31:20];
        end
        DW_PREF: begin
          pref_base[b][11:0] = v[15:4];
          pref_limit[b][11:0] = v[31:20];
        end
        DW_PREF_BASE_HI: pref_base[b][43:12] = v;
        DW_PREF_LIMIT_HI: pref_limit[b][43:12] = v;
        DW_IO_HI: begin
          io_base[b][19:4] = v[15:0];
          io_limit[b][19:4] = v[31:16];
        end
        default: ;
      endcase
      return window_fields(b, d) != old;
    endfunction

    // configuration write from the host or the register port
    function bit config_write(int b, int d, bit [3:0] be, bit [31:0] data, bit from_host);
      bit [31:0] mask;
      bit [31:0] merged;
      bit walk_needed;
      bit was_leaf;
      walk_needed = 1'b0;
      if (d >= 128)
        return 1'b0;
      if (from_host && (d == 0 || d == 2))
        return 1'b0;

      // the SRAM dword is the old value of every dword
      mask = {{8{be[3]}}, {8{be[2]}}, {8{be[1]}}, {8{be[0]}}};
      merged = (config_data[b][d] & ~mask) | (data & mask);
      config_data[b][d] = merged;
      config_known[b][d] = config_known[b][d] | mask;

      // write one to clear
      if (from_host && d == DW_SLOT) begin
        if (be[2] && data[19])
          presence_changed[b] = 1'b0;
        if (be[3] && data[24])
          link_changed[b] = 1'b0;
      end

      if (is_window_dword(d)) begin
        was_leaf = active[b] && is_leaf(b);
        walk_needed = set_window_fields(b, d, merged);
        if (d == DW_BUS && be[1] && b != 0 && was_leaf)
          path_secondary[path[b]] = secondary[b];
        if (walk_needed)
          walk();
      end
      update_msi_events();
      return walk_needed;
    endfunction

    // read with the hot-plug status
    function void config_read(int b, int d, output bit [31:0] data, output bit [31:0] known);
      if (d >= 128) begin
        data = 32'd0;
        known = '1;
        return;
      end
      data = config_data[b][d];
      known = config_known[b][d];
      if (d == DW_LINK && hotplug_shown(b)) begin
        data[29] = leaf_link_up(b);
        known[29] = 1'b1;
      end
      if (d == DW_SLOT && hotplug_shown(b)) begin
        data[19] = presence_changed[b];
        data[22] = leaf_link_up(b);
        data[24] = link_changed[b];
        known[19] = 1'b1;
        known[22] = 1'b1;
        known[24] = 1'b1;
      end
    endfunction

    function bit hotplug_shown(int b);
      return b != 0 && active[b] && is_leaf(b);
    endfunction

    function bit leaf_link_up(int b);
      return !path_down[path[b]];
    endfunction

    // configuration request handled by the engine
    function vse_tlp engine(int b, vse_tlp t, bit type0, output bit walked);
      bit [31:0] dw0;
      bit [31:0] dw1;
      bit [31:0] dw2;
      bit write;
      int d;
      bit [2:0] tc;
      bit [2:0] attr;
      bit [31:0] data;
      bit [31:0] known;
      dw0 = t.dw(0);
      dw1 = t.dw(1);
      dw2 = t.dw(2);
      write = dw0[30];
      d = {dw2[11:8], dw2[7:2]};
      tc = dw0[22:20];
      attr = {dw0[18], dw0[13:12]};
      walked = 1'b0;
      if (write) begin
        if (type0)
          bus0 = dw2[31:24];
        walked = config_write(b, d, dw1[3:0], t.dw(3), 1'b1);
        return make_cpl(1'b0, completer_id(b), 3'b000, dw1[31:16], dw1[15:8], tc, attr, 32'd0, 32'd0);
      end
      config_read(b, d, data, known);
      return make_cpl(1'b1, completer_id(b), 3'b000, dw1[31:16], dw1[15:8], tc, attr, data, known);
    endfunction

    function vse_tlp unsupported(vse_tlp t, bit [15:0] completer);
      bit [31:0] dw0;
      bit [31:0] dw1;
      dw0 = t.dw(0);
      dw1 = t.dw(1);
      return make_cpl(1'b0, completer, 3'b001, dw1[31:16], dw1[15:8], dw0[22:20], {dw0[18], dw0[13:12]},
                      32'd0, 32'd0);
    endfunction

    // downstream decision
    function vse_result downstream(vse_tlp t);
      vse_result r;
      bit [31:0] dw0;
      bit [31:0] dw2;
      bit nonposted;
      int winner;
      int p;
      r = new();
      dw0 = t.dw(0);
      dw2 = t.dw(2);
      nonposted = is_nonposted(dw0);

      if (is_cfg(dw0)) begin
        bit [7:0] bus;
        bit [4:0] dev;
        bit [2:0] fn;
        bus = dw2[31:24];
        dev = dw2[23:19];
        fn = dw2[18:16];
        if (!dw0[24]) begin
          if (fn == 3'd0) begin
            r.action = ACT_ENGINE;
            r.reply = engine(0, t, 1'b1, r.walked);
          end else begin
            r.action = ACT_UR;
          end
        end else begin
          winner = resolve(SPACE_BUS, '0, bus);
          if (bus == secondary[0] || (winner >= 0 && has_children(winner) && bus == secondary[winner])) begin
            int child;
            child = find_child(bus, dev);
            if (fn == 3'd0 && child >= 0) begin
              r.action = ACT_ENGINE;
              r.reply = engine(child, t, 1'b0, r.walked);
            end else begin
              r.action = ACT_UR;
            end
          end else if (winner >= 0 && is_leaf(winner)) begin
            p = path[winner];
            if (path_down[p]) begin
              r.action = ACT_UR;
            end else begin
              r.action = ACT_FORWARD;
              r.out = t.copy();
              if (bus == secondary[winner]) begin
                r.out.set_dw(0, {dw0[31:25], 1'b0, dw0[23:0]});
                r.out.set_dw(2, {local_secondary[p], dw2[23:0]});
              end else begin
                r.out.set_dw(2, {translate_down(p, bus), dw2[23:0]});
              end
              r.out.path = p;
            end
          end else begin
            r.action = ACT_UR;
          end
        end
      end else if (is_mem(dw0) || is_io(dw0)) begin
        winner = resolve(is_io(dw0) ? SPACE_IO : SPACE_MEM, tlp_address(t), '0);
        if (winner >= 0 && is_leaf(winner) && !path_down[path[winner]]) begin
          r.action = ACT_FORWARD;
          r.out = t.copy();
          r.out.path = path[winner];
        end else begin
          r.action = nonposted ? ACT_UR : ACT_DROP;
        end
      end else if (is_cpl(dw0) || (is_msg(dw0) && dw0[26:24] == 3'b010)) begin
        winner = resolve(SPACE_BUS, '0, dw2[31:24]);
        if (winner >= 0 && is_leaf(winner) && !path_down[path[winner]]) begin
          r.action = ACT_FORWARD;
          r.out = t.copy();
          r.out.set_dw(2, {translate_down(path[winner], dw2[31:24]), dw2[23:0]});
          r.out.path = path[winner];
        end else begin
          r.action = ACT_DROP;
        end
      end else begin
        r.action = nonposted ? ACT_UR : ACT_DROP;
      end

      if (r.action == ACT_UR) begin
        r.reply = unsupported(t, {bus0, 5'd0, 3'd0});
        count_dn_ur = count_dn_ur + 1;
      end
      if (r.action == ACT_DROP)
        count_dn_drop = count_dn_drop + 1;
      if (r.out != null) begin
        r.out.path_care = 1'b1;
        r.out.label = t.label;
      end
      if (r.reply != null)
        r.reply.label = {t.label, " reply"};
      return r;
    endfunction

    // upstream decision
    function vse_result upstream(vse_tlp t);
      vse_result r;
      bit [31:0] dw0;
      bit [31:0] dw1;
      bit [7:0] global_bus;
      int source;
      bit pass;
      r = new();
      dw0 = t.dw(0);
      dw1 = t.dw(1);
      global_bus = translate_up(t.path, dw1[31:24]);
      source = resolve(SPACE_BUS, '0, global_bus);
      pass = source >= 0 && path[source] == t.path;
      if (is_cfg(dw0))
        pass = 1'b0;
      if (pass && (is_mem(dw0) || is_io(dw0))) begin
        if (!eff_master[source])
          pass = 1'b0;
        if (is_io(dw0) && io_hit(source, tlp_address(t)))
          pass = 1'b0;
        if (is_mem(dw0) && mem_hit(source, tlp_address(t)))
          pass = 1'b0;
      end
      if (!is_cfg(dw0) && !is_mem(dw0) && !is_io(dw0) && !is_cpl(dw0) && !is_msg(dw0))
        pass = 1'b0;
      if (pass) begin
        r.action = ACT_FORWARD;
        r.out = t.copy();
        r.out.set_dw(1, {global_bus, dw1[23:0]});
        r.out.path_care = 1'b0;
        r.out.label = t.label;
      end else begin
        // every failing TLP counts, answered or not
        r.action = ACT_DROP;
        count_up_drop = count_up_drop + 1;
        if (is_nonposted(dw0)) begin
          r.action = ACT_UR;
          r.reply = unsupported(t, 16'd0);
          r.reply.path = t.path;
          r.reply.path_care = 1'b1;
          r.reply.label = {t.label, " reply"};
          count_up_ur = count_up_ur + 1;
        end
      end
      return r;
    endfunction

    // hot-plug event, an MSI on each rise
    function bit hotplug_event(int b);
      bit [31:0] slot;
      slot = config_data[b][DW_SLOT];
      return config_data[b][DW_MSI_CTRL][16] && slot[5] &&
             ((presence_changed[b] && slot[3]) || (link_changed[b] && slot[12]));
    endfunction

    function void update_msi_events();
      for (int b = 0; b < bridges; b++) begin
        bit now;
        now = hotplug_event(b);
        if (now && !msi_event[b])
          pending_msi.push_back(make_msi(b));
        msi_event[b] = now;
      end
    endfunction

    function vse_tlp make_msi(int b);
      vse_tlp t;
      bit [31:0] addr_lo;
      bit [31:0] addr_hi;
      bit [15:0] data;
      addr_lo = config_data[b][DW_MSI_ADDR_LO];
      addr_hi = config_data[b][DW_MSI_ADDR_HI];
      data = config_data[b][DW_MSI_DATA][15:0];
      t = new();
      t.label = $sformatf("msi of bridge %0d", b);
      t.add_flit('0, '1);
      if (addr_hi == 32'd0) begin
        t.set_dw(0, make_dw0(3'b010, 5'b00000, 3'd0, 3'd0, 10'd1));
        t.set_dw(1, {completer_id(b), 8'd0, 4'b0000, 4'b1111});
        t.set_dw(2, {addr_lo[31:2], 2'b00});
        t.set_dw(3, {16'd0, data});
      end else begin
        t.set_dw(0, make_dw0(3'b011, 5'b00000, 3'd0, 3'd0, 10'd1));
        t.set_dw(1, {completer_id(b), 8'd0, 4'b0000, 4'b1111});
        t.set_dw(2, addr_hi);
        t.set_dw(3, {addr_lo[31:2], 2'b00});
        t.add_flit({96'd0, 16'd0, data}, '1);
      end
      return t;
    endfunction

    // path-loss lines
    function void set_path_lost(bit [15:0] lost);
      for (int p = 0; p < PATHS; p++) begin
        if (lost[p] == path_down[p])
          continue;
        path_down[p] = lost[p];
        for (int b = 0; b < bridges; b++) begin
          if (hotplug_shown(b) && path[b] == p) begin
            presence_changed[b] = 1'b1;
            link_changed[b] = 1'b1;
          end
        end
      end
      update_msi_events();
    endfunction

    // register write, returns the error flag
    function bit reg_write(bit [15:0] addr, bit [31:0] data, output bit walked);
      walked = 1'b0;
      if (addr == 16'h0000) begin
        if (!pll_enable)
          pll_divider = data[13:8];
        pll_enable = data[0];
        return 1'b0;
      end
      if (addr == 16'h0004) begin
        if (data[1])
          lock_lost = 1'b0;
        return 1'b0;
      end
      if (addr < 16'h0100)
        return 1'b1;
      if (!core_up)
        return 1'b1;
      if (addr[1:0] != 2'b00)
        return 1'b1;
      case (addr)
        16'h0100: return 1'b0;
        16'h0110: begin count_dn_ur = 0; return 1'b0; end
        16'h0114: begin count_up_ur = 0; return 1'b0; end
        16'h0118: begin count_up_ur_lost = 0; return 1'b0; end
        16'h011C: begin count_dn_drop = 0; return 1'b0; end
        16'h0120: begin count_up_drop = 0; return 1'b0; end
        16'h0140: return 1'b0;
        16'h0144: return 1'b0;
        16'h0148: begin mon_limit = data[15:0]; return 1'b0; end
        16'h1200: begin
          if (data[0])
            walk_error = 1'b0;
          return 1'b0;
        end
        16'h1400: return 1'b0;
        default: ;
      endcase
      if (addr >= 16'h1000 && addr < 16'h1000 + 4 * bridges) begin
        int b;
        bit changed;
        b = (addr - 16'h1000) / 4;
        changed = active[b] != data[0] || parent[b] != data[13:8] || device[b] != data[20:16] ||
                  path[b] != data[27:24];
        active[b] = data[0];
        parent[b] = data[13:8];
        device[b] = data[20:16];
        path[b] = data[27:24];
        if (changed) begin
          walk();
          walked = 1'b1;
        end
        update_msi_events();
        return 1'b0;
      end
      if (addr >= 16'h1100 && addr < 16'h1100 + 4 * bridges) begin
        order[(addr - 16'h1100) / 4] = data[5:0];
        return 1'b0;
      end
      if (addr >= 16'h1300 && addr < 16'h1340) begin
        local_secondary[(addr - 16'h1300) / 4] = data[7:0];
        return 1'b0;
      end
      if (addr >= 16'h4000 && addr < 16'h8000) begin
        int p;
        int l;
        bit [8:0] old;
        p = (addr - 16'h4000) / 16'h400;
        l = addr[9:2];
        old = remap[p][l];
        if (remap_known[p][l][8] && old[8])
          reverse_valid[old[7:0]] = 1'b0;
        remap[p][l] = data[8:0];
        remap_known[p][l] = '1;
        if (data[8]) begin
          reverse_valid[data[7:0]] = 1'b1;
          reverse_local[data[7:0]] = l[7:0];
        end
        return 1'b0;
      end
      if (addr >= 16'h8000 && addr < 16'h8000 + 16'h200 * bridges) begin
        walked = config_write((addr - 16'h8000) / 16'h200, addr[8:2], 4'b1111, data, 1'b0);
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // register read with the predicted bits
    function bit reg_read(bit [15:0] addr, output bit [31:0] data, output bit [31:0] care);
      data = 32'd0;
      care = '1;
      if (addr == 16'h0000) begin
        data = {18'd0, pll_divider, 7'd0, pll_enable};
        return 1'b0;
      end
      if (addr == 16'h0004) begin
        data = {29'd0, core_up, lock_lost, core_up};
        care = 32'hFFFF_FFFA;
        return 1'b0;
      end
      if (addr < 16'h0100)
        return 1'b1;
      if (!core_up)
        return 1'b1;
      if (addr[1:0] != 2'b00)
        return 1'b1;
      case (addr)
        16'h0100: begin data = {16'h5653, 8'd0, 8'(bridges)}; return 1'b0; end
        16'h0110: begin data = saturate(count_dn_ur); return 1'b0; end
        16'h0114: begin data = saturate(count_up_ur); return 1'b0; end
        16'h0118: begin data = saturate(count_up_ur_lost); return 1'b0; end
        16'h011C: begin data = saturate(count_dn_drop); return 1'b0; end
        16'h0120: begin data = saturate(count_up_drop); return 1'b0; end
        16'h0140: begin care = 32'hFFFF_FFF8; return 1'b0; end
        16'h0144: begin care = 32'hFFFF_0000; return 1'b0; end
        16'h0148: begin data = {16'd0, mon_limit}; return 1'b0; end
        16'h1200: begin data = {31'd0, walk_error}; return 1'b0; end
        16'h1400: begin data = {24'd0, bus0}; return 1'b0; end
        default: ;
      endcase
      if (addr >= 16'h1000 && addr < 16'h1000 + 4 * bridges) begin
        int b;
        b = (addr - 16'h1000) / 4;
        data = {4'd0, path[b], 3'd0, device[b], 2'd0, parent[b], 7'd0, active[b]};
        return 1'b0;
      end
      if (addr >= 16'h1100 && addr < 16'h1100 + 4 * bridges) begin
        data = {26'd0, order[(addr - 16'h1100) / 4]};
        return 1'b0;
      end
      if (addr >= 16'h1300 && addr < 16'h1340) begin
        data = {24'd0, local_secondary[(addr - 16'h1300) / 4]};
        return 1'b0;
      end
      if (addr >= 16'h4000 && addr < 16'h8000) begin
        int p;
        int l;
        p = (addr - 16'h4000) / 16'h400;
        l = addr[9:2];
        data = {23'd0, remap[p][l]};
        care = {23'h7F_FFFF, remap_known[p][l]};
        return 1'b0;
      end
      if (addr >= 16'h8000 && addr < 16'h8000 + 16'h200 * bridges) begin
        config_read((addr - 16'h8000) / 16'h200, addr[8:2], data, care);
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit [31:0] saturate(int unsigned count);
      return count > 16'hFFFF ? 32'h0000_FFFF : count;
    endfunction

    // frequency monitor
    function int monitor_expected(real offset_ppm);
      return int'(real'(pll_divider) * 1024.0 * (1.0 + offset_ppm / 1.0e6));
    endfunction

    function bit monitor_flag(int count);
      int deviation;
      deviation = count - int'(pll_divider) * 1024;
      if (deviation < 0)
        deviation = -deviation;
      return deviation > int'(mon_limit);
    endfunction
  endclass

endpackage
