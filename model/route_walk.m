-- Route-and-walk pipeline, one rule firing per clock cycle.
-- A window is a set of addresses in a small space, held as a bit mask, so clipping is an AND.
-- One hot-plug MSI is allowed a run, to keep the state count down. The engine's arbitration, its
-- host request states and the configuration waits follow config_engine and stall_buffer cycle by cycle.

const
  BRIDGES: 3;
  BUFFER_DEPTH: 2;
  INJECT_DEPTH: 2;
  HOLD_LIMIT: BRIDGES + 8;
  TAKE_LIMIT: BRIDGES + 7;
  MSI_CYCLES: 4;
  COUNT_MOD: 8;
  WINDOWS: 2;

  -- design choices as specified; a change reproduces the counterexample of that name
  DRAIN_CYCLES: 2;
  VISITED_BYPASS: 1;
  REG_DEFERS: 1;
  READ_DEFERS: 1;
  MSI_WHILE_UNHELD: 1;
  CFG_HOLD: 1;

type
  bridge_t: 0..BRIDGES-1;
  window_t: 0..WINDOWS-1;
  count_t: 0..COUNT_MOD-1;
  slot_t: enum {slot_none, slot_mem, slot_read, slot_write, slot_inject};
  pending_t: enum {pending_none, pending_read, pending_write};
  engine_t: enum {
    engine_idle, engine_fetch_read, engine_fetch_write, engine_respond, engine_write, engine_finish,
    engine_walk, engine_msi, engine_reg_take, engine_reg_wait, engine_reg_drain, engine_reg_walk
  };

  stage_t: record
    kind: slot_t;
    last: boolean;
  end;

  walk1_t: record
    valid: boolean;
    bridge: bridge_t;
  end;

  walk2_t: record
    valid: boolean;
    bridge: bridge_t;
    parent_window: window_t;
    parent_visited: boolean;
  end;

  written_t: record
    valid: boolean;
    bridge: bridge_t;
    window: window_t;
  end;

  entry_t: record
    flits: 1..2;
    stamp: count_t;
  end;

var
  -- tables
  parent: array [bridge_t] of bridge_t;
  order: array [bridge_t] of bridge_t;
  programmed: array [bridge_t] of window_t;
  effective: array [bridge_t] of window_t;
  visited: array [bridge_t] of boolean;
  walk_error: boolean;
  expected_error: boolean;

  -- walk pipeline
  walk_index: 0..BRIDGES;
  walk1: walk1_t;
  walk2: walk2_t;
  written: written_t;

  -- downstream: input register, stall buffer, head and stages 3 to 6
  dn_input: slot_t;
  dn_buffer: array [0..BUFFER_DEPTH-1] of slot_t;
  dn_count: 0..BUFFER_DEPTH;
  dn_stage: array [2..6] of slot_t;
  cfg_wait: boolean;
  cfg_write_wait: boolean;
  cfg_hold: boolean;
  cfg_bridge: bridge_t;
  cfg_window: window_t;
  hold_count: 0..HOLD_LIMIT;
  reg_hold_count: 0..HOLD_LIMIT;
  take_count: 0..TAKE_LIMIT;

  -- upstream: input register, stall buffer, head, stages 3 to 6, inject queue
  up_input: stage_t;
  up_buffer: array [0..BUFFER_DEPTH-1] of stage_t;
  up_count: 0..BUFFER_DEPTH;
  up_stage: array [2..6] of stage_t;
  up_wr_count: count_t;
  up_rd_count: count_t;
  up_queue: array [0..INJECT_DEPTH-1] of entry_t;
  up_queue_count: 0..INJECT_DEPTH;
  up_reserved: 0..INJECT_DEPTH;
  inject_left: 0..2;

  -- engine
  engine: engine_t;
  engine_count: 0..7;
  host_pending: pending_t;
  host_after_acc: boolean;
  acc_seen: boolean;
  cpl_valid: boolean;
  held_dn: boolean;
  held_up: boolean;
  reg_pending: boolean;
  reg_parent: bridge_t;
  msi_pending: boolean;
  msi_reserved: boolean;
  msi_used: boolean;

-- windows

function clip(a: window_t; b: window_t): window_t;
var result: window_t;
var bit: window_t;
begin
  result := 0;
  bit := 1;
  while bit < WINDOWS do
    if (a / bit) % 2 = 1 & (b / bit) % 2 = 1 then result := result + bit; end;
    if bit * 2 < WINDOWS then bit := bit * 2; else return result; end;
  end;
  return result;
end;

-- the effective windows that a whole walk gives for the current tables
procedure walk_windows(var result: array [bridge_t] of window_t);
var seen: array [bridge_t] of boolean;
var b: bridge_t;
begin
  for i: bridge_t do
    seen[i] := false;
    result[i] := 0;
  end;
  for i: bridge_t do
    b := order[i];
    if b = 0 then
      result[b] := programmed[b];
    elsif seen[parent[b]] then
      result[b] := clip(programmed[b], result[parent[b]]);
    else
      result[b] := 0;
    end;
    seen[b] := true;
  end;
end;

function bad_order(): boolean;
var seen: array [bridge_t] of boolean;
var b: bridge_t;
begin
  for i: bridge_t do seen[i] := false; end;
  for i: bridge_t do
    b := order[i];
    if b != 0 & !seen[parent[b]] then return true; end;
    seen[b] := true;
  end;
  return false;
end;

function tables_consistent(): boolean;
var expected: array [bridge_t] of window_t;
begin
  walk_windows(expected);
  return effective = expected;
end;

function walk_active(): boolean;
begin
  return walk_index < BRIDGES | walk1.valid | walk2.valid;
end;

-- the last order entry is in the parent read, as window_walk's done
function walk_done(): boolean;
begin
  return walk1.valid & walk_index = BRIDGES;
end;

function in_access(e: engine_t): boolean;
begin
  return e = engine_reg_take | e = engine_reg_wait | e = engine_reg_drain | e = engine_reg_walk;
end;

function is_cfg(s: slot_t): boolean;
begin
  return s = slot_read | s = slot_write;
end;

-- a topology write defers to a host write past the head and to a host read there
function defers(request_wait: boolean; write_wait: boolean): boolean;
begin
  return (REG_DEFERS = 1 & write_wait) | (READ_DEFERS = 1 & request_wait & !write_wait);
end;

function up_free(): 0..INJECT_DEPTH;
var pending: 0..INJECT_DEPTH;
begin
  pending := 0;
  for i: 2..6 do
    if up_stage[i].kind = slot_inject & up_stage[i].last then pending := pending + 1; end;
  end;
  return INJECT_DEPTH - up_queue_count - pending;
end;

function inject_ready(): boolean;
begin
  return up_queue_count > 0 & (up_rd_count + COUNT_MOD - up_queue[0].stamp) % COUNT_MOD < COUNT_MOD / 2;
end;

procedure start_walk();
begin
  assert !walk_active() "walk started while one runs";
  expected_error := expected_error | bad_order();
  for b: bridge_t do visited[b] := false; end;
  walk_index := 0;
end;

procedure write_entry(flits: 1..2);
begin
  assert up_queue_count < INJECT_DEPTH "upstream queue overflow";
  up_queue[up_queue_count].flits := flits;
  up_queue[up_queue_count].stamp := up_wr_count;
  up_queue_count := up_queue_count + 1;
end;

procedure clear_stage(var s: stage_t);
begin
  s.kind := slot_none;
  undefine s.last;
end;

-- two visiting orders; the register-port writes move bridge 2 through every parent, which gives
-- a parent right before its child (the bypass), a parent further ahead, a child ahead of its
-- parent and a bridge that is its own parent
ruleset start: 0..1 do
  startstate "visiting order"
  begin
    undefine parent;
    parent[0] := 0;
    parent[1] := 0;
    parent[2] := 1;
    order[0] := 0;
    order[1] := 1 + start;
    order[2] := 2 - start;
    for b: bridge_t do programmed[b] := WINDOWS - 1; end;
    walk_windows(effective);
    for b: bridge_t do visited[b] := true; end;
    walk_error := bad_order();
    expected_error := walk_error;
    walk_index := BRIDGES;
    undefine walk1;
    walk1.valid := false;
    undefine walk2;
    walk2.valid := false;
    undefine written;
    written.valid := false;

    dn_input := slot_none;
    for i: 0..BUFFER_DEPTH-1 do dn_buffer[i] := slot_none; end;
    dn_count := 0;
    for i: 2..6 do dn_stage[i] := slot_none; end;
    cfg_wait := false;
    cfg_write_wait := false;
    cfg_hold := false;
    undefine cfg_bridge;
    undefine cfg_window;
    hold_count := 0;
    reg_hold_count := 0;
    take_count := 0;

    clear_stage(up_input);
    for i: 0..BUFFER_DEPTH-1 do clear_stage(up_buffer[i]); end;
    up_count := 0;
    for i: 2..6 do clear_stage(up_stage[i]); end;
    up_wr_count := 0;
    up_rd_count := 0;
    undefine up_queue;
    up_queue_count := 0;
    up_reserved := 0;
    inject_left := 0;

    engine := engine_idle;
    engine_count := 0;
    host_pending := pending_none;
    undefine host_after_acc;
    acc_seen := false;
    cpl_valid := false;
    held_dn := false;
    held_up := false;
    reg_pending := false;
    undefine reg_parent;
    msi_pending := false;
    msi_reserved := false;
    msi_used := false;
  end;
end;

-- host input: none, a configuration read or a configuration write, back to back as the buffer
-- allows. A write's bridge (1 or 2) and window are picked when it reaches the engine, since nothing
-- before the engine depends on them. Host memory requests are left out: they meet no hold that the
-- device's do not, and a gap in the requests is the host's own choice. A register-port topology
-- write moves bridge 2 to the next parent index.
ruleset host: 0..2; payload: 0..(BRIDGES - 1) * WINDOWS - 1; up_in: boolean; hot: boolean; reg: boolean do
  alias dn_in: (host = 0 ? slot_none : (host = 1 ? slot_read : slot_write)) do
  rule "clock"
    (dn_in = slot_none | (dn_input = slot_none ? 0 : 1) + dn_count < BUFFER_DEPTH)
    & (payload = 0 | dn_stage[6] = slot_write)
    & (!up_in | (up_input.kind = slot_none ? 0 : 1) + up_count < BUFFER_DEPTH)
    & (!hot | !msi_used)
    & (!reg | !reg_pending)
  ==>
  var dn_issue: boolean;
  var dn_take: slot_t;
  var up_issue: boolean;
  var up_take: stage_t;
  var up_inject: boolean;
  var release: boolean;
  var reg_release: boolean;
  var aborted: boolean;
  var hold: boolean;
  var request_wait: boolean;
  var write_wait: boolean;
  var engine_start: engine_t;
  var cfg_valid: boolean;
  var acc_waiting: boolean;
  var host_ready: boolean;
  var host_first: boolean;
  var acc_defers: boolean;
  var take_host: boolean;
  var take_acc: boolean;
  var take_msi: boolean;
  var window: window_t;
  var visited_parent: boolean;
  var held_dn_next: boolean;
  var held_up_next: boolean;
  var next_walk2: walk2_t;
  begin
    -- stage 3 compares on the effective windows as they stand at the start of the cycle
    if up_stage[3].kind = slot_mem then
      assert tables_consistent() "header compared on a half-walked table";
    end;

    -- upstream stage 6: an entry's slots arrive back to back
    if up_stage[6].kind = slot_inject & !up_stage[6].last then
      assert up_stage[5].kind = slot_inject & up_stage[5].last "two-flit entry split";
    end;

    -- completion loaded by the engine in the cycle before
    if cpl_valid then
      assert up_reserved > 0 "completion without a reservation";
      up_reserved := up_reserved - 1;
      write_entry(1);
      cpl_valid := false;
    end;

    -- engine arbitration on the registers of the cycle
    request_wait := cfg_wait;
    write_wait := cfg_write_wait;
    engine_start := engine;
    cfg_valid := is_cfg(dn_stage[6]);
    acc_waiting := reg_pending & !in_access(engine);
    host_ready := host_pending != pending_none | cfg_valid;
    if host_pending != pending_none then
      host_first := !host_after_acc;
    else
      host_first := !acc_seen;
    end;
    acc_defers := defers(request_wait, write_wait);
    take_host := engine = engine_idle & host_ready & (host_first | !acc_waiting | acc_defers);
    take_acc := engine = engine_idle & acc_waiting & !take_host & !acc_defers;
    take_msi := engine = engine_idle & !host_ready & !acc_waiting & msi_pending
      & up_free() > up_reserved + 1 & (MSI_WHILE_UNHELD = 0 | !write_wait);

    -- downstream stage 6: the request reaches the engine
    if cfg_valid then
      assert host_pending = pending_none "second configuration request at the engine";
      if dn_stage[6] = slot_write then
        cfg_bridge := 1 + payload / WINDOWS;
        cfg_window := payload % WINDOWS;
      end;
    end;

    -- engine states
    release := false;
    reg_release := false;
    aborted := false;
    if engine = engine_idle then
      if take_host then
        if host_pending = pending_none then
          engine := (dn_stage[6] = slot_write ? engine_write : engine_respond);
        elsif host_pending = pending_write then
          engine := engine_fetch_write;
        else
          engine := engine_fetch_read;
        end;
      elsif take_acc then
        engine := engine_reg_take;
      elsif take_msi then
        msi_pending := false;
        msi_reserved := true;
        up_reserved := up_reserved + 1;
        engine_count := MSI_CYCLES - 1;
        engine := engine_msi;
      end;
    elsif engine = engine_fetch_write then
      engine := engine_write;
    elsif engine = engine_fetch_read then
      engine := engine_respond;
    elsif engine = engine_write then
      cpl_valid := true;
      if cfg_window = programmed[cfg_bridge] then
        engine := engine_finish;
      else
        programmed[cfg_bridge] := cfg_window;
        start_walk();
        engine := engine_walk;
      end;
    elsif engine = engine_respond then
      cpl_valid := true;
      engine := engine_finish;
    elsif engine = engine_finish then
      release := true;
      engine := engine_idle;
    elsif engine = engine_walk then
      if walk_done() | !walk_active() then
        release := true;
        engine := engine_idle;
      end;
    elsif engine = engine_msi then
      if engine_count = 0 then
        assert msi_reserved "MSI without a reservation";
        msi_reserved := false;
        up_reserved := up_reserved - 1;
        write_entry(2);
        engine := engine_idle;
      else
        engine_count := engine_count - 1;
      end;
    elsif engine = engine_reg_take then
      -- a request issued in the cycle of the take goes first, and the access is armed again
      if acc_defers then
        aborted := true;
        engine := engine_idle;
      else
        engine := engine_reg_wait;
      end;
    elsif engine = engine_reg_wait then
      if held_dn & held_up then
        engine_count := DRAIN_CYCLES - 1;
        engine := engine_reg_drain;
      end;
    elsif engine = engine_reg_drain then
      if engine_count = 0 then
        assert dn_stage[3] = slot_none & dn_stage[4] = slot_none & up_stage[3].kind != slot_mem
          & up_stage[4].kind != slot_mem "topology written under a header";
        assert !(request_wait & !write_wait) "topology written while a host configuration read is past the head";
        parent[2] := reg_parent;
        undefine reg_parent;
        start_walk();
        engine := engine_reg_walk;
      else
        engine_count := engine_count - 1;
      end;
    elsif engine = engine_reg_walk then
      if !walk_active() then
        reg_release := true;
        reg_pending := false;
        engine := engine_idle;
      end;
    end;

    -- host request latch
    if take_host then
      host_pending := pending_none;
      undefine host_after_acc;
    elsif cfg_valid then
      host_pending := (dn_stage[6] = slot_write ? pending_write : pending_read);
      host_after_acc := acc_seen;
    end;

    -- the register-access hold is registered at the take and drops in the cycle of the release
    hold := in_access(engine_start) & !reg_release;

    -- walk: stage 2 reads the parent as the tables stand at the start of the cycle, stage 3 clips
    -- and writes, stage 1 reads the order
    undefine next_walk2;
    next_walk2.valid := walk1.valid;
    if walk1.valid then
      next_walk2.bridge := walk1.bridge;
      if walk1.bridge != 0 then
        next_walk2.parent_window := effective[parent[walk1.bridge]];
        next_walk2.parent_visited := visited[parent[walk1.bridge]];
      end;
    end;
    if walk2.valid then
      if walk2.bridge != 0 then
        window := walk2.parent_window;
        visited_parent := walk2.parent_visited;
        if written.valid & written.bridge = parent[walk2.bridge] then
          window := written.window;
          if VISITED_BYPASS = 1 then visited_parent := true; end;
        end;
      end;
      if walk2.bridge = 0 then
        window := programmed[0];
      elsif visited_parent then
        window := clip(programmed[walk2.bridge], window);
      else
        window := 0;
        walk_error := true;
      end;
      effective[walk2.bridge] := window;
      visited[walk2.bridge] := true;
      written.valid := true;
      written.bridge := walk2.bridge;
      written.window := window;
    else
      written.valid := false;
      undefine written.bridge;
      undefine written.window;
    end;
    walk2 := next_walk2;
    if walk_index < BRIDGES then
      walk1.valid := true;
      walk1.bridge := order[walk_index];
      walk_index := walk_index + 1;
    else
      walk1.valid := false;
      undefine walk1.bridge;
    end;

    -- downstream head: holds, then the next TLP (buffered or bypassed). A configuration request
    -- also waits for a reservation and, while an access waits, for cfg_hold.
    dn_issue := !request_wait & !hold;
    if dn_issue & (dn_count > 0 | dn_input != slot_none) then
      if dn_count > 0 then
        dn_take := dn_buffer[0];
      else
        dn_take := dn_input;
      end;
      if is_cfg(dn_take) & (up_free() <= up_reserved | cfg_hold) then
        dn_issue := false;
      end;
    else
      dn_issue := false;
    end;
    held_dn_next := request_wait | hold;

    -- downstream stages move on; neither pipeline stalls after the head
    dn_stage[6] := dn_stage[5];
    dn_stage[5] := dn_stage[4];
    dn_stage[4] := dn_stage[3];
    dn_stage[3] := dn_stage[2];

    -- hold lengths at the downstream head, one count for each cause
    if write_wait then
      assert hold_count < HOLD_LIMIT "configuration write hold longer than BRIDGES + 8 cycles";
      hold_count := hold_count + 1;
    else
      hold_count := 0;
    end;
    if hold then
      assert reg_hold_count < HOLD_LIMIT "register-port hold longer than BRIDGES + 8 cycles";
      reg_hold_count := reg_hold_count + 1;
    else
      reg_hold_count := 0;
    end;

    -- configuration waits, set by the issue and cleared after the release
    if release then
      assert request_wait "release with no configuration request";
      cfg_wait := false;
      cfg_write_wait := false;
      undefine cfg_bridge;
      undefine cfg_window;
    end;
    if dn_issue & is_cfg(dn_take) then
      cfg_wait := true;
      cfg_write_wait := dn_take = slot_write;
      up_reserved := up_reserved + 1;
    end;
    if dn_issue then
      dn_stage[2] := dn_take;
      if dn_count > 0 then
        for i: 0..BUFFER_DEPTH-2 do dn_buffer[i] := dn_buffer[i+1]; end;
        dn_buffer[BUFFER_DEPTH-1] := slot_none;
        dn_count := dn_count - 1;
        if dn_input != slot_none then
          dn_buffer[dn_count] := dn_input;
          dn_count := dn_count + 1;
        end;
      end;
    else
      dn_stage[2] := slot_none;
      if dn_input != slot_none then
        dn_buffer[dn_count] := dn_input;
        dn_count := dn_count + 1;
      end;
    end;

    -- upstream head, held by the host write's wait and the access
    up_inject := false;
    up_issue := false;
    if inject_left > 0 then
      up_inject := true;
    elsif inject_ready() then
      up_inject := true;
      inject_left := up_queue[0].flits;
    elsif !write_wait & !hold & (up_count > 0 | up_input.kind != slot_none) then
      up_issue := true;
    end;
    held_up_next := !up_inject & (write_wait | hold);

    up_stage[6] := up_stage[5];
    up_stage[5] := up_stage[4];
    up_stage[4] := up_stage[3];
    up_stage[3] := up_stage[2];
    -- a header has no use for the tables after resolve, so later stages keep only what is checked
    for i: 5..6 do
      if up_stage[i].kind = slot_mem then clear_stage(up_stage[i]); end;
    end;
    if up_inject then
      up_stage[2].kind := slot_inject;
      up_stage[2].last := inject_left = 1;
      inject_left := inject_left - 1;
      if inject_left = 0 then
        for i: 0..INJECT_DEPTH-2 do up_queue[i] := up_queue[i+1]; end;
        undefine up_queue[INJECT_DEPTH-1];
        up_queue_count := up_queue_count - 1;
      end;
    elsif up_issue then
      if up_count > 0 then
        up_take := up_buffer[0];
        for i: 0..BUFFER_DEPTH-2 do up_buffer[i] := up_buffer[i+1]; end;
        clear_stage(up_buffer[BUFFER_DEPTH-1]);
        up_count := up_count - 1;
      else
        up_take := up_input;
        clear_stage(up_input);
        up_wr_count := (up_wr_count + 1) % COUNT_MOD;
      end;
      up_stage[2] := up_take;
      up_stage[2].last := true;
      up_rd_count := (up_rd_count + 1) % COUNT_MOD;
    else
      clear_stage(up_stage[2]);
    end;
    if up_input.kind != slot_none then
      up_buffer[up_count] := up_input;
      up_count := up_count + 1;
      clear_stage(up_input);
      up_wr_count := (up_wr_count + 1) % COUNT_MOD;
    end;

    held_dn := held_dn_next;
    held_up := held_up_next;

    -- an access is taken when a take is not undone in the next cycle; each cycle before counts
    if take_acc & !defers(cfg_wait, cfg_write_wait) then
      take_count := 0;
    elsif acc_waiting | aborted then
      assert take_count < TAKE_LIMIT "register access not taken within BRIDGES + 7 cycles";
      take_count := take_count + 1;
    end;
    acc_seen := acc_waiting & !take_acc;
    cfg_hold := CFG_HOLD = 1 & acc_waiting;

    -- counts are kept relative to the read count, which the signed compare allows
    up_wr_count := (up_wr_count + COUNT_MOD - up_rd_count) % COUNT_MOD;
    for i: 0..INJECT_DEPTH-1 do
      if i < up_queue_count then
        up_queue[i].stamp := (up_queue[i].stamp + COUNT_MOD - up_rd_count) % COUNT_MOD;
      end;
    end;
    up_rd_count := 0;

    -- inputs sampled at the edge, written into the stall buffers next cycle
    dn_input := dn_in;
    if up_in then
      up_input.kind := slot_mem;
      up_input.last := true;
    end;
    if hot then
      msi_pending := true;
      msi_used := true;
    end;
    if reg then
      reg_pending := true;
      reg_parent := (parent[2] + 1) % BRIDGES;
    end;
  end;
end;
end;

-- properties

invariant "a finished walk leaves the windows of a whole walk"
  !walk_active() -> tables_consistent();

invariant "a finished walk flags exactly the bad orders"
  !walk_active() -> walk_error = expected_error;

invariant "reservations fit the upstream queue"
  up_reserved <= up_free();
