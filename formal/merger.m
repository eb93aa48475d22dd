-- Merger, cycle by cycle. One firing of "cycle" is one clock. A completion
-- is picked a cycle ahead, granted, latched (which releases the core) and
-- pushed on its event's stack, kept in one RAM with a one-cycle read. A push
-- takes one cycle and is decided from last cycle's pop wish; a pop reads in
-- its first cycle and moves the head in its second, and nothing else uses
-- the stacks meanwhile. The pop reaches the table's pending count two
-- cycles after that. Each link reads its stack head from a mirror that is
-- refreshed after the link moves on, and its trailer flag and dropping flag
-- are registered. Each output link writes header, module commands and
-- trailer into a two-word command stage, which feeds a command FIFO, keeps a
-- ring of copies not yet returned, and matches free entries against it.
-- Free entries are read from their FIFO into a one-entry register first.
-- The output domain may be reset once, with the synchronizer delay, the
-- drop of events in flight, the reclaim of the rings and the hold-off that
-- drops stale free entries.

const
  CORES: 2;
  EVENTS: 2;
  MODS: 4;
  CMDQ: 1;
  RING: 2;
  HOLDOFF: 2;

type
  core_t: 0..CORES-1;
  out_t: 0..1;
  ev_t: 0..EVENTS;
  mod_t: 0..MODS-1;
  blk_t: 0..1;
  qn_t: 0..CMDQ;
  rn_t: 0..RING;

  -- M_WAIT: in a core; M_DONE: done offered; M_STACK: in a stack;
  -- M_SEQ: with a sequencer; M_RING: copy written; M_FREE: blocks back
  mstat: enum { M_WAIT, M_DONE, M_LOAD, M_STACK, M_SEQ, M_RING, M_FREE };
  module_rec: record
    st: mstat;
    next: mod_t;
    gone: boolean;
  end;

  cmd_kind: enum { C_HDR, C_MH, C_COPY, C_LIST, C_TRL };
  cmd_t: record
    kind: cmd_kind;
    ev: ev_t;
    module: mod_t;
  end;

  seq_step: enum { Q_IDLE, Q_MH, Q_COPY, Q_LIST };
  mphase: enum { P_HEAD, P_BODY };
  mlink_t: record
    cur: ev_t;
    phase: mphase;
    seq: seq_step;
    module: mod_t;
    ring: array[0..RING-1] of mod_t;
    rn: rn_t;
    stage: array[0..1] of cmd_t;
    sn: 0..2;
    held: core_t;
  end;

  ostate: enum { O_OUT, O_IN, O_COPY, O_LIST };
  olink_t: record
    q: array[0..CMDQ-1] of cmd_t;
    qn: qn_t;
    st: ostate;
    ev: ev_t;
    copy: mod_t;
    fifo: core_t;
    late: core_t;
    last: ev_t;
  end;

  pop_step: enum { L_IDLE, L_POP2 };

var
  md: array[mod_t] of module_rec;
  ran: array[core_t] of 0..2;
  head: array[ev_t] of mod_t;
  pending: array[ev_t] of 0..MODS;
  closed_in: array[ev_t] of boolean;
  tdone: array[ev_t] of array[out_t] of boolean;
  dropped: array[ev_t] of boolean;
  grant: core_t;
  granted: boolean;
  cand: core_t;
  loaded: mod_t;
  want_r: boolean;
  lhead: array[out_t] of mod_t;
  lhead_ok: array[out_t] of boolean;
  closed_ok: array[out_t] of boolean;
  dropping_r: array[out_t] of boolean;
  rrc: core_t;
  lu: pop_step;
  lu_link: out_t;
  lu_mod: mod_t;
  prefer_pop: boolean;
  pop_strobe: ev_t;
  fifo_rr: out_t;
  ml: array[out_t] of mlink_t;
  ol: array[out_t] of olink_t;
  raw_reset: boolean;
  out_in_reset: boolean;
  drain: boolean;
  holdoff: 0..HOLDOFF;
  resets: 0..1;
  calm: boolean;
  fin: boolean;
  tick: boolean;

-- modules: m runs on core m % CORES and carries event m / CORES; both
-- modules of a core use block 0, so the second is dispatched only once the
-- first has its block back, and a free entry names just the core

function mcore(m: mod_t): core_t;
begin
  return m % CORES;
end;

function mev(m: mod_t): ev_t;
begin
  return m / CORES;
end;

function next_done(c: core_t): mod_t;
begin
  return (ran[c] = 0 ? c : c + CORES);
end;

-- the module of the last done a core has offered
function done_module(c: core_t): mod_t;
begin
  return (ran[c] = 1 ? c : c + CORES);
end;

function core_done_valid(c: core_t): boolean;
begin
  return ran[c] > 0 & md[done_module(c)].st = M_DONE;
end;

procedure ring_pop(var r: mlink_t);
begin
  if r.rn = 2 then r.ring[0] := r.ring[1]; else undefine r.ring[0]; end;
  undefine r.ring[1];
  r.rn := r.rn - 1;
end;

function referenced(m: mod_t): boolean;
begin
  for j: out_t do
    if !out_in_reset then
      for i := 0 to 1 do
        if i < ml[j].sn then
          if (ml[j].stage[i].kind = C_COPY | ml[j].stage[i].kind = C_LIST) & ml[j].stage[i].module = m then
            return true;
          end;
        end;
      end;
    end;
    if !isundefined(ol[j].copy) then
      if ol[j].copy = m then return true; end;
    end;
    for i := 0 to CMDQ-1 do
      if i < ol[j].qn then
        if (ol[j].q[i].kind = C_COPY | ol[j].q[i].kind = C_LIST) & ol[j].q[i].module = m then return true; end;
      end;
    end;
  end;
  return false;
end;

function out_drop(): boolean;
begin
  return out_in_reset | drain;
end;

function cmd_hold(): boolean;
begin
  return out_drop() | holdoff > 0;
end;

function trailer_ready(j: out_t): boolean;
var e: ev_t;
begin
  e := ml[j].cur;
  return e < EVENTS & ml[j].phase = P_BODY & ml[j].seq = Q_IDLE
         & !(lu != L_IDLE & lu_link = j) & closed_ok[j];
end;

function wants_pop(j: out_t): boolean;
var e: ev_t;
begin
  e := ml[j].cur;
  return e < EVENTS & ml[j].phase = P_BODY & ml[j].seq = Q_IDLE
         & !(lu != L_IDLE & lu_link = j) & (ml[j].rn < RING | dropping_r[j])
         & lhead_ok[j] & !isundefined(lhead[j]) & !trailer_ready(j);
end;

startstate
begin
  for m: mod_t do
    md[m].st := M_WAIT;
    undefine md[m].next;
    md[m].gone := false;
  end;
  for c: core_t do ran[c] := 0; end;
  for e: ev_t do
    undefine head[e];
    pending[e] := (e < EVENTS ? CORES : 0);
    closed_in[e] := false;
    for j: out_t do tdone[e][j] := false; end;
    dropped[e] := false;
  end;
  undefine grant;
  granted := false;
  undefine cand;
  undefine loaded;
  want_r := false;
  for j: out_t do
    undefine lhead[j];
    lhead_ok[j] := false;
    closed_ok[j] := false;
    dropping_r[j] := false;
  end;
  rrc := 0;
  lu := L_IDLE;
  undefine lu_link;
  undefine lu_mod;
  prefer_pop := false;
  undefine pop_strobe;
  fifo_rr := 0;
  for j: out_t do
    ml[j].cur := 0;
    ml[j].phase := P_HEAD;
    ml[j].seq := Q_IDLE;
    undefine ml[j].module;
    undefine ml[j].ring;
    ml[j].rn := 0;
    undefine ml[j].stage;
    ml[j].sn := 0;
    undefine ml[j].held;
    undefine ol[j].q;
    ol[j].qn := 0;
    ol[j].st := O_OUT;
    undefine ol[j].ev;
    undefine ol[j].copy;
    undefine ol[j].fifo;
    undefine ol[j].late;
    undefine ol[j].last;
  end;
  raw_reset := false;
  out_in_reset := false;
  drain := false;
  holdoff := 0;
  resets := 0;
  calm := false;
  fin := false;
  tick := false;
end;

-- one clock. finish: that core ends its next module; close: the oldest
-- event still open for input closes; outside: the output side takes a
-- command of link (outside - 1), ends a copy of link (outside - 3), or a
-- free entry written before the reset arrives late (outside - 5);
-- pick: the link a module goes to when both may take it; toggle: the raw
-- output reset changes level
ruleset finish: 0..CORES; close: boolean; outside: 0..6; pick: out_t; toggle: boolean do
rule "cycle"
  !fin & (!toggle | (!calm & (resets = 0 | raw_reset)))
==>
var
  n_md: array[mod_t] of module_rec;
  n_head: array[ev_t] of mod_t;
  n_pending: array[ev_t] of 0..MODS;
  n_tdone: array[ev_t] of array[out_t] of boolean;
  n_ml: array[out_t] of mlink_t;
  n_ol: array[out_t] of olink_t;
  wrote: array[out_t] of boolean;
  cmd: array[out_t] of cmd_t;
  port_used: boolean;
  freeing: mod_t;
  c: core_t; m: mod_t; e: ev_t; j: out_t; want: array[out_t] of boolean;
  push_now: boolean; pop_now: boolean; pop_link: out_t; taken: boolean;
  push_ev: ev_t; push_mod: mod_t; pop_ev: ev_t; pop_next: mod_t;
  moving: array[out_t] of boolean;
  n_drain: boolean; n_holdoff: 0..HOLDOFF;
  n_cand: core_t; n_strobe: ev_t; fl: out_t;
begin
  n_md := md; n_head := head; n_pending := pending; n_tdone := tdone;
  n_ml := ml; n_ol := ol;
  for jj: out_t do wrote[jj] := false; end;
  undefine cmd;
  port_used := false;
  undefine freeing;
  undefine n_strobe;

  -- the pop of two cycles ago reaches the pending count
  if !isundefined(pop_strobe) then
    n_pending[pop_strobe] := pending[pop_strobe] - 1;
  end;

  -- drop marking: every event current on a link while the output side
  -- is in reset or being drained
  if out_drop() then
    for jj: out_t do
      if ml[jj].cur < EVENTS then dropped[ml[jj].cur] := true; end;
    end;
  end;

  -- list unit: a pop reads now and moves the head next cycle; a push is
  -- decided from last cycle's pop wish
  push_now := false;
  pop_now := false;
  undefine push_ev; undefine push_mod; undefine pop_ev; undefine pop_next;
  for jj: out_t do want[jj] := wants_pop(jj); end;
  if lu = L_POP2 then
    m := lu_mod;
    e := mev(m);
    if md[m].st != M_STACK then error "pop of a module that is not stacked"; end;
    if e != ml[lu_link].cur then error "pop from the wrong event"; end;
    if isundefined(md[m].next) then undefine n_head[e]; else n_head[e] := md[m].next; end;
    pop_ev := e;
    if !isundefined(md[m].next) then pop_next := md[m].next; end;
    n_md[m].st := M_SEQ;
    undefine n_md[m].next;
    n_strobe := e;
    n_ml[lu_link].seq := Q_MH;
    n_ml[lu_link].module := m;
    lu := L_IDLE;
    undefine lu_link;
    undefine lu_mod;
  else
    push_now := !isundefined(loaded) & !(want_r & prefer_pop);
    pop_now := !push_now & (want[0] | want[1]);
    if !isundefined(loaded) & want_r then prefer_pop := !prefer_pop; end;
    if want[0] & want[1] then
      if ml[0].cur = ml[1].cur then pop_link := pick;
      elsif ml[0].cur < ml[1].cur then pop_link := 0;
      else pop_link := 1; end;
    elsif want[0] then pop_link := 0;
    else pop_link := 1; end;
    if pop_now then
      lu := L_POP2;
      lu_link := pop_link;
      lu_mod := lhead[pop_link];
      if lu_mod != head[ml[pop_link].cur] then error "stack head mirror differs from the head"; end;
    end;
  end;
  want_r := want[0] | want[1];

  -- completion: the latched done is pushed onto its event stack
  if push_now then
    m := loaded;
    e := mev(m);
    if md[m].st != M_LOAD then error "push of a module that is not latched"; end;
    n_md[m].st := M_STACK;
    if !isundefined(head[e]) then n_md[m].next := head[e]; end;
    n_head[e] := m;
    push_ev := e;
    push_mod := m;
  end;

  -- next cycle's candidate, from this cycle's offers less the core granted
  -- now
  undefine n_cand;
  for i: core_t do
    c := (rrc + i) % CORES;
    if isundefined(n_cand) & core_done_valid(c) & !(granted & c = grant) then n_cand := c; end;
  end;

  -- the granted done is latched when the latch is free, which releases the
  -- core; a grant comes from last cycle's candidate, which is still offered
  -- because only a take releases a done
  taken := granted & (isundefined(loaded) | push_now);
  if taken then
    m := done_module(grant);
    if md[m].st != M_DONE then error "latching a done that is not offered"; end;
    n_md[m].st := M_LOAD;
    loaded := m;
  elsif push_now then
    undefine loaded;
  end;
  if !granted & !isundefined(cand) then
    if !core_done_valid(cand) then error "granting a candidate that is no longer offered"; end;
    granted := true;
    grant := cand;
    rrc := (cand + 1) % CORES;
  elsif taken then
    granted := false;
    undefine grant;
  end;
  if isundefined(n_cand) then undefine cand; else cand := n_cand; end;

  -- per output link: event header, trailer or the sequencer's next step
  for jj: out_t do moving[jj] := false; end;
  for jj: out_t do
    e := ml[jj].cur;
    if e < EVENTS then
      if ml[jj].phase = P_HEAD then
        if dropping_r[jj] then
          n_ml[jj].phase := P_BODY;
        elsif !cmd_hold() & ml[jj].sn < 2 then
          wrote[jj] := true;
          cmd[jj].kind := C_HDR;
          cmd[jj].ev := e;
          n_ml[jj].phase := P_BODY;
        end;
      elsif trailer_ready(jj) then
        if dropping_r[jj] then
          n_tdone[e][jj] := true;
          n_ml[jj].cur := e + 1;
          n_ml[jj].phase := P_HEAD;
          moving[jj] := true;
        elsif !cmd_hold() & ml[jj].sn < 2 then
          wrote[jj] := true;
          cmd[jj].kind := C_TRL;
          cmd[jj].ev := e;
          n_tdone[e][jj] := true;
          n_ml[jj].cur := e + 1;
          n_ml[jj].phase := P_HEAD;
          moving[jj] := true;
        end;
      elsif ml[jj].seq != Q_IDLE then
        m := ml[jj].module;
        if dropping_r[jj] then
          if ml[jj].seq = Q_LIST then
            n_ml[jj].seq := Q_IDLE;
            undefine n_ml[jj].module;
          elsif !port_used then
            port_used := true;
            freeing := m;
            n_ml[jj].seq := Q_IDLE;
            undefine n_ml[jj].module;
          end;
        elsif !cmd_hold() & ml[jj].sn < 2 then
          wrote[jj] := true;
          cmd[jj].module := m;
          cmd[jj].ev := mev(m);
          switch ml[jj].seq
          case Q_MH:
            cmd[jj].kind := C_MH;
            n_ml[jj].seq := Q_COPY;
          case Q_COPY:
            cmd[jj].kind := C_COPY;
            n_ml[jj].ring[ml[jj].rn] := m;
            n_ml[jj].rn := ml[jj].rn + 1;
            n_md[m].st := M_RING;
            n_ml[jj].seq := Q_LIST;
          case Q_LIST:
            cmd[jj].kind := C_LIST;
            n_ml[jj].seq := Q_IDLE;
            undefine n_ml[jj].module;
          end;
        end;
      end;
    end;
  end;

  -- reclaim: while dropping, the ring heads go back one per cycle
  if out_drop() then
    for jj: out_t do
      if !port_used & n_ml[jj].rn > 0 then
        port_used := true;
        freeing := n_ml[jj].ring[0];
        ring_pop(n_ml[jj]);
      end;
    end;
  end;

  -- free registers, taken in turn: dropped while draining or in hold-off,
  -- otherwise applied only when the entry matches the ring head
  if !isundefined(ml[fifo_rr].held) then fl := fifo_rr; else fl := 1 - fifo_rr; end;
  if !isundefined(ml[fl].held) & (cmd_hold() | !port_used) then
    c := ml[fl].held;
    undefine n_ml[fl].held;
    fifo_rr := 1 - fl;
    if !cmd_hold() & ml[fl].rn > 0 then
      if mcore(ml[fl].ring[0]) = c then
        port_used := true;
        freeing := ml[fl].ring[0];
        ring_pop(n_ml[fl]);
      end;
    end;
  end;

  -- an empty register takes its free FIFO's head, except in reset
  if !out_in_reset then
    for jj: out_t do
      if isundefined(ml[jj].held) & !isundefined(ol[jj].fifo) then
        n_ml[jj].held := ol[jj].fifo;
        undefine n_ol[jj].fifo;
      end;
    end;
  end;

  -- the free port gives the blocks back
  if !isundefined(freeing) then
    if md[freeing].st != M_SEQ & md[freeing].st != M_RING then error "blocks freed for a module that does not hold them"; end;
    if referenced(freeing) then error "blocks freed while the output side still copies them"; end;
    n_md[freeing].st := M_FREE;
  end;

  -- command stages: the head word goes into the FIFO when it has room, and
  -- a new word enters behind it. Both words are dropped while the core side
  -- sees the output reset, and a FIFO write while the output side is in
  -- reset is lost.
  for jj: out_t do
    if wrote[jj] & cmd_hold() then error "command written while the output side is held"; end;
    if out_in_reset then
      undefine n_ml[jj].stage;
      n_ml[jj].sn := 0;
    else
      if ml[jj].sn > 0 & ol[jj].qn < CMDQ then
        if !raw_reset then
          n_ol[jj].q[ol[jj].qn] := ml[jj].stage[0];
          n_ol[jj].qn := ol[jj].qn + 1;
        end;
        if ml[jj].sn = 2 then n_ml[jj].stage[0] := ml[jj].stage[1]; else undefine n_ml[jj].stage[0]; end;
        undefine n_ml[jj].stage[1];
        n_ml[jj].sn := ml[jj].sn - 1;
      end;
      if wrote[jj] then
        n_ml[jj].stage[n_ml[jj].sn] := cmd[jj];
        n_ml[jj].sn := n_ml[jj].sn + 1;
      end;
    end;
  end;

  -- output side
  if !raw_reset & outside >= 1 & outside <= 2 then
    j := outside - 1;
    if n_ol[j].qn > 0 & isundefined(ol[j].copy) then
      cmd[j] := n_ol[j].q[0];
      for i := 0 to CMDQ-1 do
        if i + 1 < n_ol[j].qn then n_ol[j].q[i] := n_ol[j].q[i + 1]; else undefine n_ol[j].q[i]; end;
      end;
      n_ol[j].qn := n_ol[j].qn - 1;
      switch cmd[j].kind
      case C_HDR:
        if ol[j].st != O_OUT then error "event header inside an event"; end;
        if !isundefined(ol[j].last) then
          if cmd[j].ev <= ol[j].last then error "events out of order on an output link"; end;
        end;
        n_ol[j].st := O_IN;
        n_ol[j].ev := cmd[j].ev;
        n_ol[j].last := cmd[j].ev;
      case C_MH:
        if ol[j].st != O_IN then error "module header outside an event"; end;
        if cmd[j].ev != ol[j].ev then error "module in another event"; end;
        if md[cmd[j].module].gone then error "module sent twice"; end;
        n_md[cmd[j].module].gone := true;
        n_ol[j].st := O_COPY;
      case C_COPY:
        if ol[j].st != O_COPY then error "copy without a module header"; end;
        n_ol[j].st := O_LIST;
      case C_LIST:
        if ol[j].st != O_LIST then error "block list without a copy"; end;
        n_ol[j].copy := cmd[j].module;
        n_ol[j].st := O_IN;
      case C_TRL:
        if ol[j].st != O_IN then error "event trailer outside an event"; end;
        if cmd[j].ev != ol[j].ev then error "trailer of another event"; end;
        n_ol[j].st := O_OUT;
        undefine n_ol[j].ev;
      end;
    end;
  elsif outside >= 5 then
    j := outside - 5;
    if !isundefined(ol[j].late) & isundefined(n_ol[j].fifo) then
      n_ol[j].fifo := ol[j].late;
      undefine n_ol[j].late;
    end;
  elsif !raw_reset & outside >= 3 then
    j := outside - 3;
    if !isundefined(ol[j].copy) & isundefined(n_ol[j].fifo) then
      n_ol[j].fifo := mcore(ol[j].copy);
      undefine n_ol[j].copy;
    end;
  end;

  -- cores: one may end its next module and offer the done
  if finish < CORES then
    c := finish;
    if ran[c] < 2 & !core_done_valid(c) & (ran[c] = 0 | md[c].st = M_FREE) then
      n_md[next_done(c)].st := M_DONE;
      ran[c] := ran[c] + 1;
    end;
  end;

  -- the distributor closes the inputs of the oldest open event
  if close then
    for ee: ev_t do
      if ee < EVENTS then
        if !closed_in[ee] & (ee = 0 | closed_in[ee - 1]) then
          closed_in[ee] := true;
        end;
      end;
    end;
  end;

  -- output reset: the out side is cleared at once; the core side sees it
  -- one cycle later through the synchronizer. The drain ends on the
  -- registered ring counts, so a cycle after the last reclaim.
  n_drain := (drain | out_in_reset) & !(!out_in_reset & ml[0].rn = 0 & ml[1].rn = 0);
  n_holdoff := holdoff;
  if (drain | out_in_reset) & !n_drain then
    n_holdoff := HOLDOFF;
  elsif holdoff > 0 then
    n_holdoff := holdoff - 1;
  end;
  if holdoff = 1 & n_holdoff = 0 then
    for jj: out_t do undefine n_ol[jj].late; end;
  end;
  out_in_reset := raw_reset;
  drain := n_drain;
  holdoff := n_holdoff;
  if toggle then
    if !raw_reset then
      resets := 1;
      raw_reset := true;
      for jj: out_t do
        if !isundefined(n_ol[jj].copy) then n_ol[jj].late := mcore(n_ol[jj].copy); end;
        n_ol[jj].st := O_OUT;
        undefine n_ol[jj].ev;
        undefine n_ol[jj].copy;
        undefine n_ol[jj].q;
        n_ol[jj].qn := 0;
      end;
    else
      raw_reset := false;
    end;
  end;
  if raw_reset then
    for jj: out_t do
      undefine n_ol[jj].q;
      n_ol[jj].qn := 0;
    end;
  end;

  -- registered flags: the trailer flag and the dropping flag for the event
  -- the link is on next cycle, and the stack head mirror
  for jj: out_t do
    e := ml[jj].cur;
    closed_ok[jj] := !moving[jj] & e < EVENTS & closed_in[e] & pending[e] = 0;
    if moving[jj] then
      dropping_r[jj] := out_drop() | (e + 1 < EVENTS & dropped[e + 1]);
      lhead_ok[jj] := false;
      undefine lhead[jj];
    else
      dropping_r[jj] := out_drop() | (e < EVENTS & dropped[e]);
      if !lhead_ok[jj] then
        if e < EVENTS & !(push_now & push_ev = e) & !(!isundefined(pop_ev) & pop_ev = e) then
          if isundefined(head[e]) then undefine lhead[jj]; else lhead[jj] := head[e]; end;
          lhead_ok[jj] := true;
        end;
      elsif push_now & push_ev = e then
        lhead[jj] := push_mod;
      elsif !isundefined(pop_ev) & pop_ev = e then
        if isundefined(pop_next) then undefine lhead[jj]; else lhead[jj] := pop_next; end;
      end;
    end;
  end;

  md := n_md; head := n_head; pending := n_pending; tdone := n_tdone;
  ml := n_ml; ol := n_ol;
  if isundefined(n_strobe) then undefine pop_strobe; else pop_strobe := n_strobe; end;
end;
end;

rule "calm"
  !calm & resets = 0
==>
begin
  calm := true;
end;

function finished(): boolean;
begin
  return ml[0].cur = EVENTS & ml[1].cur = EVENTS & !raw_reset & !out_in_reset & !drain
    & forall m: mod_t do md[m].st = M_FREE end;
end;

rule "finished"
  !fin & finished()
==>
begin
  fin := true;
end;

rule "stay finished"
  fin
==>
begin
  tick := !tick;
end;

function sum_unpopped(e: ev_t): 0..MODS;
var n: 0..MODS;
begin
  n := 0;
  for m: mod_t do
    if mev(m) = e & (md[m].st = M_WAIT | md[m].st = M_DONE | md[m].st = M_LOAD | md[m].st = M_STACK) then n := n + 1; end;
  end;
  return n;
end;

function stack_size(e: ev_t): 0..MODS;
var n: 0..MODS; m: mod_t; more: boolean;
begin
  n := 0;
  if isundefined(head[e]) then return 0; end;
  m := head[e];
  more := true;
  while more do
    if md[m].st != M_STACK | mev(m) != e then return MODS; end;
    n := n + 1;
    if isundefined(md[m].next) then more := false; else m := md[m].next; end;
  end;
  return n;
end;

function stacked(e: ev_t): 0..MODS;
var n: 0..MODS;
begin
  n := 0;
  for m: mod_t do
    if mev(m) = e & md[m].st = M_STACK then n := n + 1; end;
  end;
  return n;
end;

invariant "each stack holds exactly the stacked modules of its event"
  forall e: ev_t do
    e = EVENTS | stack_size(e) = stacked(e)
  end;

function strobed(e: ev_t): 0..1;
begin
  if isundefined(pop_strobe) then return 0; end;
  return (pop_strobe = e ? 1 : 0);
end;

invariant "pending counts the modules not yet popped"
  forall e: ev_t do
    e = EVENTS | pending[e] = sum_unpopped(e) + strobed(e)
  end;
