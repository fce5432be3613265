-- Fill pipeline F3 to F6, cycle by cycle

const
  BANK_SETS: 2;
  SLOTS: 2;
  WINDOW: 4;
  ROWS: 5;
  LANES: 2;
  TAGS: 1;
  SPARES: 1;
  FILLS: 4;
  QUEUE: 2;
  HOLD_BACK: 1;
  NEAR: 1;
  ECO: false;
  LOOKUP_AFTER_SAVE: true;
  EARLY_WAIT_ONLY: true;
  BYPASS_FROM_F6: false;
  LATE_PATCH_WAITS: true;
  WRITE_BEFORE_READ: true;
  MERGE_CLEARS_EARLY: true;
  SPARE_RECORDS: true;

type
  row_t: 0..ROWS-1;
  pointer_t: 0..ROWS;
  bank_t: 0..BANK_SETS-1;
  slot_t: 0..SLOTS-1;
  lane_t: 0..LANES-1;
  tag_t: 0..TAGS-1;
  record_t: 0..TAGS+SPARES-1;
  fill_id_t: 1..FILLS;
  park_index_t: 0..FILLS-1;
  arrival_t: enum {no_fill, placed_fill, discarded_fill};
  value_t: 0..FILLS;
  mask_t: array[lane_t] of boolean;
  lanes_t: array[lane_t] of value_t;

  fill_t: record
    valid: boolean;
    tag: tag_t;
    row: row_t;
    mask: mask_t;
    id: fill_id_t;
    data: lanes_t;
    near: boolean;
  end;

  staging_row_t: record
    row: row_t;
    data: lanes_t;
  end;

  write_t: record
    valid: boolean;
    late: boolean;
    row: row_t;
    strobe: mask_t;
    data: lanes_t;
  end;

  early_t: record
    valid: boolean;
    row: row_t;
    mask: mask_t;
  end;

  merge_copy_t: record
    valid: boolean;
    row: row_t;
    lanes: mask_t;
  end;

var
  -- save stream and image writer
  save_pointer: pointer_t;
  read_pointer: pointer_t;
  save_valid: boolean;
  lookup_stage: 0..2;
  lookup_mask: mask_t;

  -- fill pipeline; data is the base row in F5 and the merged row in F6
  f3: fill_t;
  f4: fill_t;
  f5: fill_t;
  f6: fill_t;
  fills_left: 0..FILLS;
  f3_from_park: boolean;

  -- parked fills, oldest first, and the registered choice
  -- A tried fill keeps its place while it is in F3.
  parked: array[park_index_t] of fill_t;
  park_count: 0..FILLS;
  park_ready: boolean;
  park_choice: fill_id_t;

  -- tables; early records 0 to TAGS-1 belong to their tags, the rest are spares
  staging: array[bank_t] of array[slot_t] of staging_row_t;
  early: array[record_t] of early_t;
  merge_copy: merge_copy_t;

  -- image writer: row queue, patch register and memory behind the port
  pending_row: write_t;
  rows: array[0..QUEUE-1] of write_t;
  row_count: 0..QUEUE;
  rows_sent: pointer_t;
  patch: write_t;
  patch_last: array[row_t] of value_t;
  memory: array[row_t] of lanes_t;

  -- reference
  expected: array[row_t] of lanes_t;
  finished: boolean;

function bank_of(row: row_t): bank_t;
begin
  return row % BANK_SETS;
end;

function slot_of(row: row_t): slot_t;
begin
  return (row / BANK_SETS) % SLOTS;
end;

function overlay(base: lanes_t; mask: mask_t; id: fill_id_t): lanes_t;
var result: lanes_t;
begin
  result := base;
  for lane: lane_t do
    if mask[lane] then
      result[lane] := id;
    endif;
  endfor;
  return result;
end;

-- The near flag of a merge is taken as it enters F4 or F6, against the read
-- pointer of its first cycle there, and held while it waits.
function near_next(row: row_t; pointer: row_t): boolean;
begin
  return ECO & row < pointer + NEAR;
end;

procedure clear_fill(var f: fill_t);
begin
  undefine f;
  f.valid := false;
end;

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_copy(var c: merge_copy_t);
begin
  undefine c;
  c.valid := false;
end;

function spare_free(): boolean;
begin
  for r: record_t do
    if r >= TAGS & !early[r].valid then
      return true;
    endif;
  endfor;
  return false;
end;

function lowest_free_spare(): record_t;
begin
  for r: record_t do
    if r >= TAGS & !early[r].valid then
      return r;
    endif;
  endfor;
  error "no free spare record";
end;

function row_parked(row: row_t; older: 0..FILLS): boolean;
begin
  for i: park_index_t do
    if i < older then
      if parked[i].row = row then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function park_index(id: fill_id_t): park_index_t;
begin
  for i: park_index_t do
    if i < park_count then
      if parked[i].id = id then
        return i;
      endif;
    endif;
  endfor;
  error "fill is not parked";
end;

-- A parked fill can go back to F3 once its row is saved or a record is free
-- for it, unless an older parked fill has the same row.
function park_eligible(i: park_index_t; spare: boolean): boolean;
var
  row: row_t;
begin
  if i >= park_count then
    return false;
  endif;
  if f3.valid & f3_from_park & f3.id = parked[i].id then
    return false;
  endif;
  row := parked[i].row;
  if row_parked(row, i) then
    return false;
  endif;
  return row < save_pointer | !early[parked[i].tag].valid | spare;
end;

function park_possible(): boolean;
begin
  if park_count > 0 then
    return true;
  elsif f3.valid then
    return early[f3.tag].valid & !(SPARE_RECORDS & spare_free());
  else
    return false;
  endif;
end;

procedure write_memory(w: write_t);
begin
  for lane: lane_t do
    if w.strobe[lane] then
      memory[w.row][lane] := w.data[lane];
    endif;
  endfor;
end;

startstate "reset"
begin
  save_pointer := 0;
  read_pointer := 0;
  save_valid := false;
  lookup_stage := 0;
  undefine lookup_mask;
  clear_fill(f3);
  clear_fill(f4);
  clear_fill(f5);
  clear_fill(f6);
  fills_left := FILLS;
  f3_from_park := false;
  undefine parked;
  park_count := 0;
  park_ready := false;
  undefine park_choice;
  undefine staging;
  for r: record_t do
    undefine early[r];
    early[r].valid := false;
  endfor;
  clear_copy(merge_copy);
  clear_write(pending_row);
  undefine rows;
  row_count := 0;
  rows_sent := 0;
  clear_write(patch);
  for r: row_t do
    patch_last[r] := 0;
  endfor;
  undefine memory;
  for r: row_t do
    for lane: lane_t do
      expected[r][lane] := 0;
    endfor;
  endfor;
  finished := false;
end;

-- One rule is one clock cycle. The inputs are a save row arriving, a fill
-- or a discarded fill arriving at F3 and the L2 taking an image write. Fill
-- n uses tag (n - 1) mod TAGS, so with one tag the later fills find the
-- tag's record taken and take the spare or are parked. Fills go to rows 0
-- to 3, and row 4 reuses the staging slot of row 0. The lanes are alike, so
-- the first fill takes lane 0. The last fill is offered only while a fill
-- is parked or may wait for its record, and takes lane 0, to keep the run
-- short. A discarded fill (taken or stray) passes F3 without a placement
-- and only holds back the try of a parked fill. It is offered only while the
-- chosen fill is not the oldest, also to keep the run short.

ruleset save_in: boolean; l2_ready: boolean; arrival: arrival_t; fill_row: 0..ROWS-2;
        lane_in: lane_t do
rule "cycle"
  !finished & (arrival = placed_fill | (fill_row = 0 & lane_in = 0))
  & (arrival = discarded_fill -> (park_ready & park_choice != parked[0].id))
  & (arrival != placed_fill | fills_left > 0)
  & (arrival != placed_fill | fills_left < FILLS | lane_in = 0)
  & (arrival != placed_fill | fills_left > 1 | (park_possible() & lane_in = 0))
  & (l2_ready -> (row_count > 0 | patch.valid))
  & (save_in -> (!save_valid & save_pointer < ROWS))
==>
var
  save_request, save_grant: boolean;
  save_bank: bank_t;
  f6_grant, f5_advance: boolean;
  bypass, f6_match, f4_request, f4_grant, f4_advance: boolean;
  permitted, interlock, read_request, read_grant: boolean;
  patch_go, row_go, patch_free: boolean;
  waiting, busy, spare, f3_advance, f3_merge, f3_patch, f3_early: boolean;
  matched, behind, park, early_set, park_go, arriving, new_from_park: boolean;
  older: 0..FILLS;
  choice_ready: boolean;
  choice: fill_id_t;
  entry: record_t;
  index: park_index_t;
  save_next, read_next: pointer_t;
  read_data: lanes_t;
  new_f3, new_f4, new_f5, new_f6: fill_t;
  new_row: write_t;
  incoming: fill_t;
begin
  -- save write request
  save_request := save_valid & save_pointer < ROWS & save_pointer < read_pointer + WINDOW;
  if save_pointer < ROWS then
    save_bank := bank_of(save_pointer);
  else
    save_bank := 0;
  endif;

  -- merge write in F6: a save write on its bank wins unless the merge is near
  f6_grant := f6.valid & !(save_request & save_bank = bank_of(f6.row) & !f6.near);
  if f6.valid & !f6_grant then
    assert save_request & save_bank = bank_of(f6.row) "merge write refused without a save write";
  endif;
  f5_advance := f5.valid & (!f6.valid | f6_grant);

  -- merge read in F4: bypass from F5 only; a match with F6 alone waits
  bypass := false;
  f6_match := false;
  f4_request := false;
  f4_grant := false;
  f4_advance := false;
  if f4.valid then
    bypass := f5.valid & f5.row = f4.row;
    f6_match := !bypass & f6.valid & f6.row = f4.row;
    if BYPASS_FROM_F6 & f6_match then
      bypass := true;
      f6_match := false;
    endif;
    f4_request := !bypass & !f6_match & (!f5.valid | f5_advance);
    f4_grant := f4_request
                & !(f6.valid & bank_of(f6.row) = bank_of(f4.row))
                & !(save_request & save_bank = bank_of(f4.row) & !f4.near);
    if bypass then
      f4_advance := !f5.valid | f5_advance;
    else
      f4_advance := f4_grant;
    endif;
    if f4_request & !f4_grant then
      assert (f6.valid & bank_of(f6.row) = bank_of(f4.row))
             | (save_request & save_bank = bank_of(f4.row)) "merge read refused without a write on its bank";
    endif;
  endif;

  -- save grant: a near merge goes first in the ECO revision, and a merge
  -- write always goes ahead of a merge read on its bank. The save yields to a
  -- near merge in F4 whether or not it requests its read this cycle, as the
  -- RTL forms the save grant from registers.
  save_grant := save_request
                & !(f6.valid & bank_of(f6.row) = save_bank & f6.near)
                & !(f4.valid & bank_of(f4.row) = save_bank & f4.near
                    & !(WRITE_BEFORE_READ & f6.valid & bank_of(f6.row) = save_bank));

  -- image read of the row at the read pointer
  permitted := read_pointer < ROWS
               & (save_pointer >= read_pointer + HOLD_BACK | save_pointer = ROWS);
  interlock := (f3.valid & f3.row = read_pointer)
               | (f4.valid & f4.row = read_pointer)
               | (f5.valid & f5.row = read_pointer)
               | (f6.valid & f6.row = read_pointer);
  -- the image port takes a patch first, but a late patch only after its row
  patch_go := l2_ready & patch.valid
              & (!patch.late | patch.row < rows_sent | !LATE_PATCH_WAITS);
  row_go := l2_ready & !patch_go & row_count > 0;
  patch_free := !patch.valid | patch_go;

  read_request := permitted & lookup_stage = 2 & !interlock
                  & row_count + (pending_row.valid ? 1 : 0) < QUEUE;
  read_grant := read_request;
  if read_request then
    if save_grant & save_bank = bank_of(read_pointer) then read_grant := false; endif;
    if f6_grant & bank_of(f6.row) = bank_of(read_pointer) then read_grant := false; endif;
    if f4_grant & bank_of(f4.row) = bank_of(read_pointer) then read_grant := false; endif;
  endif;

  -- next pointer values
  save_next := save_pointer;
  if save_grant then save_next := save_pointer + 1; endif;
  read_next := read_pointer;
  if read_grant then read_next := read_pointer + 1; endif;

  -- classify F3 against the next pointer values
  waiting := false;
  busy := false;
  matched := false;
  behind := false;
  park := false;
  spare := SPARE_RECORDS & spare_free();
  f3_advance := false;
  f3_merge := false;
  f3_patch := false;
  f3_early := false;
  if f3.valid then
    if f3.row < read_next then
      f3_patch := true;
    elsif f3.row < save_next then
      f3_merge := true;
    else
      f3_patch := true;
      f3_early := true;
    endif;

    -- An early patch of a tag that still holds an early record takes a spare,
    -- or is parked while every spare is in use. A fill of an older parked
    -- fill's row is parked too, so that the later fill lands last in each
    -- lane, and every fill of another row passes the parked fills. A tried
    -- fill counts only the parked fills ahead of it as older.
    if f3_from_park then
      older := park_index(f3.id);
    else
      older := park_count;
    endif;
    busy := early[f3.tag].valid;
    waiting := busy & ((f3_early & !spare) | (!f3_early & !EARLY_WAIT_ONLY));
    matched := row_parked(f3.row, older);
    behind := matched;
    park := waiting | behind;
    if park then
      f3_advance := true;
    elsif f3_merge then
      f3_advance := !f4.valid | f4_advance;
    else
      f3_advance := patch_free;
    endif;

    -- check and cover the parked fills
    assert !(f3_from_park & park) "tried fill is parked again";
    if !matched & !(f3_early & busy & !spare) then
      assert !park "fill of another row that needs no record is parked";
    endif;
    if waiting & f3_early then
      cover "early patch waits with every spare record in use" !spare_free();
    endif;
    if f3_patch & !park & older > 0 then
      cover "patch passes a parked fill of another row" !f3_from_park;
    endif;
    if f3_merge & !park & older > 0 then
      cover "merge passes a parked fill" !f3_from_park;
      cover "parked fill that is not the oldest enters F3 again as a merge" f3_from_park;
    endif;
    if f3_from_park then
      cover "parked fill enters F3 again as a merge" f3_merge;
    endif;
    if behind & !waiting then
      cover "merge waits behind a parked fill of its row" f3_merge;
      cover "patch waits behind a parked fill of its row" !f3_merge;
    endif;

    if park then
      f3_merge := false;
      f3_patch := false;
      f3_early := false;
    endif;
  endif;

  -- Take the last fill only while a fill is parked or waits for its record,
  -- because it serves only to meet such a fill.
  arriving := arrival = placed_fill & (fills_left > 1 | park_count > 0 | waiting);

  -- A merge offered while a fill waits for its record must find F3 free,
  -- unless the fill in F3 is held by F4 or the patch register.
  if arriving & fill_row >= read_next & fill_row < save_next & (waiting | park_count > 0) then
    assert !f3.valid | f3_advance | (f3_merge & f4.valid & !f4_advance) | (f3_patch & !patch_free)
      "merge held behind a fill that waits for its record";
  endif;

  -- try the chosen fill when nothing arrives and no record is set
  early_set := f3_advance & f3_early;
  park_go := park_ready & (!f3.valid | f3_advance) & !arriving & arrival != discarded_fill & !early_set;
  if park_ready then
    assert !(f3_from_park & f3.id = park_choice) "chosen fill is already in F3";
  endif;

  -- choose the oldest eligible parked fill for the next cycle
  choice_ready := false;
  for i: park_index_t do
    if !choice_ready & park_eligible(i, spare) then
      choice_ready := true;
      choice := parked[i].id;
    endif;
  endfor;

  -- at most one access a cycle on each bank set
  for b: bank_t do
    assert (save_grant & save_bank = b ? 1 : 0)
           + (f6_grant & bank_of(f6.row) = b ? 1 : 0)
           + (f4_grant & bank_of(f4.row) = b ? 1 : 0)
           + (read_grant & bank_of(read_pointer) = b ? 1 : 0) <= 1 "two accesses on one bank set";
  endfor;

  -- staging reads see the macro before this cycle's writes
  if f4_grant then
    assert staging[bank_of(f4.row)][slot_of(f4.row)].row = f4.row "merge read of a slot that holds another row";
    read_data := staging[bank_of(f4.row)][slot_of(f4.row)].data;
  else
    undefine read_data;
  endif;
  clear_write(new_row);
  if read_grant then
    assert staging[bank_of(read_pointer)][slot_of(read_pointer)].row = read_pointer "image read of a slot that holds another row";
    new_row.valid := true;
    new_row.late := false;
    new_row.row := read_pointer;
    new_row.data := staging[bank_of(read_pointer)][slot_of(read_pointer)].data;
    for lane: lane_t do
      new_row.strobe[lane] := !lookup_mask[lane];
    endfor;
  endif;

  -- image port
  if patch_go then
    if patch.late then
      assert patch.row < rows_sent | !LATE_PATCH_WAITS "late patch ahead of its row";
    else
      assert patch.row >= rows_sent "early patch after its row";
    endif;
    -- check the patch order of each row by fill number
    assert patch.data[0] > patch_last[patch.row] "patch ahead of an older fill's patch of its row";
    patch_last[patch.row] := patch.data[0];
    write_memory(patch);
    clear_write(patch);
  endif;
  if row_go then
    assert rows[0].row = rows_sent "row written out of order";
    write_memory(rows[0]);
    rows_sent := rows_sent + 1;
    for i := 0 to QUEUE-2 do
      if i + 1 < row_count then
        rows[i] := rows[i+1];
      endif;
    endfor;
    row_count := row_count - 1;
    undefine rows[row_count];
  endif;
  if pending_row.valid then
    rows[row_count] := pending_row;
    row_count := row_count + 1;
  endif;
  pending_row := new_row;

  -- patch leaves F3 for the patch register with the steered fill words
  if f3_advance & f3_patch then
    patch.valid := true;
    patch.late := !f3_early;
    patch.row := f3.row;
    patch.strobe := f3.mask;
    for lane: lane_t do
      patch.data[lane] := f3.id;
    endfor;
  endif;

  -- staging writes
  if save_grant then
    if !isundefined(staging[save_bank][slot_of(save_pointer)].row) then
      assert staging[save_bank][slot_of(save_pointer)].row + WINDOW = save_pointer
             & staging[save_bank][slot_of(save_pointer)].row < read_pointer "save write over a row not yet read out";
    endif;
    staging[save_bank][slot_of(save_pointer)].row := save_pointer;
    for lane: lane_t do
      staging[save_bank][slot_of(save_pointer)].data[lane] := 0;
    endfor;
  endif;
  if f6_grant then
    assert staging[bank_of(f6.row)][slot_of(f6.row)].row = f6.row "merge write into a slot that holds another row";
    staging[bank_of(f6.row)][slot_of(f6.row)].data := f6.data;
  endif;

  -- pipeline registers
  if f5_advance then
    new_f6 := f5;
    new_f6.data := overlay(f5.data, f5.mask, f5.id);
    new_f6.near := near_next(f5.row, read_next);
  elsif f6_grant then
    clear_fill(new_f6);
  else
    new_f6 := f6;
  endif;
  if f4_advance then
    new_f5 := f4;
    undefine new_f5.near;
    if bypass & BYPASS_FROM_F6 & !(f5.valid & f5.row = f4.row) then
      -- the merge register holds whatever moved into F6 this cycle
      if new_f6.valid then
        new_f5.data := new_f6.data;
      else
        new_f5.data := f6.data;
      endif;
    elsif bypass then
      new_f5.data := overlay(f5.data, f5.mask, f5.id);
    else
      new_f5.data := read_data;
    endif;
  elsif f5_advance then
    clear_fill(new_f5);
  else
    new_f5 := f5;
  endif;
  if f3_advance & f3_merge then
    new_f4 := f3;
    new_f4.near := near_next(f3.row, read_next);
  elsif f4_advance then
    clear_fill(new_f4);
  else
    new_f4 := f4;
  endif;
  clear_fill(incoming);
  if arriving then
    incoming.valid := true;
    incoming.tag := (FILLS - fills_left) % TAGS;
    incoming.row := fill_row;
    for lane: lane_t do
      incoming.mask[lane] := (lane = lane_in);
    endfor;
    incoming.id := FILLS - fills_left + 1;
  endif;
  if f3.valid & !f3_advance then
    new_f3 := f3;
    new_from_park := f3_from_park;
  elsif park_go then
    new_f3 := parked[park_index(park_choice)];
    new_from_park := true;
  else
    new_f3 := incoming;
    new_from_park := false;
    if incoming.valid then
      fills_left := fills_left - 1;
    endif;
  endif;

  -- reference image: the later-accepted fill holds the lane
  if (!f3.valid | f3_advance) & incoming.valid then
    for lane: lane_t do
      if incoming.mask[lane] then
        expected[incoming.row][lane] := incoming.id;
      endif;
    endfor;
  endif;

  -- remove a tried fill that goes on
  if f3_from_park & f3_advance & !park then
    index := park_index(f3.id);
    for i := 0 to FILLS-2 do
      if i >= index & i + 1 < park_count then
        parked[i] := parked[i+1];
      endif;
    endfor;
    park_count := park_count - 1;
    undefine parked[park_count];
  endif;

  -- park a new fill as the youngest
  if park & !f3_from_park then
    parked[park_count] := f3;
    park_count := park_count + 1;
  endif;

  -- Register the choice, and drop it for a cycle after a fill is tried,
  -- because the choice can still name that fill, and after a record is set,
  -- because the oldest fill can have counted on that record.
  park_ready := choice_ready & !park_go & !early_set;
  if park_ready then
    park_choice := choice;
  else
    undefine park_choice;
  endif;

  -- early records: the tag's own, or a spare when the tag's is taken
  if f3_advance & f3_early then
    if busy then
      assert spare "early record overwritten";
      entry := lowest_free_spare();
      cover "early patch takes a spare record" true;
    else
      entry := f3.tag;
    endif;
    early[entry].valid := true;
    early[entry].row := f3.row;
    early[entry].mask := f3.mask;
  endif;

  -- row lookup, two cycles ahead of the image read
  -- Start it only once the row is in staging, because until then a fill of
  -- the row can still become an early patch that the lookup would miss.
  if read_grant then
    lookup_stage := 0;
    undefine lookup_mask;
  elsif lookup_stage = 1 then
    lookup_stage := 2;
  elsif lookup_stage = 0 & read_pointer < ROWS
        & (read_pointer < save_pointer | !LOOKUP_AFTER_SAVE) then
    -- The lookup takes the early records of its row and clears them.
    lookup_stage := 1;
    for lane: lane_t do
      lookup_mask[lane] := false;
      for r: record_t do
        if early[r].valid & early[r].row = read_pointer & early[r].mask[lane] then
          lookup_mask[lane] := true;
        endif;
      endfor;
    endfor;
    for r: record_t do
      if early[r].valid & early[r].row = read_pointer then
        undefine early[r];
        early[r].valid := false;
      endif;
    endfor;
  endif;

  -- A merge clears its lanes from every early-lane mask of its row, from a
  -- copy of F4 registered one cycle late. The row cannot have been read yet,
  -- because the merge still holds it through the interlock.
  if merge_copy.valid then
    assert merge_copy.row >= read_pointer
           & !(read_grant & merge_copy.row = read_pointer) "merge clear after its row was read";
  endif;
  if MERGE_CLEARS_EARLY & merge_copy.valid then
    for r: record_t do
      if early[r].valid & early[r].row = merge_copy.row then
        for lane: lane_t do
          if merge_copy.lanes[lane] then
            cover "merge clears a lane of an early record" early[r].mask[lane];
            early[r].mask[lane] := false;
          endif;
        endfor;
      endif;
    endfor;
    if lookup_stage > 0 & merge_copy.row = read_pointer then
      for lane: lane_t do
        if merge_copy.lanes[lane] then
          cover "merge clears a lane of a looked-up mask" lookup_mask[lane];
          lookup_mask[lane] := false;
        endif;
      endfor;
    endif;
  endif;
  if f4.valid then
    merge_copy.valid := true;
    merge_copy.row := f4.row;
    merge_copy.lanes := f4.mask;
  else
    clear_copy(merge_copy);
  endif;

  f3 := new_f3;
  f3_from_park := new_from_park;
  f4 := new_f4;
  f5 := new_f5;
  f6 := new_f6;
  save_pointer := save_next;
  read_pointer := read_next;
  if save_grant then
    save_valid := false;
  endif;
  if save_in & save_pointer < ROWS then
    save_valid := true;
  endif;
end;
end;

-- The last fill is optional, because it comes only to meet a waiting fill.
rule "image complete"
  !finished & fills_left <= 1 & park_count = 0
  & !f3.valid & !f4.valid & !f5.valid & !f6.valid
  & save_pointer = ROWS & read_pointer = ROWS
  & !pending_row.valid & !patch.valid & row_count = 0
==>
begin
  assert rows_sent = ROWS "row never written";
  for r: row_t do
    for lane: lane_t do
      assert memory[r][lane] = expected[r][lane] "image lane does not hold the expected fill";
    endfor;
  endfor;
  finished := true;
end;

rule "idle after completion"
  finished
==>
begin
end;

liveness "the image always completes"
  finished;
