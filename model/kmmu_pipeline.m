-- =============================================================================
-- kmmu_pipeline.m    Lookup pipeline, fills and invalidation, cycle by cycle
-- =============================================================================

const
  WALKS             : 2;

  -- memory changes that the environment may make (one each)
  CHANGE_HOST0      : true;   -- host entry of page 0 removed
  CHANGE_HOST1      : false;  -- host entry of page 1 added
  CHANGE_GUEST2     : false;  -- level-2 guest entry moved from page 0 to page 1
  NESTED_WALKS      : false;  -- requests of kind 0 allowed
  PARTITION_INV     : true;   -- partition invalidations allowed
  CONFLICT          : false;  -- page 1 in another group at the same index

  -- draft rules that the model showed to fail (false: proposed rule)
  BUG_DROP_MID_FILL     : false;
  BUG_POISON_READS_ONLY : false;
  BUG_RELOOKUP          : false;  -- repeated lookup after the walk's own fill

  LOC_HOST0         : 0;
  LOC_HOST1         : 1;
  LOC_GUEST2        : 2;

type
  walk_t     : 0..WALKS-1;
  walk_opt_t : 0..WALKS;        -- WALKS: none
  page_t     : 0..1;
  group_t    : 0..1;
  loc_t      : 0..2;
  ver_t      : 0..1;
  beat_t     : 0..3;

  kind_t     : enum { NESTED, HOSTONLY };
  step_t     : enum { G2, H4 };
  wstate_t   : enum { W_FREE, W_READY, W_PIPE, W_L2, W_DONE, W_SENDING };
  status_t   : enum { TRANSLATED, GUEST_FAULT, HOST_FAULT };
  rclass_t   : enum { R_GROUP, R_GUEST };
  rstate_t   : enum { R_NONE, R_QUEUED, R_SAMPLED, R_BEATS };
  op_t       : enum { OP_HOST_LOOKUP, OP_GUEST_LOOKUP, OP_PROBE, OP_HOST_FILL, OP_PWC_FILL };
  result_t   : enum { HIT, FULL_NO_MATCH, MISS };
  cached_t   : enum { NO_GROUP, GROUP0, GROUP1 };
  itype_t    : enum { INV_HOST, INV_GUEST, INV_PARTITION };
  istate_t   : enum { I_IDLE, I_VALID, I_WINDOW, I_SHORT1, I_SHORT2, I_ACKWAIT };

  walk_r : record
    state     : wstate_t;
    kind      : kind_t;
    page      : page_t;
    step      : step_t;
    gppn      : page_t;
    fetched   : boolean;        -- repeated-lookup rule only
    group_reads : 0..1;         -- group reads of the current host step
    restart   : boolean;
    drop      : boolean;
    status    : status_t;
    used      : array [loc_t] of ver_t;
    req_host1 : ver_t;
  end;

  read_r : record
    state     : rstate_t;
    class     : rclass_t;
    group     : group_t;
    data      : array [page_t] of ver_t;
    key_ver   : ver_t;          -- the walk's own entry in a group read
    poison    : boolean;
    marked    : boolean;
  end;

  -- one pipeline register; fields past op are filled in as the op moves on
  stage_r : record
    valid     : boolean;
    op        : op_t;
    walk      : walk_t;
    page      : page_t;
    beat      : beat_t;
    group     : group_t;
    drop      : boolean;
    poison    : boolean;
    marked    : boolean;
    ver       : ver_t;
    key_ver   : ver_t;
    tag_match : boolean;
    result    : result_t;
  end;

  beat_r : record
    valid     : boolean;
    walk      : walk_t;
    beat      : beat_t;
    class     : rclass_t;
    group     : group_t;
    drop      : boolean;
    poison    : boolean;
    marked    : boolean;
    ver       : ver_t;
    key_ver   : ver_t;
  end;

  inv_r : record
    state     : istate_t;
    kind      : itype_t;
    probe     : boolean;        -- probe issued
    covers    : array [loc_t] of boolean;
  end;

var
  walks      : array [walk_t] of walk_r;
  reads      : array [walk_t] of read_r;
  elder      : walk_opt_t;
  inv        : inv_r;

  mem        : array [loc_t] of ver_t;
  pending    : array [loc_t] of boolean;
  acked      : array [loc_t] of ver_t;

  -- macros and valid flops
  hgc_tag    : cached_t;
  hgc_entry  : array [page_t] of ver_t;
  hvalid     : array [page_t] of boolean;
  pwc_tag    : boolean;
  pwc_data   : ver_t;
  pvalid     : boolean;
  half       : boolean;         -- group written from beat 0 but not beat 3

  -- ISSUE, INDEX, READ/COMPARE and UPDATE registers
  iss        : stage_r;
  idx        : stage_r;
  cmp        : stage_r;
  upd        : stage_r;

  -- L2 return
  r1         : beat_r;
  rsp        : walk_opt_t;

-- -----------------------------------------------------------------------------
-- Memory contents by version
-- -----------------------------------------------------------------------------

function host_loc(p : page_t) : loc_t;
begin
  if p = 0 then return LOC_HOST0; else return LOC_HOST1; end;
end;

-- with CONFLICT each page has its own group, else both share group 0
function group_of(p : page_t) : group_t;
begin
  if CONFLICT then return p; else return 0; end;
end;

function cached(g : group_t) : cached_t;
begin
  if g = 0 then return GROUP0; else return GROUP1; end;
end;

function host_valid(p : page_t; v : ver_t) : boolean;
begin
  if p = 0 then return v = 0; end;
  return v = 1 | !CHANGE_HOST1;
end;

function guest2_target(v : ver_t) : page_t;
begin
  return v;
end;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function host_step(w : walk_t) : boolean;
begin
  return walks[w].step = H4;
end;

function in_flight(w : walk_t) : boolean;
begin
  return walks[w].state = W_READY | walks[w].state = W_PIPE | walks[w].state = W_L2;
end;

function window_open() : boolean;
begin
  return inv.state = I_WINDOW | inv.state = I_SHORT1 | inv.state = I_SHORT2;
end;

-- host page invalidations act on page 0 only
function inv_match(wk : walk_r) : boolean;
begin
  switch inv.kind
  case INV_HOST:      return wk.step = H4 & wk.gppn = 0;
  case INV_GUEST:     return wk.kind = NESTED;
  case INV_PARTITION: return true;
  end;
  return false;
end;

function class_match(c : rclass_t) : boolean;
begin
  switch inv.kind
  case INV_HOST:      return c = R_GROUP;
  case INV_GUEST:     return c = R_GUEST;
  case INV_PARTITION: return true;
  end;
  return false;
end;

function op_class(o : op_t) : rclass_t;
begin
  if o = OP_HOST_FILL then return R_GROUP; else return R_GUEST; end;
end;

procedure start_walk(w : walk_t);
begin
  alias wk : walks[w] do
    wk.state := W_READY;
    wk.restart := false;
    wk.drop := false;
    wk.fetched := false;
    wk.group_reads := 0;
    undefine wk.used;
    undefine wk.status;
    if wk.kind = NESTED then
      wk.step := G2;
      undefine wk.gppn;
    else
      wk.step := H4;
      wk.gppn := wk.page;
    end;
  end;
end;

procedure free_walk(w : walk_t);
begin
  undefine walks[w];
  walks[w].state := W_FREE;
  if elder = w then
    if walks[1 - w].state = W_FREE then elder := WALKS; else elder := 1 - w; end;
  end;
end;

procedure finish(w : walk_t; s : status_t; rsp_free : boolean);
begin
  walks[w].status := s;
  walks[w].fetched := false;
  if rsp_free then
    walks[w].state := W_SENDING;
    rsp := w;
  else
    walks[w].state := W_DONE;
  end;
end;

procedure queue_read(w : walk_t; c : rclass_t);
begin
  assert reads[w].state = R_NONE "walk has two L2 reads out";
  reads[w].state := R_QUEUED;
  reads[w].class := c;
  reads[w].poison := false;
  reads[w].marked := false;
  if c = R_GROUP then
    assert walks[w].group_reads = 0 "host step read its group twice";
    walks[w].group_reads := 1;
    reads[w].group := group_of(walks[w].gppn);
  end;
  walks[w].state := W_L2;
end;

-- -----------------------------------------------------------------------------
-- Start state
-- -----------------------------------------------------------------------------

startstate
begin
  undefine walks;
  undefine reads;
  for w : walk_t do
    walks[w].state := W_FREE;
    reads[w].state := R_NONE;
  end;
  elder := WALKS;
  undefine inv;
  inv.state := I_IDLE;
  for l : loc_t do
    mem[l] := 0;
    pending[l] := false;
    acked[l] := 0;
  end;
  hgc_tag := NO_GROUP;
  undefine hgc_entry;
  for p : page_t do hvalid[p] := false; end;
  pwc_tag := false;
  undefine pwc_data;
  pvalid := false;
  half := false;
  undefine iss;   iss.valid := false;
  undefine idx;   idx.valid := false;
  undefine cmp;   cmp.valid := false;
  undefine upd;   upd.valid := false;
  undefine r1;    r1.valid := false;
  rsp := WALKS;
end;

-- -----------------------------------------------------------------------------
-- One core_clk cycle
--   req     new miss request: 0 none, 1 host-only page 0, 2 host-only page 1, 3 nested
--   accept  read accepted by the L2 (WALKS: none)
--   start   read whose first beat is on l2_rsp this cycle (WALKS: none)
--   ready   miss_rsp_ready
--   raise   inv_valid rises: 0 none, 1 host page 0, 2 guest page, 3 partition
--   change  memory location changed (3: none)
-- -----------------------------------------------------------------------------

ruleset req : 0..3; accept : walk_opt_t; start : walk_opt_t; ready : boolean;
        raise : 0..3; change : 0..3 do
rule "cycle"
  -- request only into a free walk, lowest number first
  (req = 0 | exists w : walk_t do walks[w].state = W_FREE endexists)
  & (req != 3 | NESTED_WALKS)
  & (accept = WALKS | reads[accept].state = R_QUEUED)
  & (start = WALKS | (reads[start].state = R_SAMPLED
                      & !exists w : walk_t do reads[w].state = R_BEATS endexists))
  & (!ready | rsp != WALKS)
  & (raise = 0 | inv.state = I_IDLE)
  & (raise != 1 | pending[LOC_HOST0])
  & (raise != 2 | pending[LOC_GUEST2])
  & (raise != 3 | (PARTITION_INV & exists l : loc_t do pending[l] endexists))
  & (change = 3
     | (change = LOC_HOST0 & CHANGE_HOST0 & mem[LOC_HOST0] = 0)
     | (change = LOC_HOST1 & CHANGE_HOST1 & mem[LOC_HOST1] = 0)
     | (change = LOC_GUEST2 & CHANGE_GUEST2 & mem[LOC_GUEST2] = 0))
==>
var
  o_walks  : array [walk_t] of walk_r;
  o_hvalid : array [page_t] of boolean;
  o_pvalid : boolean;
  o_iss    : stage_r;
  o_idx    : stage_r;
  o_cmp    : stage_r;
  o_upd    : stage_r;
  o_r1     : beat_r;
  o_rsp    : walk_opt_t;
  o_inv    : inv_r;
  mark     : array [walk_t] of boolean;
  hset     : boolean;
  hset_val : boolean;
  hclr     : array [page_t] of boolean;
  pset     : boolean;
  pset_val : boolean;
  pclr     : boolean;
  rsp_free : boolean;
  w        : walk_t;
  chosen   : walk_opt_t;
  other    : boolean;
  done_any : boolean;
begin
  o_walks := walks;
  o_hvalid := hvalid;
  o_pvalid := pvalid;
  o_iss := iss;
  o_idx := idx;
  o_cmp := cmp;
  o_upd := upd;
  o_r1 := r1;
  o_rsp := rsp;
  o_inv := inv;
  hset := false;
  undefine hset_val;
  pset := false;
  undefine pset_val;
  pclr := false;
  for p : page_t do hclr[p] := false; end;

  -- window: restart marks and poison, every cycle it is open
  for v : walk_t do
    mark[v] := window_open() & in_flight(v) & inv_match(walks[v]);
    if mark[v] then
      walks[v].restart := true;
      if walks[v].state = W_L2 then
        walks[v].drop := true;
        if reads[v].state != R_NONE then reads[v].marked := true; end;
      end;
    end;
    if window_open() & reads[v].state != R_NONE & class_match(reads[v].class) then
      reads[v].poison := true;
    end;
  end;
  if window_open() & !BUG_POISON_READS_ONLY then
    if r1.valid & class_match(r1.class) then r1.poison := true; end;
    if iss.valid & (iss.op = OP_HOST_FILL | iss.op = OP_PWC_FILL)
       & class_match(op_class(iss.op)) then
      iss.poison := true;
    end;
  end;
  o_r1 := r1;
  o_iss := iss;

  -- response register: taken, then free for UPDATE this cycle
  if ready then
    w := o_rsp;
    for l : loc_t do
      if !isundefined(walks[w].used[l]) then
        assert l != LOC_HOST1 | walks[w].used[l] >= walks[w].req_host1
          "response older than its request";
        assert walks[w].used[l] >= acked[l]
          "stale translation delivered after inv_ack";
      end;
    end;
    free_walk(w);
    rsp := WALKS;
  end;
  if rsp = WALKS then
    for v : walk_t do
      if rsp = WALKS & o_walks[v].state = W_DONE then
        walks[v].state := W_SENDING;
        rsp := v;
      end;
    end;
  end;
  rsp_free := rsp = WALKS;

  -- UPDATE
  if o_upd.valid then
    switch o_upd.op
    case OP_HOST_LOOKUP, OP_GUEST_LOOKUP:
      w := o_upd.walk;
      assert o_walks[w].state = W_PIPE "lookup result for a walk not in the pipeline";
      if o_walks[w].restart | mark[w] then
        start_walk(w);
      elsif o_upd.op = OP_HOST_LOOKUP then
        if o_upd.result = HIT then
          walks[w].used[host_loc(o_upd.page)] := o_upd.ver;
          finish(w, TRANSLATED, rsp_free);
          rsp_free := false;
        elsif o_upd.result = FULL_NO_MATCH & o_walks[w].fetched then
          walks[w].used[host_loc(o_upd.page)] := o_upd.ver;
          finish(w, HOST_FAULT, rsp_free);
          rsp_free := false;
        else
          queue_read(w, R_GROUP);
        end;
      else
        if o_upd.result = HIT then
          walks[w].used[LOC_GUEST2] := o_upd.ver;
          walks[w].step := H4;
          walks[w].gppn := guest2_target(o_upd.ver);
          walks[w].state := W_READY;
        else
          queue_read(w, R_GUEST);
        end;
      end;
    case OP_PROBE:
      if o_upd.tag_match & host_valid(o_upd.page, o_upd.ver) then
        hclr[o_upd.page] := true;
      end;
      inv.state := I_ACKWAIT;
    else
    end;
  end;

  -- own fill compare: a group read ends when its last beat has passed INDEX,
  -- with the walk's own entry from the beats
  if !BUG_RELOOKUP & o_idx.valid & o_idx.op = OP_HOST_FILL & o_idx.beat = 3 then
    w := o_idx.walk;
    assert o_walks[w].state = W_L2 "group result for a walk not waiting on L2";
    if walks[w].drop then
      start_walk(w);
    else
      walks[w].used[host_loc(walks[w].gppn)] := o_idx.key_ver;
      if host_valid(walks[w].gppn, o_idx.key_ver) then
        finish(w, TRANSLATED, rsp_free);
      else
        finish(w, HOST_FAULT, rsp_free);
      end;
      rsp_free := false;
    end;
  end;

  -- COMPARE, then READ with the valid flops
  upd := o_cmp;
  cmp := o_idx;
  if o_idx.valid then
    switch o_idx.op
    case OP_HOST_LOOKUP:
      if o_idx.tag_match & o_hvalid[o_idx.page] & host_valid(o_idx.page, o_idx.ver) then
        cmp.result := HIT;
      elsif BUG_RELOOKUP & o_idx.tag_match & forall p : page_t do o_hvalid[p] endforall then
        cmp.result := FULL_NO_MATCH;
      else
        cmp.result := MISS;
      end;
    case OP_GUEST_LOOKUP:
      if o_idx.tag_match & o_pvalid then cmp.result := HIT; else cmp.result := MISS; end;
    else
    end;
  end;

  -- INDEX: macros read or written at the end of the cycle
  idx := o_iss;
  if o_iss.valid then
    switch o_iss.op
    case OP_HOST_LOOKUP, OP_PROBE:
      assert !half "lookup between first and last fill beat";
      idx.tag_match := hgc_tag = cached(group_of(o_iss.page));
      if idx.tag_match then idx.ver := hgc_entry[o_iss.page]; end;
    case OP_GUEST_LOOKUP:
      idx.tag_match := pwc_tag;
      if pwc_tag then idx.ver := pwc_data; end;
    case OP_HOST_FILL:
      if !o_iss.drop then
        w := o_iss.walk;
        if o_iss.beat = 0 then half := true; end;
        -- the slot of a page in another group holds no entry for that page
        if o_iss.beat < 2 then
          if group_of(o_iss.beat) = o_iss.group then
            hgc_entry[o_iss.beat] := o_iss.ver;
          else
            undefine hgc_entry[o_iss.beat];
          end;
        elsif o_iss.beat = 3 then
          assert o_iss.poison | !o_iss.marked "dropped read sets valid bits";
          hgc_tag := cached(o_iss.group);
          hset := true;
          hset_val := !o_iss.poison;
          half := false;
          -- a group written by another walk's read does not count as fetched
          if BUG_RELOOKUP then
            for v : walk_t do
              other := v != w & in_flight(v) & host_step(v);
              if other then walks[v].fetched := false; end;
            end;
          end;
        end;
      end;
    case OP_PWC_FILL:
      if !o_iss.drop then
        pwc_tag := true;
        pwc_data := o_iss.ver;
        assert o_iss.poison | !o_iss.marked "dropped read sets valid bits";
        pset := true;
        pset_val := !o_iss.poison;
      end;
    end;
  end;

  -- ISSUE: reserved fill slot, then probe, then oldest ready walk
  undefine iss;
  iss.valid := false;
  if o_r1.valid & (o_r1.class = R_GROUP | o_r1.beat = 3) then
    iss.valid := true;
    iss.walk := o_r1.walk;
    iss.poison := o_r1.poison;
    iss.marked := o_r1.marked;
    if !isundefined(o_r1.ver) then iss.ver := o_r1.ver; end;
    if o_r1.class = R_GROUP then
      iss.op := OP_HOST_FILL;
      iss.beat := o_r1.beat;
      iss.group := o_r1.group;
      iss.key_ver := o_r1.key_ver;
      if BUG_DROP_MID_FILL then
        iss.drop := o_walks[o_r1.walk].drop;
      else
        iss.drop := o_r1.drop;
      end;
      -- a mark after beat 0 turns the rest of the fill into a poisoned one
      if !iss.drop & o_walks[o_r1.walk].drop then iss.poison := true; end;
    else
      iss.op := OP_PWC_FILL;
      iss.drop := o_walks[o_r1.walk].drop;
    end;
  elsif o_inv.state = I_WINDOW & !o_inv.probe then
    iss.valid := true;
    iss.op := OP_PROBE;
    iss.page := 0;
    inv.probe := true;
  else
    chosen := WALKS;
    for v : walk_t do
      if o_walks[v].state = W_READY & !o_walks[v].restart & !mark[v] then
        if chosen = WALKS | elder = v then chosen := v; end;
      end;
    end;
    if chosen != WALKS then
      w := chosen;
      iss.valid := true;
      iss.walk := w;
      if o_walks[w].step = H4 then
        iss.op := OP_HOST_LOOKUP;
        iss.page := o_walks[w].gppn;
      else
        iss.op := OP_GUEST_LOOKUP;
      end;
      walks[w].state := W_PIPE;
    end;
  end;

  -- walks marked while waiting to issue restart now
  for v : walk_t do
    if walks[v].state = W_READY & walks[v].restart then
      start_walk(v);
    end;
  end;

  -- beat register r1 and the walk update from the last beat of an entry
  -- read (a group read ends at its own fill compare)
  if o_r1.valid & o_r1.beat = 3 & (o_r1.class = R_GUEST | BUG_RELOOKUP) then
    w := o_r1.walk;
    if walks[w].drop then
      start_walk(w);
    elsif o_r1.class = R_GROUP then
      walks[w].state := W_READY;
      walks[w].fetched := !o_r1.poison;
    else
      walks[w].used[LOC_GUEST2] := o_r1.ver;
      walks[w].step := H4;
      walks[w].gppn := guest2_target(o_r1.ver);
      walks[w].state := W_READY;
    end;
  end;
  undefine r1;
  r1.valid := false;
  for v : walk_t do
    if reads[v].state = R_BEATS | v = start then
      if v = start then
        reads[v].state := R_BEATS;
        r1.beat := 0;
        r1.drop := walks[v].drop;
      else
        r1.beat := o_r1.beat + 1;
        r1.drop := o_r1.drop;
      end;
      assert walks[v].state = W_L2 "beat for a walk that has no read out";
      r1.valid := true;
      r1.walk := v;
      r1.class := reads[v].class;
      r1.poison := reads[v].poison;
      r1.marked := reads[v].marked;
      if reads[v].class = R_GROUP then
        r1.group := reads[v].group;
        r1.key_ver := reads[v].data[walks[v].gppn];
      end;
      if reads[v].class = R_GROUP & r1.beat < 2 then
        r1.ver := reads[v].data[r1.beat];
      elsif reads[v].class = R_GUEST & r1.beat = 3 then
        r1.ver := reads[v].data[0];
      end;
      if r1.beat = 3 then
        undefine reads[v];
        reads[v].state := R_NONE;
      end;
    end;
  end;

  -- L2 accepts a read and takes its data from memory
  if accept != WALKS then
    reads[accept].state := R_SAMPLED;
    if reads[accept].class = R_GROUP then
      reads[accept].data[0] := mem[LOC_HOST0];
      reads[accept].data[1] := mem[LOC_HOST1];
    else
      reads[accept].data[0] := mem[LOC_GUEST2];
    end;
  end;

  -- invalidation unit
  switch o_inv.state
  case I_VALID:
    for l : loc_t do
      switch inv.kind
      case INV_HOST:      inv.covers[l] := l = LOC_HOST0;
      case INV_GUEST:     inv.covers[l] := l = LOC_GUEST2;
      case INV_PARTITION: inv.covers[l] := true;
      end;
      if inv.covers[l] then pending[l] := false; end;
      inv.covers[l] := inv.covers[l] & (mem[l] = 1);
    end;
    if inv.kind = INV_HOST then
      inv.state := I_WINDOW;
      inv.probe := false;
    else
      inv.state := I_SHORT1;
    end;
  case I_SHORT1:
    pclr := true;
    if inv.kind = INV_PARTITION then
      for p : page_t do hclr[p] := true; end;
    end;
    inv.state := I_SHORT2;
  case I_SHORT2:
    inv.state := I_ACKWAIT;
  case I_ACKWAIT:
    done_any := false;
    for v : walk_t do
      if (o_walks[v].state = W_DONE | o_walks[v].state = W_SENDING) & inv_match(o_walks[v]) then
        done_any := true;
      end;
    end;
    if !done_any then
      for l : loc_t do
        if inv.covers[l] then acked[l] := 1; end;
      end;
      undefine inv;
      inv.state := I_IDLE;
    end;
  else
  end;
  if raise != 0 then
    inv.state := I_VALID;
    switch raise
    case 1: inv.kind := INV_HOST;
    case 2: inv.kind := INV_GUEST;
    case 3: inv.kind := INV_PARTITION;
    end;
  end;

  -- valid flops: clears win over sets
  if hset then
    for p : page_t do hvalid[p] := hset_val; end;
  end;
  for p : page_t do
    if hclr[p] then hvalid[p] := false; end;
  end;
  if pset then pvalid := pset_val; end;
  if pclr then pvalid := false; end;

  -- new request
  if req != 0 then
    chosen := WALKS;
    for v : walk_t do
      if chosen = WALKS & o_walks[v].state = W_FREE then chosen := v; end;
    end;
    if chosen != WALKS then
      w := chosen;
      if req = 3 then
        walks[w].kind := NESTED;
        walks[w].page := 0;
      else
        walks[w].kind := HOSTONLY;
        walks[w].page := req - 1;
      end;
      walks[w].req_host1 := mem[LOC_HOST1];
      start_walk(w);
      if elder = WALKS then elder := w; end;
    end;
  end;

  -- memory change
  if change != 3 then
    mem[change] := 1;
    pending[change] := change != LOC_HOST1;
  end;
end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "no stale host entry held after inv_ack"
  !half ->
  forall p : page_t do
    (hgc_tag = cached(group_of(p)) & hvalid[p] & host_valid(p, hgc_entry[p]))
    -> hgc_entry[p] >= acked[host_loc(p)]
  endforall;

invariant "no stale PWC entry held after inv_ack"
  (pwc_tag & pvalid) -> pwc_data >= acked[LOC_GUEST2];

invariant "one L2 read per walk"
  forall w : walk_t do
    reads[w].state != R_NONE -> walks[w].state = W_L2
  endforall;

invariant "fill slots on consecutive beats"
  r1.valid & r1.class = R_GROUP & r1.beat != 0
  -> (iss.valid & iss.op = OP_HOST_FILL & iss.beat = r1.beat - 1 & iss.walk = r1.walk);

liveness "every walk and invalidation finishes"
  inv.state = I_IDLE & forall w : walk_t do walks[w].state = W_FREE endforall;

cover "probe clears a way" !CHANGE_HOST0 | (inv.state = I_WINDOW & upd.valid
  & upd.op = OP_PROBE & upd.tag_match & host_valid(0, upd.ver));
cover "host fault" !CHANGE_HOST0 | (rsp != WALKS & walks[rsp].status = HOST_FAULT);
cover "dropped fill beat" !(CHANGE_HOST0 | CHANGE_GUEST2) | iss.valid & iss.op = OP_HOST_FILL & iss.drop;
cover "poisoned PWC fill" !CHANGE_GUEST2 | (iss.valid & iss.op = OP_PWC_FILL & iss.poison);
cover "other group filled behind a walk's own fill" !CONFLICT | (idx.valid & idx.op = OP_HOST_FILL
  & idx.beat = 3 & iss.valid & iss.op = OP_HOST_FILL & iss.beat = 0 & iss.group != idx.group);
