-- capture path at the level of its messages: two chains hand covariance and
-- weight parts to the SDRAM domain through their own crossings, and the
-- controller writes them into one ring of records. a record's covariance part
-- and its weight part travel about 200 us apart, so a record is opened by the
-- first and closed by the second

const
  NCAR: 2;          -- carriers A and B
  GROUPS: 3;        -- groups each chain starts in a run
  INFLIGHT: 2;      -- groups of a chain between covariance start and weight frame
  PEND: 3;          -- open records the controller keeps per carrier
  RING: 7;          -- records in the ring, more than NCAR * PEND
  COUNT: 3;         -- record count of a counted capture
  HOST_WRITES: 3;   -- CAPTURE_CTRL writes
  INDEX_WRITES: 2;  -- READ_INDEX writes
  SDRAM_RESETS: 1;
  SOLVE_RESETS: 1;  -- over both chains
  REFRESH: true;    -- refreshes fall due between any two steps

  -- decisions of the design, true as specified
  C0_FIRST: true;       -- a covariance part writes C0 as incomplete first
  C0_LAST: true;        -- a weight part writes the final C0 after its weights
  DISCARD_ON_ARM: true; -- arming turns the open records of the last capture into discards
  LOST_REPORT: true;    -- a weight part lost at a busy slot is reported once the slot frees
  READ_TAGS: true;      -- read-back words carry the READ_INDEX generation
  CREDIT: true;         -- a chain takes a covariance part only within its open-record credit

  FAULT: 0;         -- planted fault, 0 for none: 1 write end released before the read
                    -- end has seen the hold, 2 no order check on the first record after
                    -- a reset (next kept), 3 a refresh between halves skips a half,
                    -- 4 a refused covariance part leaves no discard entry, 5 a weight
                    -- part is taken only for a record that is waiting for it

type
  car_t: 0..NCAR - 1;
  grp_t: 0..GROUPS;                 -- 0 for none
  tag_t: 0..NCAR * GROUPS + 1;      -- carrier and group of a word, 0 stale
  rec_t: 0..RING - 1;
  half_t: 0..1;
  step_t: 0..2;
  fl_t: 0..INFLIGHT;
  pn_t: 0..PEND;
  count_t: 0..COUNT;
  started_t: 0..NCAR * GROUPS;
  chan_t: 0..1;                     -- 0 covariance part, 1 weight part
  gen_t: 0..INDEX_WRITES;           -- READ_INDEX generation, which cannot wrap in flight

  entry_state_t: enum {cwrite, waiting, wwrite, discard};
  service_t: enum {idle, cpart, wpart};

  group_t: record
    g: grp_t;
    taken: boolean;
  end;

  entry_t: record
    state: entry_state_t;
    r: rec_t;
    g: grp_t;
  end;

  record_t: record
    c0: tag_t;                      -- 0 old, NCAR * GROUPS + 1 incomplete, else complete
    cov: array [half_t] of tag_t;
    wts: array [half_t] of tag_t;
  end;

  desc_t: record
    g: grp_t;
    lost: boolean;
  end;

var
  -- solve side of each chain
  srst: array [car_t] of boolean;
  made: array [car_t] of grp_t;
  fl: array [car_t] of array [0..INFLIGHT - 1] of group_t;
  fln: array [car_t] of fl_t;
  covering: array [car_t] of boolean;   -- newest group still in covariance
  chalf: array [car_t] of 0..2;
  owed: array [car_t] of grp_t;         -- newest weight part lost at a busy slot
  en_seen: array [car_t] of boolean;
  open: array [car_t] of pn_t;          -- records the chain may have open at the controller

  -- crossings, one per chain with a covariance and a weight channel of one slot each
  xreq: array [car_t] of boolean;       -- crossing reset, until both ends have seen it
  wr_hold: array [car_t] of boolean;
  rd_hold: array [car_t] of boolean;
  wr_busy: array [car_t] of array [chan_t] of boolean;
  slot: array [car_t] of array [chan_t] of array [half_t] of tag_t;
  commit: array [car_t] of array [chan_t] of boolean;
  commit_desc: array [car_t] of array [chan_t] of desc_t;
  rd_full: array [car_t] of array [chan_t] of boolean;
  rd_desc: array [car_t] of array [chan_t] of desc_t;
  reading: array [car_t] of array [chan_t] of boolean;
  free: array [car_t] of array [chan_t] of boolean;
  credit: array [car_t] of pn_t;        -- records closed, on their way back to the chain

  -- controller
  drst: boolean;
  inited: boolean;
  armed: boolean;
  count: count_t;
  started: started_t;
  next: rec_t;
  pend: array [car_t] of array [0..PEND - 1] of entry_t;
  pn: array [car_t] of pn_t;
  service: service_t;
  svc_car: car_t;
  svc_rec: rec_t;
  svc_step: step_t;
  refresh_due: boolean;
  rb_index_seen: rec_t;
  rb_gen_seen: gen_t;
  rf_full: boolean;
  rf_rec: rec_t;
  rf_gen: gen_t;

  -- register copies and the settings channel, which sends the newest copies
  host_armed: boolean;
  host_count: count_t;
  rb_index: rec_t;
  rb_gen: gen_t;
  cfg_pending: boolean;

  -- SDRAM
  ring: array [rec_t] of record_t;

  -- observer
  last_g: array [car_t] of grp_t;
  host_writes: 0..HOST_WRITES;
  index_writes: 0..INDEX_WRITES;
  sdram_resets: 0..SDRAM_RESETS;
  solve_resets: 0..SOLVE_RESETS;
  calm: boolean;
  rest: boolean;

function tag(c: car_t; g: grp_t): tag_t;
begin
  return c * GROUPS + g;
end;

function incomplete(): tag_t;
begin
  return NCAR * GROUPS + 1;
end;

function enable(c: car_t): boolean;
begin
  return !drst & inited & armed & (count = 0 | started < count);
end;

procedure push_entry(c: car_t; state: entry_state_t; r: rec_t; g: grp_t);
begin
  if pn[c] = PEND then
    error "open record list overflow";
  endif;
  pend[c][pn[c]].state := state;
  pend[c][pn[c]].r := r;
  pend[c][pn[c]].g := g;
  pn[c] := pn[c] + 1;
end;

procedure pop_entry(c: car_t);
begin
  if credit[c] = PEND then
    error "credit overflow";
  endif;
  credit[c] := credit[c] + 1;
  for i: 0..PEND - 1 do
    if i + 1 < pn[c] then
      pend[c][i] := pend[c][i + 1];
    endif;
  endfor;
  pn[c] := pn[c] - 1;
  undefine pend[c][pn[c]];
end;

procedure pop_group(c: car_t);
begin
  for i: 0..INFLIGHT - 1 do
    if i + 1 < fln[c] then
      fl[c][i] := fl[c][i + 1];
    endif;
  endfor;
  fln[c] := fln[c] - 1;
  undefine fl[c][fln[c]];
end;

-- both ends held: the crossing is empty, its RAM keeps its words
procedure empty_crossing(c: car_t);
begin
  for ch: chan_t do
    wr_busy[c][ch] := false;
    commit[c][ch] := false;
    undefine commit_desc[c][ch];
    rd_full[c][ch] := false;
    undefine rd_desc[c][ch];
    reading[c][ch] := false;
    free[c][ch] := false;
  endfor;
  credit[c] := 0;
end;

-- the solve end goes on hold: groups in flight lose their parts
procedure hold_write_end(c: car_t);
begin
  wr_hold[c] := true;
  for i: 0..INFLIGHT - 1 do
    if i < fln[c] then
      fl[c][i].taken := false;
    endif;
  endfor;
  owed[c] := 0;
  en_seen[c] := false;
  open[c] := 0;
  for ch: chan_t do
    wr_busy[c][ch] := false;
  endfor;
  if rd_hold[c] then
    empty_crossing(c);
  endif;
end;

-- the controller's end goes on hold: a part being written stops, and the
-- open records of the carrier stay marked incomplete in the ring
procedure hold_read_end(c: car_t);
begin
  rd_hold[c] := true;
  if service != idle & svc_car = c then
    service := idle;
    undefine svc_rec;
    svc_step := 0;
  endif;
  for ch: chan_t do
    rd_full[c][ch] := false;
    undefine rd_desc[c][ch];
    reading[c][ch] := false;
  endfor;
  pn[c] := 0;
  undefine pend[c];
  if wr_hold[c] then
    empty_crossing(c);
  endif;
end;

procedure arm();
begin
  armed := true;
  started := 0;
  if FAULT != 2 then
    next := 0;
  endif;
  for c: car_t do
    last_g[c] := 0;
    if DISCARD_ON_ARM then
      for i: 0..PEND - 1 do
        if i < pn[c] then
          pend[c][i].state := discard;
        endif;
      endfor;
    endif;
  endfor;
end;

function quiet(): boolean;
begin
  for c: car_t do
    if srst[c] | xreq[c] | wr_hold[c] | rd_hold[c] | fln[c] != 0 | pn[c] != 0 | owed[c] != 0
       | open[c] != 0 | credit[c] != 0 then
      return false;
    endif;
    for ch: chan_t do
      if commit[c][ch] | rd_full[c][ch] | free[c][ch] | wr_busy[c][ch] then
        return false;
      endif;
    endfor;
  endfor;
  return !drst & inited & service = idle & !cfg_pending;
end;

-- chains

ruleset c: car_t do

rule "covariance starts"
  !srst[c] & !calm & made[c] < GROUPS & fln[c] < INFLIGHT & !covering[c]
==>
var
  taken: boolean;
begin
  taken := en_seen[c] & !wr_hold[c] & !wr_busy[c][0] & (open[c] < PEND | !CREDIT);
  made[c] := made[c] + 1;
  fl[c][fln[c]].g := made[c];
  fl[c][fln[c]].taken := taken;
  fln[c] := fln[c] + 1;
  covering[c] := true;
  chalf[c] := 0;
  if taken then
    wr_busy[c][0] := true;
    if open[c] < PEND then
      open[c] := open[c] + 1;
    endif;
  endif;
endrule;

rule "covariance half written into the slot"
  covering[c] & fl[c][fln[c] - 1].taken & chalf[c] < 2
==>
begin
  if reading[c][0] then
    error "covariance slot written while the controller reads it";
  endif;
  slot[c][0][chalf[c]] := tag(c, fl[c][fln[c] - 1].g);
  chalf[c] := chalf[c] + 1;
endrule;

rule "covariance ends"
  covering[c] & (!fl[c][fln[c] - 1].taken | chalf[c] = 2)
==>
begin
  covering[c] := false;
  chalf[c] := 0;
  if fl[c][fln[c] - 1].taken then
    if commit[c][0] | rd_full[c][0] then
      error "covariance commit while the slot is still committed";
    endif;
    commit[c][0] := true;
    commit_desc[c][0].g := fl[c][fln[c] - 1].g;
    commit_desc[c][0].lost := false;
  endif;
endrule;

rule "weight frame leaves"
  fln[c] > 0 & (fln[c] > 1 | !covering[c])
==>
begin
  if fl[c][0].taken then
    if !wr_busy[c][1] then
      if reading[c][1] then
        error "weight slot written while the controller reads it";
      endif;
      slot[c][1][0] := tag(c, fl[c][0].g);
      slot[c][1][1] := tag(c, fl[c][0].g);
      wr_busy[c][1] := true;
      commit[c][1] := true;
      commit_desc[c][1].g := fl[c][0].g;
      commit_desc[c][1].lost := false;
      owed[c] := 0;
    else
      owed[c] := fl[c][0].g;
    endif;
  endif;
  pop_group(c);
endrule;

rule "lost weight part reported"
  LOST_REPORT & owed[c] != 0 & !wr_busy[c][1] & !wr_hold[c]
==>
begin
  wr_busy[c][1] := true;
  commit[c][1] := true;
  commit_desc[c][1].g := owed[c];
  commit_desc[c][1].lost := true;
  owed[c] := 0;
endrule;

rule "chain sees a closed record"
  credit[c] > 0 & !wr_hold[c]
==>
begin
  if open[c] = 0 & CREDIT then
    error "record closed that the chain did not open";
  endif;
  if open[c] > 0 then
    open[c] := open[c] - 1;
  endif;
  credit[c] := credit[c] - 1;
endrule;

rule "chain sees the capture enable"
  !srst[c] & !wr_hold[c] & en_seen[c] != enable(c)
==>
begin
  en_seen[c] := enable(c);
endrule;

-- crossing

ruleset ch: chan_t do

rule "controller sees a commit"
  commit[c][ch] & !rd_hold[c]
==>
begin
  if rd_full[c][ch] then
    error "commit while the controller holds the slot";
  endif;
  rd_full[c][ch] := true;
  rd_desc[c][ch] := commit_desc[c][ch];
  commit[c][ch] := false;
  undefine commit_desc[c][ch];
endrule;

rule "chain sees a free"
  free[c][ch] & !wr_hold[c]
==>
begin
  if !wr_busy[c][ch] then
    error "free of a slot the chain does not hold";
  endif;
  wr_busy[c][ch] := false;
  free[c][ch] := false;
endrule;

endruleset;

rule "solve reset"
  !calm & !srst[c] & solve_resets < SOLVE_RESETS
==>
begin
  solve_resets := solve_resets + 1;
  srst[c] := true;
  for i: 0..INFLIGHT - 1 do
    undefine fl[c][i];
  endfor;
  fln[c] := 0;
  covering[c] := false;
  chalf[c] := 0;
  xreq[c] := true;
  hold_write_end(c);
endrule;

rule "solve reset released"
  srst[c]
==>
begin
  srst[c] := false;
endrule;

rule "write end sees the crossing reset"
  xreq[c] & !wr_hold[c]
==>
begin
  hold_write_end(c);
endrule;

rule "read end sees the crossing reset"
  xreq[c] & !rd_hold[c]
==>
begin
  hold_read_end(c);
endrule;

rule "crossing reset ends"
  xreq[c] & wr_hold[c] & rd_hold[c] & !srst[c] & !drst
==>
begin
  xreq[c] := false;
endrule;

rule "write end released"
  wr_hold[c] & !srst[c] & (!xreq[c] | (FAULT = 1 & !drst))
==>
begin
  wr_hold[c] := false;
endrule;

rule "read end released"
  rd_hold[c] & !drst & !xreq[c]
==>
begin
  rd_hold[c] := false;
endrule;

-- controller

rule "controller writes a covariance part"
  service = idle & !refresh_due & inited & !drst & !rd_hold[c] & rd_full[c][0] & !reading[c][0]
==>
var
  g: grp_t;
begin
  g := rd_desc[c][0].g;
  if armed & (count = 0 | started < count) then
    if last_g[c] >= g then
      error "records of one carrier out of order";
    endif;
    if next != started % RING then
      error "record index does not follow the order of writing";
    endif;
    for d: car_t do
      for i: 0..PEND - 1 do
        if i < pn[d] then
          if pend[d][i].state != discard & pend[d][i].r = next then
            error "record opened over an open record";
          endif;
        endif;
      endfor;
    endfor;
    last_g[c] := g;
    push_entry(c, cwrite, next, g);
    service := cpart;
    svc_car := c;
    svc_rec := next;
    svc_step := 0;
    reading[c][0] := true;
    if C0_FIRST then
      ring[next].c0 := incomplete();
    endif;
    next := (next + 1) % RING;
    if started < NCAR * GROUPS then
      started := started + 1;
    endif;
  else
    -- refused after a disarm or at the count: the weight part is still expected
    if FAULT != 4 then
      push_entry(c, discard, 0, g);
    endif;
    rd_full[c][0] := false;
    undefine rd_desc[c][0];
    free[c][0] := true;
  endif;
endrule;

rule "controller writes a weight part"
  service = idle & !refresh_due & inited & !drst & !rd_hold[c] & rd_full[c][1] & !reading[c][1]
  & pn[c] > 0 & pend[c][0].state != cwrite & pend[c][pn[c] - 1].g >= rd_desc[c][1].g
  & (FAULT != 5 | pend[c][0].state = waiting)
==>
var
  d: desc_t;
begin
  d := rd_desc[c][1];
  -- records ahead of this one lost their weights and stay incomplete
  while pn[c] > 0 & pend[c][0].g < d.g & pend[c][0].state != cwrite do
    pop_entry(c);
  endwhile;
  if pn[c] = 0 then
    error "weights without an open record";
  endif;
  if pend[c][0].g != d.g then
    error "weights for another record";
  endif;
  if pend[c][0].state = discard | d.lost then
    pop_entry(c);
    rd_full[c][1] := false;
    undefine rd_desc[c][1];
    free[c][1] := true;
  else
    pend[c][0].state := wwrite;
    service := wpart;
    svc_car := c;
    svc_rec := pend[c][0].r;
    svc_step := 0;
    reading[c][1] := true;
    if !C0_LAST then
      ring[svc_rec].c0 := tag(c, d.g);
    endif;
  endif;
endrule;

endruleset;

rule "controller writes a half"
  service != idle & svc_step < 2 & !refresh_due & !drst
==>
begin
  if service = cpart then
    ring[svc_rec].cov[svc_step] := slot[svc_car][0][svc_step];
  else
    ring[svc_rec].wts[svc_step] := slot[svc_car][1][svc_step];
  endif;
  svc_step := svc_step + 1;
endrule;

rule "controller ends a part"
  service != idle & svc_step = 2 & !drst
==>
var
  c: car_t;
  ch: chan_t;
begin
  c := svc_car;
  if service = cpart then
    ch := 0;
    if pend[c][pn[c] - 1].state = cwrite then
      pend[c][pn[c] - 1].state := waiting;
    endif;
  else
    ch := 1;
    if C0_LAST then
      ring[svc_rec].c0 := tag(c, rd_desc[c][1].g);
    endif;
    pop_entry(c);
  endif;
  reading[c][ch] := false;
  rd_full[c][ch] := false;
  undefine rd_desc[c][ch];
  free[c][ch] := true;
  service := idle;
  undefine svc_rec;
  svc_step := 0;
endrule;

-- a refresh that falls due with the bus idle only delays the next part, so
-- it is modelled only inside a part
rule "refresh falls due"
  REFRESH & inited & !drst & !refresh_due & service != idle
==>
begin
  refresh_due := true;
endrule;

-- a refresh closes every bank between two words of a part, and the part
-- goes on where it stopped
rule "refresh"
  refresh_due & !drst
==>
begin
  refresh_due := false;
  if FAULT = 3 & service != idle & svc_step = 1 then
    svc_step := 2;
  endif;
endrule;

rule "SDRAM initialized"
  !drst & !inited
==>
begin
  inited := true;
endrule;

rule "settings delivered"
  cfg_pending & !drst
==>
begin
  cfg_pending := false;
  if host_armed & !armed then
    arm();
  endif;
  armed := host_armed;
  count := host_count;
  if rb_gen_seen != rb_gen then
    rf_full := false;
  endif;
  rb_index_seen := rb_index;
  rb_gen_seen := rb_gen;
endrule;

rule "SDRAM reset"
  !calm & !drst & sdram_resets < SDRAM_RESETS
==>
begin
  sdram_resets := sdram_resets + 1;
  drst := true;
  inited := false;
  armed := false;
  count := 0;
  started := 0;
  next := 0;
  service := idle;
  undefine svc_rec;
  svc_step := 0;
  refresh_due := false;
  rf_full := false;
  undefine rf_rec;
  rf_gen := 0;
  rb_index_seen := 0;
  rb_gen_seen := 0;
  for c: car_t do
    xreq[c] := true;
    hold_read_end(c);
  endfor;
  cfg_pending := true;
  for r: rec_t do
    ring[r].c0 := 0;
    ring[r].cov[0] := 0;
    ring[r].cov[1] := 0;
    ring[r].wts[0] := 0;
    ring[r].wts[1] := 0;
  endfor;
endrule;

rule "SDRAM reset released"
  drst
==>
begin
  drst := false;
endrule;

-- read-back runs only while disarmed with no record open and the bus free

rule "controller reads a word back"
  !drst & inited & !armed & service = idle & !refresh_due & !rf_full
  & forall c: car_t do pn[c] = 0 endforall
==>
begin
  rf_full := true;
  rf_rec := rb_index_seen;
  rf_gen := rb_gen_seen;
endrule;

-- host

rule "host arms"
  !calm & host_writes < HOST_WRITES & !drst & !host_armed
==>
begin
  host_writes := host_writes + 1;
  host_armed := true;
  host_count := (host_writes = 1 ? COUNT : 0);
  cfg_pending := true;
endrule;

rule "host disarms"
  !calm & host_writes < HOST_WRITES & !drst & host_armed
==>
begin
  host_writes := host_writes + 1;
  host_armed := false;
  cfg_pending := true;
endrule;

ruleset r: 0..1 do
rule "host writes READ_INDEX"
  !calm & index_writes < INDEX_WRITES & !drst
==>
begin
  index_writes := index_writes + 1;
  rb_index := r;
  rb_gen := rb_gen + 1;
  cfg_pending := true;
endrule;
endruleset;

rule "host reads READ_DATA"
  !host_armed & rf_full & !drst
==>
begin
  if rf_gen = rb_gen | !READ_TAGS then
    if rf_rec != rb_index then
      error "read-back word of another record";
    endif;
  endif;
  rf_full := false;
  undefine rf_rec;
  rf_gen := 0;
endrule;

rule "no further events"
  !calm
==>
begin
  calm := true;
endrule;

-- keeps a state at rest from counting as a deadlock
rule "at rest"
  calm & quiet()
==>
begin
  rest := !rest;
endrule;

startstate "board reset"
begin
  for c: car_t do
    srst[c] := true;
    made[c] := 0;
    undefine fl[c];
    fln[c] := 0;
    covering[c] := false;
    chalf[c] := 0;
    owed[c] := 0;
    en_seen[c] := false;
    open[c] := 0;
    credit[c] := 0;
    xreq[c] := true;
    wr_hold[c] := true;
    rd_hold[c] := true;
    for ch: chan_t do
      wr_busy[c][ch] := false;
      slot[c][ch][0] := 0;
      slot[c][ch][1] := 0;
      commit[c][ch] := false;
      undefine commit_desc[c][ch];
      rd_full[c][ch] := false;
      undefine rd_desc[c][ch];
      reading[c][ch] := false;
      free[c][ch] := false;
    endfor;
    undefine pend[c];
    pn[c] := 0;
    last_g[c] := 0;
  endfor;
  drst := true;
  inited := false;
  armed := false;
  count := 0;
  started := 0;
  next := 0;
  service := idle;
  svc_car := 0;
  undefine svc_rec;
  svc_step := 0;
  refresh_due := false;
  rb_index_seen := 0;
  rb_gen_seen := 0;
  rf_full := false;
  undefine rf_rec;
  rf_gen := 0;
  host_armed := false;
  host_count := 0;
  rb_index := 0;
  rb_gen := 0;
  cfg_pending := true;
  for r: rec_t do
    ring[r].c0 := 0;
    ring[r].cov[0] := 0;
    ring[r].cov[1] := 0;
    ring[r].wts[0] := 0;
    ring[r].wts[1] := 0;
  endfor;
  host_writes := 0;
  index_writes := 0;
  sdram_resets := 0;
  solve_resets := 0;
  calm := false;
  rest := false;
endstartstate;

invariant "a complete record holds one group"
  forall r: rec_t do
    (ring[r].c0 != 0 & ring[r].c0 != incomplete())
    -> (ring[r].cov[0] = ring[r].c0 & ring[r].cov[1] = ring[r].c0
        & ring[r].wts[0] = ring[r].c0 & ring[r].wts[1] = ring[r].c0)
  endforall;

invariant "the controller reads only a slot that the chain has committed"
  forall c: car_t do forall ch: chan_t do
    reading[c][ch] -> wr_busy[c][ch] | wr_hold[c]
  endforall endforall;

invariant "one part on the bus"
  service = idle | reading[svc_car][service = cpart ? 0 : 1];

liveness "the capture comes to rest once the chains and the host stop"
  calm & quiet();
