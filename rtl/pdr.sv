// Preemption drain and replay unit

module pdr #(
  parameter int TAGS = 192
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // The chains are stitched after placement, so the RTL leaves scan_in open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic         save_valid,
  output logic         save_ready,
  output logic         save_credit,
  input  logic [511:0] save_data,

  input  logic         fill_valid,
  output logic         fill_ready,
  output logic         fill_credit,
  input  logic         fill_taken,
  input  logic [7:0]   fill_tag,
  input  logic [511:0] fill_data,

  input  logic         tap_valid,
  input  logic         tap_first,
  input  logic [63:0]  tap_data,

  input  logic         drain_valid,
  output logic         drain_ready,
  input  logic [639:0] drain_data,

  output logic         reissue_valid,
  input  logic         reissue_ready,
  output logic [639:0] reissue_data,

  output logic         img_awvalid,
  input  logic         img_awready,
  output logic [39:0]  img_awaddr,
  output logic         img_wvalid,
  input  logic         img_wready,
  output logic [511:0] img_wdata,
  output logic [63:0]  img_wstrb,
  input  logic         img_bvalid,
  output logic         img_bready,
  input  logic [1:0]   img_bresp,

  output logic [1:0]   stat_state,
  output logic         stat_done,
  output logic         stat_error,
  output logic [2:0]   stat_error_code
);

  assign scan_out = '0;

  // Synchronize reset

  logic port_reset_n;
  logic logic_reset_n;

  pdr_reset_sync u_reset_sync (
    .clk,
    .rst_n,
    .test_mode,
    .port_reset_n,
    .logic_reset_n
  );

  // Sequencer

  logic         rec_valid;
  logic [7:0]   rec_tag;
  logic [12:0]  rec_row;
  logic [15:0]  rec_mask;
  logic [63:0]  rec_map;
  logic         save_active;
  logic         save_start;
  logic [12:0]  image_rows;
  logic [7:0]   hold_back;
  logic [39:6]  image_base;
  logic         tags_busy;
  logic         core_idle;
  logic         rows_done;
  logic         save_rows_taken;
  logic         error_stray_fill;
  logic         error_row_range;
  logic         error_tag_overflow;
  logic         error_bresp;
  logic         error_stray_b;
  logic         drain_open;
  logic [8:0]   drain_count;
  logic         drain_finished;
  logic         replay_start;
  logic         replay_done;
  logic         log_empty;

  pdr_seq #(
    .TAGS (TAGS)
  ) u_seq (
    .clk,
    .logic_reset_n,
    .scan_en,
    .tap_valid,
    .tap_first,
    .tap_data,
    .rec_valid,
    .rec_tag,
    .rec_row,
    .rec_mask,
    .rec_map,
    .save_active,
    .save_start,
    .image_rows,
    .hold_back,
    .image_base,
    .tags_busy,
    .core_idle,
    .rows_done,
    .save_rows_taken,
    .error_stray_fill,
    .error_row_range,
    .error_tag_overflow,
    .error_bresp,
    .error_stray_b,
    .drain_open,
    .drain_count,
    .drain_finished,
    .replay_start,
    .replay_done,
    .log_empty,
    .stat_state,
    .stat_done,
    .stat_error,
    .stat_error_code
  );

  // Save buffer

  logic         save_buf_valid;
  logic [511:0] save_buf_data;
  logic         save_grant;

  pdr_save_port u_save_port (
    .clk,
    .logic_reset_n,
    .port_reset_n,
    .scan_en,
    .save_valid,
    .save_ready,
    .save_credit,
    .save_data,
    .save_active,
    .save_start,
    .image_rows,
    .save_rows_taken,
    .save_buf_valid,
    .save_buf_data,
    .save_grant
  );

  // Replay log

  pdr_replay u_replay (
    .clk,
    .logic_reset_n,
    .port_reset_n,
    .scan_en,
    .drain_valid,
    .drain_ready,
    .drain_data,
    .reissue_valid,
    .reissue_ready,
    .reissue_data,
    .drain_open,
    .drain_count,
    .drain_finished,
    .replay_start,
    .replay_done,
    .log_empty
  );

  // Fill buffer

  logic         fill_arrival_valid;
  logic [7:0]   fill_arrival_tag;
  logic [1:0]   fill_arrival_entry;
  logic         fill_head_valid;
  logic         fill_head_fresh;
  logic         fill_head_taken;
  logic [7:0]   fill_head_tag;
  logic [1:0]   fill_head_entry;
  logic         fill_head_pop;
  logic         fill_release;
  logic         fill_empty;
  logic [1:0]   f3_entry;
  logic [511:0] f3_words;

  pdr_fill_port u_fill_port (
    .clk,
    .reset_n       (logic_reset_n),
    .port_reset_n,
    .scan_en,
    .fill_valid,
    .fill_ready,
    .fill_credit,
    .fill_taken,
    .fill_tag,
    .fill_data,
    .arrival_valid (fill_arrival_valid),
    .arrival_tag   (fill_arrival_tag),
    .arrival_entry (fill_arrival_entry),
    .head_valid    (fill_head_valid),
    .head_fresh    (fill_head_fresh),
    .head_taken    (fill_head_taken),
    .head_tag      (fill_head_tag),
    .head_entry    (fill_head_entry),
    .head_pop      (fill_head_pop),
    .entry_release (fill_release),
    .read_entry    (f3_entry),
    .read_data     (f3_words),
    .fill_empty
  );

  // Tracker

  logic [63:0]  f3_map;
  logic         f3_placed;
  logic         f3_merge;
  logic [12:0]  f3_row;
  logic [15:0]  f3_mask;
  logic [511:0] f3_lanes;
  logic         f4_free;
  logic         merge_valid;
  logic [12:0]  merge_row;
  logic [15:0]  merge_lanes;
  logic         read_advance;
  logic         save_advance;
  logic [13:0]  rd_ptr;
  logic [13:0]  save_ptr;
  logic         patch_valid;
  logic         patch_late;
  logic         patch_room;
  logic         lookup_valid;
  logic [12:0]  lookup_row;
  logic         lookup_done;
  logic [15:0]  lookup_mask;
  logic         tracker_idle;

  pdr_tracker #(
    .TAGS (TAGS)
  ) u_tracker (
    .clk,
    .reset_n       (logic_reset_n),
    .scan_en,
    .rec_valid,
    .rec_tag,
    .rec_row,
    .rec_mask,
    .rec_map,
    .save_active,
    .save_start,
    .image_rows,
    .arrival_valid (fill_arrival_valid),
    .arrival_tag   (fill_arrival_tag),
    .arrival_entry (fill_arrival_entry),
    .head_valid    (fill_head_valid),
    .head_fresh    (fill_head_fresh),
    .head_taken    (fill_head_taken),
    .head_tag      (fill_head_tag),
    .head_entry    (fill_head_entry),
    .head_pop      (fill_head_pop),
    .entry_release (fill_release),
    .f3_entry,
    .f3_map,
    .f3_placed,
    .f3_merge,
    .f3_row,
    .f3_mask,
    .f4_free,
    .read_advance,
    .save_advance,
    .read_pointer  (rd_ptr),
    .save_pointer  (save_ptr),
    .patch_valid,
    .patch_late,
    .patch_room,
    .lookup_valid,
    .lookup_row,
    .merge_valid,
    .merge_row,
    .merge_lanes,
    .lookup_done,
    .lookup_mask,
    .tags_busy,
    .tracker_idle,
    .error_stray_fill,
    .error_row_range,
    .error_tag_overflow
  );

  // Crossbar

  pdr_xbar u_xbar (
    .fill_words (f3_words),
    .lane_map   (f3_map),
    .lane_words (f3_lanes)
  );

  // Staging

  logic         image_row_ready;
  logic         image_read;
  logic         row_valid;
  logic [511:0] row_data;
  logic         staging_idle;

  pdr_staging u_staging (
    .clk,
    .reset_n       (logic_reset_n),
    .scan_en,
    .save_start,
    .image_rows,
    .hold_back,
    .save_buf_valid,
    .save_buf_data,
    .save_grant,
    .f3_placed,
    .f3_merge,
    .f3_row,
    .f3_mask,
    .f3_lanes,
    .f4_free,
    .merge_valid,
    .merge_row,
    .merge_lanes,
    .read_advance,
    .save_advance,
    .save_ptr,
    .rd_ptr,
    .image_row_ready,
    .image_read,
    .row_valid,
    .row_data,
    .staging_idle
  );

  // Image writer

  logic image_idle;

  pdr_image u_image (
    .clk,
    .reset_n       (logic_reset_n),
    .port_reset_n,
    .scan_en,
    .save_start,
    .image_rows,
    .image_base,
    .save_ptr,
    .lookup_valid,
    .lookup_row,
    .lookup_done,
    .lookup_mask,
    .merge_valid,
    .merge_row,
    .merge_lanes,
    .image_row_ready,
    .image_read,
    .row_valid,
    .row_data,
    .patch_valid,
    .patch_late,
    .patch_row     (f3_row),
    .patch_mask    (f3_mask),
    .patch_data    (f3_lanes),
    .patch_room,
    .img_awvalid,
    .img_awready,
    .img_awaddr,
    .img_wvalid,
    .img_wready,
    .img_wdata,
    .img_wstrb,
    .img_bvalid,
    .img_bready,
    .img_bresp,
    .rows_done,
    .image_idle,
    .error_bresp,
    .error_stray_b
  );

  assign core_idle = fill_empty & tracker_idle & staging_idle & image_idle;

endmodule
