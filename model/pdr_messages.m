-- Save, fill and replay messages

const
  ROWS: 2;
  LANES: 2;
  TAGS: 2;
  SPARES: 1;
  REQUESTS: 2;
  PREEMPTS: 2;
  HOLD_BACK: 1;
  RESETS: 0;
  REUSE_AFTER_ACCEPT: true;
  RECORDS_BEFORE_LAST_ROW: true;
  MERGE_CLEARS_EARLY: true;
  TAP_DEPTH: 4;
  FILL_DEPTH: 3;
  AXI_DEPTH: 5;

type
  row_t: 0..ROWS-1;
  row_count_t: 0..ROWS;
  lane_t: 0..LANES-1;
  tag_t: 0..TAGS-1;
  record_t: 0..TAGS+SPARES-1;
  request_t: 1..REQUESTS;
  value_t: 0..REQUESTS;
  mask_t: array[lane_t] of boolean;
  lanes_t: array[lane_t] of value_t;
  image_t: array[row_t] of lanes_t;

  request_state_t: enum { FREE, PENDING, ISSUED, DONE, DRAINED };
  request_entry_t: record
    state: request_state_t;
    row: row_t;
    mask: mask_t;
    tag: tag_t;
    recorded: boolean;
  end;

  cu_phase_t: enum { RUN, SAVING, WAITING, RESTORING };
  unit_state_t: enum { IDLE, SAVE, HELD, RESTORE };
  done_t: enum { NO_DONE, SAVE_DONE, RESTORE_DONE };

  tap_kind_t: enum { REQUEST_RECORD, PREEMPT, RESTORE_COMMAND };
  tap_beat_t: record
    kind: tap_kind_t;
    tag: tag_t;
    row: row_t;
    mask: mask_t;
    request: request_t;
    drain_count: 0..REQUESTS;
  end;

  fill_beat_t: record
    tag: tag_t;
    taken: boolean;
    request: request_t;
  end;

  write_t: record
    row: row_t;
    strobe: mask_t;
    data: lanes_t;
  end;

  tag_entry_t: record
    uses: 0..2;
    row: row_t;
    mask: mask_t;
    request: request_t;
  end;

  early_t: record
    valid: boolean;
    row: row_t;
    mask: mask_t;
  end;

var
  -- compute unit
  phase: cu_phase_t;
  requests: array[request_t] of request_entry_t;
  cu_tag_owner: array[tag_t] of value_t;
  unaccepted: array[tag_t] of 0..2;
  unaccepted_low: array[tag_t] of boolean;
  register_file: image_t;
  truth: image_t;
  snapshot: image_t;
  saves_sent: row_count_t;
  preempts_left: 0..PREEMPTS;
  resets_left: 0..RESETS;
  drain_order: array[0..REQUESTS-1] of value_t;
  drain_length: 0..REQUESTS;
  drain_sent: 0..REQUESTS;
  replay_order: array[0..REQUESTS-1] of value_t;
  replay_length: 0..REQUESTS;
  reissue_expected: 0..REQUESTS;
  after_reset: boolean;

  -- channels
  tap: array[0..TAP_DEPTH-1] of tap_beat_t;
  tap_length: 0..TAP_DEPTH;
  fills: array[0..FILL_DEPTH-1] of fill_beat_t;
  fill_length: 0..FILL_DEPTH;
  axi: array[0..AXI_DEPTH-1] of write_t;
  axi_length: 0..AXI_DEPTH;
  responses: 0..AXI_DEPTH;
  reissue: value_t;
  done_pulse: done_t;

  -- unit; early records 0 to TAGS-1 belong to their tags, the rest are spares
  state: unit_state_t;
  tags: array[tag_t] of tag_entry_t;
  early: array[record_t] of early_t;
  save_pointer: row_count_t;
  read_pointer: row_count_t;
  staging: image_t;
  log: array[0..REQUESTS-1] of value_t;
  log_length: 0..REQUESTS;
  replaying: boolean;
  drain_expected: 0..REQUESTS;
  drain_taken: 0..REQUESTS;
  outstanding: 0..AXI_DEPTH;

  -- memory behind the image port
  memory: image_t;

-- helpers

function row_busy(row: row_t): boolean;
begin
  for r: request_t do
    if requests[r].state != FREE & requests[r].state != DONE & requests[r].row = row then
      return true;
    endif;
  endfor;
  return false;
end;

-- A tag is recorded again only when the unit has accepted every fill of it
-- that went with fill_taken low, and all but one with it high. The model
-- takes a fill's acceptance and the read of its record as one step.
function tag_free(t: tag_t): boolean;
begin
  if cu_tag_owner[t] != 0 then
    return false;
  endif;
  if REUSE_AFTER_ACCEPT then
    return !unaccepted_low[t] & unaccepted[t] <= 1;
  endif;
  return true;
end;

function free_tag_count(): 0..TAGS;
var count: 0..TAGS;
begin
  count := 0;
  for t: tag_t do
    if tag_free(t) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure push_tap(beat: tap_beat_t);
begin
  assert tap_length < TAP_DEPTH "tap channel overflow";
  tap[tap_length] := beat;
  tap_length := tap_length + 1;
end;

procedure pop_tap();
begin
  for i := 0 to TAP_DEPTH-2 do
    if i + 1 < tap_length then
      tap[i] := tap[i+1];
    endif;
  endfor;
  tap_length := tap_length - 1;
  undefine tap[tap_length];
end;

procedure pop_fill();
begin
  for i := 0 to FILL_DEPTH-2 do
    if i + 1 < fill_length then
      fills[i] := fills[i+1];
    endif;
  endfor;
  fill_length := fill_length - 1;
  undefine fills[fill_length];
end;

procedure push_write(write: write_t);
begin
  assert axi_length < AXI_DEPTH "image queue overflow";
  axi[axi_length] := write;
  axi_length := axi_length + 1;
  outstanding := outstanding + 1;
end;

procedure pop_write();
begin
  for i := 0 to AXI_DEPTH-2 do
    if i + 1 < axi_length then
      axi[i] := axi[i+1];
    endif;
  endfor;
  axi_length := axi_length - 1;
  undefine axi[axi_length];
end;

procedure issue(r: request_t; t: tag_t);
var beat: tap_beat_t;
begin
  requests[r].state := ISSUED;
  requests[r].tag := t;
  requests[r].recorded := false;
  cu_tag_owner[t] := r;
  undefine beat;
  beat.kind := REQUEST_RECORD;
  beat.tag := t;
  beat.row := requests[r].row;
  beat.mask := requests[r].mask;
  beat.request := r;
  push_tap(beat);
end;

function spare_free(): boolean;
begin
  for e: record_t do
    if e >= TAGS & !early[e].valid then
      return true;
    endif;
  endfor;
  return false;
end;

function lowest_free_spare(): record_t;
begin
  for e: record_t do
    if e >= TAGS & !early[e].valid then
      return e;
    endif;
  endfor;
  error "no free spare record";
end;

procedure clear_early();
begin
  for e: record_t do
    early[e].valid := false;
    undefine early[e].row;
    undefine early[e].mask;
  endfor;
end;

-- An early patch of a tag that still holds an early record waits only while
-- every spare record is in use. A merge or a late patch never waits.
function fill_waits(): boolean;
var entry: tag_entry_t;
begin
  if fills[0].taken | tags[fills[0].tag].uses = 0 then
    return false;
  endif;
  if state != SAVE then
    return true;
  endif;
  entry := tags[fills[0].tag];
  return entry.row >= save_pointer & early[fills[0].tag].valid & !spare_free();
end;

function lowest_free_tag(): tag_t;
begin
  for t: tag_t do
    if tag_free(t) then
      return t;
    endif;
  endfor;
  error "no free tag";
end;

procedure clear_unit();
begin
  state := IDLE;
  for t: tag_t do
    tags[t].uses := 0;
    undefine tags[t].row;
    undefine tags[t].mask;
    undefine tags[t].request;
  endfor;
  clear_early();
  save_pointer := 0;
  read_pointer := 0;
  undefine staging;
  undefine log;
  log_length := 0;
  replaying := false;
  drain_expected := 0;
  drain_taken := 0;
  outstanding := 0;
end;

function records_pending(): boolean;
begin
  for r: request_t do
    if requests[r].state = ISSUED & !requests[r].recorded then
      return true;
    endif;
  endfor;
  return false;
end;

function recorded_uses(t: tag_t): 0..REQUESTS;
var count: 0..REQUESTS;
begin
  count := 0;
  for r: request_t do
    if requests[r].state = ISSUED & requests[r].recorded & requests[r].tag = t then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- start

startstate "reset"
begin
  phase := RUN;
  for r: request_t do
    requests[r].state := FREE;
    undefine requests[r].row;
    undefine requests[r].mask;
    undefine requests[r].tag;
    requests[r].recorded := false;
  endfor;
  for t: tag_t do
    cu_tag_owner[t] := 0;
    unaccepted[t] := 0;
    unaccepted_low[t] := false;
  endfor;
  for row: row_t do
    for lane: lane_t do
      register_file[row][lane] := 0;
      truth[row][lane] := 0;
    endfor;
  endfor;
  undefine snapshot;
  saves_sent := 0;
  preempts_left := PREEMPTS;
  resets_left := RESETS;
  undefine drain_order;
  drain_length := 0;
  drain_sent := 0;
  undefine replay_order;
  replay_length := 0;
  reissue_expected := 0;
  after_reset := false;
  undefine tap;
  tap_length := 0;
  undefine fills;
  fill_length := 0;
  undefine axi;
  axi_length := 0;
  responses := 0;
  reissue := 0;
  done_pulse := NO_DONE;
  clear_unit();
  undefine memory;
end;

-- compute unit: new request, one in flight per destination row

ruleset r: request_t; row: row_t; m0: boolean; m1: boolean do
  rule "create request"
    (phase = RUN | phase = RESTORING) & requests[r].state = FREE & !row_busy(row) & (m0 | m1)
    & (r = 1 | requests[r-1].state != FREE)
  ==>
  begin
    requests[r].state := PENDING;
    requests[r].row := row;
    requests[r].mask[0] := m0;
    requests[r].mask[1] := m1;
  end;
end;

ruleset r: request_t do
  rule "issue request"
    (phase = RUN | phase = RESTORING) & requests[r].state = PENDING
    & free_tag_count() > 0 & tap_length < TAP_DEPTH
  ==>
  begin
    issue(r, lowest_free_tag());
  end;
end;

-- compute unit: a load issued during the save, recorded no later than the
-- last save row

ruleset r: request_t; row: row_t; m0: boolean; m1: boolean do
  rule "issue request during save"
    phase = SAVING & saves_sent < ROWS & requests[r].state = FREE & !row_busy(row) & (m0 | m1)
    & (r = 1 | requests[r-1].state != FREE)
    & free_tag_count() > 0 & tap_length < TAP_DEPTH
  ==>
  begin
    requests[r].row := row;
    requests[r].mask[0] := m0;
    requests[r].mask[1] := m1;
    issue(r, lowest_free_tag());
  end;
end;

-- memory returns a fill; the split point decides fill_taken

ruleset r: request_t do
  rule "return fill"
    requests[r].state = ISSUED & requests[r].recorded & fill_length < FILL_DEPTH
  ==>
  var beat: fill_beat_t;
      row: row_t;
      t: tag_t;
  begin
    row := requests[r].row;
    t := requests[r].tag;
    beat.tag := t;
    beat.request := r;
    beat.taken := (phase = RUN | phase = RESTORING);
    for lane: lane_t do
      if requests[r].mask[lane] then
        truth[row][lane] := r;
        if beat.taken then
          register_file[row][lane] := r;
        endif;
      endif;
    endfor;
    fills[fill_length] := beat;
    fill_length := fill_length + 1;
    requests[r].state := DONE;
    undefine requests[r].tag;
    requests[r].recorded := false;
    cu_tag_owner[t] := 0;
    unaccepted[t] := unaccepted[t] + 1;
    if !beat.taken then
      unaccepted_low[t] := true;
    endif;
  end;
end;

rule "preempt"
  (phase = RUN | phase = RESTORING) & preempts_left > 0 & tap_length < TAP_DEPTH
==>
var beat: tap_beat_t;
begin
  preempts_left := preempts_left - 1;
  snapshot := register_file;
  drain_length := 0;
  drain_sent := 0;
  undefine drain_order;
  for r: request_t do
    if requests[r].state = PENDING then
      requests[r].state := DRAINED;
      drain_order[drain_length] := r;
      drain_length := drain_length + 1;
    endif;
  endfor;
  undefine beat;
  beat.kind := PREEMPT;
  beat.drain_count := drain_length;
  push_tap(beat);
  saves_sent := 0;
  phase := SAVING;
end;

-- The last save row goes out only after the records of reissued requests,
-- which stands for the rule that they reach the tap no later than that row.
rule "send save row"
  phase = SAVING & saves_sent < ROWS
  & (saves_sent + 1 < ROWS | !RECORDS_BEFORE_LAST_ROW
     | (reissue_expected = 0 & reissue = 0 & !records_pending()))
==>
begin
  saves_sent := saves_sent + 1;
end;

rule "save done seen"
  done_pulse = SAVE_DONE & phase = SAVING
==>
begin
  done_pulse := NO_DONE;
  phase := WAITING;
  if !after_reset then
    for row: row_t do
      for lane: lane_t do
        assert memory[row][lane] = truth[row][lane] "image lane does not hold the newest value";
      endfor;
    endfor;
  endif;
  undefine snapshot;
end;

rule "restore"
  phase = WAITING & tap_length < TAP_DEPTH
==>
var beat: tap_beat_t;
begin
  undefine beat;
  beat.kind := RESTORE_COMMAND;
  push_tap(beat);
  register_file := memory;
  undefine memory;
  replay_order := drain_order;
  replay_length := drain_length;
  reissue_expected := drain_length;
  undefine drain_order;
  phase := RESTORING;
end;

rule "restore done seen"
  done_pulse = RESTORE_DONE & (phase = RESTORING | phase = SAVING)
==>
begin
  done_pulse := NO_DONE;
  assert reissue_expected = 0 "restore done before every entry was reissued";
  if phase = RESTORING then
    phase := RUN;
  endif;
end;

rule "take reissue beat"
  reissue != 0 & free_tag_count() > 0 & tap_length < TAP_DEPTH
==>
var r: request_t;
begin
  r := reissue;
  assert phase = RESTORING | phase = SAVING "reissue beat outside a restore";
  assert reissue_expected > 0 "reissue beat beyond the drained entries";
  assert replay_order[replay_length - reissue_expected] = r "reissue out of drain order";
  assert requests[r].state = DRAINED "request reissued twice";
  reissue_expected := reissue_expected - 1;
  reissue := 0;
  issue(r, lowest_free_tag());
  if reissue_expected = 0 then
    undefine replay_order;
  endif;
  if log_length = 0 then
    replaying := false;
    if state = RESTORE then
      state := IDLE;
      done_pulse := RESTORE_DONE;
    endif;
  endif;
end;

-- unit: request tap

rule "tap beat"
  tap_length > 0
==>
var beat: tap_beat_t;
begin
  beat := tap[0];
  pop_tap();
  switch beat.kind
  case REQUEST_RECORD:
    requests[beat.request].recorded := true;
    assert tags[beat.tag].uses < 2 "record for a tag with two uses outstanding";
    tags[beat.tag].uses := tags[beat.tag].uses + 1;
    tags[beat.tag].row := beat.row;
    tags[beat.tag].mask := beat.mask;
    tags[beat.tag].request := beat.request;
  case PREEMPT:
    if state = IDLE | state = RESTORE then
      replaying := (state = RESTORE);
      state := SAVE;
      save_pointer := 0;
      read_pointer := 0;
      undefine staging;
      clear_early();
      drain_expected := beat.drain_count;
      drain_taken := 0;
    else
      assert after_reset "preempt in a state that does not take it";
    endif;
  case RESTORE_COMMAND:
    if state = HELD then
      state := RESTORE;
      replaying := true;
      if log_length = 0 then
        replaying := false;
        state := IDLE;
        done_pulse := RESTORE_DONE;
      endif;
    else
      assert after_reset "restore outside state HELD";
    endif;
  endswitch;
end;

-- unit: fill return, one fill at the head

rule "fill beat"
  fill_length > 0 & !fill_waits()
==>
var beat: fill_beat_t;
    entry: tag_entry_t;
    write: write_t;
    target: record_t;
begin
  beat := fills[0];
  pop_fill();
  unaccepted[beat.tag] := unaccepted[beat.tag] - 1;
  if !beat.taken then
    unaccepted_low[beat.tag] := false;
  endif;
  entry := tags[beat.tag];
  if entry.uses = 0 then
    assert after_reset "stray fill";
  elsif beat.taken then
    tags[beat.tag].uses := entry.uses - 1;
  else
    assert after_reset | entry.request = beat.request "fill placed by another request's record";
    tags[beat.tag].uses := entry.uses - 1;
    if entry.row < read_pointer then
      -- late patch
      undefine write;
      write.row := entry.row;
      for lane: lane_t do
        write.strobe[lane] := entry.mask[lane];
        write.data[lane] := beat.request;
      endfor;
      push_write(write);
    elsif entry.row < save_pointer then
      -- merge, which takes its lanes out of the early records of its row
      for lane: lane_t do
        if entry.mask[lane] then
          staging[entry.row][lane] := beat.request;
        endif;
      endfor;
      if MERGE_CLEARS_EARLY then
        for e: record_t do
          if early[e].valid & early[e].row = entry.row then
            for lane: lane_t do
              if entry.mask[lane] then
                early[e].mask[lane] := false;
              endif;
            endfor;
          endif;
        endfor;
      endif;
    else
      -- early patch
      undefine write;
      write.row := entry.row;
      for lane: lane_t do
        write.strobe[lane] := entry.mask[lane];
        write.data[lane] := beat.request;
      endfor;
      push_write(write);
      if early[beat.tag].valid then
        assert spare_free() "early record overwritten";
        target := lowest_free_spare();
        cover "early patch takes a spare record" true;
      else
        target := beat.tag;
      endif;
      early[target].valid := true;
      early[target].row := entry.row;
      early[target].mask := entry.mask;
    endif;
  endif;
  if tags[beat.tag].uses = 0 then
    undefine tags[beat.tag].row;
    undefine tags[beat.tag].mask;
    undefine tags[beat.tag].request;
  endif;
end;

-- unit: save stream and image writer

rule "save row"
  state = SAVE & save_pointer < saves_sent
==>
begin
  staging[save_pointer] := snapshot[save_pointer];
  save_pointer := save_pointer + 1;
end;

rule "image read"
  state = SAVE & read_pointer < save_pointer
  & (save_pointer >= read_pointer + HOLD_BACK | save_pointer = ROWS)
  & axi_length < AXI_DEPTH
==>
var write: write_t;
begin
  write.row := read_pointer;
  write.data := staging[read_pointer];
  for lane: lane_t do
    write.strobe[lane] := true;
  endfor;
  for e: record_t do
    if early[e].valid & early[e].row = read_pointer then
      for lane: lane_t do
        if early[e].mask[lane] then
          write.strobe[lane] := false;
        endif;
      endfor;
      early[e].valid := false;
      undefine early[e].row;
      undefine early[e].mask;
    endif;
  endfor;
  push_write(write);
  read_pointer := read_pointer + 1;
end;

-- memory: one ID, writes complete in order

rule "memory write"
  axi_length > 0 & responses < AXI_DEPTH
==>
begin
  for lane: lane_t do
    if axi[0].strobe[lane] then
      memory[axi[0].row][lane] := axi[0].data[lane];
    endif;
  endfor;
  pop_write();
  responses := responses + 1;
end;

rule "write response"
  responses > 0
==>
begin
  responses := responses - 1;
  if outstanding = 0 then
    assert after_reset "write response with no write outstanding";
  else
    outstanding := outstanding - 1;
  endif;
end;

-- unit: drain and replay on the log

rule "drain beat"
  state = SAVE & !replaying & drain_taken < drain_expected & drain_sent < drain_length
==>
begin
  log[log_length] := drain_order[drain_sent];
  log_length := log_length + 1;
  drain_sent := drain_sent + 1;
  drain_taken := drain_taken + 1;
end;

rule "reissue beat"
  replaying & log_length > 0 & reissue = 0
==>
begin
  reissue := log[0];
  for i := 0 to REQUESTS-2 do
    if i + 1 < log_length then
      log[i] := log[i+1];
    endif;
  endfor;
  log_length := log_length - 1;
  undefine log[log_length];
end;

rule "save complete"
  state = SAVE & save_pointer = ROWS & read_pointer = ROWS & axi_length = 0 & outstanding = 0
  & drain_taken = drain_expected & !replaying & done_pulse = NO_DONE
  & forall t: tag_t do tags[t].uses = 0 endforall
==>
begin
  state := HELD;
  done_pulse := SAVE_DONE;
  undefine staging;
end;

-- reset of the unit alone

rule "unit reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  after_reset := true;
  clear_unit();
  undefine axi;
  axi_length := 0;
  responses := 0;
  reissue := 0;
  done_pulse := NO_DONE;
  -- The compute unit abandons the context and the tap beats sent before the
  -- reset are lost, but fills in flight still return and must not block.
  phase := RUN;
  undefine tap;
  tap_length := 0;
  saves_sent := 0;
  undefine snapshot;
  reissue_expected := 0;
  drain_length := 0;
  drain_sent := 0;
  undefine drain_order;
  replay_length := 0;
  undefine replay_order;
  for r: request_t do
    if requests[r].state = PENDING | requests[r].state = DRAINED then
      requests[r].state := DONE;
      undefine requests[r].tag;
    endif;
    if requests[r].state = ISSUED then
      requests[r].recorded := true;
    endif;
  endfor;
end;

-- end of the scenario

rule "finished"
  phase = RUN & preempts_left = 0 & tap_length = 0 & fill_length = 0 & state = IDLE
  & forall r: request_t do requests[r].state = DONE | requests[r].state = FREE endforall
==>
begin
end;

invariant "unexpected done pulse"
  (done_pulse = SAVE_DONE -> phase = SAVING)
  & (done_pulse = RESTORE_DONE -> (phase = RESTORING | phase = SAVING));

invariant "tag uses agree with the compute unit"
  after_reset | forall t: tag_t do
    tags[t].uses = recorded_uses(t) + unaccepted[t]
  endforall;

liveness "every scenario can finish"
  phase = RUN & preempts_left = 0 & tap_length = 0 & fill_length = 0 & state = IDLE;
