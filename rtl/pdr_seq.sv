// Sequencer

module pdr_seq #(
  parameter int TAGS = 256
) (
  input  logic         clk,
  input  logic         logic_reset_n,
  input  logic         scan_en,

  input  logic         tap_valid,
  input  logic         tap_first,
  input  logic [63:0]  tap_data,

  output logic         rec_valid,
  output logic [7:0]   rec_tag,
  output logic [12:0]  rec_row,
  output logic [15:0]  rec_mask,
  output logic [63:0]  rec_map,

  output logic         save_active,
  output logic         save_start,
  output logic [12:0]  image_rows,
  output logic [7:0]   hold_back,
  output logic [39:6]  image_base,

  input  logic         tags_busy,
  input  logic         core_idle,
  input  logic         rows_done,
  input  logic         save_rows_taken,
  input  logic         error_stray_fill,
  input  logic         error_row_range,
  input  logic         error_tag_overflow,
  input  logic         error_bresp,
  input  logic         error_stray_b,

  output logic         drain_open,
  output logic [8:0]   drain_count,
  input  logic         drain_finished,
  output logic         replay_start,
  input  logic         replay_done,
  input  logic         log_empty,

  output logic [1:0]   stat_state,
  output logic         stat_done,
  output logic         stat_error,
  output logic [2:0]   stat_error_code
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    SAVE    = 2'd1,
    HELD    = 2'd2,
    RESTORE = 2'd3
  } state_t;

  localparam logic [3:0] KIND_LOAD    = 4'd1;
  localparam logic [3:0] KIND_COPY    = 4'd2;
  localparam logic [3:0] KIND_ATOMIC  = 4'd3;
  localparam logic [3:0] KIND_CONFIG  = 4'd8;
  localparam logic [3:0] KIND_PREEMPT = 4'd9;
  localparam logic [3:0] KIND_RESTORE = 4'd10;

  localparam logic [7:0] REG_IMAGE_BASE_LO = 8'h00;
  localparam logic [7:0] REG_IMAGE_BASE_HI = 8'h01;
  localparam logic [7:0] REG_IMAGE_ROWS    = 8'h02;
  localparam logic [7:0] REG_HOLD_BACK     = 8'h03;
  localparam logic [7:0] REG_SMEM_BASE     = 8'h04;

  localparam logic [12:0] IMAGE_ROWS_RESET = 13'd5120;
  localparam logic [7:0]  HOLD_BACK_MIN    = 8'd8;
  localparam logic [7:0]  HOLD_BACK_MAX    = 8'd248;
  localparam logic [8:0]  DRAIN_MAX        = 9'd256;

  // Register tap pins

  logic        tap_valid_q;
  logic        tap_first_q;
  logic [63:0] tap_data_q;

  logic        tap_live;

  always_ff @(posedge clk) begin
    tap_valid_q <= tap_valid;
    tap_first_q <= tap_first;
    tap_data_q  <= tap_data;
  end

  // Take beats from the first edge after reset, which keeps the port
  // registers free of reset logic.
  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      tap_live <= 1'b0;
    end else begin
      tap_live <= 1'b1;
    end
  end

  // Frame tap beats

  logic [3:0] kind;
  logic       first_beat;
  logic       next_beat;
  logic       kind_record;
  logic       pending;
  logic       record_single;
  logic       gather_head;
  logic       gather_tail;
  logic       beat_abandon;
  logic       beat_stray;
  logic       beat_unknown;
  logic       config_write;
  logic       command_preempt;
  logic       command_restore;

  assign kind            = tap_data_q[63:60];
  assign first_beat      = tap_live & tap_valid_q & tap_first_q;
  assign next_beat       = tap_live & tap_valid_q & ~tap_first_q;
  assign kind_record     = (kind == KIND_LOAD) | (kind == KIND_COPY) | (kind == KIND_ATOMIC);
  assign record_single   = first_beat & kind_record & ~tap_data_q[59];
  assign gather_head     = first_beat & kind_record & tap_data_q[59];
  assign gather_tail     = next_beat & pending;
  assign beat_abandon    = first_beat & pending;
  assign beat_stray      = next_beat & ~pending;
  assign config_write    = first_beat & (kind == KIND_CONFIG);
  assign command_preempt = first_beat & (kind == KIND_PREEMPT);
  assign command_restore = first_beat & (kind == KIND_RESTORE);
  assign beat_unknown    = first_beat & ~kind_record & ~(kind == KIND_CONFIG) & ~(kind == KIND_PREEMPT) & ~(kind == KIND_RESTORE);

  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      pending <= 1'b0;
    end else if (first_beat | next_beat) begin
      pending <= gather_head;
    end
  end

  // Hold gather header

  logic         pending_copy;
  logic [58:21] pending_fields;

  always_ff @(posedge clk) begin
    if (gather_head) begin
      pending_copy   <= kind == KIND_COPY;
      pending_fields <= tap_data_q[58:21];
    end
  end

  // Write configuration registers

  logic [7:0]  config_register;
  logic [31:0] config_data;
  logic [12:0] config_rows;
  logic [7:0]  config_hold;
  logic [31:6] base_low;
  logic [39:32] base_high;
  logic [12:0] rows_setting;
  logic [7:0]  hold_setting;
  logic [12:0] smem_base;

  assign config_register = tap_data_q[55:48];
  assign config_data     = tap_data_q[31:0];

  // Take zero rows as one and clamp the hold-back
  always_comb begin
    config_rows = config_data[12:0];
    if (config_rows == 13'd0) begin
      config_rows = 13'd1;
    end
    config_hold = config_data[7:0];
    if (config_hold < HOLD_BACK_MIN) begin
      config_hold = HOLD_BACK_MIN;
    end else if (config_hold > HOLD_BACK_MAX) begin
      config_hold = HOLD_BACK_MAX;
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      base_low     <= '0;
      base_high    <= '0;
      rows_setting <= IMAGE_ROWS_RESET;
      hold_setting <= HOLD_BACK_MIN;
      smem_base    <= '0;
    end else if (config_write) begin
      if (config_register == REG_IMAGE_BASE_LO) begin
        base_low <= config_data[31:6];
      end
      if (config_register == REG_IMAGE_BASE_HI) begin
        base_high <= config_data[7:0];
      end
      if (config_register == REG_IMAGE_ROWS) begin
        rows_setting <= config_rows;
      end
      if (config_register == REG_HOLD_BACK) begin
        hold_setting <= config_hold;
      end
      if (config_register == REG_SMEM_BASE) begin
        smem_base <= config_data[12:0];
      end
    end
  end

  // Write wave base table

  logic [12:0] wave_base [64];
  logic [63:0] wave_write;
  logic [63:0] wave_clock;

  // Gate each entry on its own write, and open every gate in reset so the
  // table clears through the same clock.
  for (genvar wave = 0; wave < 64; wave++) begin : g_wave
    assign wave_write[wave] = ~logic_reset_n | (config_write & (config_register == 8'(8'h40 + wave)));

    pdr_clock_gate u_gate (
      .clk         (clk),
      .enable      (wave_write[wave]),
      .test_enable (scan_en),
      .gated_clk   (wave_clock[wave])
    );

    logic [12:0] base_q;

    always_ff @(posedge wave_clock[wave]) begin
      base_q <= logic_reset_n ? config_data[12:0] : 13'd0;
    end

    assign wave_base[wave] = base_q;
  end

  // Assemble record

  logic [58:21] header;
  logic [7:0]   header_tag;
  logic         header_copy;
  logic [12:0]  header_base;
  logic [12:0]  header_offset;
  logic         record_done;
  logic         record_keep;

  assign header        = gather_tail ? pending_fields : tap_data_q[58:21];
  assign header_tag    = header[58:51];
  assign header_copy   = gather_tail ? pending_copy : (kind == KIND_COPY);
  assign header_base   = header_copy ? smem_base : wave_base[header[50:45]];
  assign header_offset = header_copy ? header[49:37] : {5'd0, header[44:37]};
  assign record_done   = record_single | gather_tail;
  assign record_keep   = record_done & (32'(header_tag) < TAGS);

  logic         stage_record;
  logic [7:0]   stage_tag;
  logic [12:0]  stage_base;
  logic [12:0]  stage_offset;
  logic [15:0]  stage_mask;
  logic         stage_gather;
  logic [63:0]  stage_map;
  logic         stage_preempt;
  logic         stage_restore;
  logic [8:0]   stage_drain;
  logic         stage_ignored;
  logic         drain_over;

  assign drain_over = command_preempt & (tap_data_q[8:0] > DRAIN_MAX);

  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      stage_record  <= 1'b0;
      stage_preempt <= 1'b0;
      stage_restore <= 1'b0;
      stage_ignored <= 1'b0;
    end else begin
      stage_record  <= record_keep;
      stage_preempt <= command_preempt;
      stage_restore <= command_restore;
      stage_ignored <= beat_abandon | beat_stray | beat_unknown | drain_over | (record_done & ~record_keep);
    end
  end

  always_ff @(posedge clk) begin
    stage_tag    <= header_tag;
    stage_base   <= header_base;
    stage_offset <= header_offset;
    stage_mask   <= header[36:21];
    stage_gather <= gather_tail;
    stage_map    <= tap_data_q;
    stage_drain  <= (tap_data_q[8:0] > DRAIN_MAX) ? DRAIN_MAX : tap_data_q[8:0];
  end

  // Expand regular lane map

  logic [63:0] lane_map;
  logic [3:0]  map_start;
  logic [3:0]  map_stride;

  assign map_start  = stage_map[20:17];
  assign map_stride = stage_map[16:13];

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      lane_map[4*lane +: 4] = map_start + 4'(lane) * map_stride;
    end
  end

  // Register record outputs

  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= stage_record;
    end
  end

  always_ff @(posedge clk) begin
    rec_tag  <= stage_tag;
    rec_row  <= stage_base + stage_offset;
    rec_mask <= stage_mask;
    rec_map  <= stage_gather ? stage_map : lane_map;
  end

  // Step state machine

  state_t state;
  state_t state_next;
  logic   save_complete;
  logic   preempt_taken;
  logic   restore_taken;
  logic   restore_empty;
  logic   error_refused;
  logic   error_ignored;

  assign save_complete = (state == SAVE) & drain_open & drain_finished & save_rows_taken & rows_done & core_idle & ~tags_busy;
  assign preempt_taken = stage_preempt & ((state == IDLE) | (state == RESTORE));
  assign restore_taken = stage_restore & (state == HELD);
  assign restore_empty = restore_taken & log_empty;
  assign error_refused = stage_preempt & (state == HELD);
  assign error_ignored = stage_ignored | (stage_preempt & (state == SAVE)) | (stage_restore & (state != HELD));

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (preempt_taken) begin
          state_next = SAVE;
        end
      end
      SAVE: begin
        if (save_complete) begin
          state_next = HELD;
        end
      end
      HELD: begin
        if (restore_empty) begin
          state_next = IDLE;
        end else if (restore_taken) begin
          state_next = RESTORE;
        end
      end
      RESTORE: begin
        if (preempt_taken) begin
          state_next = SAVE;
        end else if (replay_done) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Drive save controls

  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      save_active  <= 1'b0;
      save_start   <= 1'b0;
      replay_start <= 1'b0;
    end else begin
      save_active  <= state_next == SAVE;
      save_start   <= preempt_taken;
      replay_start <= restore_taken & ~log_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      image_rows  <= IMAGE_ROWS_RESET;
      hold_back   <= HOLD_BACK_MIN;
      image_base  <= '0;
      drain_count <= '0;
    end else if (preempt_taken) begin
      image_rows  <= rows_setting;
      hold_back   <= hold_setting;
      image_base  <= {base_high, base_low};
      drain_count <= stage_drain;
    end
  end

  // The drain opens once a replay that the preempt interrupted has emptied
  // the log, so the log never holds two contexts.
  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      drain_open <= 1'b0;
    end else if (preempt_taken | save_complete) begin
      drain_open <= 1'b0;
    end else if ((state == SAVE) & log_empty) begin
      drain_open <= 1'b1;
    end
  end

  // Register status outputs

  logic [7:1] error_events;
  logic [2:0] error_lowest;

  assign error_events = {error_tag_overflow, error_row_range, error_stray_b, error_bresp, error_ignored, error_refused, error_stray_fill};

  always_comb begin
    error_lowest = 3'd0;
    for (int code = 7; code >= 1; code--) begin
      if (error_events[code]) begin
        error_lowest = 3'(code);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      stat_state      <= IDLE;
      stat_done       <= 1'b0;
      stat_error      <= 1'b0;
      stat_error_code <= 3'd0;
    end else begin
      stat_state <= state_next;
      stat_done  <= save_complete | restore_empty | ((state == RESTORE) & replay_done & ~preempt_taken);
      stat_error <= |error_events;
      if (|error_events) begin
        stat_error_code <= error_lowest;
      end
    end
  end

  // Check invariants

  a_state_flag: assert property (@(posedge clk) disable iff (logic_reset_n !== 1'b1) save_active == (state == SAVE));
  a_drain_in_save: assert property (@(posedge clk) disable iff (logic_reset_n !== 1'b1) !drain_open || (state == SAVE));
  a_start_in_save: assert property (@(posedge clk) disable iff (logic_reset_n !== 1'b1) !save_start || (state == SAVE));
  a_replay_in_restore: assert property (@(posedge clk) disable iff (logic_reset_n !== 1'b1) !replay_start || (state == RESTORE));
  a_drain_limit: assert property (@(posedge clk) disable iff (logic_reset_n !== 1'b1) drain_count <= DRAIN_MAX);
  a_one_command: assert property (@(posedge clk) disable iff (logic_reset_n !== 1'b1) !(stage_preempt & stage_restore));
  a_tag_range: assert property (@(posedge clk) disable iff (logic_reset_n !== 1'b1) !rec_valid || (32'(rec_tag) < TAGS));

endmodule
