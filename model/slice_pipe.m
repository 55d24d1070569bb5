-- ============================================================================
-- slice_pipe.m : slice walk cache pipeline, one clock edge a step
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and switches
-- ----------------------------------------------------------------------------
const
  PAGES           : 2;      -- both in the one set
  PORTS           : 2;
  WAYS            : 2;
  WALKERS         : 2;
  SD_BUDGET       : 2;

  -- Each fix below is turned off by one variant of model.mk.
  DR9_RELOOKUP    : true;   -- miss filled behind its lookup goes back for a fresh lookup
  FORCED_MISS     : true;   -- lookup that an applying shootdown covers is a miss
  APPLY_FILL_WAIT : true;   -- fill that an applying shootdown covers waits for sd_applied
  MERGE_DROPPED   : true;   -- a dropped walker still owns its page for the merge

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  page_t   : 0..PAGES-1;
  port_t   : 0..PORTS-1;
  way_t    : 0..WAYS-1;
  walker_t : 0..WALKERS-1;
  sd_t     : 0..SD_BUDGET-1;
  sd_n     : 0..SD_BUDGET;
  ver_t    : 0..1;

  line_t : record
    valid : boolean;
    page  : page_t;
    ver   : ver_t;
  end;

  -- r0 input register, r1 after the SRAM edge, r2 hit register
  kind_t : enum { NONE, REQUEST, PLAIN_SLOT, RSP_SLOT, LOOKUP, RESPOND, INV_READ };

  stage_t : record
    kind   : kind_t;
    port   : port_t;
    page   : page_t;
    hit    : boolean;
    ver    : ver_t;
    filled : boolean;   -- the page was filled after this lookup read the set
    before : boolean;   -- response made before the shootdown arrived
  end;

  walk_stage_t : enum { IDLE, FETCH, DONE };

  walk_t : record
    stage   : walk_stage_t;
    page    : page_t;
    dropped : boolean;
    filled  : boolean;
    ver     : ver_t;
    waiters : array [port_t] of boolean;
    before  : array [sd_t] of boolean;
  end;

  inv_stage_t : enum { INV_IDLE, READ_DUE, READ_BUSY, WRITE_DUE };

  shootdown_t : record
    all  : boolean;
    page : page_t;
    need : array [page_t] of ver_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  r0          : stage_t;
  r1          : stage_t;
  r2          : stage_t;
  cache       : array [way_t] of line_t;
  pointer     : way_t;
  walker      : array [walker_t] of walk_t;
  queued      : array [port_t] of boolean;
  busy        : array [port_t] of boolean;
  request     : array [port_t] of page_t;
  plain_asked : boolean;
  rsp_asked   : array [port_t] of boolean;

  -- shootdowns
  sd          : array [sd_t] of shootdown_t;
  arrived     : sd_n;
  applying    : boolean;
  inv         : inv_stage_t;
  inv_ways    : array [way_t] of boolean;
  applied     : array [sd_t] of boolean;
  drained     : array [sd_t] of boolean;
  completed   : sd_n;

  -- memory
  pte_ver     : array [page_t] of ver_t;
  safe        : array [page_t] of ver_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function covers(k : sd_t; p : page_t) : boolean;
begin
  return sd[k].all | sd[k].page = p;
end;

function current() : sd_t;
begin
  return arrived - 1;
end;

function applying_covers(p : page_t) : boolean;
begin
  return applying & covers(current(), p);
end;

-- older than a shootdown whose sd_applied has been sent
function stale(p : page_t; v : ver_t) : boolean;
begin
  if v < safe[p] then
    return true;
  end;
  for k : sd_t do
    if k < arrived & applied[k] & covers(k, p) & v < sd[k].need[p] then
      return true;
    end;
  end;
  return false;
end;

function inv_pending() : boolean;
begin
  return inv != INV_IDLE;
end;

procedure clear_stage(var s : stage_t);
begin
  s.kind := NONE;
  undefine s.port;
  undefine s.page;
  undefine s.hit;
  undefine s.ver;
  undefine s.filled;
  undefine s.before;
end;

procedure clear_walker(var w : walk_t);
begin
  w.stage := IDLE;
  undefine w.page;
  w.dropped := false;
  w.filled := false;
  undefine w.ver;
  for e : port_t do w.waiters[e] := false; end;
  for k : sd_t do w.before[k] := false; end;
end;

procedure restart(var w : walk_t);
begin
  w.stage := FETCH;
  w.dropped := false;
  w.filled := false;
  undefine w.ver;
  for k : sd_t do w.before[k] := false; end;
end;

function owns(w : walker_t; p : page_t) : boolean;
begin
  return walker[w].stage != IDLE & walker[w].page = p
         & (MERGE_DROPPED | !walker[w].dropped);
end;

function holds(v : way_t; p : page_t) : boolean;
begin
  return cache[v].valid & cache[v].page = p;
end;

-- fill the way of the first invalid line, else the round-robin way
procedure fill(w : walker_t);
var way : way_t;
var p : page_t;
begin
  p := walker[w].page;
  assert !exists v : way_t do holds(v, p) end "page filled twice into the set";
  assert !stale(p, walker[w].ver) "stale fill";
  if exists v : way_t do !cache[v].valid end then
    for v : way_t do
      if !cache[v].valid then way := v; end;
    end;
  else
    way := pointer;
    pointer := (pointer + 1) % WAYS;
  end;
  cache[way].valid := true;
  cache[way].page := p;
  cache[way].ver := walker[w].ver;
  walker[w].filled := true;
  if r2.kind = LOOKUP & !r2.hit & r2.page = p then
    r2.filled := true;
  end;
  if forall e : port_t do !walker[w].waiters[e] end then
    clear_walker(walker[w]);
  end;
end;

-- a miss reaches the walk scheduler
procedure schedule(e : port_t; p : page_t; filled_behind : boolean);
var w : walker_t;
begin
  if exists x : walker_t do owns(x, p) end then
    for x : walker_t do
      if owns(x, p) then w := x; end;
    end;
    if walker[w].filled then
      queued[e] := true;
    else
      walker[w].waiters[e] := true;
    end;
  elsif DR9_RELOOKUP & filled_behind then
    queued[e] := true;
  elsif exists x : walker_t do walker[x].stage = IDLE end then
    for x : walker_t do
      if walker[x].stage = IDLE then w := x; end;
    end;
    walker[w].stage := FETCH;
    walker[w].page := p;
    walker[w].waiters[e] := true;
  else
    queued[e] := true;
  end;
end;

-- SRAM read of a lookup into r1
procedure read_lookup(e : port_t; p : page_t);
begin
  r1.kind := LOOKUP;
  r1.port := e;
  r1.page := p;
  r1.filled := false;
  r1.before := false;
  r1.hit := exists v : way_t do holds(v, p) end;
  for v : way_t do
    if holds(v, p) then
      r1.ver := cache[v].ver;
    end;
  end;
end;

function fill_ready(w : walker_t) : boolean;
begin
  return walker[w].stage = DONE & !walker[w].filled
         & !inv_pending()
         & !(APPLY_FILL_WAIT & applying_covers(walker[w].page));
end;

function plain_work() : boolean;
begin
  return inv = READ_DUE | inv = WRITE_DUE
         | exists w : walker_t do fill_ready(w) end;
end;

function rsp_work(e : port_t) : boolean;
begin
  return queued[e]
         | exists w : walker_t do walker[w].stage = DONE & walker[w].waiters[e] end;
end;

function applied_ready() : boolean;
begin
  return applying & !inv_pending()
         & !(r1.kind = RESPOND & r1.before) & !(r1.kind = LOOKUP & r1.before)
         & !(r2.kind = RESPOND & r2.before) & !(r2.kind = LOOKUP & r2.before)
         & !exists w : walker_t do
              walker[w].stage = DONE & walker[w].before[current()]
              & exists e : port_t do walker[w].waiters[e] end
            end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------
startstate "reset"
begin
  clear_stage(r0);
  clear_stage(r1);
  clear_stage(r2);
  for v : way_t do
    cache[v].valid := false;
    undefine cache[v].page;
    undefine cache[v].ver;
    inv_ways[v] := false;
  end;
  pointer := 0;
  for w : walker_t do clear_walker(walker[w]); end;
  for e : port_t do
    queued[e] := false;
    busy[e] := false;
    undefine request[e];
    rsp_asked[e] := false;
  end;
  plain_asked := false;
  for k : sd_t do
    undefine sd[k];
    applied[k] := false;
    drained[k] := false;
  end;
  arrived := 0;
  applying := false;
  inv := INV_IDLE;
  completed := 0;
  for p : page_t do
    pte_ver[p] := 0;
    safe[p] := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Memory and tracker
-- ----------------------------------------------------------------------------
ruleset p : page_t do
  rule "remap page"
    pte_ver[p] = 0
  ==>
  begin
    pte_ver[p] := 1;
  end;
end;

rule "shootdown completed"
  completed < arrived & applied[completed] & drained[completed]
==>
begin
  for p : page_t do
    if covers(completed, p) then
      safe[p] := sd[completed].need[p];
    end;
  end;
  completed := completed + 1;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------
-- input 0 none, 1..4 request (port, page), 5 plain slot, 6..7 slot with response
-- fetch 0 none, else the walker whose fetch returns
-- arrival 0 none, 1..2 page shootdown, 3 context shootdown
ruleset input : 0..7; fetch : 0..WALKERS; arrival : 0..3 do
  rule "clock"
    (input < 1 | input > 4 | !busy[(input - 1) / PAGES])
    & (input != 5 | plain_asked)
    & (input < 6 | rsp_asked[input - 6])
    & (fetch = 0 | walker[fetch - 1].stage = FETCH)
    & (arrival = 0 | (!applying & arrived < SD_BUDGET))
  ==>
  var send_applied : boolean;
  var k : sd_t;
  var w : walker_t;
  var p : page_t;
  var e : port_t;
  begin
    -- A response on out_valid in the cycle of sd_applied counts as after it.
    send_applied := applied_ready();
    if send_applied then
      applied[current()] := true;
    end;

    -- r2 leaves: out_valid or the walk scheduler
    if r2.kind = LOOKUP | r2.kind = RESPOND then
      if r2.hit | r2.kind = RESPOND then
        assert busy[r2.port] & request[r2.port] = r2.page "response without a request";
        assert !stale(r2.page, r2.ver) "stale response on out_valid";
        busy[r2.port] := false;
        undefine request[r2.port];
      else
        schedule(r2.port, r2.page, r2.filled);
      end;
    end;

    -- r1 to the hit register
    r2 := r1;
    if r2.kind = LOOKUP & r2.hit & FORCED_MISS & applying_covers(r2.page) then
      r2.hit := false;
      undefine r2.ver;
    end;
    if r2.kind = INV_READ then
      for v2 : way_t do
        inv_ways[v2] := cache[v2].valid & covers(current(), cache[v2].page);
      end;
      inv := WRITE_DUE;
      clear_stage(r2);
    end;

    -- r0 drives the SRAM
    clear_stage(r1);
    if r0.kind = REQUEST then
      read_lookup(r0.port, r0.page);
    elsif r0.kind = PLAIN_SLOT then
      if inv = WRITE_DUE then
        for v2 : way_t do
          if inv_ways[v2] then
            cache[v2].valid := false;
            undefine cache[v2].page;
            undefine cache[v2].ver;
          end;
          inv_ways[v2] := false;
        end;
        inv := INV_IDLE;
      elsif inv = READ_DUE then
        inv := READ_BUSY;
        r1.kind := INV_READ;
      else
        if exists w2 : walker_t do fill_ready(w2) end then
          for w2 : walker_t do
            if fill_ready(w2) then w := w2; end;
          end;
          fill(w);
        end;
      end;
    elsif r0.kind = RSP_SLOT then
      e := r0.port;
      if exists w2 : walker_t do walker[w2].stage = DONE & walker[w2].waiters[e] end then
        for w2 : walker_t do
          if walker[w2].stage = DONE & walker[w2].waiters[e] then w := w2; end;
        end;
        r1.kind := RESPOND;
        r1.port := e;
        r1.page := walker[w].page;
        r1.hit := false;
        r1.ver := walker[w].ver;
        r1.before := false;
        walker[w].waiters[e] := false;
        if walker[w].filled & forall e2 : port_t do !walker[w].waiters[e2] end then
          clear_walker(walker[w]);
        end;
      elsif queued[e] then
        queued[e] := false;
        read_lookup(e, request[e]);
      end;
    end;

    -- fetch return
    if fetch != 0 then
      alias x : walker[fetch - 1] do
        if x.dropped then
          restart(x);
        else
          x.stage := DONE;
          x.ver := pte_ver[x.page];
        end;
      end;
    end;

    -- shootdown arrival: drop marks, epochs, invalidation
    if arrival != 0 then
      k := arrived;
      sd[k].all := arrival = 3;
      if arrival = 3 then
        undefine sd[k].page;
      else
        sd[k].page := arrival - 1;
      end;
      sd[k].need := pte_ver;
      arrived := arrived + 1;
      applying := true;
      inv := READ_DUE;
      if r1.kind = LOOKUP | r1.kind = RESPOND then
        r1.before := true;
      end;
      if r2.kind = LOOKUP | r2.kind = RESPOND then
        r2.before := true;
      end;
      for w2 : walker_t do
        alias x : walker[w2] do
          if x.stage != IDLE then
            if covers(k, x.page) then
              if x.stage = DONE then
                restart(x);
              elsif !x.dropped then
                x.dropped := true;
                for i : sd_t do x.before[i] := false; end;
              end;
            elsif !x.dropped then
              x.before[k] := true;
            end;
          end;
        end;
      end;
    end;

    -- sd_applied and sd_drained, in shootdown order
    if send_applied then
      applying := false;
    end;
    for i : sd_t do
      if i < arrived & applied[i] & !drained[i]
         & (i = 0 | drained[i - 1])
         & !exists w2 : walker_t do
              walker[w2].stage != IDLE & !walker[w2].dropped & walker[w2].before[i]
            end then
        drained[i] := true;
      end;
    end;

    -- input register
    clear_stage(r0);
    if input >= 1 & input <= 4 then
      e := (input - 1) / PAGES;
      p := (input - 1) % PAGES;
      r0.kind := REQUEST;
      r0.port := e;
      r0.page := p;
      busy[e] := true;
      request[e] := p;
    elsif input = 5 then
      r0.kind := PLAIN_SLOT;
    elsif input >= 6 then
      r0.kind := RSP_SLOT;
      r0.port := input - 6;
    end;

    -- slot requests for the work that no granted slot covers
    if input = 5 then
      plain_asked := false;
    end;
    if input >= 6 then
      rsp_asked[input - 6] := false;
    end;
    if !plain_asked & r0.kind != PLAIN_SLOT & plain_work() then
      plain_asked := true;
    end;
    for e2 : port_t do
      if !rsp_asked[e2] & !(r0.kind = RSP_SLOT & r0.port = e2) & rsp_work(e2) then
        rsp_asked[e2] := true;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "one line a page in the set"
  forall a : way_t do forall b : way_t do
    a != b & cache[a].valid & cache[b].valid -> cache[a].page != cache[b].page
  end end;

invariant "one owner walker a page"
  forall a : walker_t do forall b : walker_t do
    a != b & walker[a].stage != IDLE & walker[b].stage != IDLE -> walker[a].page != walker[b].page
  end end;

invariant "no stale line after sd_applied"
  forall v : way_t do cache[v].valid -> !stale(cache[v].page, cache[v].ver) end;

invariant "every waiting request has a way forward"
  forall e : port_t do
    busy[e] ->
      (r0.kind = REQUEST & r0.port = e)
      | ((r1.kind = LOOKUP | r1.kind = RESPOND) & r1.port = e)
      | ((r2.kind = LOOKUP | r2.kind = RESPOND) & r2.port = e)
      | queued[e]
      | exists w : walker_t do walker[w].stage != IDLE & walker[w].waiters[e] end
  end;

liveness "every request answered and every shootdown applied"
  !applying & forall e : port_t do !busy[e] end;
