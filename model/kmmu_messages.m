-- =============================================================================
-- kmmu_messages.m    Walk, L2, fill and invalidation messages
-- =============================================================================

const
  WALKS             : 2;

  -- memory changes that the environment may make (one each)
  CHANGE_HOST0      : true;   -- host entry of page 0 removed
  CHANGE_HOST1      : true;   -- host entry of page 1 added
  CHANGE_GUEST2     : false;  -- level-2 guest entry removed
  CHANGE_LEAF       : true;   -- leaf entry moved from page 0 to page 1
  NESTED_WALKS      : true;   -- requests of kind 0 allowed

  -- draft rules that the model showed to fail (false: proposed rule)
  BUG_RELOOKUP          : false;  -- repeated lookup after the walk's own fill
  BUG_FETCHED_AT_MISS   : false;  -- with BUG_RELOOKUP: fetched set at the miss
  BUG_RESTART_AT_MARK   : false;
  BUG_ACK_IGNORES_DONE  : false;
  BUG_DROP_MID_FILL     : false;

  ROOT              : 0;

  LOC_HOST0         : 0;
  LOC_HOST1         : 1;
  LOC_GUEST2        : 2;
  LOC_LEAF          : 3;

type
  walk_t     : 0..WALKS-1;
  page_t     : 0..1;
  loc_t      : 0..3;
  ver_t      : 0..1;
  beat_t     : 0..3;

  kind_t     : enum { NESTED, HOSTONLY };
  step_t     : enum { H0, G2, H3, G1, H4 };
  wstate_t   : enum { W_FREE, W_READY, W_L2, W_DONE, W_SENDING };
  status_t   : enum { TRANSLATED, GUEST_FAULT, HOST_FAULT };
  rclass_t   : enum { R_GROUP, R_GUEST, R_LEAF };
  rstate_t   : enum { R_NONE, R_QUEUED, R_SAMPLED, R_BEATS };
  itype_t    : enum { INV_HOST, INV_GUEST, INV_PARTITION };
  istate_t   : enum { I_IDLE, I_VALID, I_WINDOW, I_ACKWAIT };

  walk_r : record
    state     : wstate_t;
    kind      : kind_t;
    page      : page_t;
    step      : step_t;
    gppn      : page_t;
    known     : array [page_t] of boolean;
    pwc_known : boolean;
    fetched   : boolean;        -- repeated-lookup rule only
    restart   : boolean;
    drop      : boolean;
    status    : status_t;
    used      : array [loc_t] of ver_t;
    req_host1 : ver_t;
  end;

  read_r : record
    state     : rstate_t;
    class     : rclass_t;
    beat      : beat_t;
    data      : array [page_t] of ver_t;
    poison    : boolean;
    dropping  : boolean;
  end;

  inv_r : record
    state     : istate_t;
    kind      : itype_t;
    page      : page_t;
    covers    : array [loc_t] of boolean;
  end;

var
  walks      : array [walk_t] of walk_r;
  reads      : array [walk_t] of read_r;
  inv        : inv_r;

  -- memory and its history
  mem        : array [loc_t] of ver_t;
  pending    : array [loc_t] of boolean;
  acked      : array [loc_t] of ver_t;

  -- host-group cache, one index, one group of two slots
  hgc_tag    : boolean;
  hgc_entry  : array [page_t] of ver_t;
  hvalid     : array [page_t] of boolean;

  -- page-walk cache, one index
  pwc_tag    : boolean;
  pwc_data   : ver_t;
  pvalid     : boolean;

  -- L2 return and response register
  beat_owner : walk_t;
  fill_busy  : boolean;
  rsp_busy   : boolean;

-- -----------------------------------------------------------------------------
-- Memory contents by version
-- -----------------------------------------------------------------------------

function host_loc(p : page_t) : loc_t;
begin
  if p = 0 then return LOC_HOST0; else return LOC_HOST1; end;
end;

function host_valid(p : page_t; v : ver_t) : boolean;
begin
  if p = 0 then return v = 0; else return v = 1; end;
end;

function guest2_valid(v : ver_t) : boolean;
begin
  return v = 0;
end;

function leaf_target(v : ver_t) : page_t;
begin
  return v;
end;

function needs_inval(l : loc_t) : boolean;
begin
  return l != LOC_HOST1;
end;

-- -----------------------------------------------------------------------------
-- Walk helpers
-- -----------------------------------------------------------------------------

function active(w : walk_t) : boolean;
begin
  return walks[w].state = W_READY | walks[w].state = W_L2;
end;

function host_step(w : walk_t) : boolean;
begin
  return walks[w].step = H0 | walks[w].step = H3 | walks[w].step = H4;
end;

function window_match(w : walk_t) : boolean;
begin
  return inv.state = I_WINDOW & inv.kind = INV_HOST & walks[w].known[inv.page];
end;

function done_match(w : walk_t) : boolean;
begin
  if walks[w].state != W_DONE & walks[w].state != W_SENDING then return false; end;
  if BUG_ACK_IGNORES_DONE then return false; end;
  switch inv.kind
  case INV_HOST:      return walks[w].known[inv.page];
  case INV_GUEST:     return walks[w].kind = NESTED;
  case INV_PARTITION: return true;
  end;
  return false;
end;

procedure start_walk(w : walk_t);
begin
  alias wk : walks[w] do
    wk.state := W_READY;
    wk.restart := false;
    wk.drop := false;
    wk.fetched := false;
    wk.pwc_known := false;
    undefine wk.used;
    undefine wk.status;
    for p : page_t do wk.known[p] := false; end;
    if wk.kind = NESTED then
      wk.step := H0;
      wk.gppn := ROOT;
    else
      wk.step := H4;
      wk.gppn := wk.page;
    end;
    wk.known[wk.gppn] := true;
  end;
end;

procedure finish(w : walk_t; s : status_t);
begin
  walks[w].state := W_DONE;
  walks[w].status := s;
  walks[w].fetched := false;
  undefine walks[w].gppn;
  undefine walks[w].step;
end;

procedure queue_read(w : walk_t; c : rclass_t);
begin
  assert reads[w].state = R_NONE "walk has two L2 reads out";
  reads[w].state := R_QUEUED;
  reads[w].class := c;
  reads[w].poison := false;
  walks[w].state := W_L2;
end;

-- a walk that is marked restarts now if it waits to issue, else at its last beat
procedure mark(w : walk_t);
begin
  if walks[w].state = W_READY then
    start_walk(w);
  elsif walks[w].state = W_L2 then
    walks[w].restart := true;
    walks[w].drop := true;
    if BUG_RESTART_AT_MARK then
      start_walk(w);
    end;
  end;
end;

procedure next_host_step(w : walk_t; s : step_t; p : page_t);
begin
  walks[w].step := s;
  walks[w].gppn := p;
  walks[w].known[p] := true;
  walks[w].fetched := false;
  walks[w].state := W_READY;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate
begin
  undefine walks;
  for w : walk_t do
    walks[w].state := W_FREE;
  end;
  undefine reads;
  for w : walk_t do
    reads[w].state := R_NONE;
  end;
  undefine inv;
  inv.state := I_IDLE;
  for l : loc_t do
    mem[l] := 0;
    pending[l] := false;
    acked[l] := 0;
  end;
  hgc_tag := false;
  undefine hgc_entry;
  for p : page_t do hvalid[p] := false; end;
  pwc_tag := false;
  undefine pwc_data;
  pvalid := false;
  undefine beat_owner;
  fill_busy := false;
  rsp_busy := false;
end;

-- -----------------------------------------------------------------------------
-- Requests
-- -----------------------------------------------------------------------------

ruleset w : walk_t; k : kind_t; p : page_t do
  rule "miss request"
    walks[w].state = W_FREE
    & (k = HOSTONLY | (NESTED_WALKS & p = 0))
  ==>
  begin
    walks[w].kind := k;
    walks[w].page := p;
    walks[w].req_host1 := mem[LOC_HOST1];
    start_walk(w);
  end;
end;

-- -----------------------------------------------------------------------------
-- Lookups (one per walk step, atomic here)
-- -----------------------------------------------------------------------------

ruleset w : walk_t do
  rule "lookup"
    walks[w].state = W_READY & !fill_busy
  ==>
  var g : page_t;
      v : ver_t;
      hit : boolean;
      full : boolean;
  begin
    alias wk : walks[w] do
    if window_match(w) then
      -- result discarded while the host window is open on this page
      start_walk(w);
    elsif host_step(w) then
      g := wk.gppn;
      hit := hgc_tag & hvalid[g] & host_valid(g, hgc_entry[g]);
      full := hgc_tag & (forall p : page_t do hvalid[p] endforall);
      if hit then
        wk.used[host_loc(g)] := hgc_entry[g];
        switch wk.step
        case H0: wk.step := G2; wk.fetched := false; undefine wk.gppn;
        case H3: wk.step := G1; wk.fetched := false; undefine wk.gppn;
        case H4: finish(w, TRANSLATED);
        end;
      elsif BUG_RELOOKUP & full & wk.fetched then
        wk.used[host_loc(g)] := hgc_entry[g];
        finish(w, HOST_FAULT);
      else
        if BUG_FETCHED_AT_MISS then
          wk.fetched := true;
        end;
        queue_read(w, R_GROUP);
      end;
    elsif wk.step = G2 then
      wk.pwc_known := true;
      if pvalid & pwc_tag & guest2_valid(pwc_data) then
        wk.used[LOC_GUEST2] := pwc_data;
        next_host_step(w, H3, 0);
      else
        queue_read(w, R_GUEST);
      end;
    else
      queue_read(w, R_LEAF);
    end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- L2 (environment): accept, sample memory, return four beats
-- -----------------------------------------------------------------------------

ruleset w : walk_t do
  -- the line is read from memory when the L2 accepts the request
  rule "l2 accept"
    reads[w].state = R_QUEUED
  ==>
  begin
    reads[w].state := R_SAMPLED;
    if reads[w].class = R_GROUP then
      reads[w].data[0] := mem[LOC_HOST0];
      reads[w].data[1] := mem[LOC_HOST1];
    elsif reads[w].class = R_GUEST then
      reads[w].data[0] := mem[LOC_GUEST2];
    else
      reads[w].data[0] := mem[LOC_LEAF];
    end;
  end;

  -- a dropped read still in the request queue may be taken back
  rule "withdraw dropped read"
    reads[w].state = R_QUEUED & walks[w].drop
  ==>
  begin
    undefine reads[w];
    reads[w].state := R_NONE;
    start_walk(w);
  end;

  rule "l2 beat"
    (reads[w].state = R_SAMPLED & isundefined(beat_owner))
    | (reads[w].state = R_BEATS & beat_owner = w)
  ==>
  var k : beat_t;
      v : ver_t;
      g : page_t;
      other : boolean;
  begin
    if reads[w].state = R_SAMPLED then
      reads[w].state := R_BEATS;
      reads[w].beat := 0;
      reads[w].dropping := walks[w].drop;
      beat_owner := w;
    end;
    k := reads[w].beat;
    assert walks[w].state = W_L2 "beat for a walk that has no read out";
    if BUG_DROP_MID_FILL then
      reads[w].dropping := walks[w].drop;
    end;

    -- host group fill: a restart mark after beat 0 turns the rest into a poisoned fill
    if reads[w].class = R_GROUP then
      fill_busy := k != 3;
      if !reads[w].dropping then
        if k < 2 then
          hgc_entry[k] := reads[w].data[k];
        elsif k = 3 then
          hgc_tag := true;
          for p : page_t do
            hvalid[p] := !(reads[w].poison | walks[w].drop);
          end;
        end;
      end;
    end;

    if k != 3 then
      reads[w].beat := k + 1;
    else
      -- last beat: the read is over
      undefine beat_owner;
      v := reads[w].data[0];

      -- a group written by another walk's read does not count as fetched
      if BUG_RELOOKUP & reads[w].class = R_GROUP & !reads[w].dropping & !BUG_FETCHED_AT_MISS then
        for o : walk_t do
          other := o != w & active(o) & host_step(o);
          if other then
            walks[o].fetched := false;
          end;
        end;
      end;

      if walks[w].drop then
        start_walk(w);
      elsif reads[w].class = R_GROUP & BUG_RELOOKUP then
        walks[w].state := W_READY;
        if !BUG_FETCHED_AT_MISS then
          walks[w].fetched := !reads[w].poison;
        end;
      elsif reads[w].class = R_GROUP then
        -- the host step ends with the walk's own entry from this read
        g := walks[w].gppn;
        v := reads[w].data[g];
        walks[w].used[host_loc(g)] := v;
        if !host_valid(g, v) then
          finish(w, HOST_FAULT);
        else
          switch walks[w].step
          case H0: walks[w].step := G2; walks[w].state := W_READY; undefine walks[w].gppn;
          case H3: walks[w].step := G1; walks[w].state := W_READY; undefine walks[w].gppn;
          case H4: finish(w, TRANSLATED);
          end;
        end;
      elsif reads[w].class = R_GUEST then
        walks[w].used[LOC_GUEST2] := v;
        if guest2_valid(v) then
          pwc_tag := true;
          pwc_data := v;
          pvalid := !reads[w].poison;
          next_host_step(w, H3, 0);
        else
          finish(w, GUEST_FAULT);
        end;
      else
        walks[w].used[LOC_LEAF] := v;
        next_host_step(w, H4, leaf_target(v));
        if window_match(w) then
          mark(w);
        end;
      end;
      undefine reads[w];
      reads[w].state := R_NONE;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Responses
-- -----------------------------------------------------------------------------

ruleset w : walk_t do
  rule "load response register"
    walks[w].state = W_DONE & !rsp_busy
  ==>
  begin
    walks[w].state := W_SENDING;
    rsp_busy := true;
  end;

  rule "response taken"
    walks[w].state = W_SENDING
  ==>
  begin
    for l : loc_t do
      if !isundefined(walks[w].used[l]) then
        assert l != LOC_HOST1 | walks[w].used[l] >= walks[w].req_host1
          "response older than its request";
        assert walks[w].used[l] >= acked[l]
          "stale translation delivered after inv_ack";
      end;
    end;
    undefine walks[w];
    walks[w].state := W_FREE;
    rsp_busy := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Memory changes and invalidations (environment)
-- -----------------------------------------------------------------------------

ruleset l : loc_t do
  rule "change memory"
    mem[l] = 0
    & ((l = LOC_HOST0 & CHANGE_HOST0) | (l = LOC_HOST1 & CHANGE_HOST1)
       | (l = LOC_GUEST2 & CHANGE_GUEST2) | (l = LOC_LEAF & CHANGE_LEAF))
  ==>
  begin
    mem[l] := 1;
    pending[l] := needs_inval(l);
  end;
end;

ruleset t : itype_t; p : page_t do
  rule "inv_valid"
    inv.state = I_IDLE
    & ((t = INV_HOST & pending[host_loc(p)])
       | (t = INV_GUEST & p = 0 & (pending[LOC_GUEST2] | pending[LOC_LEAF]))
       | (t = INV_PARTITION & p = 0 & exists l : loc_t do pending[l] endexists))
  ==>
  begin
    inv.state := I_VALID;
    inv.kind := t;
    if t = INV_HOST then inv.page := p; end;
  end;
end;

rule "register invalidation"
  inv.state = I_VALID
==>
begin
  for l : loc_t do
    switch inv.kind
    case INV_HOST:      inv.covers[l] := l = host_loc(inv.page);
    case INV_GUEST:     inv.covers[l] := l = LOC_GUEST2 | l = LOC_LEAF;
    case INV_PARTITION: inv.covers[l] := true;
    end;
    if inv.covers[l] then pending[l] := false; end;
    inv.covers[l] := inv.covers[l] & (mem[l] = 1);
  end;

  switch inv.kind
  case INV_HOST:
    inv.state := I_WINDOW;
    for w : walk_t do
      if reads[w].state != R_NONE & reads[w].class = R_GROUP then
        reads[w].poison := true;
      end;
      if active(w) & walks[w].known[inv.page] then
        mark(w);
      end;
    end;
  case INV_GUEST:
    inv.state := I_ACKWAIT;
    pvalid := false;
    for w : walk_t do
      if reads[w].state != R_NONE & reads[w].class = R_GUEST then
        reads[w].poison := true;
      end;
      if active(w) & walks[w].kind = NESTED then
        mark(w);
      end;
    end;
  case INV_PARTITION:
    inv.state := I_ACKWAIT;
    pvalid := false;
    for p : page_t do hvalid[p] := false; end;
    for w : walk_t do
      if reads[w].state != R_NONE then
        reads[w].poison := true;
      end;
      if active(w) then
        mark(w);
      end;
    end;
  end;
end;

rule "probe"
  inv.state = I_WINDOW & !fill_busy
==>
begin
  if hgc_tag & host_valid(inv.page, hgc_entry[inv.page]) then
    hvalid[inv.page] := false;
  end;
  inv.state := I_ACKWAIT;
end;

rule "inv_ack"
  inv.state = I_ACKWAIT
  & forall w : walk_t do !done_match(w) endforall
==>
begin
  for l : loc_t do
    if inv.covers[l] then acked[l] := 1; end;
  end;
  undefine inv;
  inv.state := I_IDLE;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

-- beats 0 to 2 overwrite entries under the old tag and valid bits, and no
-- lookup or probe can issue before the last beat, so the check waits for it
invariant "no stale host entry held after inv_ack"
  !fill_busy ->
  forall p : page_t do
    (hgc_tag & hvalid[p] & host_valid(p, hgc_entry[p]))
    -> hgc_entry[p] >= acked[host_loc(p)]
  endforall;

invariant "no stale PWC entry held after inv_ack"
  (pwc_tag & pvalid) -> pwc_data >= acked[LOC_GUEST2];

invariant "one L2 read per walk"
  forall w : walk_t do
    reads[w].state != R_NONE -> walks[w].state = W_L2
  endforall;

invariant "beats of one read at a time"
  forall w : walk_t do
    reads[w].state = R_BEATS -> beat_owner = w
  endforall;

invariant "one response in the register"
  rsp_busy = (exists w : walk_t do walks[w].state = W_SENDING endexists)
  & (forall v : walk_t do forall w : walk_t do
       (v != w & walks[v].state = W_SENDING) -> walks[w].state != W_SENDING
     endforall endforall);

liveness "every walk and invalidation finishes"
  inv.state = I_IDLE & forall w : walk_t do walks[w].state = W_FREE endforall;

cover "host fault" exists w : walk_t do
  walks[w].state = W_SENDING & walks[w].status = HOST_FAULT endexists;
cover "dropped read" exists w : walk_t do
  reads[w].state = R_BEATS & walks[w].drop endexists;
cover "poisoned fill" !CHANGE_HOST0 | exists w : walk_t do
  reads[w].state = R_BEATS & reads[w].poison & !walks[w].drop endexists;
cover "translated nested walk" !NESTED_WALKS | exists w : walk_t do
  walks[w].state = W_SENDING & walks[w].kind = NESTED
  & walks[w].status = TRANSLATED endexists;
