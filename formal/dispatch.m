-- Dispatch pipeline, cycle by cycle. One firing of "cycle" is one clock.
-- S0 picks a link from last cycle's wishes and carries the link's oldest
-- flag and block and budget fits registered last cycle, S1 builds the core
-- vectors from base vectors counted a cycle earlier, S2 chooses the core and
-- takes its free block mask, S3 commits.
-- The commit reaches the per-core state a cycle later (stage C), and S1
-- leaves out the cores in S3, C and the stage after C. Blocks come back two
-- cycles after the merger frees them. The event engine does one operation
-- per cycle. Decoders, cores and the merger act at each clock edge by choice.

const
  LINKS: 2;
  CORES: 3;
  SLOTS: 2;
  BLOCKS: 2;
  EVENTS: 2;
  RESERVE: 2;
  BUDGET: 3;
  PATIENCE: 20;

type
  link_t: 0..LINKS-1;
  core_t: 0..CORES-1;
  slot_t: 0..SLOTS-1;
  block_t: 0..BLOCKS-1;
  ev_t: 0..EVENTS;
  size_t: 1..2;
  units_t: 1..2;
  mask_t: array[block_t] of boolean;
  mod_t: 0..LINKS*EVENTS-1;
  bits_t: array[core_t] of boolean;

  item_kind: enum { I_HDR, I_MOD, I_TRL };
  snd_t: record
    ev: ev_t;
    kind: item_kind;
    ready: boolean;
  end;

  dlink_t: record
    down: boolean;
    inev: boolean;
    cur: ev_t;
  end;

  entry_t: record
    open: boolean;
    member: array[link_t] of boolean;
    done: array[link_t] of boolean;
    pending: 0..LINKS;
    closed: boolean;
  end;

  req_t: record
    valid: boolean;
    stale: boolean;
    fit: bits_t;
    budget: bits_t;
    link: link_t;
    ev: ev_t;
    size: size_t;
    units: units_t;
    oldest: boolean;
    vec: bits_t;
    core: core_t;
    mask: mask_t;
  end;

  xfer_step: enum { X_NONE, X_PREP, X_DESC0, X_DESC1 };
  xfer_t: record
    step: xfer_step;
    core: core_t;
    module: mod_t;
  end;

  mstat: enum { M_NONE, M_PIPE, M_CORE, M_DONE, M_SENT };
  module_rec: record
    st: mstat;
    size: size_t;
    units: units_t;
    ev: ev_t;
    core: core_t;
  end;

  core_rec: record
    slot: array[slot_t] of mod_t;
    used: 0..SLOTS;
    busy: boolean;
    units: units_t;
    held: array[block_t] of mod_t;
  end;

var
  snd: array[link_t] of snd_t;
  down_in: boolean;
  dl: array[link_t] of dlink_t;
  tab: array[ev_t] of entry_t;
  md: array[mod_t] of module_rec;
  inpipe: array[link_t] of boolean;
  rr: link_t;
  erw: link_t;
  s1: req_t;
  s2: req_t;
  s3: req_t;
  settled: array[link_t] of boolean;
  want_r: array[link_t] of boolean;
  old_r: ev_t;
  oldest_r: array[link_t] of boolean;
  fit_r: array[link_t] of bits_t;
  budget_r: array[link_t] of bits_t;
  c_valid: boolean;
  c_core: core_t;
  c_size: size_t;
  c_units: units_t;
  c_mask: mask_t;
  c_mod: mod_t;
  c2_valid: boolean;
  c2_core: core_t;
  base_idle: bits_t;
  base_queue: bits_t;
  base_spare: bits_t;
  base_count: 0..CORES;
  snap_spare: bits_t;
  count_snap: bits_t;
  c3_valid: boolean;
  c3_core: core_t;
  p3_valid: boolean;
  p3_core: core_t;
  f_valid: boolean;
  f_mod: mod_t;
  r_valid: boolean;
  r_mod: mod_t;
  xf: array[link_t] of xfer_t;
  core: array[core_t] of core_rec;
  calm: boolean;
  fin: boolean;
  starve: 0..PATIENCE;

-- helpers on the registered state

function modid(k: link_t; e: ev_t): mod_t;
begin
  return k * EVENTS + e;
end;

function oldest(): ev_t;
begin
  for e: ev_t do
    if e < EVENTS then
      if !tab[e].closed then return e; end;
    end;
  end;
  return EVENTS;
end;

function free_count(c: core_t): 0..BLOCKS;
var n: 0..BLOCKS;
begin
  n := 0;
  for b: block_t do
    if isundefined(core[c].held[b]) then n := n + 1; end;
  end;
  return n;
end;

-- the core flags are registered: a module counts from the cycle after
-- its first descriptor word
function flag_idle(c: core_t): boolean;
begin
  return core[c].used = 0;
end;

function flag_slot_free(c: core_t): boolean;
begin
  return core[c].used < SLOTS;
end;

function in_s3(c: core_t): boolean; begin return s3.valid & s3.core = c; end;
function in_c(c: core_t): boolean; begin return c_valid & c_core = c; end;
function in_c2(c: core_t): boolean; begin return c2_valid & c2_core = c; end;
function in_c3(c: core_t): boolean; begin return c3_valid & c3_core = c; end;
-- the request that was in S3 last cycle, committed or not
function in_p3(c: core_t): boolean; begin return p3_valid & p3_core = c; end;

-- reserve cores, counting a core whose commit has not reached its state
-- yet as taken
function reserve_now(): 0..CORES;
var n: 0..CORES;
begin
  n := 0;
  for c: core_t do
    if core[c].used = 0 & !core[c].busy & free_count(c) >= RESERVE & !in_c(c) then n := n + 1; end;
  end;
  return n;
end;

function head_module(k: link_t): mod_t;
begin
  return modid(k, snd[k].ev);
end;

-- a head offered for a cycle already and not taken
function wants_dispatch(k: link_t): boolean;
begin
  return settled[k] & snd[k].ready & snd[k].kind = I_MOD & !dl[k].down & dl[k].inev
         & xf[k].step = X_NONE & !inpipe[k];
end;

function wants_engine(k: link_t): boolean;
begin
  return snd[k].ready & snd[k].kind != I_MOD & !dl[k].down & xf[k].step = X_NONE;
end;

function any_bit(v: bits_t): boolean;
begin
  for c: core_t do
    if v[c] then return true; end;
  end;
  return false;
end;

-- S1: from the base vectors of last cycle, leaving out the cores in S3, C
-- and C2; the reserve count is two cycles old and drops the cores it counted
-- that are in S3, C2 or C3 or were in S3 last cycle, and one more when the
-- request in S2 holds a reserve core

function stage1(r: req_t): bits_t;
var idle_ok: bits_t; queue_ok: bits_t; spare: bits_t; need: 0..5; left: 0..CORES;
    excl: boolean; v: bits_t; size: size_t; adjust: boolean;
begin
  size := r.size;
  need := 0;
  adjust := false;
  for c: core_t do
    excl := in_s3(c) | in_c(c) | in_c2(c);
    idle_ok[c] := base_idle[c] & !excl & r.fit[c];
    queue_ok[c] := base_queue[c] & !excl & r.fit[c] & r.budget[c];
    spare[c] := base_spare[c] & !excl;
    if count_snap[c] & (in_s3(c) | in_p3(c) | in_c2(c) | in_c3(c)) then need := need + 1; end;
    if s2.valid & s2.vec[c] & spare[c] then adjust := true; end;
  end;
  if adjust then need := need + 1; end;
  if base_count > need then left := base_count - need; else left := 0; end;
  if r.oldest then
    if any_bit(idle_ok) then return idle_ok; end;
    return queue_ok;
  end;
  for c: core_t do v[c] := false; end;
  if left = 0 then return v; end;
  for c: core_t do v[c] := idle_ok[c] & !spare[c]; end;
  if any_bit(v) then return v; end;
  if left >= 2 & any_bit(idle_ok) then return idle_ok; end;
  return queue_ok;
end;

-- the unpipelined policy on the true state, as in protocol.m
function placeable(k: link_t): boolean;
var size: size_t; units: units_t; r: 0..CORES; idle_ok: boolean; spare: boolean;
    queue_ok: boolean; old: boolean;
begin
  if !(snd[k].ready & snd[k].kind = I_MOD & !dl[k].down & dl[k].inev & xf[k].step = X_NONE) then
    return false;
  end;
  size := md[modid(k, dl[k].cur)].size;
  units := md[modid(k, dl[k].cur)].units;
  old := dl[k].cur = oldest();
  r := reserve_now();
  for c: core_t do
    idle_ok := core[c].used = 0 & !core[c].busy & free_count(c) >= size;
    spare := core[c].used = 0 & !core[c].busy & free_count(c) >= RESERVE;
    queue_ok := core[c].used = 1 & !core[c].busy & free_count(c) >= size
                & core[c].units + units <= BUDGET;
    if old & (idle_ok | queue_ok) then return true; end;
    if !old & r >= 1 & ((idle_ok & (!spare | r >= 2)) | queue_ok) then return true; end;
  end;
  return false;
end;

startstate
begin
  for k: link_t do
    snd[k].ev := 0;
    snd[k].kind := I_HDR;
    snd[k].ready := false;
    dl[k].down := false;
    dl[k].inev := false;
    undefine dl[k].cur;
    inpipe[k] := false;
    xf[k].step := X_NONE;
    undefine xf[k].core;
    undefine xf[k].module;
  end;
  down_in := false;
  for e: ev_t do
    undefine tab[e];
    tab[e].open := false;
    tab[e].closed := e = EVENTS;
    tab[e].pending := 0;
  end;
  for m: mod_t do
    undefine md[m];
    md[m].st := M_NONE;
  end;
  rr := 0;
  erw := 0;
  undefine s1; s1.valid := false;
  undefine s2; s2.valid := false;
  undefine s3; s3.valid := false;
  old_r := 0;
  for k: link_t do
    settled[k] := false;
    want_r[k] := false;
    oldest_r[k] := false;
    for c: core_t do fit_r[k][c] := false; budget_r[k][c] := false; end;
  end;
  c_valid := false; undefine c_core; undefine c_size; undefine c_units; undefine c_mask; undefine c_mod;
  c2_valid := false; undefine c2_core;
  for c: core_t do base_idle[c] := false; base_queue[c] := false; base_spare[c] := false; end;
  base_count := 0;
  for c: core_t do snap_spare[c] := false; count_snap[c] := false; end;
  c3_valid := false; undefine c3_core;
  p3_valid := false; undefine p3_core;
  f_valid := false; undefine f_mod;
  r_valid := false; undefine r_mod;
  for c: core_t do
    undefine core[c];
    core[c].used := 0;
    core[c].busy := false;
  end;
  calm := false;
  fin := false;
  starve := 0;
end;

-- a module may be offered this cycle: its header is at the head or taken
function may_offer(k: link_t): boolean;
begin
  return snd[k].kind = I_HDR | (snd[k].kind = I_MOD & !snd[k].ready);
end;

-- one clock. give: the decoders offer their next item; big: a module
-- offered now by link 1 takes two blocks and two units of the queue budget
-- instead of one each (link 0 sends modules of one block and two units);
-- finish: that core ends its running module; send: the merger sends one
-- finished module of the oldest event; lose: link_down of link 0 rises in
-- this cycle
ruleset give0: boolean; give1: boolean; big: boolean; finish: 0..CORES; send: boolean;
        lose: boolean do
rule "cycle"
  !fin & (!lose | (!calm & !down_in & snd[0].ev < EVENTS))
  & (!give0 | snd[0].ev < EVENTS) & (!give1 | snd[1].ev < EVENTS)
  & (!big | (give1 & may_offer(1)))
  & (finish = CORES | core[finish].used > 0)
  & (!send | exists mm: mod_t do md[mm].st = M_DONE & md[mm].ev = oldest() end)
==>
var
  n_snd: array[link_t] of snd_t;
  n_dl: array[link_t] of dlink_t;
  n_tab: array[ev_t] of entry_t;
  n_md: array[mod_t] of module_rec;
  n_inpipe: array[link_t] of boolean;
  n_s1: req_t; n_s2: req_t; n_s3: req_t;
  n_xf: array[link_t] of xfer_t;
  n_core: array[core_t] of core_rec;
  n_rr: link_t; n_erw: link_t;
  take: array[link_t] of boolean;
  link_down: array[link_t] of boolean;
  k: link_t; e: ev_t; c: core_t; m: mod_t; v: bits_t; found: boolean;
  engine_busy: boolean; o: ev_t; later_commit: boolean; committed: boolean;
  n_c_valid: boolean; n_c_core: core_t; n_c_size: size_t; n_c_units: units_t; n_c_mask: mask_t;
  n_c_mod: mod_t; got: 0..BLOCKS; freeing: mod_t;
begin
  n_snd := snd; n_dl := dl; n_tab := tab; n_md := md; n_inpipe := inpipe;
  n_xf := xf; n_core := core; n_rr := rr; n_erw := erw;
  for j: link_t do take[j] := false; end;
  link_down[0] := down_in | lose;
  link_down[1] := false;
  undefine n_s1; n_s1.valid := false;
  undefine n_s2; n_s2.valid := false;
  undefine n_s3; n_s3.valid := false;
  later_commit := false;
  committed := false;
  n_c_valid := false;
  undefine n_c_core; undefine n_c_size; undefine n_c_units; undefine n_c_mask; undefine n_c_mod;
  undefine freeing;

  -- engine: a link event first, else one control item round robin
  engine_busy := false;
  for j: link_t do
    if !engine_busy & link_down[j] & !dl[j].down then
      engine_busy := true;
      for ee: ev_t do
        if ee < EVENTS then
          if tab[ee].open & !tab[ee].closed then
            if tab[ee].member[j] & !tab[ee].done[j] then n_tab[ee].done[j] := true; end;
          end;
        end;
      end;
      n_dl[j].down := true;
      n_dl[j].inev := false;
      undefine n_dl[j].cur;
    end;
  end;
  for i: link_t do
    k := (erw + i) % LINKS;
    if !engine_busy & wants_engine(k) then
      engine_busy := true;
      n_erw := (k + 1) % LINKS;
      e := snd[k].ev;
      if snd[k].kind = I_HDR then
        if !tab[e].open then
          n_tab[e].open := true;
          for j: link_t do
            n_tab[e].member[j] := !dl[j].down;
            n_tab[e].done[j] := false;
          end;
        end;
        if !n_tab[e].member[k] then error "entering an event as a non-member"; end;
        n_dl[k].inev := true;
        n_dl[k].cur := e;
      else
        n_tab[e].done[k] := true;
        n_dl[k].inev := false;
        undefine n_dl[k].cur;
      end;
      take[k] := true;
    end;
  end;

  -- S3: commit, or cancel when the link has changed under the request
  if s3.valid then
    k := s3.link;
    m := modid(k, s3.ev);
    if !s3.stale & !link_down[k] & !dl[k].down & dl[k].inev & dl[k].cur = s3.ev
       & snd[k].ready & snd[k].kind = I_MOD then
      c := s3.core;
      if core[c].busy | in_c(c) | in_c2(c) then error "two modules committed to one core"; end;
      if !tab[s3.ev].open | tab[s3.ev].closed then error "commit into an event that is not open"; end;
      if free_count(c) < s3.size then error "committed without enough free blocks"; end;
      if core[c].used = SLOTS then error "committed to a core with both slots used"; end;
      if core[c].used = 1 then
        if core[c].units + s3.units > BUDGET then error "a module queued over the queue budget"; end;
      end;
      n_c_valid := true;
      n_c_core := c;
      n_c_size := s3.size;
      n_c_units := s3.units;
      n_c_mask := s3.mask;
      n_c_mod := m;
      n_tab[s3.ev].pending := tab[s3.ev].pending + 1;
      n_md[m].st := M_CORE;
      n_md[m].core := c;
      n_xf[k].step := X_PREP;
      n_xf[k].core := c;
      n_xf[k].module := m;
      take[k] := true;
      later_commit := s3.ev != oldest();
      committed := true;
    end;
    n_inpipe[k] := false;
  end;

  -- S2: the lowest core of the vector, with the core in S3 masked
  if s2.valid then
    v := s2.vec;
    if s3.valid then v[s3.core] := false; end;
    found := false;
    for cc: core_t do
      if !found & v[cc] then
        found := true;
        n_s3.valid := true;
        n_s3.stale := s2.stale;
        n_s3.fit := s2.fit;
        n_s3.budget := s2.budget;
        n_s3.link := s2.link;
        n_s3.ev := s2.ev;
        n_s3.size := s2.size;
        n_s3.units := s2.units;
        n_s3.oldest := s2.oldest;
        n_s3.core := cc;
        for b: block_t do n_s3.mask[b] := isundefined(core[cc].held[b]); end;
      end;
    end;
    if !found then n_inpipe[s2.link] := false; end;
  end;

  -- S1
  if s1.valid then
    n_s2.valid := true;
    n_s2.stale := s1.stale;
    n_s2.fit := s1.fit;
    n_s2.budget := s1.budget;
    n_s2.link := s1.link;
    n_s2.ev := s1.ev;
    n_s2.size := s1.size;
    n_s2.units := s1.units;
    n_s2.oldest := s1.oldest;
    n_s2.vec := stage1(s1);
  end;

  -- S0, from last cycle's wishes
  for i: link_t do
    k := (rr + i) % LINKS;
    if !n_s1.valid & want_r[k] & !inpipe[k] then
      n_s1.valid := true;
      n_s1.link := k;
      -- a wish from last cycle may be stale; S3 cancels such a request
      n_s1.stale := !dl[k].inev;
      n_s1.ev := (dl[k].inev ? dl[k].cur : 0);
      n_s1.size := (dl[k].inev ? md[modid(k, dl[k].cur)].size : 1);
      n_s1.units := (dl[k].inev ? md[modid(k, dl[k].cur)].units : 1);
      n_s1.oldest := oldest_r[k];
      n_s1.fit := fit_r[k];
      n_s1.budget := budget_r[k];
      n_inpipe[k] := true;
      n_rr := (k + 1) % LINKS;
    end;
  end;

  -- stage C: the commit of last cycle reaches the core's state, with the
  -- lowest blocks of the mask that S2 read
  if c_valid then
    c := c_core;
    got := 0;
    for b: block_t do
      if got < c_size & c_mask[b] then
        if !isundefined(core[c].held[b]) then error "a block of the S2 mask was taken meanwhile"; end;
        n_core[c].held[b] := c_mod;
        got := got + 1;
      end;
    end;
    if got != c_size then error "blocks taken meanwhile"; end;
    n_core[c].busy := true;
    n_core[c].units := c_units;
  end;

  -- blocks freed last cycle come back
  if f_valid then
    for cc: core_t do
      for b: block_t do
        if !isundefined(core[cc].held[b]) then
          if core[cc].held[b] = f_mod then undefine n_core[cc].held[b]; end;
        end;
      end;
    end;
  end;

  -- the chosen core ends its running module and frees the slot; the
  -- blocks stay held until the merger sends the module
  if finish < CORES then
    c := finish;
    if core[c].used > 0 then
      m := core[c].slot[0];
      n_md[m].st := M_DONE;
      if core[c].used = 2 then
        n_core[c].slot[0] := core[c].slot[1];
      else
        undefine n_core[c].slot[0];
      end;
      undefine n_core[c].slot[1];
      n_core[c].used := core[c].used - 1;
    end;
  end;

  -- transfers: the core takes a slot at the first descriptor word
  for j: link_t do
    switch xf[j].step
    case X_PREP:
      n_xf[j].step := X_DESC0;
    case X_DESC0:
      c := xf[j].core;
      if n_core[c].used = SLOTS then error "module written into a full core"; end;
      n_core[c].slot[n_core[c].used] := xf[j].module;
      n_core[c].used := n_core[c].used + 1;
      n_xf[j].step := X_DESC1;
    case X_DESC1:
      n_core[xf[j].core].busy := false;
      n_xf[j].step := X_NONE;
      undefine n_xf[j].core;
      undefine n_xf[j].module;
    else
    end;
  end;

  -- merger: the lowest finished module of the oldest event is sent
  o := oldest();
  if send & o < EVENTS then
    found := false;
    for mm: mod_t do
      if !found & md[mm].st = M_DONE & md[mm].ev = o then
        found := true;
        n_md[mm].st := M_SENT;
        freeing := mm;
        n_tab[o].pending := n_tab[o].pending - 1;
      end;
    end;
  end;

  -- the oldest event leaves once every member is done and all is sent
  if o < EVENTS then
    if tab[o].open & tab[o].pending = 0
       & forall j: link_t do !tab[o].member[j] | tab[o].done[j] end then
      n_tab[o].closed := true;
    end;
  end;

  -- decoders
  for j: link_t do
    if take[j] then
      n_snd[j].ready := false;
      switch snd[j].kind
      case I_HDR:
        n_snd[j].kind := I_MOD;
      case I_MOD:
        n_snd[j].kind := I_TRL;
      case I_TRL:
        n_snd[j].kind := I_HDR;
        n_snd[j].ev := snd[j].ev + 1;
      end;
    end;
  end;
  for j: link_t do
    if (j = 0 & give0) | (j = 1 & give1) then
      if !n_snd[j].ready & n_snd[j].ev < EVENTS & !link_down[j] then
        n_snd[j].ready := true;
        if n_snd[j].kind = I_MOD then
          m := modid(j, n_snd[j].ev);
          n_md[m].st := M_PIPE;
          n_md[m].size := (big & j = 1 ? 2 : 1);
          n_md[m].units := (j = 0 | big ? 2 : 1);
          n_md[m].ev := n_snd[j].ev;
        end;
      end;
    end;
  end;

  -- a lost link gives nothing more; what was not given is dropped
  if link_down[0] then
    if n_snd[0].ready & n_snd[0].kind = I_MOD then undefine n_md[modid(0, n_snd[0].ev)]; n_md[modid(0, n_snd[0].ev)].st := M_NONE; end;
    n_snd[0].ready := false;
    n_snd[0].ev := EVENTS;
  end;

  -- registered views of this cycle's state for the next: wishes, oldest
  -- flags, and for each link's head module the cores with enough free
  -- blocks and queue budget
  -- The merger registers the oldest event and the dispatch registers its
  -- compare with each link's event, so the flag is two cycles old.
  for j: link_t do
    want_r[j] := wants_dispatch(j);
    settled[j] := snd[j].ready & !take[j];
    oldest_r[j] := dl[j].inev & dl[j].cur = old_r;
    for cc: core_t do
      if snd[j].ready & snd[j].kind = I_MOD & dl[j].inev then
        fit_r[j][cc] := free_count(cc) >= md[modid(j, snd[j].ev)].size;
        budget_r[j][cc] := !isundefined(core[cc].units) & core[cc].units + md[modid(j, snd[j].ev)].units <= BUDGET;
      else
        fit_r[j][cc] := false;
        budget_r[j][cc] := false;
      end;
    end;
  end;
  base_count := 0;
  for cc: core_t do
    if snap_spare[cc] then base_count := base_count + 1; end;
    count_snap[cc] := snap_spare[cc];
    base_idle[cc] := flag_idle(cc) & !core[cc].busy;
    base_queue[cc] := flag_slot_free(cc) & !flag_idle(cc) & !core[cc].busy;
    base_spare[cc] := base_idle[cc] & free_count(cc) >= RESERVE;
    snap_spare[cc] := base_spare[cc];
  end;
  c3_valid := c2_valid;
  if c2_valid then c3_core := c2_core; else undefine c3_core; end;
  p3_valid := s3.valid;
  if s3.valid then p3_core := s3.core; else undefine p3_core; end;
  c2_valid := c_valid;
  if c_valid then c2_core := c_core; else undefine c2_core; end;
  old_r := oldest();
  c_valid := n_c_valid;
  if n_c_valid then c_core := n_c_core; c_size := n_c_size; c_units := n_c_units; c_mask := n_c_mask;
    c_mod := n_c_mod;
  else undefine c_core; undefine c_size; undefine c_units; undefine c_mask; undefine c_mod; end;
  f_valid := r_valid;
  if r_valid then f_mod := r_mod; else undefine f_mod; end;
  r_valid := !isundefined(freeing);
  if r_valid then r_mod := freeing; else undefine r_mod; end;

  -- an idle core's units are read by no one before its next commit sets them
  for cc: core_t do
    if n_core[cc].used = 0 & !n_core[cc].busy then undefine n_core[cc].units; end;
  end;

  snd := n_snd; dl := n_dl; tab := n_tab; md := n_md; inpipe := n_inpipe;
  s1 := n_s1; s2 := n_s2; s3 := n_s3; xf := n_xf; core := n_core;
  rr := n_rr; erw := n_erw;
  down_in := link_down[0];

  if later_commit & reserve_now() = 0 then error "a later event took the last reserve core"; end;

  -- watchdog: a module that the policy could place is placed soon
  if !committed & exists j: link_t do placeable(j) end then
    if starve = PATIENCE then error "a placeable module waits in the pipeline"; end;
    starve := starve + 1;
  else
    starve := 0;
  end;
end;
end;

rule "calm"
  !calm & !down_in
==>
begin
  calm := true;
end;

function finished(): boolean;
begin
  return oldest() = EVENTS & forall k: link_t do snd[k].ev = EVENTS end;
end;

function unsent(e: ev_t): 0..LINKS;
var n: 0..LINKS;
begin
  n := 0;
  for k: link_t do
    if md[modid(k, e)].st = M_CORE | md[modid(k, e)].st = M_DONE then n := n + 1; end;
  end;
  return n;
end;

rule "finished"
  finished() & !fin
==>
begin
  fin := true;
end;

invariant "pending counts the modules not yet sent"
  forall e: ev_t do
    e = EVENTS | !tab[e].open | tab[e].closed | tab[e].pending = unsent(e)
  end;

invariant "a core holds at most its slots"
  forall c: core_t do
    core[c].used <= SLOTS
  end;

