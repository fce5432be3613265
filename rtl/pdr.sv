// Preemption drain and replay unit

module pdr #(
  parameter int TAGS = 256
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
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

  // Tie outputs low
  assign scan_out        = '0;
  assign save_ready      = 1'b0;
  assign save_credit     = 1'b0;
  assign fill_ready      = 1'b0;
  assign fill_credit     = 1'b0;
  assign drain_ready     = 1'b0;
  assign reissue_valid   = 1'b0;
  assign reissue_data    = '0;
  assign img_awvalid     = 1'b0;
  assign img_awaddr      = '0;
  assign img_wvalid      = 1'b0;
  assign img_wdata       = '0;
  assign img_wstrb       = '0;
  assign img_bready      = 1'b0;
  assign stat_state      = 2'd0;
  assign stat_done       = 1'b0;
  assign stat_error      = 1'b0;
  assign stat_error_code = 3'd0;

endmodule
