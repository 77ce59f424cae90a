-- ============================================================================
-- pipeline.m : cycle model of switchover, deskew release and advance
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule choices
-- ----------------------------------------------------------------------------
const
  LANES          : 2;     -- lanes of one group
  ENTRIES        : 3;     -- deskew FIFO entries
  PERIOD         : 5;     -- words from one AM to the next
  INDEX_RANGE    : 10;    -- word index kept modulo two periods
  SKEW           : 1;     -- largest lane-to-lane skew in words
  HOLDOFF        : 3;     -- least hold-off for the status delay, 8 in the design
  THRESHOLD      : 1;     -- ADVANCE_THRESHOLD
  IN_FLIGHT      : 3;     -- advances issued and not yet seen in sts_held
  STAGES         : 3;     -- read register, rx_word_*, relay_path input
  FEC_ENTRIES    : 2;     -- FEC port output buffer, 6 in the design
  CODEC_ENTRIES  : 1;     -- words the codec can hold
  RELEASE_LIMIT  : 2;     -- edges from both markers held to the release
  ADVANCE_LIMIT  : 1;     -- edges from a word and a credit free to the advance

  -- Set false to check the specification as first written. The counterexample
  -- of each is listed in the protocol models document.
  FLUSH_ON_HUNT_OVERFLOW   : true;  -- a full FIFO before the release hunts again
  FLUSH_ON_NOT_READY       : true;  -- a lane that loses lock empties its FIFO
  CREDIT_IN_BOTH_PATHS     : true;  -- every advance needs a FEC port credit
  FLUSH_FEC_ON_EXIT        : true;  -- FEC output buffer emptied at apply to transparent
  HOLD_FEC_WHILE_SWITCHING : true;  -- FEC load also waits for the apply registers

type
  lane_t    : 0..LANES - 1;
  index_t   : 0..INDEX_RANGE - 1;
  count_t   : 0..ENTRIES;
  lead_t    : -SKEW..SKEW;
  holdoff_t : 0..HOLDOFF;
  fec_t     : 0..FEC_ENTRIES;
  codec_t   : 0..CODEC_ENTRIES;
  path_t    : enum { TRANSPARENT, FEC };
  event_t   : enum { NO_EVENT, TOGGLE_LOCK, WRITE_TRANSPARENT, WRITE_FEC };
  codec_io_t : enum { CODEC_WAIT, CODEC_READY, CODEC_RETURN };

  lane_regs_t : record
    locked       : boolean;      -- receive side ready, ahead of sts_rx_ready
    release_in   : boolean;      -- ctl_release input register
    advance_in   : boolean;      -- ctl_advance input register
    path_in      : path_t;       -- ctl_path input register
    path_apply   : path_t;       -- apply register
    was_released : boolean;
    marker       : boolean;      -- deskew FIFO holds an AM
    count        : count_t;
    head         : index_t;      -- index of the oldest word held
    sts_marker   : boolean;
    sts_held     : count_t;
    sts_ready    : boolean;
    sts_error    : boolean;      -- error bits 0 and 1
  end;

var
  -- far end: index of the next word on lane 0, and lane 0's lead in words
  next_index   : index_t;
  lead         : lead_t;

  lane         : array [lane_t] of lane_regs_t;

  -- deskew_ctl
  release      : boolean;
  holdoff      : holdoff_t;
  advance      : boolean;
  advance_age  : array [2..IN_FLIGHT] of boolean;

  -- words read from the FIFOs on the way to relay_path
  word_valid   : array [1..STAGES] of boolean;

  -- switch_seq and relay_path
  switch_path  : path_t;
  held_fec     : boolean;        -- a change to FEC waiting in switch_seq
  switch_age   : 0..2;           -- edges since the switch register changed, up to 2
  path_in_rp   : path_t;
  path_rp      : path_t;

  -- h2c FEC port output buffer and codec
  fec_count    : fec_t;
  codec_count  : codec_t;        -- CODEC_WORDS

  -- an error hit the group since its release, so its reads are not compared
  damaged      : boolean;

  -- edges that a release or an advance has been due and not issued
  release_wait : 0..RELEASE_LIMIT + 1;
  advance_wait : 0..ADVANCE_LIMIT + 1;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------
function lane_index(l : lane_t) : index_t;
begin
  if l = 0 then
    return next_index;
  end;
  return (next_index + INDEX_RANGE - lead) % INDEX_RANGE;
end;

function advances_in_flight() : 0..IN_FLIGHT;
var n : 0..IN_FLIGHT;
begin
  n := advance ? 1 : 0;
  for a : 2..IN_FLIGHT do
    if advance_age[a] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Advances issued and not yet written into the FEC port
function fec_pending() : 0..STAGES + 2;
var n : 0..STAGES + 2;
begin
  n := advance ? 1 : 0;
  if lane[0].advance_in then
    n := n + 1;
  end;
  for s : 1..STAGES do
    if word_valid[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure flush(var r : lane_regs_t);
begin
  r.marker := false;
  r.count  := 0;
  undefine r.head;
end;

-- ----------------------------------------------------------------------------
-- One core_clk edge. Every register takes its next value from the values
-- before the edge. The rule parameters are the inputs of the cycle: a word
-- from rx_fifo on each lane, at most one lock change or SWITCH write, and the
-- codec taking or returning a word.
-- ----------------------------------------------------------------------------
ruleset arrive0 : boolean; arrive1 : boolean; event : event_t; codec_io : codec_io_t do
rule "core edge"
  lead + (arrive0 ? 1 : 0) - (arrive1 ? 1 : 0) <= SKEW
  & lead + (arrive0 ? 1 : 0) - (arrive1 ? 1 : 0) >= -SKEW
  & ((event != WRITE_TRANSPARENT & event != WRITE_FEC) | !held_fec)
  & (codec_io != CODEC_RETURN | codec_count > 0)
==>
var
  old        : array [lane_t] of lane_regs_t;
  arrive     : array [lane_t] of boolean;
  read_now   : boolean;
  read_index : array [lane_t] of index_t;
  fifo_error : array [lane_t] of boolean;
  index      : index_t;
  cancel     : boolean;
  all_marked : boolean;
  go         : boolean;
  credit     : boolean;
  old_release  : boolean;
  old_advance  : boolean;
  old_age      : array [2..IN_FLIGHT] of boolean;
  old_valid    : array [1..STAGES] of boolean;
  old_switch   : path_t;
  old_in_rp    : path_t;
  old_rp       : path_t;
  old_fec      : fec_t;
  old_codec    : codec_t;
  settled      : boolean;
  pending      : 0..STAGES + 2;
  unseen       : 0..IN_FLIGHT;
  due          : boolean;    -- a release, then an advance, is due
begin
  pending     := fec_pending();
  unseen      := advances_in_flight();
  old         := lane;
  old_release := release;
  old_advance := advance;
  old_age     := advance_age;
  old_valid   := word_valid;
  old_switch  := switch_path;
  old_in_rp   := path_in_rp;
  old_rp      := path_rp;
  old_fec     := fec_count;
  old_codec   := codec_count;
  arrive[0]   := arrive0;
  arrive[1]   := arrive1;
  read_now    := false;
  undefine read_index;

  -- ==========================================================================
  -- Lanes
  -- ==========================================================================
  for l : lane_t do
    fifo_error[l] := false;
    index := lane_index(l);
    if FLUSH_ON_NOT_READY & !old[l].locked then
      flush(lane[l]);
      old[l].marker := false;
      old[l].count  := 0;
      undefine old[l].head;
    end;

    -- hunt and hold before the release
    if !old[l].release_in then
      lane[l].was_released := false;
      if old[l].was_released then
        flush(lane[l]);
      end;
      if arrive[l] & old[l].locked then
        if !lane[l].marker then
          if index % PERIOD = 0 then
            lane[l].marker := true;
            lane[l].count  := 1;
            lane[l].head   := index;
          end;
        elsif lane[l].count < ENTRIES then
          lane[l].count := lane[l].count + 1;
        else
          fifo_error[l] := true;
          damaged := true;
          if FLUSH_ON_HUNT_OVERFLOW then
            flush(lane[l]);
          end;
        end;
      end;

    -- read on advance, write behind
    else
      lane[l].was_released := true;
      if old[l].advance_in then
        assert old[l].count > 0 | damaged "advance on an empty deskew FIFO";
        read_now := true;
        if old[l].count = 0 then
          fifo_error[l] := true;
        else
          read_index[l] := old[l].head;
          lane[l].count := old[l].count - 1;
        end;
        if lane[l].count = 0 then
          undefine lane[l].head;
        else
          lane[l].head := (old[l].head + 1) % INDEX_RANGE;
        end;
      end;
      if arrive[l] & old[l].locked then
        if lane[l].count < ENTRIES then
          if lane[l].count = 0 then
            lane[l].head := index;
          end;
          lane[l].count := lane[l].count + 1;
        else
          fifo_error[l] := true;
          damaged := true;
        end;
      end;
      if arrive[l] & !old[l].locked then
        damaged := true;
      end;
    end;

    -- registered status and control inputs
    lane[l].sts_marker := old[l].marker;
    lane[l].sts_held   := old[l].count;
    lane[l].sts_ready  := old[l].locked;
    lane[l].sts_error  := fifo_error[l]
                          | (old[l].locked & event = TOGGLE_LOCK & l = 1);
    if lane[l].sts_error then
      damaged := true;
    end;
    if event = TOGGLE_LOCK & l = 1 then
      lane[l].locked := !old[l].locked;
    end;
    lane[l].release_in := old_release;
    lane[l].advance_in := old_advance;
    lane[l].path_in    := old_switch;
    lane[l].path_apply := old[l].path_in;
  end;

  -- far end
  if arrive0 then
    next_index := (next_index + 1) % INDEX_RANGE;
  end;
  lead := lead + (arrive0 ? 1 : 0) - (arrive1 ? 1 : 0);

  -- group alignment
  if read_now then
    assert old[0].advance_in & old[1].advance_in "lanes read on different edges";
    if !damaged then
      assert read_index[0] = read_index[1] "group read out of alignment";
    end;
  end;

  -- ==========================================================================
  -- Read pipeline and relay_path
  -- ==========================================================================
  word_valid[1] := read_now;
  for s : 2..STAGES do
    word_valid[s] := old_valid[s - 1];
  end;

  path_in_rp := old_switch;
  path_rp    := old_in_rp;
  -- nothing from an earlier FEC period may be left at an apply to FEC
  if old_rp = TRANSPARENT & old_in_rp = FEC then
    assert old_fec = 0 & old_codec = 0 "words from an earlier FEC period at the change to FEC";
  end;

  -- ==========================================================================
  -- FEC port and codec
  -- ==========================================================================
  if old_fec > 0 & codec_io = CODEC_READY & old_codec < CODEC_ENTRIES then
    fec_count   := fec_count - 1;
    codec_count := codec_count + 1;
  end;

  -- in the transparent path the input side discards what the codec returns
  if codec_io = CODEC_RETURN then
    codec_count := codec_count - 1;
  end;

  -- relay_path writes the word of an advance by its applied path
  if old_valid[STAGES] & old_rp = FEC then
    assert fec_count < FEC_ENTRIES "FEC port output buffer overflow";
    fec_count := fec_count + 1;
  end;

  if FLUSH_FEC_ON_EXIT & old_rp = FEC & old_in_rp = TRANSPARENT then
    fec_count := 0;
  end;

  -- ==========================================================================
  -- switch_seq
  -- ==========================================================================
  settled := !HOLD_FEC_WHILE_SWITCHING
             | (old_in_rp = old_switch & old_rp = old_switch);
  if event = WRITE_TRANSPARENT then
    switch_path := TRANSPARENT;
  elsif (event = WRITE_FEC | held_fec) & old_switch = TRANSPARENT then
    if old_codec = 0 & settled then
      switch_path := FEC;
      held_fec    := false;
    else
      held_fec    := true;
    end;
  else
    held_fec := false;
  end;
  if switch_path != old_switch then
    switch_age := 0;
  elsif switch_age < 2 then
    switch_age := switch_age + 1;
  end;

  -- ==========================================================================
  -- Progress, from the values before the edge
  -- ==========================================================================
  due := !old_release & holdoff = 0;
  for l : lane_t do
    if !old[l].marker | !old[l].locked | !old[l].sts_ready | old[l].sts_error | fifo_error[l]
       | (l = 1 & event = TOGGLE_LOCK) then
      due := false;
    end;
  end;
  release_wait := due ? release_wait + 1 : 0;

  -- every lane holds a word beyond the reads still to come, and the FEC port
  -- has room for it
  due := old_release & FEC_ENTRIES - old_fec > pending;
  for l : lane_t do
    if !old[l].release_in | !old[l].locked | !old[l].sts_ready | old[l].sts_error | fifo_error[l]
       | old[l].count <= (old_advance ? 1 : 0) + (old[l].advance_in ? 1 : 0)
       | (l = 1 & event = TOGGLE_LOCK) then
      due := false;
    end;
  end;

  -- ==========================================================================
  -- deskew_ctl
  -- ==========================================================================
  cancel     := false;
  all_marked := true;
  for l : lane_t do
    if old[l].sts_error | !old[l].sts_ready then
      cancel := true;
    end;
    if !old[l].sts_marker | !old[l].sts_ready then
      all_marked := false;
    end;
  end;

  credit := FEC_ENTRIES - old_fec > pending;
  go := credit | (!CREDIT_IN_BOTH_PATHS & old_rp = TRANSPARENT);
  for l : lane_t do
    if old[l].sts_held < unseen + THRESHOLD then
      go := false;
    end;
  end;

  for a : 2..IN_FLIGHT do
    if a = 2 then
      advance_age[a] := old_advance;
    else
      advance_age[a] := old_age[a - 1];
    end;
  end;

  if old_release & cancel then
    release := false;
    holdoff := HOLDOFF;
    advance := false;
  elsif !old_release then
    advance := false;
    if holdoff > 0 then
      holdoff := holdoff - 1;
    elsif all_marked then
      release := true;
      damaged := false;
    end;
  else
    advance := go;
  end;
  advance_wait := (due & !advance) ? advance_wait + 1 : 0;
end;
end;

-- ----------------------------------------------------------------------------
-- Start: lanes locked and hunting, transparent path, nothing in flight
-- ----------------------------------------------------------------------------
startstate "after reset"
  undefine lane;
  for l : lane_t do
    lane[l].locked       := true;
    lane[l].release_in   := false;
    lane[l].advance_in   := false;
    lane[l].path_in      := TRANSPARENT;
    lane[l].path_apply   := TRANSPARENT;
    lane[l].was_released := false;
    lane[l].marker       := false;
    lane[l].count        := 0;
    lane[l].sts_marker   := false;
    lane[l].sts_held     := 0;
    lane[l].sts_ready    := true;
    lane[l].sts_error    := false;
  end;
  next_index  := 1;
  lead        := 0;
  release     := false;
  holdoff     := 0;
  advance     := false;
  for a : 2..IN_FLIGHT do
    advance_age[a] := false;
  end;
  for s : 1..STAGES do
    word_valid[s] := false;
  end;
  switch_path := TRANSPARENT;
  held_fec    := false;
  switch_age  := 2;
  path_in_rp  := TRANSPARENT;
  path_rp     := TRANSPARENT;
  fec_count   := 0;
  codec_count := 0;
  damaged     := false;
  release_wait := 0;
  advance_wait := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "the group is released once every lane holds a marker"
  release_wait <= RELEASE_LIMIT;

invariant "the group advances once every lane holds a word"
  advance_wait <= ADVANCE_LIMIT;

invariant "apply registers change on one edge"
  forall l : lane_t do lane[l].path_apply = path_rp end;

invariant "apply registers hold the switch register two edges after it changed"
  switch_age = 2 -> path_rp = switch_path;
