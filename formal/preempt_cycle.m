-- =============================================================================
-- preempt_cycle.m
-- Cycle model of reduction, pre-emption and delivery
-- =============================================================================
--
-- One rule firing is one clk cycle.  Cycle 0 is the read cycle R of the short
-- pixel's last de-skew read, so flag_valid is visible in cycle 11 (r), the
-- reduction register in 12, the decision register in 13, and position
-- register, abort and cancellation are loaded at the edge ending cycle 13
-- (r+2).  Frame ticks are at least eight cycles apart, with any gap.  The
-- short pixel P sits in slot 0, the pixel after it (P+1) takes slot 1 if it
-- is delivered, and slots 1 and 2 may still hold older groups that the merge
-- releases at any cycle.  The dwell is four frames.
--
-- Left out: the queue and the line end (a granted revisit is assumed), more
-- than one short pixel, and the records themselves.  The episode ends when
-- the revisit is delivered (settle latency 0) or issued (settle latency > 0).

const
  HORIZON:      80;
  FRAME:        8;
  DWELL:        4;
  SLOTS:        3;
  FLAG_CYCLE:   11;
  LOOP_LIMIT:   16;
  SOURCE:       0;

  -- broken variants, each must make the check fail
  BUG_DELIVERY_AT_PREEMPT:  false;
  BUG_ABORT_FROM_DECISION:  false;

type
  cycle_t:   0..HORIZON;
  slot_t:    0..SLOTS-1;
  pcmd_t:    enum { C_NONE, C_NEW, C_REVISIT, C_ABORT };
  defl_t:    enum { D_NONE, D_RASTER, D_REVISIT };
  owner_t:   enum { G_OLDER, G_SHORT, G_NEXT, G_REVISIT };

var
  cycle:        cycle_t;
  since_tick:   0..FRAME;
  zero_settle:  boolean;

  -- scan generator
  next_pending: boolean;
  accumulating: boolean;
  decision:     boolean;
  decision_abort: boolean;
  revisit_state: enum { V_NONE, V_WAITING, V_ISSUED, V_DELIVERED };
  waiting:      boolean;
  next_slot:    slot_t;
  busy:         array [slot_t] of boolean;
  hold:         array [slot_t] of boolean;
  owner:        array [slot_t] of owner_t;
  newest:       owner_t;
  defl_at:      cycle_t;

  -- pcmd register and the tile's port register
  pcmd:         pcmd_t;
  tile_port:    pcmd_t;

  -- tile
  tile_active:  boolean;
  tile_frames:  0..DWELL;
  tile_wait:    0..FRAME+1;

-- -----------------------------------------------------------------------------
-- Start: older groups in slots 1 and 2, P+1 delivered at R-1 or not yet
-- -----------------------------------------------------------------------------

ruleset older: 0..2; early: boolean; settle_zero: boolean do
  startstate "episode"
  begin
    cycle := 0;
    zero_settle := settle_zero;
    decision := false;
    decision_abort := false;
    revisit_state := V_NONE;
    waiting := false;
    undefine defl_at;
    for s: slot_t do
      hold[s] := false;
      undefine owner[s];
    end;
    busy[0] := true;
    owner[0] := G_SHORT;
    busy[1] := older = 2;
    busy[2] := older >= 1;
    if older = 2 then owner[1] := G_OLDER; end;
    if older >= 1 then owner[2] := G_OLDER; end;
    newest := G_SHORT;
    next_slot := 1;
    tile_port := C_NONE;
    tile_frames := 0;
    tile_wait := 0;

    if early & older < 2 then
      -- P+1 delivered at the tick in cycle R-1
      busy[1] := true;
      owner[1] := G_NEXT;
      newest := G_NEXT;
      next_slot := 2;
      next_pending := false;
      accumulating := true;
      pcmd := C_NEW;
      since_tick := 1;
    else
      next_pending := true;
      accumulating := false;
      pcmd := C_NONE;
      since_tick := FRAME;
    end;
    tile_active := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- One clk cycle
-- -----------------------------------------------------------------------------

function episode_over(): boolean;
begin
  return revisit_state = V_DELIVERED
       | (revisit_state = V_ISSUED & !zero_settle);
end;

ruleset tick: boolean; release: boolean do
  rule "clk"
    !episode_over() & (!tick | since_tick = FRAME)
  ==>
  var
    next_pcmd:   pcmd_t;
    next_defl:   defl_t;
    preempt:     boolean;
    abort_now:   boolean;
    deliver_new: boolean;
    deliver_rev: boolean;
    free_slot:   boolean;
    released:    slot_t;
  begin
    next_pcmd := C_NONE;
    next_defl := D_NONE;
    preempt := cycle = FLAG_CYCLE + 2;
    deliver_new := false;
    deliver_rev := false;
    undefine released;

    -- tile: command port register and accumulation
    if tile_port = C_NEW | tile_port = C_REVISIT then
      assert !tile_active "command while the tile still reads frames";
      tile_active := true;
      tile_frames := 1;
      tile_wait := 0;
    elsif tile_port = C_ABORT then
      assert tile_active "abort with no pixel accumulating";
      assert tile_frames < DWELL | tile_wait < FRAME + 1 "abort after the accumulation completed";
      tile_active := false;
    end;

    -- merge: the oldest group leaves (P only after its 16 records per tile)
    if release then
      if busy[1] & owner[1] = G_OLDER then
        released := 1;
      elsif busy[2] & owner[2] = G_OLDER then
        released := 2;
      elsif busy[SOURCE] & owner[SOURCE] = G_SHORT & cycle >= FLAG_CYCLE + 16 then
        released := SOURCE;
      end;
    end;

    -- frame tick: delivery with the slot check, raster issue
    if tick then
      if waiting & !busy[next_slot] & !hold[next_slot] then
        waiting := false;
      end;
      if next_pending & !waiting then
        if busy[next_slot] | hold[next_slot] then
          next_pending := false;
          waiting := true;
        elsif !preempt | BUG_DELIVERY_AT_PREEMPT then
          deliver_new := true;
        end;
      end;
      if revisit_state = V_WAITING & !waiting & cycle >= FLAG_CYCLE + 3 then
        revisit_state := V_ISSUED;
        if zero_settle then
          if busy[next_slot] | hold[next_slot] then
            revisit_state := V_WAITING;
            waiting := true;
          else
            deliver_rev := true;
          end;
        end;
      elsif revisit_state = V_NONE & !preempt then
        next_defl := D_RASTER;
      end;
    end;

    -- reduction and decision
    if cycle = FLAG_CYCLE + 1 then
      decision := true;
      decision_abort := accumulating;
      hold[SOURCE] := true;
    end;

    -- pre-emption at the edge ending r+2
    if preempt then
      assert decision "pre-emption without a decision";
      if BUG_ABORT_FROM_DECISION then
        abort_now := decision_abort;
      else
        abort_now := accumulating;
      end;
      if abort_now then
        assert newest = G_NEXT "abort removes a group that is not accumulating";
        busy[1] := false;
        undefine owner[1];
        newest := G_SHORT;
        next_pcmd := C_ABORT;
        accumulating := false;
      end;
      next_pending := false;
      next_defl := D_REVISIT;
      revisit_state := V_WAITING;
      defl_at := cycle + 1;
    end;

    -- delivery: slot taken, descriptor pushed
    if deliver_new then
      assert next_pcmd = C_NONE "abort and delivery load pcmd at one edge";
      busy[next_slot] := true;
      owner[next_slot] := G_NEXT;
      newest := G_NEXT;
      next_slot := (next_slot + 1) % SLOTS;
      next_pending := false;
      accumulating := true;
      next_pcmd := C_NEW;
    end;
    if deliver_rev then
      assert next_pcmd = C_NONE "abort and revisit load pcmd at one edge";
      assert next_slot != SOURCE "revisit takes its own source slot";
      busy[next_slot] := true;
      owner[next_slot] := G_REVISIT;
      newest := G_REVISIT;
      next_slot := (next_slot + 1) % SLOTS;
      next_pcmd := C_REVISIT;
      revisit_state := V_DELIVERED;
    end;

    -- slot table write of the merge, last so that the delivery above saw the
    -- table as it stood in this cycle
    if !isundefined(released) then
      busy[released] := false;
      undefine owner[released];
    end;

    -- tile frame count
    if tile_active then
      if tick then
        if tile_frames < DWELL then
          tile_frames := tile_frames + 1;
          tile_wait := 0;
        end;
      elsif tile_wait <= FRAME then
        tile_wait := tile_wait + 1;
      end;
      if tile_frames = DWELL & tile_wait = FRAME + 1 then
        tile_active := false;
        accumulating := false;
      end;
    end;

    if tick then
      since_tick := 0;
    elsif since_tick < FRAME then
      since_tick := since_tick + 1;
    end;
    if next_defl = D_REVISIT then
      assert defl_at <= LOOP_LIMIT "rescan loop longer than its limit";
    end;

    tile_port := pcmd;
    pcmd := next_pcmd;
    if cycle < HORIZON then
      cycle := cycle + 1;
    end;
  end;
end;

rule "episode over"
  episode_over()
==>
begin
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "source slot stays busy or held until the revisit"
  revisit_state != V_DELIVERED -> (busy[SOURCE] | hold[SOURCE]);

invariant "no slot is taken twice"
  forall s: slot_t do busy[s] -> !isundefined(owner[s]) end;

invariant "a cancelled P+1 leaves no group behind"
  (cycle > FLAG_CYCLE + 2) -> newest != G_NEXT;

invariant "revisit issued no earlier than r+3"
  revisit_state = V_NONE | cycle > FLAG_CYCLE + 2;

liveness "every episode ends" episode_over();
