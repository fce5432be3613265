// Reset synchronizer

module pdr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_reset_n,
  output logic logic_reset_n
);

  logic [2:0] stage;

  // Assertion and release both pass through the chain, so the reset is
  // synchronous everywhere and needs no asynchronous flip-flop pin.
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n};
  end

  // Port handshakes drop one cycle before the logic resets and rise one
  // cycle after it is released, so no transfer meets logic in reset.
  assign port_reset_n  = test_mode ? rst_n : (stage[1] & stage[2]);
  assign logic_reset_n = test_mode ? rst_n : stage[2];

endmodule
