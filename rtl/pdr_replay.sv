// Replay log

module pdr_replay (
  input  logic         clk,
  input  logic         logic_reset_n,
  input  logic         port_reset_n,
  input  logic         scan_en,

  input  logic         drain_valid,
  output logic         drain_ready,
  input  logic [639:0] drain_data,

  output logic         reissue_valid,
  input  logic         reissue_ready,
  output logic [639:0] reissue_data,

  input  logic         drain_open,
  input  logic [8:0]   drain_count,
  output logic         drain_finished,
  input  logic         replay_start,
  output logic         replay_done,
  output logic         log_empty
);

  localparam int SLICES = 5;
  localparam logic [8:0] LOG_ENTRIES = 9'd256;

  // Register drain pins

  logic         drain_ready_q;
  logic         drain_offered;
  logic         drain_valid_pin;
  logic         drain_valid_q;
  logic [639:0] drain_data_q;
  logic [SLICES-1:0] drain_clock;

  assign drain_ready   = drain_ready_q;
  assign drain_valid_q = drain_valid_pin & drain_offered;

  always_ff @(posedge clk) begin
    drain_valid_pin <= drain_valid;
  end

  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      drain_offered <= 1'b0;
    end else begin
      drain_offered <= drain_ready_q;
    end
  end

  // Load the data register only while ready is offered, since no beat can
  // arrive otherwise.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_drain
    pdr_clock_gate u_gate (
      .clk         (clk),
      .enable      (drain_ready_q),
      .test_enable (scan_en),
      .gated_clk   (drain_clock[slice])
    );

    logic [127:0] data_q;

    always_ff @(posedge drain_clock[slice]) begin
      data_q <= drain_data[128*slice +: 128];
    end

    assign drain_data_q[128*slice +: 128] = data_q;
  end

  // Count drain beats

  logic [8:0] drain_left;
  logic [1:0] drain_claimed;
  logic       drain_room;

  always_ff @(posedge clk) begin
    if (!drain_open) begin
      drain_left <= drain_count;
    end else if (drain_valid_q) begin
      drain_left <= drain_left - 9'd1;
    end
  end

  // Ready is offered only while the beats that may already be on their way
  // (the one registered and the one ready now offers) leave room in the
  // announced count.
  assign drain_claimed  = {1'b0, drain_valid_q} + {1'b0, drain_ready_q};
  assign drain_room     = (drain_left[8:2] != 7'd0) | (drain_left[1:0] > drain_claimed);
  assign drain_finished = drain_open & (drain_left == 9'd0);

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      drain_ready_q <= 1'b0;
    end else begin
      drain_ready_q <= drain_open & drain_room;
    end
  end

  // Move log pointers

  logic       replay_active;
  logic       read_issue;
  logic       read_arrive;
  logic       read_dropped;
  logic       skid_valid;
  logic       out_valid;
  logic       accepted_q;
  logic [8:0] write_pointer;
  logic [8:0] issue_pointer;
  logic [8:0] accept_pointer;
  logic [8:0] accept_following;
  logic [8:0] log_count;
  logic       last_entry;
  logic       last_accepted;

  assign read_issue    = replay_active & (issue_pointer != write_pointer) & ~skid_valid & ~read_dropped;
  assign log_count     = write_pointer - accept_pointer;
  assign last_entry    = accept_following == write_pointer;
  assign last_accepted = replay_active & accepted_q & last_entry;

  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      write_pointer <= '0;
    end else if (drain_valid_q) begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  // Step back one entry after a dropped read so that it is read again.
  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      issue_pointer <= '0;
    end else if (read_dropped) begin
      issue_pointer <= issue_pointer - 9'd1;
    end else if (read_issue) begin
      issue_pointer <= issue_pointer + 9'd1;
    end
  end

  // Keep the next accept pointer in flops, so that the last entry is found
  // by a compare and no adder sits behind the drain valid.
  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      accept_pointer   <= '0;
      accept_following <= 9'd1;
    end else if (accepted_q) begin
      accept_pointer   <= accept_following;
      accept_following <= accept_following + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      log_empty   <= 1'b1;
      replay_done <= 1'b0;
    end else begin
      if (drain_valid_q) begin
        log_empty <= 1'b0;
      end else if (accepted_q & last_entry) begin
        log_empty <= 1'b1;
      end
      replay_done <= last_accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      replay_active <= 1'b0;
    end else if (replay_start) begin
      replay_active <= 1'b1;
    end else if (last_accepted) begin
      replay_active <= 1'b0;
    end
  end

  // Access log macros

  logic [7:0]   log_address;
  logic [639:0] read_data;

  assign log_address = drain_valid_q ? write_pointer[7:0] : issue_pointer[7:0];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_log
    pdr_log_ram u_log (
      .clk        (clk),
      .enable     (drain_valid_q | read_issue),
      .write      (drain_valid_q),
      .address    (log_address),
      .write_data (drain_data_q[128*slice +: 128]),
      .read_data  (read_data[128*slice +: 128])
    );
  end

  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      read_arrive <= 1'b0;
    end else begin
      read_arrive <= read_issue;
    end
  end

  // Drive reissue registers

  logic         accept;
  logic         out_free;
  logic         out_load;
  logic         skid_load;
  logic         read_drop;
  logic [639:0] out_data;
  logic [SLICES-1:0] out_clock;
  logic [SLICES-1:0] skid_clock;

  assign reissue_valid = out_valid;
  assign reissue_data  = out_data;

  // reissue_ready drives these enables straight from the pin. Read data is
  // taken in the cycle it arrives, and a read that finds both registers full
  // is dropped and issued again.
  assign accept    = reissue_valid & reissue_ready;
  assign out_free  = ~out_valid | accept;
  assign out_load  = out_free & (skid_valid | read_arrive);
  assign skid_load = read_arrive & (skid_valid ? out_free : ~out_free);
  assign read_drop = read_arrive & skid_valid & ~out_free;

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_free ? (skid_valid | read_arrive) : 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!logic_reset_n) begin
      skid_valid   <= 1'b0;
      read_dropped <= 1'b0;
      accepted_q   <= 1'b0;
    end else begin
      skid_valid   <= skid_valid ? (~out_free | read_arrive) : (read_arrive & ~out_free);
      read_dropped <= read_drop;
      accepted_q   <= accept;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_out
    pdr_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (out_load),
      .test_enable (scan_en),
      .gated_clk   (out_clock[slice])
    );

    pdr_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clock[slice])
    );

    logic [127:0] out_q;
    logic [127:0] skid_q;

    always_ff @(posedge out_clock[slice]) begin
      out_q <= skid_valid ? skid_q : read_data[128*slice +: 128];
    end

    always_ff @(posedge skid_clock[slice]) begin
      skid_q <= read_data[128*slice +: 128];
    end

    assign out_data[128*slice +: 128] = out_q;
  end

  // Check invariants

  a_log_limit: assert property (@(posedge clk) disable iff (port_reset_n !== 1'b1) log_count <= LOG_ENTRIES);
  a_issue_limit: assert property (@(posedge clk) disable iff (port_reset_n !== 1'b1) (write_pointer - issue_pointer) <= log_count);
  a_following: assert property (@(posedge clk) disable iff (port_reset_n !== 1'b1) accept_following == accept_pointer + 9'd1);
  a_count_match: assert property (@(posedge clk) disable iff (port_reset_n !== 1'b1) log_empty == (log_count == 9'd0));
  a_one_change: assert property (@(posedge clk) disable iff (port_reset_n !== 1'b1) !(drain_valid_q & accepted_q));
  a_one_direction: assert property (@(posedge clk) disable iff (port_reset_n !== 1'b1) !(drain_valid_q & replay_active));
  a_write_room: assert property (@(posedge clk) disable iff (port_reset_n !== 1'b1) !drain_valid_q || (log_count < LOG_ENTRIES));
  a_accept_entry: assert property (@(posedge clk) disable iff (port_reset_n !== 1'b1) !accepted_q || (log_count != 9'd0));
  a_skid_order: assert property (@(posedge clk) disable iff (port_reset_n !== 1'b1) !skid_valid || out_valid);
  a_drop_alone: assert property (@(posedge clk) disable iff (port_reset_n !== 1'b1) !read_dropped || !read_arrive);
  a_replay_entries: assert property (@(posedge clk) disable iff (port_reset_n !== 1'b1) !replay_start || (log_count != 9'd0));

endmodule
