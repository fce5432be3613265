// Fill return port

module pdr_fill_port (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         port_reset_n,
  input  logic         scan_en,

  input  logic         fill_valid,
  output logic         fill_ready,
  output logic         fill_credit,
  input  logic         fill_taken,
  input  logic [7:0]   fill_tag,
  input  logic [511:0] fill_data,

  output logic         arrival_valid,
  output logic [7:0]   arrival_tag,
  output logic [1:0]   arrival_entry,

  output logic         head_valid,
  output logic         head_fresh,
  output logic         head_taken,
  output logic [7:0]   head_tag,
  output logic [1:0]   head_entry,
  input  logic         head_pop,
  input  logic         entry_release,

  input  logic [1:0]   read_entry,
  output logic [511:0] read_data,
  output logic         fill_empty
);

  localparam int DEPTH = 4;

  logic [511:0] entry_data [DEPTH];
  logic [7:0]   entry_tag [DEPTH];
  logic         entry_taken [DEPTH];

  logic         valid_q;
  logic         ready_q;
  logic         arrived;
  logic [1:0]   slot_q;
  logic [1:0]   next_slot;
  logic [1:0]   capture_slot;
  logic [1:0]   head_q;
  logic [1:0]   order_q [DEPTH];
  logic [1:0]   tail_q;
  logic [DEPTH-1:0] busy_q;
  logic [2:0]   queued_q;
  logic [2:0]   used_q;
  logic [2:0]   occupied;
  logic [2:0]   ready_count;
  logic [2:0]   credit_owed_q;
  logic         credit_give;

  // Register the handshake pins
  // The beat is written at the pins' edge whenever ready is high, and it
  // counts as a fill one cycle later once the registered valid is seen, so
  // no gate sits between a pin and its first flop.
  always_ff @(posedge clk) begin
    valid_q     <= fill_valid;
    ready_q     <= fill_ready;
    arrival_tag <= fill_tag;
  end

  assign arrived = valid_q & ready_q;

  // Write the next beat into the lowest free entry
  // A fill that waits for an early record keeps its entry while later fills
  // release theirs, so entries are taken and freed in any order. The entry
  // of a beat that arrives in this cycle is not free, and an entry released
  // in this cycle is not offered until the next, which the ready count
  // already allows for. With no entry free, ready is low and the slot holds.
  logic [DEPTH-1:0] slot_free;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      slot_free[entry] = ~busy_q[entry] & ~(arrived & (slot_q == 2'(entry)));
    end
  end

  always_comb begin
    next_slot = slot_q;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (slot_free[entry]) begin
        next_slot = 2'(entry);
      end
    end
  end

  assign capture_slot = next_slot;

  // Announce the accepted beat for its tag count and payload read
  assign arrival_valid = arrived;
  assign arrival_entry = slot_q;

  // Capture beats straight into the buffer entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic         entry_clk;
    logic [511:0] data_q;
    logic [7:0]   tag_q;
    logic         taken_q;

    pdr_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_ready & (capture_slot == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q  <= fill_data;
      tag_q   <= fill_tag;
      taken_q <= fill_taken;
    end

    assign entry_data[entry]  = data_q;
    assign entry_tag[entry]   = tag_q;
    assign entry_taken[entry] = taken_q;
  end

  // Track the write slot, the head and the occupancy
  // The pop and the release come late from the fill pipeline, so each count
  // is formed both ways from flops and the late signal only selects.
  logic [2:0] queued_kept;
  logic [2:0] queued_popped;
  logic [2:0] used_freed;

  assign occupied      = used_q + {2'b0, arrived};
  assign queued_kept   = queued_q + {2'b0, arrived};
  assign queued_popped = queued_kept - 3'd1;
  assign used_freed    = occupied - 3'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_q   <= '0;
      head_q   <= '0;
      tail_q   <= '0;
      queued_q <= '0;
      used_q   <= '0;
      busy_q   <= '0;
    end else begin
      slot_q   <= capture_slot;
      head_q   <= head_pop ? head_q + 2'd1 : head_q;
      tail_q   <= arrived ? tail_q + 2'd1 : tail_q;
      queued_q <= head_pop ? queued_popped : queued_kept;
      used_q   <= entry_release ? used_freed : occupied;
      for (int entry = 0; entry < DEPTH; entry++) begin
        busy_q[entry] <= (busy_q[entry] | (arrived & (slot_q == 2'(entry))))
                       & ~(entry_release & (read_entry == 2'(entry)));
      end
    end
  end

  // Keep the entries in arrival order for F1
  always_ff @(posedge clk) begin
    if (arrived) begin
      order_q[tail_q] <= slot_q;
    end
  end

  // Present the head to F1
  assign head_valid = (queued_q != 0) | arrived;
  assign head_fresh = (queued_q == 0) & arrived;
  assign head_entry = (queued_q == 0) ? slot_q : order_q[head_q];
  assign head_tag   = entry_tag[head_entry];
  assign head_taken = entry_taken[head_entry];

  // Read the entry of the fill in F3, which is also the entry it releases
  assign read_data  = entry_data[read_entry];
  assign fill_empty = (occupied == 0);

  // Raise ready only with room for a beat in this cycle and the next
  // Ready assumes that a beat arrives whenever it is high, which keeps the
  // valid pin out of the ready flop's input and still streams one beat a cycle.
  assign ready_count = occupied + {2'b0, fill_ready};

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      fill_ready <= 1'b0;
    end else if (entry_release) begin
      fill_ready <= (ready_count <= 3'(DEPTH));
    end else begin
      fill_ready <= (ready_count < 3'(DEPTH));
    end
  end

  // Return one credit a cycle for every freed entry and four after reset
  assign credit_give = (credit_owed_q != 0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_owed_q <= 3'(DEPTH);
    end else begin
      credit_owed_q <= entry_release ? credit_owed_q + {2'b0, ~credit_give}
                                     : credit_owed_q - {2'b0, credit_give};
    end
  end

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      fill_credit <= 1'b0;
    end else begin
      fill_credit <= credit_give;
    end
  end

  // Check the buffer bookkeeping
  a_no_overrun: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    arrived |-> (used_q < 3'(DEPTH)));

  a_pop_has_head: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    head_pop |-> head_valid);

  a_release_in_use: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    entry_release |-> (occupied > queued_q + {2'b0, arrived}));

  a_fresh_beat_at_head: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (arrived && queued_q == 0) |-> (head_entry == slot_q));

  a_release_busy: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    entry_release |-> busy_q[read_entry]);

  a_capture_free: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    fill_ready |-> slot_free[capture_slot]);

  a_busy_count: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $countones(busy_q) == used_q);

endmodule
