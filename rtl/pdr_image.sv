// Image writer

module pdr_image (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         scan_en,

  input  logic         save_start,
  input  logic [12:0]  image_rows,
  input  logic [39:6]  image_base,
  input  logic [13:0]  save_ptr,

  output logic         lookup_valid,
  output logic [12:0]  lookup_row,
  input  logic         lookup_done,
  input  logic [15:0]  lookup_mask,
  input  logic         merge_valid,
  input  logic [12:0]  merge_row,
  input  logic [15:0]  merge_lanes,

  output logic         image_row_ready,
  input  logic         image_read,
  input  logic         row_valid,
  input  logic [511:0] row_data,

  input  logic         patch_valid,
  input  logic         patch_late,
  input  logic [12:0]  patch_row,
  input  logic [15:0]  patch_mask,
  input  logic [511:0] patch_data,
  output logic         patch_room,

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

  output logic         rows_done,
  output logic         image_idle,
  output logic         error_bresp,
  output logic         error_stray_b
);

  localparam int MASK_DEPTH = 8;
  localparam int ROW_DEPTH  = 3;

  logic [13:0]  lookup_ptr_q;
  logic [3:0]   lookups_held_q;
  logic [15:0]  mask_queue [MASK_DEPTH];
  logic [13:0]  mask_count_q;
  logic [2:0]   mask_write;
  logic         queue_merged;
  logic [2:0]   mask_read_q;
  logic [3:0]   masks_ready_q;
  logic [3:0]   masks_ready_next;

  logic [511:0] row_queue_data [ROW_DEPTH];
  logic [15:0]  row_queue_mask [ROW_DEPTH];
  logic [1:0]   row_write_q;
  logic [1:0]   row_read_q;
  logic [1:0]   row_count_q;
  logic [1:0]   row_count_next;
  logic [13:0]  rows_sent_q;
  logic [39:6]  row_address_q;

  logic         patch_valid_q;
  logic         patch_late_q;
  logic [12:0]  patch_row_q;
  logic [15:0]  patch_mask_q;
  logic [511:0] patch_data_q;
  logic [39:6]  patch_address_q;
  logic         patch_ok;

  logic         aw_ready;
  logic         w_ready;
  logic         push_ready;
  logic         patch_go;
  logic         row_go;
  logic         push;
  logic [39:6]  push_address;
  logic [511:0] push_data;
  logic [15:0]  push_lanes;
  logic [63:0]  push_strobe;
  logic [33:0]  aw_out;

  logic         bvalid_q;
  logic         bready_seen_q;
  logic [1:0]   bresp_q;
  logic         b_event;
  logic [13:0]  outstanding_q;

  // Look up early records a few rows ahead of the reads
  // A row is looked up only once it is saved, so no early record of it can
  // appear after its lookup. The conditions are registered against the
  // previous cycle's save pointer, which can only delay a lookup.
  logic [13:0] lookup_ptr_next;
  logic [3:0]  lookups_held_next;
  logic        lookup_allowed_q;

  assign lookup_valid      = lookup_allowed_q;
  assign lookup_row        = lookup_ptr_q[12:0];
  assign lookup_ptr_next   = lookup_ptr_q + {13'd0, lookup_valid};
  assign lookups_held_next = lookups_held_q + {3'd0, lookup_valid} - {3'd0, row_valid};

  always_ff @(posedge clk) begin
    if (!reset_n || save_start) begin
      lookup_ptr_q     <= '0;
      lookups_held_q   <= '0;
      lookup_allowed_q <= 1'b0;
      mask_count_q     <= '0;
      mask_read_q      <= '0;
      masks_ready_q    <= '0;
    end else begin
      lookup_ptr_q     <= lookup_ptr_next;
      lookups_held_q   <= lookups_held_next;
      lookup_allowed_q <= (lookup_ptr_next < save_ptr) & (lookup_ptr_next < {1'b0, image_rows})
                        & (lookups_held_next < 4'(MASK_DEPTH));
      mask_count_q     <= mask_count_q + {13'd0, lookup_done};
      mask_read_q      <= mask_read_q + {2'd0, row_valid};
      masks_ready_q    <= masks_ready_next;
    end
  end

  // Queue the masks, each row's in slot row mod 8
  // A merge into a row whose mask is already queued clears its lanes there,
  // because the merged fill is newer than the early patch.
  assign mask_write   = mask_count_q[2:0];
  assign queue_merged = merge_valid & ({1'b0, merge_row} < mask_count_q);

  for (genvar slot = 0; slot < MASK_DEPTH; slot++) begin : gen_mask_slot
    always_ff @(posedge clk) begin
      if (lookup_done && mask_write == 3'(slot)) begin
        mask_queue[slot] <= lookup_mask;
      end else if (queue_merged && merge_row[2:0] == 3'(slot)) begin
        mask_queue[slot] <= mask_queue[slot] & ~merge_lanes;
      end
    end
  end

  // Allow a staging read when its row has a mask and a queue slot
  // The slot count is registered and includes the read now in flight, so a
  // read issued in the next cycle always finds a slot.
  assign masks_ready_next = masks_ready_q + {3'd0, lookup_done} - {3'd0, image_read};
  assign row_count_next   = row_count_q + {1'b0, row_valid} - {1'b0, row_go};

  always_ff @(posedge clk) begin
    if (!reset_n || save_start) begin
      image_row_ready <= 1'b0;
    end else begin
      image_row_ready <= (masks_ready_next != 0)
                       & ({1'b0, row_count_next} + {2'd0, image_read} < 3'(ROW_DEPTH));
    end
  end

  // Queue rows with their early-patch masks
  always_ff @(posedge clk) begin
    if (!reset_n || save_start) begin
      row_write_q <= '0;
      row_read_q  <= '0;
      row_count_q <= '0;
    end else begin
      if (row_valid) begin
        row_write_q <= (row_write_q == 2'(ROW_DEPTH - 1)) ? 2'd0 : row_write_q + 2'd1;
      end
      if (row_go) begin
        row_read_q <= (row_read_q == 2'(ROW_DEPTH - 1)) ? 2'd0 : row_read_q + 2'd1;
      end
      row_count_q <= row_count_next;
    end
  end

  for (genvar slot = 0; slot < ROW_DEPTH; slot++) begin : gen_row_slot
    logic         slot_clk;
    logic [511:0] data_q;
    logic [15:0]  mask_q;

    pdr_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_valid & (row_write_q == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= row_data;
      mask_q <= mask_queue[mask_read_q];
    end

    assign row_queue_data[slot] = data_q;
    assign row_queue_mask[slot] = mask_q;
  end

  // Hold one patch from F3
  // The address is added as the patch is taken, off the path to the pins.
  assign patch_room = ~patch_valid_q | patch_go;

  always_ff @(posedge clk) begin
    if (!reset_n || save_start) begin
      patch_valid_q <= 1'b0;
    end else if (patch_room) begin
      patch_valid_q <= patch_valid;
    end
  end

  logic patch_clk;

  pdr_clock_gate u_patch_gate (
    .clk         (clk),
    .enable      (patch_room & patch_valid),
    .test_enable (scan_en),
    .gated_clk   (patch_clk)
  );

  always_ff @(posedge patch_clk) begin
    patch_late_q    <= patch_late;
    patch_row_q     <= patch_row;
    patch_mask_q    <= patch_mask;
    patch_data_q    <= patch_data;
    patch_address_q <= image_base + {21'd0, patch_row};
  end

  // Choose the next write: a ready patch first, then the oldest row
  // A late patch waits until its row has gone to the channels, so with one
  // AXI ID it lands after the row.
  assign patch_ok   = ~patch_late_q | ({1'b0, patch_row_q} < rows_sent_q);
  assign push_ready = aw_ready & w_ready;
  assign patch_go   = patch_valid_q & patch_ok & push_ready;
  assign row_go     = (row_count_q != 0) & push_ready & ~patch_go;
  assign push       = patch_go | row_go;

  logic [511:0] head_data;
  logic [15:0]  head_mask;

  always_comb begin
    case (row_read_q)
      2'd1: begin
        head_data = row_queue_data[1];
        head_mask = row_queue_mask[1];
      end
      2'd2: begin
        head_data = row_queue_data[2];
        head_mask = row_queue_mask[2];
      end
      default: begin
        head_data = row_queue_data[0];
        head_mask = row_queue_mask[0];
      end
    endcase
  end

  assign push_address = patch_go ? patch_address_q : row_address_q;
  assign push_data    = patch_go ? patch_data_q : head_data;
  assign push_lanes   = patch_go ? patch_mask_q : ~head_mask;

  for (genvar lane = 0; lane < 16; lane++) begin : gen_strobe
    assign push_strobe[4*lane +: 4] = {4{push_lanes[lane]}};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rows_sent_q <= '0;
    end else if (save_start) begin
      rows_sent_q <= '0;
    end else begin
      rows_sent_q <= rows_sent_q + {13'd0, row_go};
    end
  end

  always_ff @(posedge clk) begin
    if (save_start) begin
      row_address_q <= image_base;
    end else if (row_go) begin
      row_address_q <= row_address_q + 34'd1;
    end
  end

  // Drive the AW and W channels
  pdr_skid #(
    .WIDTH (34)
  ) u_aw (
    .clk          (clk),
    .port_reset_n (port_reset_n),
    .scan_en      (scan_en),
    .in_valid     (push),
    .in_ready     (aw_ready),
    .in_data      (push_address),
    .out_valid    (img_awvalid),
    .out_ready    (img_awready),
    .out_data     (aw_out)
  );

  assign img_awaddr = {aw_out, 6'd0};

  pdr_skid #(
    .WIDTH (576)
  ) u_w (
    .clk          (clk),
    .port_reset_n (port_reset_n),
    .scan_en      (scan_en),
    .in_valid     (push),
    .in_ready     (w_ready),
    .in_data      ({push_strobe, push_data}),
    .out_valid    (img_wvalid),
    .out_ready    (img_wready),
    .out_data     ({img_wstrb, img_wdata})
  );

  // Count write responses
  // A response that finds no write outstanding is counted as stray and
  // otherwise ignored.
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      img_bready <= 1'b0;
    end else begin
      img_bready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    bvalid_q      <= img_bvalid;
    bresp_q       <= img_bresp;
    bready_seen_q <= img_bready;
  end

  assign b_event = bvalid_q & bready_seen_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding_q <= '0;
      error_bresp   <= 1'b0;
      error_stray_b <= 1'b0;
    end else begin
      if (push & ~(b_event & (outstanding_q != 0))) begin
        outstanding_q <= outstanding_q + 14'd1;
      end else if (~push & b_event & (outstanding_q != 0)) begin
        outstanding_q <= outstanding_q - 14'd1;
      end
      error_bresp   <= b_event & (outstanding_q != 0) & (bresp_q != 2'd0);
      error_stray_b <= b_event & (outstanding_q == 0);
    end
  end

  assign rows_done  = (rows_sent_q == {1'b0, image_rows}) & (outstanding_q == 0);
  assign image_idle = ~patch_valid_q & (row_count_q == 0) & ~row_valid & (outstanding_q == 0);

  // Check the queues
  a_row_slot: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    row_valid |-> (row_count_q < 2'(ROW_DEPTH)));

  a_mask_ready: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    image_read |-> (masks_ready_q != 0));

  a_late_after_row: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (patch_go && patch_late_q) |-> ({1'b0, patch_row_q} < rows_sent_q));

  a_early_before_row: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (patch_go && !patch_late_q) |-> ({1'b0, patch_row_q} >= rows_sent_q));

endmodule
