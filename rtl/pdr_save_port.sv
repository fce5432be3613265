// Save input buffer

module pdr_save_port (
  input  logic         clk,
  input  logic         logic_reset_n,
  input  logic         port_reset_n,
  input  logic         scan_en,

  input  logic         save_valid,
  output logic         save_ready,
  output logic         save_credit,
  input  logic [511:0] save_data,

  input  logic         save_active,
  input  logic         save_start,
  input  logic [12:0]  image_rows,
  output logic         save_rows_taken,

  output logic         save_buf_valid,
  output logic [511:0] save_buf_data,
  input  logic         save_grant
);

  localparam int ENTRIES = 4;
  localparam int SLICES  = 4;
  localparam logic [2:0] CREDITS = 3'd4;

  // Register save handshake

  logic       ready_q;
  logic       offered_q;
  logic       valid_pin;
  logic       valid_q;
  logic [2:0] stored;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] capture_entry;
  logic [2:0] stored_next;
  logic       stored_any;
  logic [12:0] rows_left;
  logic [2:0] held_claimed;
  logic [1:0] rows_claimed;
  logic       rows_room;
  logic       pop;

  assign save_ready = ready_q;
  assign valid_q    = valid_pin & offered_q;

  always_ff @(posedge clk) begin
    valid_pin <= save_valid;
  end

  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      offered_q <= 1'b0;
    end else begin
      offered_q <= ready_q;
    end
  end

  // Ready assumes that a beat arrives whenever ready was offered and that
  // nothing leaves, because a beat is only known one cycle after the pin.
  assign held_claimed = stored + 3'(valid_q) + 3'(ready_q);
  assign rows_claimed = {1'b0, valid_q} + {1'b0, ready_q};
  assign rows_room    = (rows_left[12:2] != 11'd0) | (rows_left[1:0] > rows_claimed);

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= save_active & (held_claimed < 3'(ENTRIES)) & rows_room;
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      rows_left <= '0;
    end else if (save_start) begin
      rows_left <= image_rows;
    end else if (valid_q) begin
      rows_left <= rows_left - 13'd1;
    end
  end

  assign save_rows_taken = rows_left == 13'd0;

  // Capture buffer entries

  // The pins are captured into the next free entry whenever ready is
  // offered. valid_q then says whether the entry took a beat, so the write
  // pointer moves one cycle later and the next capture skips that entry.
  logic [511:0] entry [ENTRIES];
  logic [ENTRIES*SLICES-1:0] entry_clock;

  assign capture_entry = write_pointer + 2'(valid_q);

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      pdr_clock_gate u_gate (
        .clk         (clk),
        .enable      (ready_q & (capture_entry == 2'(index))),
        .test_enable (scan_en),
        .gated_clk   (entry_clock[index*SLICES+slice])
      );

      logic [127:0] data_q;

      always_ff @(posedge entry_clock[index*SLICES+slice]) begin
        data_q <= save_data[128*slice +: 128];
      end

      assign entry[index][128*slice +: 128] = data_q;
    end
  end

  // Present buffer head

  // Offer a beat one cycle after it lands, so that the arbiters see valid
  // straight from a flop and not through the pin register at the east end.
  assign save_buf_valid = stored_any;
  assign save_buf_data  = entry[read_pointer];
  assign pop            = save_grant;

  always_comb begin
    stored_next = stored;
    if (valid_q & ~pop) begin
      stored_next = stored + 3'd1;
    end else if (~valid_q & pop) begin
      stored_next = stored - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      stored_any    <= 1'b0;
    end else begin
      write_pointer <= capture_entry;
      read_pointer  <= read_pointer + 2'(pop);
      stored        <= stored_next;
      stored_any    <= stored_next != 3'd0;
    end
  end

  // Return credits

  logic [2:0] credits_owed;
  logic       credit_q;

  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      credits_owed <= CREDITS;
    end else if (port_reset_n) begin
      credits_owed <= credits_owed + 3'(pop) - 3'(credits_owed != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= credits_owed != 3'd0;
    end
  end

  assign save_credit = credit_q;

  // Check invariants

  a_pop_head: assert property (@(posedge clk) disable iff (port_reset_n !== 1'b1) !pop || save_buf_valid);
  a_buffer_limit: assert property (@(posedge clk) disable iff (port_reset_n !== 1'b1) (stored + 3'(valid_q)) <= 3'(ENTRIES));
  a_credit_limit: assert property (@(posedge clk) disable iff (port_reset_n !== 1'b1) credits_owed <= CREDITS);
  a_row_limit: assert property (@(posedge clk) disable iff (port_reset_n !== 1'b1) !valid_q || (rows_left != 13'd0));
  a_stored_flag: assert property (@(posedge clk) disable iff (port_reset_n !== 1'b1) stored_any == (stored != 3'd0));
  a_buffer_in_save: assert property (@(posedge clk) disable iff (port_reset_n !== 1'b1) !save_buf_valid || save_active);

endmodule
