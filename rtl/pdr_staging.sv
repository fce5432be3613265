// Staging buffer

module pdr_staging (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         save_start,
  input  logic [12:0]  image_rows,
  input  logic [7:0]   hold_back,

  input  logic         save_buf_valid,
  input  logic [511:0] save_buf_data,
  output logic         save_grant,

  input  logic         f3_placed,
  input  logic         f3_merge,
  input  logic [12:0]  f3_row,
  input  logic [15:0]  f3_mask,
  input  logic [511:0] f3_lanes,
  output logic         f4_free,
  output logic         merge_valid,
  output logic [12:0]  merge_row,
  output logic [15:0]  merge_lanes,
  output logic         read_advance,
  output logic         save_advance,
  output logic [13:0]  save_ptr,
  output logic [13:0]  rd_ptr,

  input  logic         image_row_ready,
  output logic         image_read,
  output logic         row_valid,
  output logic [511:0] row_data,
  output logic         staging_idle
);

  logic [3:0]   save_write_request;
  logic [3:0]   merge_write_request;
  logic [3:0]   merge_read_request;
  logic [3:0]   image_read_request;
  logic [3:0]   save_write_grant;
  logic [3:0]   merge_write_grant;
  logic [3:0]   merge_read_grant;
  logic [3:0]   image_read_grant;
  logic [511:0] bank_read_data [4];

  logic [8:0]   window_count_q;
  logic         window_full_q;
  logic [13:0]  read_limit_q;
  logic         save_request;
  logic [1:0]   save_bank;
  logic [12:0]  read_row;
  logic [1:0]   read_bank;
  logic         interlock;
  logic         image_request;

  logic         valid4_q;
  logic [12:0]  row4_q;
  logic [15:0]  mask4_q;
  logic [511:0] data4_q;
  logic [1:0]   bank4;
  logic         bypass4;
  logic         wait4;
  logic         read_request4;
  logic         advance4;

  logic         valid5_q;
  logic [12:0]  row5_q;
  logic [15:0]  mask5_q;
  logic [511:0] data5_q;
  logic         bypass5_q;
  logic         fresh5_q;
  logic [511:0] capture5_q;
  logic [511:0] read5;
  logic [511:0] base5;
  logic [511:0] merged5;
  logic         f5_free;

  logic         valid6_q;
  logic [12:0]  row6_q;
  logic [511:0] data6_q;
  logic [1:0]   bank6;
  logic         f6_free;

  logic [1:0]   row_bank_q;

  // Save write request
  // The window is full when the save stream is 256 rows ahead of the image
  // reads. The flag is registered, so the save request is almost a flop.
  // No save write is granted while the pointers are being cleared.
  assign save_bank    = save_ptr[1:0];
  assign save_request = save_buf_valid & ~window_full_q & ~save_start;

  // Image read request
  // The read limit is formed from the previous cycle's save pointer, which
  // can only delay a read, and the interlock keeps the read off any row that
  // a merge holds between F3 and its staging write.
  assign read_row  = rd_ptr[12:0];
  assign read_bank = rd_ptr[1:0];
  assign interlock = (f3_placed & (f3_row == read_row))
                   | (valid4_q & (row4_q == read_row))
                   | (valid5_q & (row5_q == read_row))
                   | (valid6_q & (row6_q == read_row));
  assign image_request = (rd_ptr < read_limit_q) & image_row_ready & ~interlock;

  // F4 request
  // A fill whose row is in F5 takes its base from the bypass and skips the
  // read. A fill whose row is only in F6 waits until that write is granted.
  assign bank4         = row4_q[1:0];
  assign bypass4       = valid5_q & (row5_q == row4_q);
  assign wait4         = valid6_q & (row6_q == row4_q) & ~bypass4;
  assign read_request4 = valid4_q & ~bypass4 & ~wait4 & f5_free;

  // F6 request
  assign bank6 = row6_q[1:0];

  // Arbitrate each bank set
  for (genvar bank = 0; bank < 4; bank++) begin : gen_request
    assign save_write_request[bank]  = save_request & (save_bank == 2'(bank));
    assign merge_write_request[bank] = valid6_q & (bank6 == 2'(bank));
    assign merge_read_request[bank]  = read_request4 & (bank4 == 2'(bank));
    assign image_read_request[bank]  = image_request & (read_bank == 2'(bank));
  end

  pdr_bank_arbiter u_arb0 (
    .clk                 (clk),
    .reset_n             (reset_n),
    .save_write_request  (save_write_request[0]),
    .merge_write_request (merge_write_request[0]),
    .merge_read_request  (merge_read_request[0]),
    .image_read_request  (image_read_request[0]),
    .merge_write_row     (row6_q),
    .merge_read_row      (row4_q),
    .read_pointer        (read_row),
    .save_write_grant    (save_write_grant[0]),
    .merge_write_grant   (merge_write_grant[0]),
    .merge_read_grant    (merge_read_grant[0]),
    .image_read_grant    (image_read_grant[0])
  );

  pdr_bank_arbiter u_arb1 (
    .clk                 (clk),
    .reset_n             (reset_n),
    .save_write_request  (save_write_request[1]),
    .merge_write_request (merge_write_request[1]),
    .merge_read_request  (merge_read_request[1]),
    .image_read_request  (image_read_request[1]),
    .merge_write_row     (row6_q),
    .merge_read_row      (row4_q),
    .read_pointer        (read_row),
    .save_write_grant    (save_write_grant[1]),
    .merge_write_grant   (merge_write_grant[1]),
    .merge_read_grant    (merge_read_grant[1]),
    .image_read_grant    (image_read_grant[1])
  );

  pdr_bank_arbiter u_arb2 (
    .clk                 (clk),
    .reset_n             (reset_n),
    .save_write_request  (save_write_request[2]),
    .merge_write_request (merge_write_request[2]),
    .merge_read_request  (merge_read_request[2]),
    .image_read_request  (image_read_request[2]),
    .merge_write_row     (row6_q),
    .merge_read_row      (row4_q),
    .read_pointer        (read_row),
    .save_write_grant    (save_write_grant[2]),
    .merge_write_grant   (merge_write_grant[2]),
    .merge_read_grant    (merge_read_grant[2]),
    .image_read_grant    (image_read_grant[2])
  );

  pdr_bank_arbiter u_arb3 (
    .clk                 (clk),
    .reset_n             (reset_n),
    .save_write_request  (save_write_request[3]),
    .merge_write_request (merge_write_request[3]),
    .merge_read_request  (merge_read_request[3]),
    .image_read_request  (image_read_request[3]),
    .merge_write_row     (row6_q),
    .merge_read_row      (row4_q),
    .read_pointer        (read_row),
    .save_write_grant    (save_write_grant[3]),
    .merge_write_grant   (merge_write_grant[3]),
    .merge_read_grant    (merge_read_grant[3]),
    .image_read_grant    (image_read_grant[3])
  );

  // Drive both macros of each bank set from its grant
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    logic         enable;
    logic         write;
    logic [5:0]   address;
    logic [511:0] write_data;

    assign enable = save_write_grant[bank] | merge_write_grant[bank]
                  | merge_read_grant[bank] | image_read_grant[bank];
    assign write  = save_write_grant[bank] | merge_write_grant[bank];

    always_comb begin
      if (save_write_grant[bank]) begin
        address = save_ptr[7:2];
      end else if (merge_write_grant[bank]) begin
        address = row6_q[7:2];
      end else if (merge_read_grant[bank]) begin
        address = row4_q[7:2];
      end else begin
        address = rd_ptr[7:2];
      end
    end

    assign write_data = save_write_grant[bank] ? save_buf_data : data6_q;

    pdr_stage_ram u_low (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data[255:0]),
      .read_data  (bank_read_data[bank][255:0])
    );

    pdr_stage_ram u_high (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data[511:256]),
      .read_data  (bank_read_data[bank][511:256])
    );
  end

  // Advance the pointers on their grants
  // Keep each selected grant as a net of its own, so that a change of the
  // arbiters reaches the pointers and counters through that one net. A save
  // grant equals its request here, and synthesis would otherwise build them
  // from the request.
  (* keep *) logic save_selected;
  (* keep *) logic read_selected;

  assign save_selected = save_write_grant[save_bank];
  assign read_selected = image_read_grant[read_bank];
  assign save_grant    = save_selected;
  assign image_read    = read_selected;
  assign save_advance = save_grant;
  assign read_advance = image_read;

  always_ff @(posedge clk) begin
    if (!reset_n || save_start) begin
      save_ptr       <= '0;
      rd_ptr         <= '0;
      window_count_q <= '0;
      window_full_q  <= 1'b0;
      read_limit_q   <= '0;
    end else begin
      save_ptr       <= save_ptr + {13'd0, save_grant};
      rd_ptr         <= rd_ptr + {13'd0, image_read};
      window_count_q <= window_count_q + {8'd0, save_grant} - {8'd0, image_read};
      window_full_q  <= (window_count_q + {8'd0, save_grant} - {8'd0, image_read}) == 9'd256;
      if (save_ptr == {1'b0, image_rows}) begin
        read_limit_q <= save_ptr;
      end else if (save_ptr >= {6'd0, hold_back}) begin
        read_limit_q <= save_ptr + 14'd1 - {6'd0, hold_back};
      end else begin
        read_limit_q <= '0;
      end
    end
  end

  // F4 stage
  assign advance4 = valid4_q & f5_free & (bypass4 | (~wait4 & merge_read_grant[bank4]));
  assign f4_free  = ~valid4_q | advance4;

  // Repeat each cycle's F4 fill for the early-lane clear
  // The copy keeps the clear's wide fanout off the F4 row that the bank
  // arbiters compare. The row is read no earlier than two cycles later.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= valid4_q;
    end
  end

  always_ff @(posedge clk) begin
    merge_row   <= row4_q;
    merge_lanes <= mask4_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid4_q <= 1'b0;
    end else if (f4_free) begin
      valid4_q <= f3_merge;
    end
  end

  logic f4_clk;

  pdr_clock_gate u_f4_gate (
    .clk         (clk),
    .enable      (f4_free & f3_merge),
    .test_enable (scan_en),
    .gated_clk   (f4_clk)
  );

  always_ff @(posedge f4_clk) begin
    row4_q  <= f3_row;
    mask4_q <= f3_mask;
    data4_q <= f3_lanes;
  end

  // F5 stage
  assign f5_free = ~valid5_q | f6_free;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid5_q  <= 1'b0;
      fresh5_q  <= 1'b0;
      bypass5_q <= 1'b0;
    end else if (f5_free) begin
      valid5_q  <= advance4;
      fresh5_q  <= advance4 & ~bypass4;
      bypass5_q <= advance4 & bypass4;
    end else begin
      fresh5_q  <= 1'b0;
    end
  end

  logic f5_clk;

  pdr_clock_gate u_f5_gate (
    .clk         (clk),
    .enable      (advance4),
    .test_enable (scan_en),
    .gated_clk   (f5_clk)
  );

  always_ff @(posedge f5_clk) begin
    row5_q  <= row4_q;
    mask5_q <= mask4_q;
    data5_q <= data4_q;
  end

  // Capture the read data in the cycle it arrives
  // A fill held in F5 behind a waiting write keeps this copy, because the
  // macro output changes with the next read of its bank set.
  assign read5 = bank_read_data[row5_q[1:0]];

  logic capture_clk;

  pdr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (fresh5_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture5_q <= read5;
  end

  // Merge the fill lanes into the base row
  always_comb begin
    if (bypass5_q) begin
      base5 = data6_q;
    end else if (fresh5_q) begin
      base5 = read5;
    end else begin
      base5 = capture5_q;
    end
  end

  for (genvar lane = 0; lane < 16; lane++) begin : gen_merge
    assign merged5[32*lane +: 32] = mask5_q[lane] ? data5_q[32*lane +: 32] : base5[32*lane +: 32];
  end

  // F6 stage
  assign f6_free = ~valid6_q | merge_write_grant[bank6];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid6_q <= 1'b0;
    end else if (f6_free) begin
      valid6_q <= valid5_q;
    end
  end

  logic f6_clk;

  pdr_clock_gate u_f6_gate (
    .clk         (clk),
    .enable      (f6_free & valid5_q),
    .test_enable (scan_en),
    .gated_clk   (f6_clk)
  );

  always_ff @(posedge f6_clk) begin
    row6_q  <= row5_q;
    data6_q <= merged5;
  end

  // Return the image row the cycle after its read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= image_read;
    end
  end

  always_ff @(posedge clk) begin
    if (image_read) begin
      row_bank_q <= read_bank;
    end
  end

  assign row_data     = bank_read_data[row_bank_q];
  assign staging_idle = ~valid4_q & ~valid5_q & ~valid6_q & ~row_valid;

  // Check the back half of the seven-cycle bound
  // A merge that enters F4 is written two cycles after it enters when no
  // fill in F4 to F6 meets another access on its bank set meanwhile: a save
  // or merge write in F4, a wait on the same row in F6, or a save write in F6.
  logic back_stall;

  assign back_stall = (valid4_q & ~bypass4 & (wait4 | save_write_grant[bank4] | merge_write_grant[bank4]))
                    | (valid6_q & save_write_grant[bank6]);

  a_back_bound: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    ($past(reset_n === 1'b1, 1) && $past(reset_n === 1'b1, 2) && $past(reset_n === 1'b1, 3)
     && $past(f4_free && f3_merge, 3) && !$past(back_stall, 2) && !$past(back_stall, 1) && !back_stall)
    |-> (valid6_q && merge_write_grant[bank6] && row6_q == $past(f3_row, 3)));

  // Check the interlock, the window and the bypass
  a_interlock: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    image_read |-> !((valid4_q && row4_q == read_row) || (valid5_q && row5_q == read_row)
                     || (valid6_q && row6_q == read_row) || (f3_merge && f3_row == read_row)));

  a_window: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (window_count_q <= 9'd256) && ((save_ptr - rd_ptr) == {5'd0, window_count_q}));

  a_window_full: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    save_grant |-> (window_count_q < 9'd256));

  a_rows_saved: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    save_grant |-> (save_ptr < {1'b0, image_rows}));

  a_read_saved: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    image_read |-> (rd_ptr < save_ptr));

  a_merge_saved: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    valid4_q |-> ({1'b0, row4_q} < save_ptr) && ({1'b0, row4_q} >= rd_ptr));

  a_bypass_source: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (valid5_q && bypass5_q) |-> (valid6_q && row6_q == row5_q));

endmodule
