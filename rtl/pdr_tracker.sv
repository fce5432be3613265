// In-flight tag tracker

module pdr_tracker #(
  parameter int TAGS = 256
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         rec_valid,
  input  logic [7:0]   rec_tag,
  input  logic [12:0]  rec_row,
  input  logic [15:0]  rec_mask,
  input  logic [63:0]  rec_map,
  input  logic         save_active,
  input  logic         save_start,
  input  logic [12:0]  image_rows,

  input  logic         arrival_valid,
  input  logic [7:0]   arrival_tag,
  input  logic [1:0]   arrival_entry,

  input  logic         head_valid,
  input  logic         head_fresh,
  input  logic         head_taken,
  input  logic [7:0]   head_tag,
  input  logic [1:0]   head_entry,
  output logic         head_pop,
  output logic         entry_release,

  output logic [1:0]   f3_entry,
  output logic [63:0]  f3_map,
  output logic         f3_placed,
  output logic         f3_merge,
  output logic [12:0]  f3_row,
  output logic [15:0]  f3_mask,
  input  logic         f4_free,
  input  logic         read_advance,
  input  logic         save_advance,
  input  logic [13:0]  read_pointer,
  input  logic [13:0]  save_pointer,
  output logic         patch_valid,
  output logic         patch_late,
  input  logic         patch_room,

  input  logic         lookup_valid,
  input  logic [12:0]  lookup_row,
  input  logic         merge_valid,
  input  logic [12:0]  merge_row,
  input  logic [15:0]  merge_lanes,
  output logic         lookup_done,
  output logic [15:0]  lookup_mask,

  output logic         tags_busy,
  output logic         tracker_idle,
  output logic         error_stray_fill,
  output logic         error_row_range,
  output logic         error_tag_overflow
);

  localparam int DEPTH   = 4;
  localparam int SPARES  = 4;
  localparam int RECORDS = TAGS + SPARES;

  logic [TAGS-1:0] count_up;
  logic [TAGS-1:0] count_down;
  logic [TAGS-1:0] count_nonzero;
  logic         rec_in_range;
  logic         rec_accept;
  logic         arrival_stray;

  logic [63:0]  ram_data [2][2];
  logic         arrival_valid_q;
  logic [1:0]   arrival_entry_q;
  logic         arrival_half_q;
  logic [92:0]  ram_payload;
  logic [92:0]  stored_payload [DEPTH];
  logic [DEPTH-1:0] entry_stray_q;
  logic         head_stray;
  logic         head_go;

  logic         valid2_q;
  logic         fresh2_q;
  logic [7:0]   tag2_q;
  logic [1:0]   entry2_q;
  logic         discard2_q;
  logic         f2_free;
  logic [92:0]  payload2;

  logic         ready3;
  logic         take2;
  logic         main_free;
  logic         skid_valid_q;
  logic [7:0]   skid_tag_q;
  logic [1:0]   skid_entry_q;
  logic         skid_discard_q;
  logic [92:0]  skid_payload_q;
  logic         valid3_q;
  logic [7:0]   tag3_q;
  logic [1:0]   entry3_q;
  logic         discard3_q;
  logic [12:0]  row3_q;
  logic [15:0]  mask3_q;
  logic [63:0]  map3_q;

  logic [13:0]  row3_wide;
  logic         range3;
  logic         late3;
  logic         early3;
  logic         merge3;
  logic         busy3;
  logic         place3;
  logic         patch_go;
  logic         advance3;
  logic         early_set;

  logic [TAGS-1:0] early_valid;
  logic [SPARES-1:0] spare_valid;
  logic [SPARES-1:0] spare_pick;
  logic         spare_free;
  logic         wait3;
  logic         behind3;
  logic         park3;
  logic         row_match3;

  logic [DEPTH-1:0] parked_q;
  logic [DEPTH-1:0] older_q [DEPTH];
  logic [DEPTH-1:0] older_column [DEPTH];
  logic [7:0]   parked_tag_q [DEPTH];
  logic [DEPTH-1:0] ahead3;
  logic [DEPTH-1:0] record_free;
  logic [DEPTH-1:0] park_in_f3;
  logic [DEPTH-1:0] park_eligible;
  logic [DEPTH-1:0] park_pick;
  logic [1:0]   park_pick_entry;
  logic [1:0]   park_entry_q;
  logic         park_ready_q;
  logic         park_go;
  logic         from_park3_q;
  logic [1:0]   payload_entry;
  logic [RECORDS-1:0] lookup_hit;
  logic [RECORDS-1:0] lookup_hit_q;
  logic         lookup_stage_q;
  logic [12:0]  stage_row_q;
  logic [12:0]  done_row_q;
  logic [15:0]  lookup_mask_q;
  logic [15:0]  hit_mask [RECORDS];
  logic [15:0]  lookup_or;

  // Check the record's tag range
  if (TAGS >= 256) begin : gen_all_tags
    assign rec_in_range = 1'b1;
  end else begin : gen_some_tags
    assign rec_in_range = (rec_tag < 8'(TAGS));
  end

  // Count records and accepted fills per tag
  // A fill takes its use away when it is accepted, so a record that
  // completes later never counts for it. Each tag steps its own count from
  // its own value. A tag of TAGS or more matches no counter, so its record
  // is dropped and its fill is stray.
  // Decode each tag in two halves, with the valid folded into the upper half
  localparam int GROUPS = (TAGS + 15) / 16;

  logic [GROUPS-1:0] rec_upper;
  logic [15:0]       rec_lower;
  logic [GROUPS-1:0] arrival_upper;
  logic [15:0]       arrival_lower;

  for (genvar index = 0; index < GROUPS; index++) begin : gen_upper
    assign rec_upper[index]     = rec_valid & (rec_tag[7:4] == 4'(index));
    assign arrival_upper[index] = arrival_valid & (arrival_tag[7:4] == 4'(index));
  end

  for (genvar index = 0; index < 16; index++) begin : gen_lower
    assign rec_lower[index]     = (rec_tag[3:0] == 4'(index));
    assign arrival_lower[index] = (arrival_tag[3:0] == 4'(index));
  end

  for (genvar tag = 0; tag < TAGS; tag++) begin : gen_count
    logic [1:0] count_q;
    logic       up;
    logic       down;

    assign up   = rec_upper[tag / 16] & rec_lower[tag % 16] & (count_q != 2'd2);
    assign down = arrival_upper[tag / 16] & arrival_lower[tag % 16] & (count_q != 2'd0);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        count_q <= '0;
      end else if (up & ~down) begin
        count_q <= count_q + 2'd1;
      end else if (down & ~up) begin
        count_q <= count_q - 2'd1;
      end
    end

    assign count_up[tag]      = up;
    assign count_down[tag]    = down;
    assign count_nonzero[tag] = (count_q != 2'd0);
  end

  // A record is taken, or a fill finds a use, exactly when its own tag steps
  // its count, so the OR of the steps stands in for a mux over all counts.
  assign rec_accept    = |count_up;
  assign arrival_stray = ~|count_down;
  assign tags_busy     = |count_nonzero;

  // Register the accepted record for the payload write
  // A fill of the tag is accepted no earlier than two cycles after rec_valid,
  // so the write one cycle later is still ahead of the fill's read.
  logic        rec_write_q;
  logic [7:0]  rec_tag_q;
  logic [12:0] rec_row_q;
  logic [15:0] rec_mask_q;
  logic [63:0] rec_map_q;
  logic        rec_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rec_write_q <= 1'b0;
    end else begin
      rec_write_q <= rec_accept;
    end
  end

  pdr_clock_gate u_rec_gate (
    .clk         (clk),
    .enable      (rec_valid),
    .test_enable (scan_en),
    .gated_clk   (rec_clk)
  );

  always_ff @(posedge rec_clk) begin
    rec_tag_q  <= rec_tag;
    rec_row_q  <= rec_row;
    rec_mask_q <= rec_mask;
    rec_map_q  <= rec_map;
  end

  // Store the tag payload and read it as the fill is accepted
  // Each half holds 128 tags as two macros side by side: the lane map in
  // word 0, and the row and lane mask in the low 29 bits of word 1.
  for (genvar half = 0; half < 2; half++) begin : gen_half
    for (genvar word = 0; word < 2; word++) begin : gen_word
      logic [63:0] write_data;

      if (word == 0) begin : gen_map
        assign write_data = rec_map_q;
      end else begin : gen_place
        assign write_data = {35'd0, rec_mask_q, rec_row_q};
      end

      pdr_tag_ram u_ram (
        .clk           (clk),
        .write         (rec_write_q & (rec_tag_q[7] == 1'(half))),
        .write_address (rec_tag_q[6:0]),
        .write_data    (write_data),
        .read          (arrival_valid & (arrival_tag[7] == 1'(half))),
        .read_address  (arrival_tag[6:0]),
        .read_data     (ram_data[half][word])
      );
    end
  end

  logic [34:0] ram_spare_unused;

  assign ram_payload      = {ram_data[arrival_half_q][0], ram_data[arrival_half_q][1][28:0]};
  assign ram_spare_unused = ram_data[arrival_half_q][1][63:29];

  // Keep each buffered fill's payload and stray flag beside its entry
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival_valid_q <= 1'b0;
    end else begin
      arrival_valid_q <= arrival_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_entry_q <= arrival_entry;
    arrival_half_q  <= arrival_tag[7];
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_store
    logic        store_clk;
    logic [92:0] payload_q;

    pdr_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrival_valid_q & (arrival_entry_q == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      payload_q <= ram_payload;
    end

    always_ff @(posedge clk) begin
      if (arrival_valid & (arrival_entry == 2'(entry))) begin
        entry_stray_q[entry] <= arrival_stray;
      end
    end

    assign stored_payload[entry] = payload_q;
  end

  // F1: hold or issue the head fill
  // A held fill is let go as stray only from its stored flag, one cycle after
  // it arrives, which keeps the count mux off the pop path.
  assign f2_free    = ~valid2_q | ready3;
  assign head_stray = ~head_fresh & entry_stray_q[head_entry];
  assign head_go    = head_valid & f2_free;
  assign head_pop   = head_go & (head_taken | save_active | head_stray);

  // F2: take the payload from the macro, or from the store after a wait
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid2_q <= 1'b0;
      fresh2_q <= 1'b0;
    end else if (f2_free) begin
      valid2_q <= head_pop;
      fresh2_q <= head_pop & head_fresh;
    end else begin
      fresh2_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (f2_free) begin
      tag2_q     <= head_tag;
      entry2_q   <= head_entry;
      discard2_q <= head_taken | (head_fresh ? arrival_stray : entry_stray_q[head_entry]);
    end
  end

  // With F2 empty, the store is read for the parked fill that is tried again
  assign payload_entry = valid2_q ? entry2_q : park_entry_q;
  assign payload2      = fresh2_q ? ram_payload : stored_payload[payload_entry];

  // F3 entry: a main register and a skid register
  // F2 moves on a registered ready, so the stall chain from the bank
  // arbiters ends at F3 and never reaches the fill port. A parked fill
  // enters F3 again only when the skid and F2 are empty, so that it never
  // delays a later fill on its way to F3.
  assign ready3    = ~skid_valid_q;
  assign take2     = valid2_q & ready3;
  assign main_free = ~valid3_q | advance3;
  assign park_go   = main_free & park_ready_q & ~skid_valid_q & ~valid2_q & ~early_set;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid_q <= 1'b0;
      valid3_q     <= 1'b0;
      from_park3_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_q ? ~main_free : (take2 & ~main_free);
      valid3_q     <= main_free ? (skid_valid_q | take2 | park_go) : 1'b1;
      if (main_free) begin
        from_park3_q <= park_go;
      end
    end
  end

  logic skid_clk;
  logic main_clk;

  pdr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (take2),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  pdr_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_free & (skid_valid_q | valid2_q | park_ready_q)),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_tag_q     <= tag2_q;
    skid_entry_q   <= entry2_q;
    skid_discard_q <= discard2_q;
    skid_payload_q <= payload2;
  end

  always_ff @(posedge main_clk) begin
    tag3_q                   <= skid_valid_q ? skid_tag_q : (valid2_q ? tag2_q : parked_tag_q[park_entry_q]);
    entry3_q                 <= skid_valid_q ? skid_entry_q : (valid2_q ? entry2_q : park_entry_q);
    discard3_q               <= skid_valid_q ? skid_discard_q : (valid2_q & discard2_q);
    {map3_q, mask3_q, row3_q} <= skid_valid_q ? skid_payload_q : payload2;
  end

  // F3: classify against each pointer and its next value
  // Both outcomes of each comparison are formed from registers, and the late
  // advance signals from the arbiters only pick between them.
  assign row3_wide = {1'b0, row3_q};
  assign range3    = (row3_q >= image_rows);
  assign late3     = read_advance ? (row3_wide <= read_pointer) : (row3_wide < read_pointer);
  assign early3    = save_advance ? (row3_wide > save_pointer) : (row3_wide >= save_pointer);
  assign merge3    = ~late3 & ~early3;
  assign place3    = valid3_q & ~discard3_q & ~range3;
  assign patch_go  = place3 & ~merge3 & patch_room & ~park3;
  assign early_set = patch_go & early3;

  // F3: an early patch of a tag that still holds an older early record
  // takes a spare record. With every spare in use it is parked. A fill of an
  // older parked fill's row is parked too, so that the later fill lands last
  // in each lane. Every fill of another row passes the parked fills and
  // frees its buffer entry, so a fill that waits for a record holds no fill
  // that needs none.
  assign busy3      = early_valid[tag3_q];
  assign spare_free = ~&spare_valid;
  assign wait3      = early3 & busy3 & ~spare_free;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      ahead3[entry] = parked_q[entry] & (~from_park3_q | older_q[entry][entry3_q]);
    end
  end

  always_comb begin
    row_match3 = 1'b0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      row_match3 |= ahead3[entry] & (stored_payload[entry][12:0] == row3_q);
    end
  end

  assign behind3 = row_match3;
  assign park3   = place3 & (wait3 | behind3);

  // Pick the lowest free spare
  always_comb begin
    spare_pick = '0;
    for (int spare = SPARES - 1; spare >= 0; spare--) begin
      if (!spare_valid[spare]) begin
        spare_pick = SPARES'(1) << spare;
      end
    end
  end

  always_comb begin
    if (discard3_q | range3 | park3) begin
      advance3 = valid3_q;
    end else if (merge3) begin
      advance3 = valid3_q & f4_free;
    end else begin
      advance3 = valid3_q & patch_room;
    end
  end

  // A parked fill keeps its buffer entry
  assign entry_release = advance3 & ~park3;
  assign f3_entry      = entry3_q;
  assign f3_map        = map3_q;
  assign f3_row        = row3_q;
  assign f3_mask       = mask3_q;
  assign f3_placed     = valid3_q & ~discard3_q;
  assign f3_merge      = place3 & merge3 & ~park3;
  assign patch_valid   = patch_go;
  assign patch_late    = late3;
  assign tracker_idle  = ~valid2_q & ~skid_valid_q & ~valid3_q & (parked_q == '0);

  // Parked fills
  // A parked fill keeps its buffer entry and its payload in the store, and
  // older_q[a][b] marks entry a as parked before entry b. A parked fill
  // goes back to F3 once its row is saved or a record is free for it, unless
  // an older parked fill has the same row, and the oldest such fill goes
  // first. That choice is registered a cycle ahead and still holds in F3,
  // because a saved row stays saved and the chosen fill's record cannot be
  // taken meanwhile: the choice is dropped for a cycle after each record is
  // set, and no fill is tried in a cycle that sets one.
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int other = 0; other < DEPTH; other++) begin
        older_column[entry][other] = older_q[other][entry];
      end
    end
  end

  always_comb begin
    park_pick_entry = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      logic [12:0] row;
      logic        saved;
      logic        same_row;

      row      = stored_payload[entry][12:0];
      saved    = ({1'b0, row} < save_pointer);
      same_row = 1'b0;
      for (int other = 0; other < DEPTH; other++) begin
        same_row |= parked_q[other] & older_q[other][entry] & (stored_payload[other][12:0] == row);
      end

      record_free[entry]   = ~early_valid[parked_tag_q[entry]] | spare_free;
      park_in_f3[entry]    = valid3_q & from_park3_q & (entry3_q == 2'(entry));
      park_eligible[entry] = parked_q[entry] & ~park_in_f3[entry] & ~same_row
                           & (saved | record_free[entry]);
    end

    for (int entry = 0; entry < DEPTH; entry++) begin
      park_pick[entry] = park_eligible[entry] & ((park_eligible & older_column[entry]) == '0);
      if (park_pick[entry]) begin
        park_pick_entry = 2'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      parked_q     <= '0;
      park_ready_q <= 1'b0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        parked_q[entry] <= (parked_q[entry] | (park3 & ~from_park3_q & (entry3_q == 2'(entry))))
                         & ~(advance3 & ~park3 & from_park3_q & (entry3_q == 2'(entry)));
      end
      park_ready_q <= (park_eligible != '0) & ~park_go & ~early_set;
    end
  end

  always_ff @(posedge clk) begin
    park_entry_q <= park_pick_entry;
    if (park3 & ~from_park3_q) begin
      parked_tag_q[entry3_q] <= tag3_q;
      older_q[entry3_q]      <= '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        older_q[entry][entry3_q] <= parked_q[entry];
      end
    end
  end

  // Early records and the row lookup
  // The lookup compares every record in its first cycle and ORs the hit
  // masks in its second. A hit record is cleared as the mask is formed.
  // Records 0 to TAGS-1 belong to their tags, the rest are spares.
  for (genvar record = 0; record < RECORDS; record++) begin : gen_early
    logic        valid_q;
    logic [12:0] row_q;
    logic [15:0] mask_q;
    logic        set;
    logic        merged;
    logic        record_clk;
    logic        mask_clk;

    if (record < TAGS) begin : gen_tag
      assign set = early_set & ~busy3 & (tag3_q == 8'(record));
      assign early_valid[record] = valid_q;
    end else begin : gen_spare
      assign set = early_set & busy3 & spare_pick[record - TAGS];
      assign spare_valid[record - TAGS] = valid_q;
    end

    // Take a merge's lanes out of an early record of its row
    // The merged fill is newer than the early patch, so its lanes must be
    // written with the row.
    assign merged = merge_valid & valid_q & (row_q == merge_row);

    pdr_clock_gate u_gate (
      .clk         (clk),
      .enable      (set),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    pdr_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (set | merged),
      .test_enable (scan_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge record_clk) begin
      row_q <= row3_q;
    end

    always_ff @(posedge mask_clk) begin
      mask_q <= set ? mask3_q : (mask_q & ~merge_lanes);
    end

    always_ff @(posedge clk) begin
      if (!reset_n || save_start) begin
        valid_q <= 1'b0;
      end else if (set) begin
        valid_q <= 1'b1;
      end else if (lookup_stage_q & lookup_hit_q[record]) begin
        valid_q <= 1'b0;
      end
    end

    assign lookup_hit[record] = valid_q & (row_q == lookup_row);
    assign hit_mask[record]   = {16{lookup_hit_q[record]}} & mask_q;
  end

  logic hit_clk;

  pdr_clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    lookup_hit_q <= lookup_hit;
    stage_row_q  <= lookup_row;
  end

  always_comb begin
    lookup_or = '0;
    for (int record = 0; record < RECORDS; record++) begin
      lookup_or = lookup_or | hit_mask[record];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_stage_q <= 1'b0;
      lookup_done    <= 1'b0;
    end else begin
      lookup_stage_q <= lookup_valid;
      lookup_done    <= lookup_stage_q;
    end
  end

  // Clear a merge's lanes from a mask that the lookup has already formed
  logic stage_merged;
  logic done_merged;

  assign stage_merged = merge_valid & (stage_row_q == merge_row);
  assign done_merged  = merge_valid & (done_row_q == merge_row);

  always_ff @(posedge clk) begin
    if (lookup_stage_q) begin
      lookup_mask_q <= lookup_or & ~({16{stage_merged}} & merge_lanes);
      done_row_q    <= stage_row_q;
    end
  end

  assign lookup_mask = lookup_mask_q & ~({16{done_merged}} & merge_lanes);

  // Report errors one cycle later
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_stray_fill   <= 1'b0;
      error_row_range    <= 1'b0;
      error_tag_overflow <= 1'b0;
    end else begin
      error_stray_fill   <= arrival_valid & arrival_stray;
      error_row_range    <= valid3_q & ~discard3_q & range3;
      error_tag_overflow <= rec_valid & rec_in_range & ~rec_accept;
    end
  end

  // Check the front half of the seven-cycle bound
  // A fill that leaves F1 into an idle skid reaches F3 and leaves it two
  // cycles later when F3 never stalls meanwhile. A parked fill never takes
  // its place in F3.
  logic front_stall;

  assign front_stall = valid3_q & ~advance3;

  a_front_bound: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    ($past(reset_n === 1'b1, 1) && $past(reset_n === 1'b1, 2)
     && $past(head_pop && !skid_valid_q && !front_stall, 2) && !$past(front_stall, 1) && !front_stall)
    |-> (valid3_q && advance3 && entry3_q == $past(head_entry, 2)));

  // Check classification, holds and early records
  a_one_class: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    place3 |-> !(late3 && early3));

  a_hold_outside_save: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (head_pop && !head_taken && !save_active) |-> head_stray);

  a_early_free: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    early_set |-> (!busy3 || spare_free));

  // Check the parked fills
  a_park_room: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (park3 && !from_park3_q) |-> !parked_q[entry3_q]);

  a_park_tried: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (valid3_q && from_park3_q) |-> parked_q[entry3_q]);

  a_park_oldest_free: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (place3 && from_park3_q && !behind3) |-> !wait3);

  a_other_row_passes: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (place3 && !wait3 && !row_match3) |-> !park3);

  a_wait_never_holds: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (place3 && wait3) |-> advance3);

  a_spare_one: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (early_set && busy3) |-> ($countones(spare_pick) == 1));

  // Check that busy3 is used only for tags below TAGS
  // A fill with a larger tag matches no counter, so it is stray and F3
  // discards it, which leaves the read past the end of early_valid unused.
  a_busy_tag_in_range: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (valid3_q && !discard3_q) |-> ({1'b0, tag3_q} < 9'(TAGS)));

  // Check that record_free is read only for tags below TAGS
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_parked_check
    a_parked_tag_in_range: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
      parked_q[entry] |-> ({1'b0, parked_tag_q[entry]} < 9'(TAGS)));
  end

  a_early_row_unsaved: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    early_set |-> (row3_wide >= save_pointer));

  a_lookup_row_saved: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    lookup_valid |-> ({1'b0, lookup_row} < save_pointer) && ({1'b0, lookup_row} >= read_pointer));

endmodule
