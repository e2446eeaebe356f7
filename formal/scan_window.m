-- =============================================================================
-- scan_window.m
-- Scan generator, window slots and merge message model
-- =============================================================================
--
-- One rule firing is one message or one frame tick.  Two tiles, one record
-- per tile and pixel, three window slots, a two-entry delay line, a queue of
-- two, a raster of 3 x 2 positions, a dwell of three ticks and a settle
-- latency of 0, 1 or 3 ticks chosen at the start.  The beamlet mask of a short
-- pixel is reduced to one bit per tile.
--
-- Left out: core reset, the register port, the values of S, n and mean, and
-- timing inside a frame (the second model covers the cycles from the flag to
-- the abort and the delivery of that frame).  A frame tick stands for any
-- number of cycles of eight or more, so the flag of a pixel may be handled
-- before either of the two ticks that follow its completion, but never after
-- the third.

const
  TILES:        2;
  SLOTS:        3;
  DELAY:        2;
  QUEUE:        2;
  WIDTH:        3;
  HEIGHT:       2;
  DWELL:        3;
  SETTLE_MAX:   3;
  BUDGET:       1;
  FLAG_AGE:     2;
  OUT_WORDS:    1;
  GROUPS:       SLOTS + 1;
  PIXELS:       WIDTH * HEIGHT;
  MASKS:        4;

  -- broken variants, each must make the check fail
  BUG_REVISIT_OVERWRITE:  false;
  BUG_ABORT_ALWAYS:       false;
  BUG_STOP_CLEARS_QUEUE:  false;
  BUG_STOP_KEEPS_HOLD:    false;

type
  tile_t:    0..TILES-1;
  slot_t:    0..SLOTS-1;
  pixel_t:   0..PIXELS-1;
  line_t:    0..HEIGHT;
  column_t:  0..WIDTH;
  settle_t:  0..SETTLE_MAX;
  code_t:    0..MASKS-1;
  kind_t:    enum { NEW, REVISIT, REPLAY };
  word_t:    enum { W_NEW, W_MERGED, W_REPLAY, W_POSITION };
  pending_t: enum { R_NONE, R_WAITING, R_ISSUED };
  mask_t:    array [tile_t] of boolean;

  command_t: record
    kind:   kind_t;
    pixel:  pixel_t;
    due:    settle_t;
  end;

  entry_t: record
    valid:  boolean;
    pixel:  pixel_t;
    kind:   kind_t;
    taken:  boolean;
  end;

  record_t: record
    valid:  boolean;
    pixel:  pixel_t;
    kind:   kind_t;
    slot:   slot_t;
  end;

  tile_state_t: record
    window:  array [slot_t] of entry_t;
    ready:   array [0..SLOTS-1] of slot_t;
    count:   0..SLOTS;
    rec:     record_t;
  end;

  accum_t: record
    active: boolean;
    pixel:  pixel_t;
    kind:   kind_t;
    slot:   slot_t;
    source: slot_t;
    mask:   mask_t;
    frames: 0..DWELL;
  end;

  group_t: record
    pixel:    pixel_t;
    kind:     kind_t;
    slot:     slot_t;
    source:   slot_t;
    owed:     array [tile_t] of 0..1;
    position: boolean;
    started:  boolean;
  end;

  out_word_t: record
    kind:   word_t;
    pixel:  pixel_t;
    first:  boolean;
  end;

  queued_t: record
    pixel:  pixel_t;
    mask:   mask_t;
  end;

  left_t: record
    new:     boolean;
    merged:  boolean;
    replay:  boolean;
  end;

var
  -- scan generator
  settle:       settle_t;
  running:      boolean;
  stopped:      boolean;
  stop_allowed: boolean;
  line:         line_t;
  column:       column_t;
  timer:        0..DWELL;
  waiting:      boolean;
  revisits:     0..BUDGET;
  revisit:      record
                  state:  pending_t;
                  pixel:  pixel_t;
                  source: slot_t;
                  mask:   mask_t;
                end;
  delay:        array [0..DELAY-1] of command_t;
  delay_count:  0..DELAY;
  queue:        array [0..QUEUE-1] of queued_t;
  queue_count:  0..QUEUE;
  queue_issued: 0..QUEUE;
  flag:         record
                  valid:  boolean;
                  pixel:  pixel_t;
                  slot:   slot_t;
                  age:    0..FLAG_AGE;
                end;

  -- slot table
  next_slot:    slot_t;
  busy:         array [slot_t] of boolean;
  hold:         array [slot_t] of boolean;

  -- tiles
  accum:        accum_t;
  tiles:        array [tile_t] of tile_state_t;

  -- merge and output
  groups:       array [0..GROUPS-1] of group_t;
  group_count:  0..GROUPS;
  out:          array [0..OUT_WORDS-1] of out_word_t;
  out_count:    0..OUT_WORDS;

  -- observers
  owner:        array [slot_t] of pixel_t;
  needed:       array [slot_t] of boolean;
  left:         array [pixel_t] of left_t;
  queued:       array [pixel_t] of boolean;
  last_pixel:   pixel_t;
  last_kind:    word_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function mask_of(code: code_t): mask_t;
var m: mask_t; rest: 0..MASKS;
begin
  rest := code;
  for t: tile_t do
    m[t] := (rest % 2) = 1;
    rest := rest / 2;
  end;
  return m;
end;

function pixel_at(y: line_t; x: column_t): pixel_t;
begin
  return y * WIDTH + x;
end;

function column_of(p: pixel_t): column_t;
begin
  return p % WIDTH;
end;

function line_of(p: pixel_t): line_t;
begin
  return p / WIDTH;
end;

function slot_free(s: slot_t): boolean;
begin
  return !busy[s] & !hold[s];
end;

-- a new pixel of the current line is issued and its flag not yet handled
function line_open(): boolean;
begin
  if flag.valid then return true; end;
  if accum.active & accum.kind = NEW then return true; end;
  for i: 0..DELAY-1 do
    if i < delay_count & delay[i].kind = NEW then return true; end;
  end;
  return false;
end;

function finished(): boolean;
begin
  return !running & delay_count = 0 & !accum.active & !flag.valid
       & group_count = 0 & out_count = 0
       & forall t: tile_t do tiles[t].count = 0 & !tiles[t].rec.valid end;
end;

-- -----------------------------------------------------------------------------
-- Delay line
-- -----------------------------------------------------------------------------

procedure push_command(k: kind_t; p: pixel_t);
begin
  assert delay_count < DELAY "delay line overflow";
  delay[delay_count].kind  := k;
  delay[delay_count].pixel := p;
  delay[delay_count].due   := settle;
  delay_count := delay_count + 1;
  timer := DWELL;
end;

procedure pop_command();
begin
  for i: 0..DELAY-2 do
    delay[i] := delay[i+1];
  end;
  undefine delay[DELAY-1];
  delay_count := delay_count - 1;
end;

-- cancelled commands are issued again in order, so the raster and the
-- queue's issue pointer are rewound to the first cancelled entry
procedure cancel_delay_line();
var rewound: boolean;
begin
  rewound := false;
  for i: 0..DELAY-1 do
    if i < delay_count then
      switch delay[i].kind
      case NEW:
        if !rewound then
          column  := column_of(delay[i].pixel);
          rewound := true;
        end;
      case REVISIT:
        revisit.state := R_WAITING;
      case REPLAY:
        queue_issued := 0;
      end;
    end;
    undefine delay[i];
  end;
  delay_count := 0;
end;

procedure issue();
begin
  if revisit.state = R_WAITING then
    push_command(REVISIT, revisit.pixel);
    revisit.state := R_ISSUED;
  elsif line < HEIGHT & column < WIDTH then
    push_command(NEW, pixel_at(line, column));
    column := column + 1;
  elsif line < HEIGHT then
    -- line end: replay, then move on
    if queue_issued < queue_count then
      push_command(REPLAY, queue[queue_issued].pixel);
      queue_issued := queue_issued + 1;
    elsif queue_count = 0 & !line_open() then
      line := line + 1;
      column := 0;
      revisits := 0;
      if line < HEIGHT then
        push_command(NEW, pixel_at(line, 0));
        column := 1;
      else
        running := false;
      end;
    end;
  end;
end;

-- after STOP nothing is issued again, so a revisit that is not in the delay
-- line gives up its source slot, and only replays in the line keep entries
procedure drop_after_stop();
begin
  if revisit.state = R_WAITING & !BUG_STOP_KEEPS_HOLD then
    hold[revisit.source]   := false;
    needed[revisit.source] := false;
    undefine revisit;
    revisit.state := R_NONE;
  end;

  if BUG_STOP_CLEARS_QUEUE then
    queue_count := 0;
  else
    queue_count := queue_issued;
  end;
  for i: 0..QUEUE-1 do
    if i >= queue_count then
      undefine queue[i];
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Delivery to the tiles and the merge
-- -----------------------------------------------------------------------------

procedure deliver();
var c: command_t; s: slot_t; g: group_t;
begin
  c := delay[0];
  assert !accum.active "command delivered while a pixel still reads frames";

  if c.kind = REVISIT & BUG_REVISIT_OVERWRITE then
    s := revisit.source;
  else
    s := next_slot;
    if !slot_free(s) then
      cancel_delay_line();
      waiting := true;
      timer := 0;
      if stopped then
        drop_after_stop();
      end;
      return;
    end;
    next_slot := (next_slot + 1) % SLOTS;
    assert isundefined(owner[s]) "delivery into a slot that has an owner";
  end;

  busy[s]  := true;
  owner[s] := c.pixel;
  pop_command();

  undefine g;
  g.pixel    := c.pixel;
  g.kind     := c.kind;
  g.slot     := s;
  g.position := c.kind != REPLAY;
  g.started  := false;

  undefine accum;
  accum.active := true;
  accum.pixel  := c.pixel;
  accum.kind   := c.kind;
  accum.slot   := s;
  accum.frames := 0;

  switch c.kind
  case NEW:
    for t: tile_t do
      g.owed[t] := 1;
      accum.mask[t] := true;
    end;
  case REVISIT:
    assert revisit.state = R_ISSUED & revisit.pixel = c.pixel "revisit delivered without a grant";
    g.source := revisit.source;
    accum.source := revisit.source;
    accum.mask := revisit.mask;
    for t: tile_t do
      g.owed[t] := revisit.mask[t] ? 1 : 0;
    end;
    undefine revisit;
    revisit.state := R_NONE;
  case REPLAY:
    assert queue_count > 0 "replay delivered with the queue empty";
    assert queue[0].pixel = c.pixel "replay delivered with another pixel's mask";
    accum.mask := queue[0].mask;
    for t: tile_t do
      g.owed[t] := queue[0].mask[t] ? 1 : 0;
    end;
    for i: 0..QUEUE-2 do
      queue[i] := queue[i+1];
    end;
    undefine queue[QUEUE-1];
    queue_count := queue_count - 1;
    queue_issued := queue_issued - 1;
  end;

  assert group_count < GROUPS "group descriptor overflow";
  groups[group_count] := g;
  group_count := group_count + 1;
end;

-- -----------------------------------------------------------------------------
-- Finish unit: source read, record write, flag
-- -----------------------------------------------------------------------------

procedure finish();
var s: slot_t;
begin
  s := accum.slot;
  for t: tile_t do
    if accum.mask[t] then
      if accum.kind = REVISIT then
        assert tiles[t].window[accum.source].valid
             & tiles[t].window[accum.source].pixel = accum.pixel
             & tiles[t].window[accum.source].kind = NEW
          "revisit source slot does not hold the short pixel";
      end;
    end;
  end;
  if accum.kind = REVISIT then
    needed[accum.source] := false;
  end;

  for t: tile_t do
    if accum.mask[t] then
      assert owner[s] = accum.pixel "slot written by a pixel that does not own it";
      assert !needed[s] "slot overwritten before its revisit read it";
      assert !tiles[t].window[s].valid | tiles[t].window[s].taken
        "record overwritten before the output took it";
      tiles[t].window[s].valid := true;
      tiles[t].window[s].pixel := accum.pixel;
      tiles[t].window[s].kind  := accum.kind;
      tiles[t].window[s].taken := false;
      assert tiles[t].count < SLOTS "tile completion list overflow";
      tiles[t].ready[tiles[t].count] := s;
      tiles[t].count := tiles[t].count + 1;
    end;
  end;

  if accum.kind = NEW then
    assert !flag.valid "flag while the previous flag is pending";
    flag.valid := true;
    flag.pixel := accum.pixel;
    flag.slot  := s;
    flag.age   := 0;
  end;

  undefine accum;
  accum.active := false;
end;

-- -----------------------------------------------------------------------------
-- Pre-emption
-- -----------------------------------------------------------------------------

procedure remove_newest_group();
var g: group_t;
begin
  assert group_count > 0 "abort with no group to remove";
  g := groups[group_count-1];
  busy[g.slot] := false;
  undefine owner[g.slot];
  undefine groups[group_count-1];
  group_count := group_count - 1;
end;

procedure grant_revisit(p: pixel_t; s: slot_t; m: mask_t);
begin
  hold[s]   := true;
  needed[s] := true;

  -- abort the pixel that is accumulating
  if accum.active | BUG_ABORT_ALWAYS then
    remove_newest_group();
  end;
  undefine accum;
  accum.active := false;

  cancel_delay_line();
  column := column_of(p) + 1;
  queue_issued := 0;
  revisit.state  := R_WAITING;
  revisit.pixel  := p;
  revisit.source := s;
  revisit.mask   := m;
  revisits := revisits + 1;
  timer := 0;
end;

-- -----------------------------------------------------------------------------
-- Output observer
-- -----------------------------------------------------------------------------

procedure leave(w: out_word_t);
begin
  if w.first then
    switch w.kind
    case W_NEW:
      assert !left[w.pixel].new "new group left twice";
      left[w.pixel].new := true;
    case W_MERGED:
      assert last_kind = W_NEW & last_pixel = w.pixel
        "merged group does not follow its new group";
      assert !left[w.pixel].merged "merged group left twice";
      left[w.pixel].merged := true;
    case W_POSITION:
      assert queued[w.pixel] "position word of a pixel that was not queued";
      assert !left[w.pixel].replay "replay group left twice";
      left[w.pixel].replay := true;
    case W_REPLAY:
      error "replay group not led by its position word";
    end;
    last_pixel := w.pixel;
    last_kind  := w.kind;
  else
    assert w.pixel = last_pixel "words of two groups interleaved";
    assert w.kind = last_kind | (last_kind = W_POSITION & w.kind = W_REPLAY)
      "word kind differs within a group";
  end;
end;

procedure push_word(k: word_t; p: pixel_t; first: boolean);
begin
  assert out_count < OUT_WORDS "skid buffer overflow";
  out[out_count].kind  := k;
  out[out_count].pixel := p;
  out[out_count].first := first;
  out_count := out_count + 1;
end;

procedure group_leaves();
var g: group_t;
begin
  g := groups[0];
  busy[g.slot] := false;
  undefine owner[g.slot];
  if g.kind = REVISIT & !BUG_REVISIT_OVERWRITE then
    hold[g.source] := false;
  end;
  for i: 0..GROUPS-2 do
    groups[i] := groups[i+1];
  end;
  undefine groups[GROUPS-1];
  group_count := group_count - 1;
end;

function group_done(g: group_t): boolean;
begin
  return g.position & forall t: tile_t do g.owed[t] = 0 end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

-- Settle latency 2 is left out to keep the run short, since 1 already
-- delivers a tick after the issue and 3 already fills the delay line.
-- STOP is allowed only in half of the start states, so that STOP never
-- stands in for progress in the other half.
ruleset choice: 0..2; with_stop: boolean do
  startstate "start"
  begin
    undefine delay;
    undefine queue;
    undefine groups;
    undefine out;
    undefine owner;
    undefine last_pixel;
    undefine last_kind;
    settle := (choice = 2) ? SETTLE_MAX : choice;
    stop_allowed := with_stop;
    running := true;
    stopped := false;
    line := 0;
    column := 0;
    timer := 0;
    waiting := false;
    revisits := 0;
    undefine revisit;
    revisit.state := R_NONE;
    delay_count := 0;
    queue_count := 0;
    queue_issued := 0;
    undefine flag;
    flag.valid := false;
    next_slot := 0;
    undefine accum;
    accum.active := false;
    for s: slot_t do
      busy[s] := false;
      hold[s] := false;
      needed[s] := false;
    end;
    for t: tile_t do
      undefine tiles[t];
      for s: slot_t do
        tiles[t].window[s].valid := false;
      end;
      tiles[t].count := 0;
      tiles[t].rec.valid := false;
    end;
    group_count := 0;
    out_count := 0;
    for p: pixel_t do
      left[p].new := false;
      left[p].merged := false;
      left[p].replay := false;
      queued[p] := false;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Frame tick
-- -----------------------------------------------------------------------------

rule "frame tick"
  !finished() & !(flag.valid & flag.age = FLAG_AGE)
==>
begin
  if flag.valid then
    flag.age := flag.age + 1;
  end;

  for i: 0..DELAY-1 do
    if i < delay_count then
      delay[i].due := delay[i].due - 1;
    end;
  end;

  if waiting & slot_free(next_slot) then
    waiting := false;
  end;
  if timer > 0 then
    timer := timer - 1;
  end;
  if running & !waiting & timer = 0 then
    issue();
  end;

  if delay_count > 0 then
    if delay[0].due = 0 then
      deliver();
    end;
  end;

  if accum.active then
    accum.frames := accum.frames + 1;
    if accum.frames = DWELL then
      finish();
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Reduction: flag handled with any short mask (code 0: no short beamlet)
-- -----------------------------------------------------------------------------

ruleset code: code_t do
  rule "flag"
    flag.valid
  ==>
  var p: pixel_t; s: slot_t;
  begin
    p := flag.pixel;
    s := flag.slot;
    undefine flag;
    flag.valid := false;

    if code != 0 & running then
      if revisits < BUDGET & line_of(p) = line & column < WIDTH then
        grant_revisit(p, s, mask_of(code));
      elsif queue_count < QUEUE then
        queue[queue_count].pixel := p;
        queue[queue_count].mask  := mask_of(code);
        queue_count := queue_count + 1;
        queued[p] := true;
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- STOP
-- -----------------------------------------------------------------------------

rule "stop"
  running & stop_allowed
==>
begin
  running := false;
  stopped := true;
  waiting := false;
  drop_after_stop();
end;

-- -----------------------------------------------------------------------------
-- Tile output readers
-- -----------------------------------------------------------------------------

ruleset t: tile_t do
  rule "tile reads a record"
    tiles[t].count > 0 & !tiles[t].rec.valid
  ==>
  var s: slot_t;
  begin
    s := tiles[t].ready[0];
    assert tiles[t].window[s].valid & !tiles[t].window[s].taken
      "output reader found no record";
    tiles[t].window[s].taken := true;
    tiles[t].rec.valid := true;
    tiles[t].rec.pixel := tiles[t].window[s].pixel;
    tiles[t].rec.kind  := tiles[t].window[s].kind;
    tiles[t].rec.slot  := s;
    for i: 0..SLOTS-2 do
      if i + 1 < tiles[t].count then
        tiles[t].ready[i] := tiles[t].ready[i+1];
      end;
    end;
    tiles[t].count := tiles[t].count - 1;
    undefine tiles[t].ready[tiles[t].count];
  end;
end;

-- -----------------------------------------------------------------------------
-- Merge
-- -----------------------------------------------------------------------------

rule "merge sends position word"
  group_count > 0 & !groups[0].position & out_count < OUT_WORDS
==>
begin
  push_word(W_POSITION, groups[0].pixel, true);
  groups[0].position := true;
  groups[0].started  := true;
end;

ruleset t: tile_t do
  rule "merge takes a record"
    group_count > 0 & groups[0].position & groups[0].owed[t] > 0
    & tiles[t].rec.valid & out_count < OUT_WORDS
  ==>
  var k: word_t;
  begin
    assert tiles[t].rec.pixel = groups[0].pixel "record carries another pixel";
    assert tiles[t].rec.kind = groups[0].kind "record of another kind";
    assert tiles[t].rec.slot = groups[0].slot "record from another slot";
    switch groups[0].kind
    case NEW:     k := W_NEW;
    case REVISIT: k := W_MERGED;
    case REPLAY:  k := W_REPLAY;
    end;
    push_word(k, groups[0].pixel, !groups[0].started);
    groups[0].started := true;
    groups[0].owed[t] := 0;
    undefine tiles[t].rec;
    tiles[t].rec.valid := false;
    if group_done(groups[0]) then
      group_leaves();
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Output port: pix_ready is free, one word a beat
-- -----------------------------------------------------------------------------

rule "pix_ready"
  out_count > 0
==>
begin
  leave(out[0]);
  for i: 0..OUT_WORDS-1 do
    if i + 1 < out_count then
      out[i] := out[i+1];
    end;
  end;
  out_count := out_count - 1;
  undefine out[out_count];
end;

rule "idle"
  finished()
==>
begin
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "idle leaves every slot free"
  finished() ->
    forall s: slot_t do slot_free(s) & isundefined(owner[s]) end;

invariant "every raster pixel leaves once when the scan is not stopped"
  (finished() & !stopped) ->
    forall p: pixel_t do left[p].new end;

invariant "a granted revisit's source is held"
  forall s: slot_t do needed[s] -> hold[s] end;

liveness "every scan drains" finished();
