-- Event rules at message level: two links with skip, loss, rejoin, header
-- upsets near and far, headers restored by the decoder, the skew limit and
-- forward window measured from the reference event, the silence timeout and
-- restarts. The pool is abstracted: a dispatched module completes at any
-- later time.

const
  LINKS: 2;
  EVENTS: 3;
  TABLE: 3;
  SKEW: 2;
  WINDOW: 2;
  BOGUS: 6;
  MAXNUM: 12;
  LOSSES: 1;
  SKIPS: 1;
  UPSETS: 1;

type
  link_t: 0..LINKS-1;
  out_t: 0..1;
  num_t: 0..MAXNUM;
  ev_t: 0..EVENTS;
  tag_t: 0..TABLE-1;
  mod_t: 0..LINKS*EVENTS-1;
  count_t: 0..LINKS*EVENTS;

  item_kind: enum { I_HDR, I_MOD };
  item_t: record
    kind: item_kind;
    num: num_t;
    restored: boolean;
    upset: boolean;
    module: mod_t;
  end;

  snd_phase: enum { S_HDR, S_MOD, S_TRL };
  sender_t: record
    ev: ev_t;
    phase: snd_phase;
    down: boolean;
    label: num_t;
    last: num_t;
  end;

  lstate: enum { L_DOWN, L_FRESH, L_LIVE };
  dlink_t: record
    st: lstate;
    pos: num_t;
    inev: boolean;
    joined: boolean;
    jumped: boolean;
    opened_here: boolean;
  end;

  entry_t: record
    open: boolean;
    num: num_t;
    member: array[link_t] of boolean;
    done: array[link_t] of boolean;
    err: array[link_t] of boolean;
    pending: count_t;
    tdone: array[out_t] of boolean;
  end;

  mstat: enum { M_NONE, M_HEAD, M_CORE, M_STORED, M_SENT, M_DROPPED };
  module_rec: record
    st: mstat;
    label: num_t;
    num: num_t;
  end;

  mphase: enum { P_HEAD, P_BODY };
  mlink_t: record
    cur: num_t;
    phase: mphase;
  end;

  olink_t: record
    inev: boolean;
    num: num_t;
    last: num_t;
  end;

var
  snd: array[link_t] of sender_t;
  head: array[link_t] of item_t;
  dl: array[link_t] of dlink_t;
  tab: array[tag_t] of entry_t;
  newest: num_t;
  ref: num_t;
  restart: boolean;
  md: array[mod_t] of module_rec;
  ml: array[out_t] of mlink_t;
  ol: array[out_t] of olink_t;
  calm: boolean;
  losses: 0..LOSSES;
  skips: 0..SKIPS;
  upsets: 0..UPSETS;
  upset_step: boolean;
  upset_link: link_t;

-- helpers

function tag_of(n: num_t): tag_t;
begin
  return n % TABLE;
end;

function table_empty(): boolean;
begin
  for t: tag_t do
    if tab[t].open then return false; end;
  end;
  return true;
end;

function opened(n: num_t): boolean;
begin
  if isundefined(newest) then return false; end;
  return n <= newest;
end;

-- event table

procedure close_share(n: num_t; k: link_t; skip: boolean);
var t: tag_t;
begin
  t := tag_of(n);
  if !tab[t].open | tab[t].num != n then error "closing an event that is not open"; end;
  if !tab[t].member[k] then error "closing an event for a link that is not a member"; end;
  if tab[t].done[k] then error "closing an event twice for one link"; end;
  tab[t].done[k] := true;
  if skip then tab[t].err[k] := true; end;
end;

procedure close_waiting(k: link_t);
begin
  for t: tag_t do
    if tab[t].open then
      if tab[t].member[k] & !tab[t].done[k] then
        tab[t].done[k] := true;
        tab[t].err[k] := true;
      end;
    end;
  end;
end;

-- the merger writes an event header as soon as its event is open
procedure send_headers();
var t: tag_t;
begin
  for j: out_t do
    if ml[j].phase = P_HEAD & !isundefined(ml[j].cur) then
      if opened(ml[j].cur) then
        t := tag_of(ml[j].cur);
        if !tab[t].open | tab[t].num != ml[j].cur then error "header for an event that is not open"; end;
        if ol[j].inev then error "event header inside an event"; end;
        if !isundefined(ol[j].last) then
          if ml[j].cur <= ol[j].last then error "events out of order on an output link"; end;
        end;
        ol[j].inev := true;
        ol[j].num := ml[j].cur;
        ol[j].last := ml[j].cur;
        ml[j].phase := P_BODY;
      end;
    end;
  end;
end;

procedure open_event(x: num_t);
var t: tag_t;
begin
  t := tag_of(x);
  if tab[t].open then error "opening into a taken table entry"; end;
  tab[t].open := true;
  tab[t].num := x;
  for i: link_t do
    tab[t].member[i] := dl[i].st = L_LIVE & dl[i].pos <= x;
    tab[t].done[i] := false;
    tab[t].err[i] := false;
  end;
  tab[t].pending := 0;
  for j: out_t do tab[t].tdone[j] := false; end;
  newest := x;
  send_headers();
end;

procedure out_of_sync(k: link_t);
begin
  close_waiting(k);
  dl[k].pos := newest + SKEW + 1;
  dl[k].inev := false;
  dl[k].joined := false;
  dl[k].jumped := false;
  dl[k].opened_here := false;
end;

-- skew and restart rules, applied after every change
procedure settle();
var any_joined: boolean;
begin
  for k: link_t do
    if dl[k].st = L_LIVE then
      if ref + 1 > dl[k].pos + SKEW then
        if upset_step & k != upset_link then
          error "an upset header took another link out of sync";
        end;
        out_of_sync(k);
      end;
    end;
  end;
  if !restart then
    any_joined := false;
    for k: link_t do
      if dl[k].st = L_LIVE & dl[k].joined then any_joined := true; end;
    end;
    if !any_joined then
      restart := true;
      for k: link_t do
        if dl[k].st = L_LIVE then
          close_waiting(k);
          dl[k].st := L_FRESH;
          undefine dl[k].pos;
          dl[k].inev := false;
          dl[k].joined := false;
          dl[k].jumped := false;
          dl[k].opened_here := false;
        end;
      end;
    end;
  end;
end;

-- the first header after a restart opens its event and enters it
procedure restart_open(k: link_t; x: num_t);
begin
  if !table_empty() then error "restart with events open"; end;
  for j: out_t do
    if !isundefined(ml[j].cur) & ml[j].phase != P_HEAD then error "restart while an output link is inside an event"; end;
  end;
  for i: link_t do
    if dl[i].st = L_FRESH then
      dl[i].st := L_LIVE;
      dl[i].pos := x;
      dl[i].inev := false;
      dl[i].joined := false;
    end;
  end;
  restart := false;
  for j: out_t do
    ml[j].cur := x;
    ml[j].phase := P_HEAD;
    undefine ol[j].last;
  end;
  open_event(x);
  ref := x;
  dl[k].inev := true;
  dl[k].pos := x + 1;
  dl[k].joined := true;
  undefine head[k];
end;

-- a header that must open the next event waits while its table entry is
-- still taken
function header_stalls(k: link_t): boolean;
var n: num_t; p: num_t;
begin
  if dl[k].st != L_LIVE | dl[k].inev then return false; end;
  n := head[k].num;
  p := dl[k].pos;
  if n < p | opened(p) | n > ref + WINDOW | head[k].restored then return false; end;
  if !dl[k].joined & head[k].restored then return false; end;
  return tab[tag_of(newest + 1)].open;
end;

procedure free_entry(t: tag_t);
begin
  undefine tab[t];
  tab[t].open := false;
end;

procedure take_trailer(k: link_t);
begin
  if dl[k].st = L_DOWN then error "item from a link that is down"; end;
  if dl[k].st = L_LIVE & dl[k].inev then
    close_share(dl[k].pos - 1, k, false);
    dl[k].inev := false;
  end;
  settle();
end;

startstate
begin
  for k: link_t do
    snd[k].ev := 0;
    snd[k].phase := S_HDR;
    snd[k].down := false;
    undefine snd[k].label;
    undefine snd[k].last;
    undefine head[k];
    dl[k].st := L_FRESH;
    undefine dl[k].pos;
    dl[k].inev := false;
    dl[k].joined := false;
    dl[k].jumped := false;
    dl[k].opened_here := false;
  end;
  for t: tag_t do
    undefine tab[t];
    tab[t].open := false;
  end;
  undefine newest;
  undefine ref;
  restart := true;
  for m: mod_t do
    undefine md[m];
    md[m].st := M_NONE;
  end;
  for j: out_t do
    undefine ml[j];
    ml[j].phase := P_HEAD;
    undefine ol[j];
    ol[j].inev := false;
  end;
  calm := false;
  losses := 0;
  skips := 0;
  upsets := 0;
  upset_step := false;
  undefine upset_link;
end;

-- senders and decoders

ruleset k: link_t do

  rule "send event header"
    !snd[k].down & snd[k].ev < EVENTS & snd[k].phase = S_HDR & isundefined(head[k].kind)
  ==>
  begin
    head[k].kind := I_HDR;
    head[k].num := snd[k].ev;
    head[k].restored := false;
    head[k].upset := false;
    snd[k].label := snd[k].ev;
    snd[k].last := snd[k].ev;
    snd[k].phase := S_MOD;
  end;

  -- One header word per run is hit by an upset. On link 0 it reads the
  -- next number, which is inside the window when the link leads, and on
  -- link 1 a number far ahead. Both kinds on both links took 415 s on four
  -- threads.
  rule "upset event header"
    !calm & upsets < UPSETS & !snd[k].down & snd[k].ev < EVENTS & snd[k].phase = S_HDR
    & isundefined(head[k].kind)
  ==>
  var x: num_t;
  begin
    upsets := upsets + 1;
    x := (k = 1) ? BOGUS : snd[k].ev + 1;
    head[k].kind := I_HDR;
    head[k].num := x;
    head[k].restored := false;
    head[k].upset := true;
    snd[k].label := x;
    snd[k].last := x;
    snd[k].phase := S_MOD;
  end;

  rule "skip an event"
    skips < SKIPS & !snd[k].down & snd[k].ev < EVENTS & snd[k].phase = S_HDR
    & isundefined(head[k].kind)
  ==>
  begin
    skips := skips + 1;
    snd[k].ev := snd[k].ev + 1;
  end;

  rule "send module"
    !snd[k].down & snd[k].ev < EVENTS & snd[k].phase = S_MOD & isundefined(head[k].kind)
  ==>
  var m: mod_t;
  begin
    m := k * EVENTS + snd[k].ev;
    md[m].st := M_HEAD;
    md[m].label := snd[k].label;
    head[k].kind := I_MOD;
    head[k].module := m;
    head[k].restored := false;
    head[k].upset := false;
    snd[k].phase := S_TRL;
  end;

  -- the trailer step never stalls, so the distributor takes it at once
  ruleset with_module: boolean do
    rule "send event trailer"
      !snd[k].down & snd[k].ev < EVENTS & isundefined(head[k].kind)
      & ((snd[k].phase = S_MOD & !with_module) | (snd[k].phase = S_TRL & with_module))
    ==>
    begin
      snd[k].ev := snd[k].ev + 1;
      snd[k].phase := S_HDR;
      undefine snd[k].label;
      take_trailer(k);
    end;
  end;

  -- the decoder discards every item not yet given
  rule "link lost"
    !calm & losses < LOSSES & !snd[k].down & snd[k].ev < EVENTS
  ==>
  begin
    losses := losses + 1;
    snd[k].down := true;
    if !isundefined(head[k].kind) then
      if head[k].kind = I_MOD then md[head[k].module].st := M_DROPPED; end;
      undefine head[k];
    end;
    if dl[k].st = L_LIVE then close_waiting(k); end;
    dl[k].st := L_DOWN;
    undefine dl[k].pos;
    dl[k].inev := false;
    dl[k].joined := false;
    dl[k].jumped := false;
    dl[k].opened_here := false;
    settle();
  end;

  -- the sender has moved on while the link was down; when the link comes
  -- back inside a module, the decoder restores the header from its last
  -- event number
  ruleset e: ev_t; restored: boolean do
    rule "link back"
      snd[k].down & e > snd[k].ev & (!restored | (e < EVENTS & !isundefined(snd[k].last)))
    ==>
    begin
      snd[k].down := false;
      snd[k].ev := e;
      snd[k].phase := S_HDR;
      undefine snd[k].label;
      if restored then
        head[k].kind := I_HDR;
        head[k].num := snd[k].last + 1;
        head[k].restored := true;
        head[k].upset := false;
        snd[k].label := snd[k].last + 1;
        snd[k].last := snd[k].last + 1;
        snd[k].phase := S_MOD;
      end;
      if restart then
        dl[k].st := L_FRESH;
      else
        dl[k].st := L_LIVE;
        dl[k].pos := newest + SKEW + 1;
        dl[k].inev := false;
        dl[k].joined := false;
      end;
      settle();
    end;
  end;

end;

-- a run that will see no loss; once the loss has happened the flag stays
-- clear, because no fault is left to hide a deadlock
rule "calm"
  !calm & (losses < LOSSES | upsets < UPSETS)
==>
begin
  calm := true;
end;

-- distributor: one control-item step per firing

ruleset k: link_t do

  rule "control item"
    !isundefined(head[k].kind) & head[k].kind = I_HDR & !header_stalls(k)
  ==>
  var n: num_t; p: num_t;
  begin
    n := head[k].num;
    upset_step := head[k].upset;
    upset_link := k;
    switch dl[k].st
    case L_DOWN:
      error "item from a link that is down";
    case L_FRESH:
      if restart & table_empty() & !head[k].restored then
        restart_open(k, n);
      else
        undefine head[k];
      end;
    case L_LIVE:
      p := dl[k].pos;
      if dl[k].inev then
        close_share(p - 1, k, false);
        dl[k].inev := false;
      elsif head[k].restored & !dl[k].joined then
        undefine head[k];
      elsif n < p then
        undefine head[k];
        if ref > n + SKEW then out_of_sync(k); end;
      elsif opened(p) then
        if n = p then
          -- a header that skips and opens the event it enters, or a
          -- restored one, leaves the reference alone
          if !(dl[k].jumped & dl[k].opened_here) & !head[k].restored & n > ref then ref := n; end;
          dl[k].inev := true;
          dl[k].pos := p + 1;
          dl[k].joined := true;
          undefine head[k];
        else
          close_share(p, k, true);
          dl[k].pos := p + 1;
          dl[k].jumped := true;
        end;
      elsif n > ref + WINDOW then
        undefine head[k];
        out_of_sync(k);
      elsif head[k].restored then
        undefine head[k];
      else
        open_event(newest + 1);
        dl[k].opened_here := true;
      end;
    end;
    -- the flags belong to the header being taken
    if isundefined(head[k].kind) then
      dl[k].jumped := false;
      dl[k].opened_here := false;
    end;
    settle();
    upset_step := false;
    undefine upset_link;
  end;

  rule "dispatch module"
    !isundefined(head[k].kind) & head[k].kind = I_MOD & dl[k].st = L_LIVE & dl[k].inev
  ==>
  var m: mod_t; n: num_t;
  begin
    m := head[k].module;
    n := dl[k].pos - 1;
    md[m].st := M_CORE;
    md[m].num := n;
    tab[tag_of(n)].pending := tab[tag_of(n)].pending + 1;
    undefine head[k];
  end;

  rule "drop module"
    !isundefined(head[k].kind) & head[k].kind = I_MOD & !(dl[k].st = L_LIVE & dl[k].inev)
  ==>
  begin
    md[head[k].module].st := M_DROPPED;
    undefine head[k];
  end;

  -- a member that gives nothing for the silence time is out of sync; only
  -- a sender that has stopped for good is modelled as silent
  rule "silent link times out"
    isundefined(head[k].kind) & snd[k].ev = EVENTS & dl[k].st = L_LIVE
    & (dl[k].inev | opened(dl[k].pos))
  ==>
  begin
    out_of_sync(k);
    settle();
  end;

end;

-- the pool, abstracted

ruleset m: mod_t do
  rule "module completes"
    md[m].st = M_CORE
  ==>
  var t: tag_t;
  begin
    t := tag_of(md[m].num);
    if !tab[t].open | tab[t].num != md[m].num then error "completion for an event that is not open"; end;
    md[m].st := M_STORED;
  end;
end;

-- merger, with the output link checking each word as it is written

ruleset j: out_t do

  ruleset m: mod_t do
    rule "merger sends module"
      ml[j].phase = P_BODY & md[m].st = M_STORED & md[m].num = ml[j].cur
    ==>
    var t: tag_t;
    begin
      t := tag_of(ml[j].cur);
      if !ol[j].inev | ol[j].num != md[m].num then error "module outside its event"; end;
      if md[m].num != md[m].label then error "module sent in another event than its link announced"; end;
      -- a near upset files its modules one event ahead, a restored number
      -- can only be behind
      if md[m].label != m % EVENTS & md[m].label != m % EVENTS + 1 & md[m].label != BOGUS then
        error "module behind a wrong restored header sent";
      end;
      md[m].st := M_SENT;
      if tab[t].pending = 0 then error "pending count below zero"; end;
      tab[t].pending := tab[t].pending - 1;
    end;
  end;

  rule "merger sends event trailer"
    ml[j].phase = P_BODY
    & forall i: link_t do !tab[tag_of(ml[j].cur)].member[i] | tab[tag_of(ml[j].cur)].done[i] end
    & tab[tag_of(ml[j].cur)].pending = 0
  ==>
  var t: tag_t;
  begin
    t := tag_of(ml[j].cur);
    for m: mod_t do
      if md[m].st = M_CORE | md[m].st = M_STORED then
        if md[m].num = ml[j].cur then error "trailer while a module of the event is outstanding"; end;
      end;
    end;
    if !ol[j].inev | ol[j].num != ml[j].cur then error "event trailer does not match its header"; end;
    ol[j].inev := false;
    undefine ol[j].num;
    tab[t].tdone[j] := true;
    if tab[t].tdone[0] & tab[t].tdone[1] then free_entry(t); end;
    ml[j].cur := ml[j].cur + 1;
    ml[j].phase := P_HEAD;
    send_headers();
  end;

end;

-- finished: every sender done or gone for good, everything drained

function finished(): boolean;
begin
  for k: link_t do
    if snd[k].ev != EVENTS | snd[k].down then return false; end;
    if !isundefined(head[k].kind) then return false; end;
  end;
  if !table_empty() then return false; end;
  for m: mod_t do
    if md[m].st != M_NONE & md[m].st != M_SENT & md[m].st != M_DROPPED then return false; end;
  end;
  return true;
end;

rule "finished"
  finished()
==>
begin
end;

-- properties

function outstanding(n: num_t): count_t;
var x: count_t;
begin
  x := 0;
  for m: mod_t do
    if md[m].st = M_CORE | md[m].st = M_STORED then
      if md[m].num = n then x := x + 1; end;
    end;
  end;
  return x;
end;

invariant "no event waits on a link that is down"
  forall t: tag_t do
    forall k: link_t do
      !tab[t].open | dl[k].st != L_DOWN | !tab[t].member[k] | tab[t].done[k]
    end
  end;

invariant "open events are the newest ones"
  forall t: tag_t do
    !tab[t].open | (tab[t].num <= newest & tab[t].num + TABLE > newest)
  end;

invariant "pending counts the modules not yet sent"
  forall t: tag_t do
    !tab[t].open | tab[t].pending = outstanding(tab[t].num)
  end;

invariant "a link inside an event is waited for"
  forall k: link_t do
    dl[k].st != L_LIVE | !dl[k].inev
    | (tab[tag_of(dl[k].pos - 1)].open & tab[tag_of(dl[k].pos - 1)].num = dl[k].pos - 1
       & !tab[tag_of(dl[k].pos - 1)].done[k])
  end;


invariant "the reference is an opened event and the window holds"
  isundefined(ref) | (ref <= newest & newest <= ref + WINDOW)
