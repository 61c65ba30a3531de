-- TLP ordering, reservations and holds of both directions, one TLP a step.
-- Bridge 0 is the root, bridges 1 and 2 are leaves on paths 0 and 1.

const
  PATHS: 2;
  HOST_TAGS: 2;
  BUFFER_DEPTH: 2;
  PIPE_DEPTH: 1;
  INJECT_DEPTH: 2;
  DN_INJECT_DEPTH: 1;

  -- design choices, 1 as specified; 0 reproduces the counterexample of that name
  HOST_TIMEOUT: 1;
  DEVICE_TIMEOUT: 1;
  MSI_RESERVE_FIRST: 1;

type
  path_t: scalarset(PATHS);
  tag_t: scalarset(HOST_TAGS);
  direction_t: enum {down, up};

  kind_t: enum {
    d_read, d_cfg0_write,
    u_write, u_read_bad, u_cpl,
    i_cpl, i_msi, i_ur
  };

  trace_t: enum {trace_none, trace_mark, trace_after};

  tlp_t: record
    kind: kind_t;
    path: path_t;
    tag: tag_t;
    trace: trace_t;
    before: boolean;
    watched: boolean;
  end;

  buffer_t: record
    count: 0..BUFFER_DEPTH;
    slot: array [0..BUFFER_DEPTH-1] of tlp_t;
  end;

  pipe_t: record
    count: 0..PIPE_DEPTH;
    slot: array [0..PIPE_DEPTH-1] of tlp_t;
  end;

  entry_t: record
    tlp: tlp_t;
    ahead: 0..BUFFER_DEPTH;
  end;

  queue_t: record
    count: 0..INJECT_DEPTH;
    slot: array [0..INJECT_DEPTH-1] of entry_t;
  end;

  host_tag_t: record
    busy: boolean;
    reserved: boolean;
    at_device: boolean;
    forwarded: path_t;
  end;

  device_tag_t: enum {dev_free, dev_wait, dev_lost_ur, dev_gone};

  engine_t: enum {engine_idle, engine_cpl, engine_walk, engine_msi_wait, engine_msi, engine_reg_wait, engine_reg};

var
  dn_buffer: buffer_t;
  up_buffer: buffer_t;
  dn_pipe: pipe_t;
  up_pipe: pipe_t;
  dn_queue: queue_t;
  up_queue: queue_t;
  up_reserved: 0..INJECT_DEPTH;

  cfg_wait: boolean;
  cfg_write_wait: boolean;
  up_cfg_hold: boolean;
  hold_dn: boolean;
  hold_up: boolean;

  engine: engine_t;
  engine_cfg: tlp_t;
  engine_cfg_valid: boolean;
  engine_msi_path: path_t;
  msi_reserved: boolean;
  reg_pending: boolean;

  host_tag: array [tag_t] of host_tag_t;
  device_tag: array [path_t] of device_tag_t;
  lost: array [path_t] of boolean;
  msi_pending: array [path_t] of boolean;

  posted_watch: array [direction_t] of boolean;
  inject_watch: array [direction_t] of boolean;

-- queue helpers

function up_in_pipe(): 0..PIPE_DEPTH;
var n: 0..PIPE_DEPTH;
begin
  n := 0;
  for i: 0..PIPE_DEPTH-1 do
    if i < up_pipe.count & (up_pipe.slot[i].kind = i_cpl | up_pipe.slot[i].kind = i_msi) then n := n + 1; end;
  end;
  return n;
end;

function dn_in_pipe(): 0..PIPE_DEPTH;
var n: 0..PIPE_DEPTH;
begin
  n := 0;
  for i: 0..PIPE_DEPTH-1 do
    if i < dn_pipe.count & dn_pipe.slot[i].kind = i_ur then n := n + 1; end;
  end;
  return n;
end;

function up_free(): 0..INJECT_DEPTH;
begin
  assert up_queue.count + up_in_pipe() <= INJECT_DEPTH "upstream queue overflow";
  return INJECT_DEPTH - up_queue.count - up_in_pipe();
end;

function dn_full(): boolean;
begin
  return dn_queue.count + dn_in_pipe() >= DN_INJECT_DEPTH;
end;

procedure buffer_push(var b: buffer_t; t: tlp_t);
begin
  assert b.count < BUFFER_DEPTH "stall buffer overflow";
  b.slot[b.count] := t;
  b.count := b.count + 1;
end;

procedure buffer_pop(var b: buffer_t);
begin
  for i: 0..BUFFER_DEPTH-2 do
    if i + 1 < b.count then b.slot[i] := b.slot[i+1]; end;
  end;
  b.count := b.count - 1;
  undefine b.slot[b.count];
end;

procedure pipe_push(var p: pipe_t; t: tlp_t);
begin
  assert p.count < PIPE_DEPTH "pipe overflow";
  p.slot[p.count] := t;
  p.count := p.count + 1;
end;

procedure pipe_pop(var p: pipe_t);
begin
  for i: 0..PIPE_DEPTH-1 do
    if i > 0 & i < p.count then p.slot[i-1] := p.slot[i]; end;
  end;
  p.count := p.count - 1;
  undefine p.slot[p.count];
end;

procedure queue_pop(var q: queue_t);
begin
  for i: 0..INJECT_DEPTH-2 do
    if i + 1 < q.count then q.slot[i] := q.slot[i+1]; end;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

procedure queue_passed(var q: queue_t);
begin
  for i: 0..INJECT_DEPTH-1 do
    if i < q.count & q.slot[i].ahead > 0 then
      q.slot[i].ahead := q.slot[i].ahead - 1;
    end;
  end;
end;

function queue_ready(q: queue_t): boolean;
begin
  return q.count > 0 & q.slot[0].ahead = 0;
end;

function nonposted(k: kind_t): boolean;
begin
  return k = d_read | k = d_cfg0_write;
end;

function new_tlp(k: kind_t): tlp_t;
var t: tlp_t;
begin
  undefine t;
  t.kind := k;
  t.trace := trace_none;
  t.before := false;
  t.watched := false;
  return t;
end;

-- order tracers

function trace_on_accept(d: direction_t; mark: boolean): trace_t;
begin
  if posted_watch[d] then return trace_after; end;
  if mark then return trace_mark; end;
  return trace_none;
end;

procedure clear_after(var b: buffer_t; var p: pipe_t; var q: queue_t);
begin
  for i: 0..BUFFER_DEPTH-1 do
    if i < b.count then b.slot[i].trace := trace_none; end;
  end;
  for i: 0..PIPE_DEPTH-1 do
    if i < p.count then p.slot[i].trace := trace_none; end;
  end;
  for i: 0..INJECT_DEPTH-1 do
    if i < q.count then q.slot[i].tlp.trace := trace_none; end;
  end;
end;

procedure clear_before(var b: buffer_t; var p: pipe_t; var q: queue_t);
begin
  for i: 0..BUFFER_DEPTH-1 do
    if i < b.count then b.slot[i].before := false; end;
  end;
  for i: 0..PIPE_DEPTH-1 do
    if i < p.count then p.slot[i].before := false; end;
  end;
  for i: 0..INJECT_DEPTH-1 do
    if i < q.count then q.slot[i].tlp.before := false; end;
  end;
end;

procedure set_before(var b: buffer_t; var p: pipe_t; var q: queue_t);
begin
  for i: 0..BUFFER_DEPTH-1 do
    if i < b.count then b.slot[i].before := true; end;
  end;
  for i: 0..PIPE_DEPTH-1 do
    if i < p.count then p.slot[i].before := true; end;
  end;
  for i: 0..INJECT_DEPTH-1 do
    if i < q.count then q.slot[i].tlp.before := true; end;
  end;
end;

-- a TLP leaves the block (output or drop) in direction d
procedure leave(d: direction_t; t: tlp_t);
begin
  if t.trace = trace_after then
    error "posted request passed an earlier posted request";
  end;
  if t.watched then
    if d = down then
      for i: 0..BUFFER_DEPTH-1 do
        if i < dn_buffer.count then assert !dn_buffer.slot[i].before "injected TLP passed an earlier TLP"; end;
      end;
      for i: 0..PIPE_DEPTH-1 do
        if i > 0 & i < dn_pipe.count then assert !dn_pipe.slot[i].before "injected TLP passed an earlier TLP"; end;
      end;
      clear_before(dn_buffer, dn_pipe, dn_queue);
    else
      for i: 0..BUFFER_DEPTH-1 do
        if i < up_buffer.count then assert !up_buffer.slot[i].before "injected TLP passed an earlier TLP"; end;
      end;
      for i: 0..PIPE_DEPTH-1 do
        if i > 0 & i < up_pipe.count then assert !up_pipe.slot[i].before "injected TLP passed an earlier TLP"; end;
      end;
      clear_before(up_buffer, up_pipe, up_queue);
    end;
    inject_watch[d] := false;
  end;
  if t.trace = trace_mark then
    posted_watch[d] := false;
    if d = down then
      clear_after(dn_buffer, dn_pipe, dn_queue);
    else
      clear_after(up_buffer, up_pipe, up_queue);
    end;
  end;
end;

-- inject queue writes

procedure up_inject_write(t: tlp_t; mark: boolean; watch: boolean);
var e: entry_t;
begin
  assert up_free() > 0 "upstream queue write with no free entry";
  e.tlp := t;
  e.ahead := up_buffer.count;
  if t.kind = i_msi then
    e.tlp.trace := trace_on_accept(up, mark);
    if e.tlp.trace = trace_mark then posted_watch[up] := true; end;
  end;
  if watch & !inject_watch[up] then
    set_before(up_buffer, up_pipe, up_queue);
    e.tlp.watched := true;
    inject_watch[up] := true;
  end;
  up_queue.slot[up_queue.count] := e;
  up_queue.count := up_queue.count + 1;
end;

procedure dn_inject_write(t: tlp_t; watch: boolean);
var e: entry_t;
begin
  assert !dn_full() "downstream queue write when full";
  e.tlp := t;
  e.ahead := dn_buffer.count;
  if watch & !inject_watch[down] then
    set_before(dn_buffer, dn_pipe, dn_queue);
    e.tlp.watched := true;
    inject_watch[down] := true;
  end;
  dn_queue.slot[dn_queue.count] := e;
  dn_queue.count := dn_queue.count + 1;
end;

-- reservation of an upstream queue entry, owned by a host tag
procedure consume_tag_reservation(t: tag_t);
begin
  assert host_tag[t].reserved "upstream queue write without a reservation";
  assert up_reserved > 0 "reservation count underflow";
  host_tag[t].reserved := false;
  up_reserved := up_reserved - 1;
end;

procedure ur_to_host(t: tag_t; watch: boolean);
var c: tlp_t;
begin
  consume_tag_reservation(t);
  c := new_tlp(i_cpl);
  c.tag := t;
  up_inject_write(c, false, watch);
end;

procedure host_receives_cpl(t: tag_t);
begin
  assert host_tag[t].busy "completion for a tag the host has not issued";
  assert !host_tag[t].reserved "completion while its reservation is open";
  host_tag[t].busy := false;
  host_tag[t].at_device := false;
  undefine host_tag[t].forwarded;
end;

function tag_in_flight(t: tag_t): boolean;
begin
  for i: 0..BUFFER_DEPTH-1 do
    if i < up_buffer.count & up_buffer.slot[i].kind = u_cpl & up_buffer.slot[i].tag = t then return true; end;
  end;
  for i: 0..PIPE_DEPTH-1 do
    if i < up_pipe.count & (up_pipe.slot[i].kind = u_cpl | up_pipe.slot[i].kind = i_cpl) & up_pipe.slot[i].tag = t then return true; end;
  end;
  for i: 0..INJECT_DEPTH-1 do
    if i < up_queue.count & up_queue.slot[i].tlp.kind = i_cpl & up_queue.slot[i].tlp.tag = t then return true; end;
  end;
  return host_tag[t].at_device;
end;

startstate
begin
  undefine dn_buffer;
  undefine up_buffer;
  undefine dn_pipe;
  undefine up_pipe;
  undefine dn_queue;
  undefine up_queue;
  dn_buffer.count := 0;
  up_buffer.count := 0;
  dn_pipe.count := 0;
  up_pipe.count := 0;
  dn_queue.count := 0;
  up_queue.count := 0;
  up_reserved := 0;
  cfg_wait := false;
  cfg_write_wait := false;
  up_cfg_hold := false;
  hold_dn := false;
  hold_up := false;
  engine := engine_idle;
  undefine engine_cfg;
  engine_cfg_valid := false;
  undefine engine_msi_path;
  msi_reserved := false;
  reg_pending := false;
  for t: tag_t do
    host_tag[t].busy := false;
    host_tag[t].reserved := false;
    host_tag[t].at_device := false;
    undefine host_tag[t].forwarded;
  end;
  for p: path_t do
    device_tag[p] := dev_free;
    lost[p] := false;
    msi_pending[p] := false;
  end;
  for d: direction_t do
    posted_watch[d] := false;
    inject_watch[d] := false;
  end;
end;

-- host (west edge)

ruleset g: tag_t; p: path_t do
  rule "host read"
    dn_buffer.count < BUFFER_DEPTH & !host_tag[g].busy
  ==>
  var t: tlp_t;
  begin
    t := new_tlp(d_read);
    t.tag := g;
    t.path := p;
    host_tag[g].busy := true;
    buffer_push(dn_buffer, t);
  end;
end;

ruleset g: tag_t do
  rule "host configuration write to a virtual bridge"
    dn_buffer.count < BUFFER_DEPTH & !host_tag[g].busy
  ==>
  var t: tlp_t;
  begin
    t := new_tlp(d_cfg0_write);
    t.tag := g;
    host_tag[g].busy := true;
    buffer_push(dn_buffer, t);
  end;
end;

-- a request forwarded to a port that is then lost ends in the host's completion timeout
ruleset g: tag_t do
  rule "host completion timeout"
    HOST_TIMEOUT = 1 & host_tag[g].busy & !host_tag[g].reserved
    & !isundefined(host_tag[g].forwarded) & lost[host_tag[g].forwarded] & !tag_in_flight(g)
  ==>
  begin
    host_tag[g].busy := false;
    undefine host_tag[g].forwarded;
  end;
end;

-- downstream head

rule "downstream head inject"
  queue_ready(dn_queue) & dn_pipe.count < PIPE_DEPTH
==>
begin
  pipe_push(dn_pipe, dn_queue.slot[0].tlp);
  queue_pop(dn_queue);
end;

rule "downstream head issue"
  dn_buffer.count > 0 & !queue_ready(dn_queue) & !cfg_wait & !hold_dn & dn_pipe.count < PIPE_DEPTH
  & (!nonposted(dn_buffer.slot[0].kind) | up_free() > up_reserved)
==>
var t: tlp_t;
begin
  t := dn_buffer.slot[0];
  if nonposted(t.kind) then
    assert !host_tag[t.tag].reserved "second reservation for one request";
    host_tag[t.tag].reserved := true;
    up_reserved := up_reserved + 1;
  end;
  if t.kind = d_cfg0_write then
    cfg_wait := true;
    cfg_write_wait := true;
  end;
  buffer_pop(dn_buffer);
  queue_passed(dn_queue);
  pipe_push(dn_pipe, t);
end;

-- downstream stage 6: forward, answer, hand over or drop

ruleset watch: boolean do
  rule "downstream decide"
    dn_pipe.count > 0 & watch = !inject_watch[up]
  ==>
  var t: tlp_t;
  begin
    t := dn_pipe.slot[0];
    leave(down, t);
    pipe_pop(dn_pipe);

    if t.kind = i_ur then
      if device_tag[t.path] != dev_gone then
        assert device_tag[t.path] = dev_wait "UR completion the device does not expect";
        device_tag[t.path] := dev_free;
      end;

    elsif t.kind = d_read then
      if lost[t.path] then
        ur_to_host(t.tag, watch);
      else
        consume_tag_reservation(t.tag);
        host_tag[t.tag].at_device := true;
        host_tag[t.tag].forwarded := t.path;
      end;

    elsif t.kind = d_cfg0_write then
      assert !engine_cfg_valid "configuration request while the engine holds one";
      engine_cfg := t;
      engine_cfg_valid := true;

    else
      error "unexpected TLP in the downstream pipeline";
    end;
  end;
end;

-- devices (east edge)

ruleset p: path_t; mark: boolean do
  rule "device posted write"
    !lost[p] & up_buffer.count < BUFFER_DEPTH & mark = !posted_watch[up]
  ==>
  var t: tlp_t;
  begin
    t := new_tlp(u_write);
    t.trace := trace_on_accept(up, mark);
    if t.trace = trace_mark then posted_watch[up] := true; end;
    buffer_push(up_buffer, t);
  end;
end;

ruleset p: path_t do
  rule "device read failing the source check"
    !lost[p] & up_buffer.count < BUFFER_DEPTH & device_tag[p] = dev_free
  ==>
  var t: tlp_t;
  begin
    t := new_tlp(u_read_bad);
    t.path := p;
    device_tag[p] := dev_wait;
    buffer_push(up_buffer, t);
  end;
end;

ruleset g: tag_t do
  rule "device completion"
    host_tag[g].at_device & !lost[host_tag[g].forwarded] & up_buffer.count < BUFFER_DEPTH
  ==>
  var t: tlp_t;
  begin
    t := new_tlp(u_cpl);
    t.tag := g;
    host_tag[g].at_device := false;
    buffer_push(up_buffer, t);
  end;
end;

-- a device request whose UR was lost to a full downstream queue ends in the device's timeout
ruleset p: path_t do
  rule "device completion timeout"
    DEVICE_TIMEOUT = 1 & device_tag[p] = dev_lost_ur
  ==>
  begin
    device_tag[p] := dev_free;
  end;
end;

ruleset p: path_t do
  rule "path loss"
    !lost[p]
  ==>
  begin
    lost[p] := true;
    msi_pending[p] := true;
    -- a request whose UR was dropped stays open, so that only its timeout can end it
    if device_tag[p] != dev_lost_ur then device_tag[p] := dev_gone; end;
    for g: tag_t do
      if host_tag[g].at_device & host_tag[g].forwarded = p then host_tag[g].at_device := false; end;
    end;
  end;
end;

-- upstream head

rule "upstream hold follows configuration write wait"
  up_cfg_hold != cfg_write_wait
==>
begin
  up_cfg_hold := cfg_write_wait;
end;

rule "upstream head inject"
  queue_ready(up_queue) & up_pipe.count < PIPE_DEPTH
==>
begin
  pipe_push(up_pipe, up_queue.slot[0].tlp);
  queue_pop(up_queue);
end;

rule "upstream head issue"
  up_buffer.count > 0 & !queue_ready(up_queue) & !up_cfg_hold & !hold_up & up_pipe.count < PIPE_DEPTH
==>
begin
  pipe_push(up_pipe, up_buffer.slot[0]);
  buffer_pop(up_buffer);
  queue_passed(up_queue);
end;

-- upstream stage 6: source check, forward or answer

ruleset watch: boolean do
  rule "upstream decide"
    up_pipe.count > 0 & watch = !inject_watch[down]
  ==>
  var t: tlp_t;
  var u: tlp_t;
  begin
    t := up_pipe.slot[0];
    leave(up, t);
    pipe_pop(up_pipe);

    if (t.kind = i_cpl | t.kind = u_cpl) then
      host_receives_cpl(t.tag);

    elsif (t.kind = i_msi | t.kind = u_write) then

    elsif t.kind = u_read_bad then
      if dn_full() then
        if device_tag[t.path] = dev_wait then device_tag[t.path] := dev_lost_ur; end;
      else
        u := new_tlp(i_ur);
        u.path := t.path;
        dn_inject_write(u, watch);
      end;

    else
      error "unexpected TLP in the upstream pipeline";
    end;
  end;
end;

-- configuration engine

rule "engine takes configuration request"
  engine = engine_idle & engine_cfg_valid
==>
begin
  engine := engine_cpl;
end;

ruleset watch: boolean do
  rule "engine writes completion"
    engine = engine_cpl & watch = !inject_watch[up]
  ==>
  begin
    ur_to_host(engine_cfg.tag, watch);
    engine := engine_walk;
  end;
end;

rule "engine ends walk and releases"
  engine = engine_walk
==>
begin
  assert cfg_wait & cfg_write_wait "release with no configuration write";
  cfg_wait := false;
  cfg_write_wait := false;
  engine_cfg_valid := false;
  undefine engine_cfg;
  engine := engine_idle;
end;

ruleset p: path_t do
  rule "engine starts MSI"
    engine = engine_idle & msi_pending[p]
    & (MSI_RESERVE_FIRST = 0 | up_free() > up_reserved + 1)
  ==>
  begin
    msi_pending[p] := false;
    engine_msi_path := p;
    if MSI_RESERVE_FIRST = 1 then
      msi_reserved := true;
      up_reserved := up_reserved + 1;
      engine := engine_msi;
    else
      engine := engine_msi_wait;
    end;
  end;
end;

rule "engine reserves for MSI"
  engine = engine_msi_wait & up_free() > up_reserved + 1
==>
begin
  msi_reserved := true;
  up_reserved := up_reserved + 1;
  engine := engine_msi;
end;

ruleset mark: boolean; watch: boolean do
  rule "engine writes MSI"
    engine = engine_msi & mark = !posted_watch[up] & watch = !inject_watch[up]
  ==>
  var t: tlp_t;
  begin
    assert msi_reserved "MSI write without a reservation";
    msi_reserved := false;
    up_reserved := up_reserved - 1;
    t := new_tlp(i_msi);
    t.path := engine_msi_path;
    up_inject_write(t, mark, watch);
    undefine engine_msi_path;
    engine := engine_idle;
  end;
end;

rule "register access arrives"
  !reg_pending
==>
begin
  reg_pending := true;
end;

rule "engine takes register access"
  engine = engine_idle & reg_pending
==>
begin
  hold_dn := true;
  hold_up := true;
  engine := engine_reg_wait;
end;

rule "engine sees heads held and drained"
  engine = engine_reg_wait & dn_pipe.count = 0 & up_pipe.count = 0
  & !queue_ready(dn_queue) & !queue_ready(up_queue)
==>
begin
  engine := engine_reg;
end;

rule "engine ends register access"
  engine = engine_reg
==>
begin
  hold_dn := false;
  hold_up := false;
  reg_pending := false;
  engine := engine_idle;
end;

-- properties

function reserved_tags(): 0..HOST_TAGS;
var n: 0..HOST_TAGS;
begin
  n := 0;
  for g: tag_t do
    if host_tag[g].reserved then n := n + 1; end;
  end;
  return n;
end;

invariant "reservations match their owners"
  up_reserved = (msi_reserved ? 1 : 0) + reserved_tags();

invariant "reservations fit the upstream queue"
  up_reserved <= up_free();

invariant "one configuration request at a time"
  engine_cfg_valid -> cfg_wait;

invariant "upstream hold only with a configuration write"
  cfg_write_wait -> cfg_wait;

liveness "every request ends and every queue drains"
  dn_buffer.count = 0 & up_buffer.count = 0 & dn_pipe.count = 0 & up_pipe.count = 0
  & dn_queue.count = 0 & up_queue.count = 0 & up_reserved = 0 & engine = engine_idle
  & (forall g: tag_t do !host_tag[g].busy end)
  & (forall p: path_t do (device_tag[p] = dev_free | device_tag[p] = dev_gone) & !msi_pending[p] end);
