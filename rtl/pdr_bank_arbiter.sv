// Staging bank arbiter

module pdr_bank_arbiter (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        save_write_request,
  input  logic        merge_write_request,
  input  logic        merge_read_request,
  input  logic        image_read_request,
  input  logic [12:0] merge_write_row,
  input  logic [12:0] merge_read_row,
  input  logic [12:0] read_pointer,

  output logic        save_write_grant,
  output logic        merge_write_grant,
  output logic        merge_read_grant,
  output logic        image_read_grant
);

  // Grant in fixed order: save write, merge write, merge read, image read
  assign save_write_grant  = save_write_request;
  assign merge_write_grant = merge_write_request & ~save_write_request;
  assign merge_read_grant  = merge_read_request & ~save_write_request & ~merge_write_request;
  assign image_read_grant  = image_read_request & ~save_write_request & ~merge_write_request
                           & ~merge_read_request;

  // Check one access a cycle and merges inside the window
  a_one_grant: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $onehot0({save_write_grant, merge_write_grant, merge_read_grant, image_read_grant}));

  a_write_row_in_window: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    merge_write_request |-> ((merge_write_row - read_pointer) < 13'd256));

  a_read_row_in_window: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    merge_read_request |-> ((merge_read_row - read_pointer) < 13'd256));

endmodule
