package vse_pkg;

  localparam int PATHS = 16;
  localparam int BIDX_W = 6;
  localparam int INJ_ENTRIES = 8;
  localparam int BUFFER_FLITS = 128;

  // compare spaces
  localparam logic [1:0] SPACE_NONE = 2'd0;
  localparam logic [1:0] SPACE_MEM = 2'd1;
  localparam logic [1:0] SPACE_IO = 2'd2;
  localparam logic [1:0] SPACE_BUS = 2'd3;

  // header fields, flit dword k in data[32*k +: 32]
  function automatic logic [2:0] tlp_fmt(input logic [127:0] flit);
    return flit[31:29];
  endfunction

  function automatic logic [4:0] tlp_type(input logic [127:0] flit);
    return flit[28:24];
  endfunction

  function automatic logic tlp_is_cfg(input logic [127:0] flit);
    return flit[28:25] == 4'b0010;
  endfunction

  function automatic logic tlp_is_cfg_write(input logic [127:0] flit);
    return flit[28:25] == 4'b0010 && flit[30];
  endfunction

  function automatic logic tlp_is_cpl(input logic [127:0] flit);
    return flit[28:25] == 4'b0101;
  endfunction

  function automatic logic tlp_is_mem(input logic [127:0] flit);
    return flit[28:25] == 4'b0000;
  endfunction

  function automatic logic tlp_is_io(input logic [127:0] flit);
    return flit[28:24] == 5'b00010;
  endfunction

  function automatic logic tlp_is_msg(input logic [127:0] flit);
    return flit[28:27] == 2'b10;
  endfunction

  // memory reads (and locked reads), I/O, configuration and atomics expect a completion
  function automatic logic tlp_is_nonposted(input logic [127:0] flit);
    logic [2:0] fmt;
    logic [4:0] kind;
    fmt = flit[31:29];
    kind = flit[28:24];
    if (kind[4:1] == 4'b0000 && !fmt[1])
      return 1'b1;
    if (kind == 5'b00010 || kind[4:1] == 4'b0010)
      return 1'b1;
    if (fmt[1] && (kind == 5'b01100 || kind == 5'b01101 || kind == 5'b01110))
      return 1'b1;
    return 1'b0;
  endfunction

endpackage
