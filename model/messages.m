-- ============================================================================
-- messages.m : training and configuration exchange through the relay
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule choices
-- ----------------------------------------------------------------------------
const
  QUEUE_DEPTH        : 1;     -- words in flight on one lane, each way
  HOST               : 0;
  CABLE              : 1;

  -- Set false to check the specification as first written. The counterexample
  -- of each is listed in the protocol models document.
  RESPONSE_AFTER_APPLY : true;  -- SWITCH response waits for the apply edge
  REQUEST_WHEN_ACTIVE  : true;  -- host sends requests only while active
  DECODER_FREE_IN_FEC  : true;  -- FEC loaded with the decoder idle, only a return served

type
  side_t   : 0..1;
  tag_t    : 0..1;
  value_t  : 0..1;                          -- SWITCH bit 0, 1 NDR
  kind_t   : enum { TS1, TS2, DATA, IDLE, CFG_REQ, CFG_RSP };
  op_t     : enum { OP_WRITE, OP_READ };
  train_t  : enum { POLL, CONFIG, ACTIVE };

  word_t : record
    kind   : kind_t;
    hdr    : boolean;       -- speed field bit 0, TS only
    ndr    : boolean;       -- speed field bit 1, TS only
    eq_req : value_t;       -- equalization request, TS only
    eq_ack : value_t;       -- equalization status, TS after a request seen
    tag    : tag_t;         -- configuration words only
    op     : op_t;          -- request only
    value  : value_t;       -- write data or read data
    fec    : value_t;       -- SWITCH bit 1 (1 FEC), write request only
  end;

  queue_t : record
    count : 0..QUEUE_DEPTH;
    words : array [0..QUEUE_DEPTH - 1] of word_t;
  end;

  partner_t : record
    state    : train_t;
    eq_req   : value_t;     -- preset asked of the far end, new at each retrain
    eq_ack   : value_t;     -- last request received, sent back as status
    far_hdr  : boolean;     -- speed field of the last TS received
    far_ndr  : boolean;
    sent_ts1 : boolean;     -- since entering poll
    heard    : boolean;     -- a TS received since entering poll
    got_ts2  : boolean;
    sent_ts2 : boolean;
    ndr      : boolean;     -- speed chosen on entering active
  end;

  decoder_t : record
    busy  : boolean;
    rsp   : word_t;
  end;

  held_t : record
    valid    : boolean;
    ndr      : value_t;
    answered : boolean;     -- its response has left
  end;

var
  to_relay    : array [side_t] of queue_t;   -- lane 0 rx, lane 4 rx
  from_relay  : array [side_t] of queue_t;   -- lane 0 tx, lane 4 tx
  partner     : array [side_t] of partner_t;
  switch_ndr  : value_t;
  switch_fec  : value_t;
  applied_ndr : value_t;
  applied_fec : value_t;
  held        : held_t;                      -- change to FEC not yet loaded
  codec_words : 0..1;                        -- both directions, 1 for any count
  decoder     : decoder_t;
  outstanding : array [tag_t] of boolean;
  expected    : array [tag_t] of value_t;    -- undefined for a read
  drops       : 0..2;                        -- dropped and not yet timed out
  retrain_due : boolean;                     -- host got a SWITCH write response

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------
procedure push(var q : queue_t; w : word_t);
begin
  assert q.count < QUEUE_DEPTH "queue overflow";
  q.words[q.count] := w;
  q.count := q.count + 1;
end;

procedure pop(var q : queue_t);
begin
  for i : 0..QUEUE_DEPTH - 1 do
    if i < QUEUE_DEPTH - 1 then
      q.words[i] := q.words[i + 1];
    end;
  end;
  undefine q.words[QUEUE_DEPTH - 1];
  q.count := q.count - 1;
end;

function ts_in_flight() : boolean;
begin
  for s : side_t do
    for i : 0..QUEUE_DEPTH - 1 do
      if i < to_relay[s].count & (to_relay[s].words[i].kind = TS1 | to_relay[s].words[i].kind = TS2) then
        return true;
      end;
      if i < from_relay[s].count & (from_relay[s].words[i].kind = TS1 | from_relay[s].words[i].kind = TS2) then
        return true;
      end;
    end;
  end;
  return false;
end;

function response_queued(t : tag_t) : boolean;
begin
  if decoder.busy & decoder.rsp.tag = t then
    return true;
  end;
  for i : 0..QUEUE_DEPTH - 1 do
    if i < from_relay[HOST].count & from_relay[HOST].words[i].kind = CFG_RSP & from_relay[HOST].words[i].tag = t then
      return true;
    end;
  end;
  return false;
end;

function settled() : boolean;
begin
  return applied_ndr = switch_ndr & applied_fec = switch_fec;
end;

-- ----------------------------------------------------------------------------
-- Word builders
-- ----------------------------------------------------------------------------
function plain_word(k : kind_t) : word_t;
var w : word_t;
begin
  undefine w;
  w.kind := k;
  return w;
end;

function ts_word(k : kind_t; p : partner_t) : word_t;
var w : word_t;
begin
  undefine w;
  w.kind   := k;
  w.hdr    := true;
  w.ndr    := true;
  w.eq_req := p.eq_req;
  if !isundefined(p.eq_ack) then
    w.eq_ack := p.eq_ack;
  end;
  return w;
end;

-- ----------------------------------------------------------------------------
-- Partners
-- ----------------------------------------------------------------------------
procedure go_active(var p : partner_t);
begin
  p.state := ACTIVE;
  p.ndr   := p.far_ndr;
  assert p.far_hdr | p.far_ndr "no common speed";
end;

procedure take_ts(var p : partner_t; w : word_t);
begin
  p.far_hdr := w.hdr;
  p.far_ndr := w.ndr;
  p.eq_ack  := w.eq_req;
end;

-- A TS2 counts only when its status acknowledges this side's current preset
-- request, so a TS2 left over from an earlier exchange is ignored.
function fresh(p : partner_t; w : word_t) : boolean;
begin
  return !isundefined(w.eq_ack) & w.eq_ack = p.eq_req;
end;

ruleset s : side_t do

  rule "partner sends TS1"
    partner[s].state = POLL & to_relay[s].count < QUEUE_DEPTH
  ==>
  begin
    push(to_relay[s], ts_word(TS1, partner[s]));
    partner[s].sent_ts1 := true;
    if partner[s].heard then
      partner[s].state    := CONFIG;
      partner[s].sent_ts2 := false;
    end;
  end;

  rule "partner sends TS2"
    partner[s].state = CONFIG & to_relay[s].count < QUEUE_DEPTH
  ==>
  begin
    push(to_relay[s], ts_word(TS2, partner[s]));
    partner[s].sent_ts2 := true;
    if partner[s].got_ts2 then
      go_active(partner[s]);
    end;
  end;

  ruleset k : kind_t do
    rule "partner sends data or idle"
      (k = DATA | (k = IDLE & s = CABLE)) & partner[s].state = ACTIVE & to_relay[s].count < QUEUE_DEPTH
    ==>
    begin
      push(to_relay[s], plain_word(k));
    end;
  end;

  rule "partner retrains"
    partner[s].state = ACTIVE
    & (s = CABLE | !exists t : tag_t do outstanding[t] & !isundefined(expected[t]) end)
  ==>
  begin
    partner[s].eq_req   := 1 - partner[s].eq_req;
    partner[s].state    := POLL;
    partner[s].sent_ts1 := false;
    partner[s].heard    := false;
    partner[s].got_ts2  := false;
    partner[s].sent_ts2 := false;
    undefine partner[s].ndr;
    if s = HOST then
      retrain_due := false;
    end;
  end;

  rule "partner receives"
    from_relay[s].count > 0
  ==>
  var w : word_t;
  begin
    w := from_relay[s].words[0];
    pop(from_relay[s]);

    switch w.kind
    case TS1:
      -- a retrain from the far end is answered with at least one TS1
      take_ts(partner[s], w);
      if partner[s].state = ACTIVE then
        partner[s].state    := POLL;
        partner[s].sent_ts1 := false;
        partner[s].got_ts2  := false;
        undefine partner[s].ndr;
      end;
      if partner[s].state = POLL then
        partner[s].heard := true;
      end;

    case TS2:
      if partner[s].state = POLL & partner[s].sent_ts1 & fresh(partner[s], w) then
        take_ts(partner[s], w);
        partner[s].state    := CONFIG;
        partner[s].got_ts2  := true;
        partner[s].sent_ts2 := false;
      elsif partner[s].state = CONFIG & fresh(partner[s], w) then
        take_ts(partner[s], w);
        partner[s].got_ts2 := true;
        if partner[s].sent_ts2 then
          go_active(partner[s]);
        end;
      end;
      -- any other TS2 trails an exchange and is ignored

    case DATA, IDLE:
      assert partner[s].state != CONFIG | partner[s].got_ts2 "data or idle word before the far TS2";

    case CFG_REQ:
      -- passed on only by the FEC path, and ignored
      assert s = CABLE "configuration request reached the host partner";

    case CFG_RSP:
      assert s = HOST "configuration response reached the cable partner";
      assert outstanding[w.tag] "response without a request";
      if !isundefined(expected[w.tag]) then
        assert w.value = expected[w.tag] "write response holds another value";
        retrain_due := true;
      end;
      outstanding[w.tag] := false;
      undefine expected[w.tag];
    end;
  end;

end;

-- ----------------------------------------------------------------------------
-- Host configuration requests
-- ----------------------------------------------------------------------------
-- A change to FEC is written at HDR. The speed is checked only in the
-- transparent path, and the write that returns to it sets the speed again.
ruleset t : tag_t; op : op_t; v : value_t; path : value_t do
  rule "host sends request"
    !outstanding[t] & to_relay[HOST].count < QUEUE_DEPTH
    & (op = OP_WRITE | (v = 0 & path = 0))
    & (path = 0 | v = 0)
    & (!REQUEST_WHEN_ACTIVE | partner[HOST].state = ACTIVE)
  ==>
  var w : word_t;
  begin
    undefine w;
    w.kind := CFG_REQ;
    w.tag  := t;
    w.op   := op;
    if op = OP_WRITE then
      w.value     := v;
      w.fec       := path;
      expected[t] := v;
    end;
    push(to_relay[HOST], w);
    outstanding[t] := true;
  end;
end;

-- The host gives up on a request whose response can no longer come. Only a
-- dropped request can get here, so it must have been counted.
ruleset t : tag_t do
  rule "host times out"
    outstanding[t] & !response_queued(t)
    & !exists i : 0..QUEUE_DEPTH - 1 do
         i < to_relay[HOST].count & to_relay[HOST].words[i].kind = CFG_REQ & to_relay[HOST].words[i].tag = t
       end
  ==>
  begin
    assert drops > 0 "request lost without being counted";
    drops := drops - 1;
    outstanding[t] := false;
    undefine expected[t];
  end;
end;

-- ----------------------------------------------------------------------------
-- Relay
-- ----------------------------------------------------------------------------
procedure clear_held();
begin
  held.valid := false;
  undefine held.ndr;
  undefine held.answered;
end;

-- A change to FEC is answered at once and held in switch_seq, so its
-- response holds the value written rather than the register.
procedure decode(w : word_t);
var r : word_t;
begin
  undefine r;
  r.kind := CFG_RSP;
  r.tag  := w.tag;
  if w.op = OP_WRITE then
    if w.fec = 1 & switch_fec = 0 then
      held.valid    := true;
      held.ndr      := w.value;
      held.answered := false;
    else
      switch_ndr := w.value;
      switch_fec := w.fec;
      clear_held();
    end;
    r.value := w.value;
  else
    r.value := switch_ndr;
  end;
  decoder.busy := true;
  decoder.rsp  := r;
end;

-- No response can leave while FEC is selected, so only a write that returns
-- to the transparent path is carried out then.
procedure take_request(w : word_t);
begin
  if decoder.busy
     | (DECODER_FREE_IN_FEC & switch_fec = 1 & !(w.op = OP_WRITE & w.fec = 0)) then
    drops := (drops = 2) ? 2 : drops + 1;
  else
    decode(w);
  end;
end;

-- The FEC path passes every word through the codec unchanged, because the
-- codec stream carries its parity. A request keeps no fields there, since
-- the cable partner ignores it.
ruleset s : side_t do
  rule "relay forwards a word"
    to_relay[s].count > 0 & from_relay[1 - s].count < QUEUE_DEPTH
  ==>
  var w : word_t;
  begin
    w := to_relay[s].words[0];
    pop(to_relay[s]);

    switch w.kind
    case TS1, TS2:
      if applied_fec = 0 then
        w.ndr := w.ndr & applied_ndr = 1;
      end;

    case CFG_REQ:
      assert s = HOST "request on a cable lane";
      take_request(w);
      if applied_fec = 0 then
        w := plain_word(IDLE);
      else
        w := plain_word(CFG_REQ);
      end;

    case IDLE:
      if s = CABLE & applied_fec = 0 & decoder.busy
         & (!RESPONSE_AFTER_APPLY | settled()) then
        w := decoder.rsp;
        decoder.busy := false;
        undefine decoder.rsp;
        if held.valid then
          held.answered := true;
        end;
      end;

    case CFG_RSP:
      error "response on a receive stream";
    end;

    if applied_fec = 1 then
      codec_words := 1;
    end;

    push(from_relay[1 - s], w);
  end;
end;

-- The apply edge comes two core cycles after the load, which is any number
-- of words here.
rule "apply edge"
  !settled()
==>
begin
  applied_ndr := switch_ndr;
  applied_fec := switch_fec;
end;

-- The decoder must be idle as well, or a response still to be sent would be
-- held in the FEC path.
rule "load held change to FEC"
  held.valid & held.answered & codec_words = 0 & settled()
  & (!DECODER_FREE_IN_FEC | !decoder.busy)
==>
begin
  switch_ndr := held.ndr;
  switch_fec := 1;
  clear_held();
end;

-- In the transparent path the input sides discard what the codec returns.
rule "codec empties"
  codec_words > 0 & applied_fec = 0
==>
begin
  codec_words := 0;
end;

-- ----------------------------------------------------------------------------
-- Start: both links down, relay at HDR, a different preset on each side
-- ----------------------------------------------------------------------------
startstate "links down"
  begin
    undefine to_relay;
    undefine from_relay;
    undefine partner;
    undefine decoder.rsp;
    undefine held;
    undefine expected;
    for s : side_t do
      to_relay[s].count   := 0;
      from_relay[s].count := 0;
      partner[s].state    := POLL;
      partner[s].sent_ts1 := false;
      partner[s].heard    := false;
      partner[s].got_ts2  := false;
      partner[s].sent_ts2 := false;
    end;
    partner[HOST].eq_req  := 0;
    partner[CABLE].eq_req := 1;
    switch_ndr   := 0;
    switch_fec   := 0;
    applied_ndr  := 0;
    applied_fec  := 0;
    held.valid   := false;
    codec_words  := 0;
    decoder.busy := false;
    drops        := 0;
    retrain_due  := false;
    for t : tag_t do
      outstanding[t] := false;
    end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "partners agree on the speed once settled"
  (partner[HOST].state = ACTIVE & partner[CABLE].state = ACTIVE
   & !ts_in_flight() & settled() & switch_fec = 0 & !retrain_due
   & !exists t : tag_t do outstanding[t] & !isundefined(expected[t]) end)
  -> (partner[HOST].ndr = partner[CABLE].ndr
      & (partner[HOST].ndr -> applied_ndr = 1));

invariant "each side holds the far end's current preset request once settled"
  (partner[HOST].state = ACTIVE & partner[CABLE].state = ACTIVE & !ts_in_flight())
  -> (partner[HOST].eq_ack = partner[CABLE].eq_req
      & partner[CABLE].eq_ack = partner[HOST].eq_req);

-- No response can leave while FEC is selected, so a busy decoder here would
-- drop the write that returns the relay, and every request after it.
invariant "decoder free while FEC is selected"
  switch_fec = 1 -> !decoder.busy;

liveness "relay back in the transparent path"
  switch_fec = 0 & applied_fec = 0;

liveness "every request carried out is answered"
  !exists t : tag_t do response_queued(t) end;

liveness "links active, decoder idle and switch applied"
  partner[HOST].state = ACTIVE & partner[CABLE].state = ACTIVE
  & !decoder.busy & settled();
