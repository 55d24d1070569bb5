-- ============================================================================
-- shootdown.m : shootdown messages from configuration to the ports
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------
const
  PAGES           : 2;      -- one slice stands for all four
  ENDPOINTS       : 2;      -- endpoint e is acknowledgment port e and response port e
  SLOTS           : 2;      -- tracker entries
  SD_BUDGET       : 3;      -- shootdowns issued in one run
  QUEUE           : 3;      -- invalidations an endpoint holds unacknowledged
  COUNT_MAX       : 3;      -- counter saturation
  TRAFFIC         : true;   -- requests and remaps
  ROOT_WRITES     : 1;
  PORT_CONTROL    : true;   -- port enable, disable and ACK_CLEAR
  CORE_RESETS     : 1;
  PORT_RESETS     : 1;
  STRAYS          : 1;

  -- Each fix below is turned off by one variant of model.mk.
  DR3_HANDOVER    : true;   -- broadcast waits for the pin handover of older responses
  DR4_BROADCASTS  : true;   -- pulses counted against broadcasts, not tracker entries
  DR6_CTX_ORDER   : true;   -- root write lands before the next packet is taken
  CASE1_COUNT_ALL : true;   -- broadcasts counted for disabled ports too
  APPLY_FILL_WAIT : true;   -- fill matching a shootdown being applied waits for sd_applied
  CASE5_RULE      : 2;      -- 0 enables kept, 1 enable once old acks are in, 2 quiet window
  CLEAR_RULE      : 1;      -- 0 port was reset or drained, 1 port held or drained

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  page_t   : scalarset(PAGES);
  end_t    : scalarset(ENDPOINTS);
  slot_t   : 0..SLOTS-1;
  fill_t   : 0..SLOTS;
  ver_t    : 0..1;
  count_t  : 0..COUNT_MAX;
  length_t : 0..QUEUE;
  scope_t  : enum { PAGE_SCOPE, CTX_SCOPE };

  xlate_t : record
    root : ver_t;
    pte  : ver_t;
  end;

  shootdown_t : record
    scope : scope_t;
    page  : page_t;
  end;

  -- Tracker entries stay in age order, the oldest at slot 0.
  stage_t : enum { FREE, HELD, SENT, APPLIED, BROADCAST };

  entry_t : record
    stage     : stage_t;
    sd        : shootdown_t;
    need_root : ver_t;
    need_pte  : array [page_t] of ver_t;
    applied   : boolean;
    drained   : boolean;
  end;

  -- The context read and the four levels are one fetch here.
  walk_stage_t : enum { IDLE, FETCH, DONE };

  walker_t : record
    stage   : walk_stage_t;
    page    : page_t;
    dropped : boolean;
    filled  : boolean;
    result  : xlate_t;
    waiters : array [end_t] of boolean;
    before  : array [slot_t] of boolean;
  end;

  response_t : record
    valid  : boolean;
    page   : page_t;
    xlate  : xlate_t;
    before : array [slot_t] of boolean;
  end;

  slice_t : record
    cached     : array [page_t] of boolean;
    entry      : array [page_t] of xlate_t;
    inv_due    : array [page_t] of boolean;
    applying   : boolean;
    apply_slot : slot_t;
    walker     : walker_t;
    queued     : array [end_t] of boolean;
    drain_due  : array [slot_t] of boolean;
  end;

  -- An endpoint takes invalidations in bus order, so its queue is a length.
  endpoint_t : record
    held    : boolean;
    length  : length_t;
    waiting : boolean;
    request : page_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  tracker       : array [slot_t] of entry_t;
  entries       : fill_t;
  count         : array [end_t] of count_t;
  credit        : array [end_t] of fill_t;
  enabled       : array [end_t] of boolean;
  ctx_sram      : ver_t;
  ctx_write_due : boolean;
  slice         : slice_t;
  endpoint      : array [end_t] of endpoint_t;
  port_output   : array [end_t] of response_t;

  -- management and memory
  root_ver      : ver_t;
  pte_ver       : array [page_t] of ver_t;
  safe_root     : ver_t;
  safe_pte      : array [page_t] of ver_t;
  issued        : 0..SD_BUDGET;
  core_resets   : 0..CORE_RESETS;
  port_resets   : 0..PORT_RESETS;
  strays        : 0..STRAYS;
  window        : boolean;
  owed_old      : array [end_t] of length_t;
  was_reset     : array [end_t] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function covers(sd : shootdown_t; p : page_t) : boolean;
begin
  if sd.scope = CTX_SCOPE then
    return true;
  end;
  return sd.page = p;
end;

function stale(x : xlate_t; p : page_t) : boolean;
begin
  return x.root < safe_root | x.pte < safe_pte[p];
end;

function older_than(k : slot_t; x : xlate_t; p : page_t) : boolean;
begin
  return covers(tracker[k].sd, p)
         & ((tracker[k].sd.scope = CTX_SCOPE & x.root < tracker[k].need_root)
            | x.pte < tracker[k].need_pte[p]);
end;

function broadcasts() : fill_t;
var n : fill_t;
begin
  n := 0;
  for k : slot_t do
    if tracker[k].stage = BROADCAST then
      n := n + 1;
    end;
  end;
  return n;
end;

-- stale for an endpoint that already took a newer invalidation of the page
function stale_at(e : end_t; x : xlate_t; p : page_t) : boolean;
var n : fill_t;
begin
  n := broadcasts();
  if stale(x, p) then
    return true;
  end;
  if endpoint[e].held then
    return false;
  end;
  for k : slot_t do
    if k + endpoint[e].length < n & older_than(k, x, p) then
      return true;
    end;
  end;
  return false;
end;

function acked(e : end_t) : boolean;
begin
  if DR4_BROADCASTS then
    return count[e] + 1 <= broadcasts();
  else
    return credit[e] >= 1;
  end;
end;

function matches_applying(p : page_t) : boolean;
begin
  return slice.applying & covers(tracker[slice.apply_slot].sd, p);
end;

procedure clear_response(var r : response_t);
begin
  r.valid := false;
  undefine r.page;
  undefine r.xlate;
  for j : slot_t do r.before[j] := false; end;
end;

procedure clear_walker(var w : walker_t);
begin
  w.stage := IDLE;
  undefine w.page;
  w.dropped := false;
  w.filled := false;
  undefine w.result;
  for e : end_t do w.waiters[e] := false; end;
  for j : slot_t do w.before[j] := false; end;
end;

procedure restart_walker(var w : walker_t);
begin
  w.stage := FETCH;
  w.dropped := false;
  w.filled := false;
  undefine w.result;
  for j : slot_t do w.before[j] := false; end;
end;

procedure clear_entry(var t : entry_t);
begin
  t.stage := FREE;
  undefine t.sd;
  undefine t.need_root;
  undefine t.need_pte;
  t.applied := false;
  t.drained := false;
end;

procedure clear_slice(var s : slice_t);
begin
  for p : page_t do
    s.cached[p] := false;
    undefine s.entry[p];
    s.inv_due[p] := false;
  end;
  s.applying := false;
  undefine s.apply_slot;
  clear_walker(s.walker);
  for e : end_t do
    s.queued[e] := false;
  end;
  for j : slot_t do s.drain_due[j] := false; end;
end;

-- Responses go straight to the response path of their port.
procedure produce(p : page_t; e : end_t; x : xlate_t);
begin
  assert !port_output[e].valid "two responses for one request";
  assert endpoint[e].waiting & endpoint[e].request = p "response without a request";
  assert !stale(x, p) "response older than a completed shootdown";
  port_output[e].valid := true;
  port_output[e].page := p;
  port_output[e].xlate := x;
end;

procedure lookup(p : page_t; e : end_t);
begin
  alias s : slice do
    if s.cached[p] & !matches_applying(p) then
      produce(p, e, s.entry[p]);
    elsif s.walker.stage = IDLE then
      s.walker.stage := FETCH;
      s.walker.page := p;
      s.walker.waiters[e] := true;
    elsif s.walker.page != p | s.walker.filled then
      s.queued[e] := true;
    else
      s.walker.waiters[e] := true;
    end;
  end;
end;

-- one pulse on ack_valid[e]
procedure pulse(e : end_t);
begin
  if DR4_BROADCASTS then
    if count[e] > 0 then
      count[e] := count[e] - 1;
    end;
  else
    if credit[e] < entries then
      credit[e] := credit[e] + 1;
    end;
  end;
  if owed_old[e] > 0 then
    owed_old[e] := owed_old[e] - 1;
  end;
end;

-- the oldest entry leaves and every slot number moves down by one
procedure retire_head();
begin
  for k := 0 to SLOTS-2 do
    tracker[k] := tracker[k+1];
  end;
  clear_entry(tracker[SLOTS-1]);
  entries := entries - 1;
  alias s : slice do
    if s.applying then
      s.apply_slot := s.apply_slot - 1;
    end;
    for k := 0 to SLOTS-2 do
      s.drain_due[k] := s.drain_due[k+1];
      s.walker.before[k] := s.walker.before[k+1];
    end;
    s.drain_due[SLOTS-1] := false;
    s.walker.before[SLOTS-1] := false;
  end;
  for e : end_t do
    for k := 0 to SLOTS-2 do
      port_output[e].before[k] := port_output[e].before[k+1];
    end;
    port_output[e].before[SLOTS-1] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  for j : slot_t do clear_entry(tracker[j]); end;
  entries := 0;
  for e : end_t do
    count[e] := 0;
    credit[e] := 0;
    enabled[e] := true;
    owed_old[e] := 0;
    was_reset[e] := false;
    clear_response(port_output[e]);
    endpoint[e].held := false;
    endpoint[e].length := 0;
    endpoint[e].waiting := false;
    undefine endpoint[e].request;
  end;
  ctx_sram := 0;
  ctx_write_due := false;
  clear_slice(slice);
  for p : page_t do
    pte_ver[p] := 0;
    safe_pte[p] := 0;
  end;
  root_ver := 0;
  safe_root := 0;
  issued := 0;
  core_resets := 0;
  port_resets := 0;
  strays := 0;
  window := false;
end;

-- ----------------------------------------------------------------------------
-- Management and memory
-- ----------------------------------------------------------------------------
ruleset p : page_t do
  rule "remap page"
    TRAFFIC & pte_ver[p] = 0
  ==>
  begin
    pte_ver[p] := 1;
  end;
end;

rule "root write"
  TRAFFIC & root_ver < ROOT_WRITES
==>
begin
  root_ver := 1;
  ctx_write_due := true;
end;

rule "root write lands"
  ctx_write_due
==>
begin
  ctx_sram := root_ver;
  ctx_write_due := false;
end;

procedure issue(scope : scope_t);
begin
  alias t : tracker[entries] do
    t.stage := HELD;
    t.sd.scope := scope;
    t.need_root := root_ver;
    t.need_pte := pte_ver;
  end;
  entries := entries + 1;
  issued := issued + 1;
end;

ruleset p : page_t do
  rule "page shootdown"
    issued < SD_BUDGET & entries < SLOTS & !window
    & !(DR6_CTX_ORDER & ctx_write_due)
  ==>
  begin
    issue(PAGE_SCOPE);
    tracker[entries-1].sd.page := p;
  end;
end;

rule "context shootdown"
  issued < SD_BUDGET & entries < SLOTS & !window
  & !(DR6_CTX_ORDER & ctx_write_due)
==>
begin
  issue(CTX_SCOPE);
end;

ruleset e : end_t do
  rule "port enable"
    PORT_CONTROL & !enabled[e] & count[e] = 0 & CASE5_RULE != 0
    & (CASE5_RULE != 1 | owed_old[e] = 0)
    & (CASE5_RULE != 2 | !window)
  ==>
  begin
    enabled[e] := true;
    was_reset[e] := false;
  end;

  rule "port disable"
    PORT_CONTROL & enabled[e]
  ==>
  begin
    enabled[e] := false;
  end;

  rule "ack clear"
    PORT_CONTROL & !enabled[e] & (count[e] > 0 | credit[e] > 0)
    & ((!endpoint[e].held & endpoint[e].length = 0)
       | (CLEAR_RULE = 0 & was_reset[e])
       | (CLEAR_RULE = 1 & endpoint[e].held))
  ==>
  begin
    count[e] := 0;
    credit[e] := 0;
  end;

  -- A held endpoint has dropped its translations and its invalidations.
  rule "port reset held"
    !endpoint[e].held & port_resets < PORT_RESETS
  ==>
  begin
    port_resets := port_resets + 1;
    endpoint[e].held := true;
    endpoint[e].length := 0;
    owed_old[e] := 0;
    was_reset[e] := true;
  end;

  rule "port reset released"
    endpoint[e].held
  ==>
  begin
    endpoint[e].held := false;
  end;
end;

rule "core reset"
  core_resets < CORE_RESETS
==>
begin
  core_resets := core_resets + 1;
  for j : slot_t do clear_entry(tracker[j]); end;
  entries := 0;
  for e : end_t do
    count[e] := 0;
    credit[e] := 0;
    if CASE5_RULE != 0 then
      enabled[e] := false;
    end;
    owed_old[e] := endpoint[e].length;
    clear_response(port_output[e]);
    endpoint[e].waiting := false;
    undefine endpoint[e].request;
  end;
  clear_slice(slice);
  -- Roots are written again before traffic resumes; a write in flight is lost.
  ctx_sram := root_ver;
  ctx_write_due := false;
  window := CASE5_RULE = 2;
end;

rule "quiet window closed"
  window & forall e : end_t do owed_old[e] = 0 | endpoint[e].held end
==>
begin
  window := false;
end;

-- ----------------------------------------------------------------------------
-- Endpoints
-- ----------------------------------------------------------------------------
ruleset e : end_t; p : page_t do
  rule "request looked up"
    TRAFFIC & !endpoint[e].held & !endpoint[e].waiting
  ==>
  begin
    endpoint[e].waiting := true;
    endpoint[e].request := p;
    lookup(p, e);
  end;
end;

ruleset e : end_t do
  rule "response handed over at pin"
    port_output[e].valid
  ==>
  begin
    assert !stale_at(e, port_output[e].xlate, port_output[e].page) "stale response handed over";
    endpoint[e].waiting := false;
    undefine endpoint[e].request;
    clear_response(port_output[e]);
  end;

  rule "invalidation acknowledged"
    !endpoint[e].held & endpoint[e].length > 0
  ==>
  begin
    endpoint[e].length := endpoint[e].length - 1;
    pulse(e);
  end;

  rule "stray pulse"
    !endpoint[e].held & endpoint[e].length = 0 & strays < STRAYS
  ==>
  begin
    strays := strays + 1;
    pulse(e);
  end;
end;

-- ----------------------------------------------------------------------------
-- Tracker
-- ----------------------------------------------------------------------------
ruleset j : slot_t do
  rule "send to slices"
    j < entries & tracker[j].stage = HELD
    & forall i : slot_t do i < j -> (tracker[i].stage != HELD & tracker[i].stage != SENT) end
  ==>
  begin
    tracker[j].stage := SENT;
    alias s : slice do
      assert !s.applying "shootdown while another is applied";
      s.applying := true;
      s.apply_slot := j;
      for p : page_t do
        s.inv_due[p] := s.cached[p] & covers(tracker[j].sd, p);
      end;
      if s.walker.stage != IDLE then
        if covers(tracker[j].sd, s.walker.page) then
          if s.walker.stage = DONE then
            restart_walker(s.walker);
          else
            s.walker.dropped := true;
            for i : slot_t do s.walker.before[i] := false; end;
          end;
        elsif !s.walker.dropped then
          s.walker.before[j] := true;
        end;
      end;
    end;
  end;

  rule "broadcast"
    j < entries & tracker[j].stage = APPLIED
    & forall i : slot_t do i < j -> tracker[i].stage = BROADCAST end
    & (!DR3_HANDOVER | forall e : end_t do !port_output[e].before[j] end)
  ==>
  begin
    tracker[j].stage := BROADCAST;
    for e : end_t do
      port_output[e].before[j] := false;
      if (CASE1_COUNT_ALL | enabled[e]) & count[e] < COUNT_MAX then
        count[e] := count[e] + 1;
      end;
      if !endpoint[e].held then
        assert endpoint[e].length < QUEUE "invalidation queue overflow";
        endpoint[e].length := endpoint[e].length + 1;
      end;
    end;
  end;
end;

rule "completion"
  entries > 0 & tracker[0].stage = BROADCAST
  & tracker[0].drained
  & forall e : end_t do enabled[e] -> acked(e) end
==>
begin
  for e : end_t do
    assert !(enabled[e] & !endpoint[e].held & endpoint[e].length >= broadcasts())
      "completion before an enabled port took the invalidation";
  end;
  alias t : tracker[0] do
    if t.sd.scope = CTX_SCOPE then
      safe_root := t.need_root;
      safe_pte := t.need_pte;
    else
      safe_pte[t.sd.page] := t.need_pte[t.sd.page];
    end;
  end;
  if !DR4_BROADCASTS then
    for e : end_t do
      if credit[e] > 0 then credit[e] := credit[e] - 1; end;
    end;
  end;
  retire_head();
end;

-- ----------------------------------------------------------------------------
-- Slices
-- ----------------------------------------------------------------------------
ruleset p : page_t do
  rule "invalidation written"
    slice.inv_due[p]
  ==>
  begin
    slice.cached[p] := false;
    undefine slice.entry[p];
    slice.inv_due[p] := false;
  end;
end;

rule "applied"
  slice.applying & forall p : page_t do !slice.inv_due[p] end
==>
var j : slot_t;
begin
  j := slice.apply_slot;
  assert tracker[j].stage = SENT & !tracker[j].applied "sd_applied not expected";
  tracker[j].applied := true;
  tracker[j].stage := APPLIED;
  slice.applying := false;
  undefine slice.apply_slot;
  slice.drain_due[j] := true;
  for e : end_t do
    if port_output[e].valid then
      port_output[e].before[j] := true;
    end;
  end;
end;

ruleset j : slot_t do
  rule "drained"
    slice.drain_due[j]
    & forall i : slot_t do i < j -> !slice.drain_due[i] end
    & !(slice.walker.stage != IDLE & !slice.walker.dropped & slice.walker.before[j])
  ==>
  begin
    assert tracker[j].stage != FREE & tracker[j].stage != HELD & !tracker[j].drained "sd_drained not expected";
    tracker[j].drained := true;
    slice.drain_due[j] := false;
    slice.walker.before[j] := false;
  end;
end;

rule "fetch returns"
  slice.walker.stage = FETCH
==>
begin
  alias w : slice.walker do
    if w.dropped then
      restart_walker(w);
    else
      w.result.root := ctx_sram;
      w.result.pte := pte_ver[w.page];
      w.stage := DONE;
    end;
  end;
end;

rule "fill"
  slice.walker.stage = DONE & !slice.walker.filled & !slice.inv_due[slice.walker.page]
  & !(APPLY_FILL_WAIT & matches_applying(slice.walker.page))
==>
var p : page_t;
begin
  p := slice.walker.page;
  assert !slice.cached[p] "page filled twice";
  assert !stale(slice.walker.result, p) "stale fill";
  slice.cached[p] := true;
  slice.entry[p] := slice.walker.result;
  slice.walker.filled := true;
end;

rule "walk retires"
  slice.walker.stage = DONE & slice.walker.filled
  & forall e : end_t do !slice.walker.waiters[e] end
==>
begin
  clear_walker(slice.walker);
end;

ruleset e : end_t do
  rule "walk response"
    slice.walker.stage = DONE & slice.walker.waiters[e]
  ==>
  begin
    produce(slice.walker.page, e, slice.walker.result);
    slice.walker.waiters[e] := false;
  end;

  rule "fresh lookup"
    slice.queued[e]
  ==>
  begin
    slice.queued[e] := false;
    lookup(endpoint[e].request, e);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "no stale cache entry"
  forall p : page_t do slice.cached[p] -> !stale(slice.entry[p], p) end;

invariant "no stale walk result"
  slice.walker.stage = DONE -> !stale(slice.walker.result, slice.walker.page);

invariant "no stale response on its way"
  forall e : end_t do
    port_output[e].valid -> !stale(port_output[e].xlate, port_output[e].page)
  end;

liveness "every request answered and every shootdown completed"
  entries = 0 & forall e : end_t do !endpoint[e].waiting end;
