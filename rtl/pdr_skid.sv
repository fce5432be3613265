// Output register with skid buffer

module pdr_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             port_reset_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             load_out;

  // Load the output register straight from the ready pin
  // The sender sees only in_ready, which comes from a flop. The skid entry
  // takes the beat that arrives while the output register is stalled.
  assign in_ready = ~skid_valid_q;
  assign load_out = ~out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      out_valid    <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (load_out) begin
      out_valid    <= skid_valid_q | in_valid;
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_q | in_valid;
    end
  end

  logic out_clk;
  logic skid_clk;

  pdr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out & (skid_valid_q | in_valid)),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  pdr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (in_valid & ~skid_valid_q),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid_q ? skid_data_q : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data_q <= in_data;
  end

  // Check the sender keeps to in_ready
  a_push_ready: assert property (@(posedge clk) disable iff (port_reset_n !== 1'b1)
    in_valid |-> in_ready);

endmodule
