--- a/rtl/pdr_bank_arbiter.sv
+++ b/rtl/pdr_bank_arbiter.sv
@@ -1,6 +1,8 @@
 // Staging bank arbiter
 
-module pdr_bank_arbiter (
+module pdr_bank_arbiter #(
+  parameter int BANK = 0
+) (
   input  logic        clk,
   input  logic        reset_n,
 
@@ -8,6 +10,8 @@
   input  logic        merge_write_request,
   input  logic        merge_read_request,
   input  logic        image_read_request,
+  input  logic        merge_write_near,
+  input  logic        merge_read_near,
   input  logic [12:0] merge_write_row,
   input  logic [12:0] merge_read_row,
   input  logic [12:0] read_pointer,
@@ -18,10 +22,22 @@
   output logic        image_read_grant
 );
 
-  // Grant in fixed order: save write, merge write, merge read, image read
-  assign save_write_grant  = save_write_request;
-  assign merge_write_grant = merge_write_request & ~save_write_request;
-  assign merge_read_grant  = merge_read_request & ~save_write_request & ~merge_write_request;
+  // Grant a near merge ahead of the save write
+  // The save yields to a near merge in F4 of this bank set even in a cycle in
+  // which it makes no read (it takes the bypass), so that the save grant
+  // starts at registers and not behind the F4 request. A merge write still
+  // goes ahead of a merge read whatever their rows, because the read request
+  // waits on the write's grant through F5.
+  logic read_near_here;
+  logic save_yields;
+
+  assign read_near_here    = merge_read_near & (merge_read_row[1:0] == 2'(BANK));
+  assign save_yields       = (merge_write_request & merge_write_near)
+                           | (read_near_here & ~merge_write_request);
+  assign save_write_grant  = save_write_request & ~save_yields;
+  assign merge_write_grant = merge_write_request & (merge_write_near | ~save_write_request);
+  assign merge_read_grant  = merge_read_request & ~merge_write_request
+                           & (merge_read_near | ~save_write_request);
   assign image_read_grant  = image_read_request & ~save_write_request & ~merge_write_request
                            & ~merge_read_request;
 
@@ -29,6 +45,9 @@
   a_one_grant: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
     $onehot0({save_write_grant, merge_write_grant, merge_read_grant, image_read_grant}));
 
+  a_near_write_first: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
+    (merge_write_request && merge_write_near) |-> merge_write_grant);
+
   a_write_row_in_window: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
     merge_write_request |-> ((merge_write_row - read_pointer) < 13'd256));
 
--- a/rtl/pdr_staging.sv
+++ b/rtl/pdr_staging.sv
@@ -83,6 +83,14 @@
   logic         f6_free;
 
   logic [1:0]   row_bank_q;
+  logic [7:0]   read_next;
+  logic         near3;
+  logic         near5;
+  logic         near4_q;
+  logic         near6_q;
+  logic         near4_valid;
+  logic         save_write_wait;
+  logic         save_yield;
 
   // Save write request
   // The window is full when the save stream is 256 rows ahead of the image
@@ -122,13 +130,17 @@
     assign image_read_request[bank]  = image_request & (read_bank == 2'(bank));
   end
 
-  pdr_bank_arbiter u_arb0 (
+  pdr_bank_arbiter #(
+    .BANK (0)
+  ) u_arb0 (
     .clk                 (clk),
     .reset_n             (reset_n),
     .save_write_request  (save_write_request[0]),
     .merge_write_request (merge_write_request[0]),
     .merge_read_request  (merge_read_request[0]),
     .image_read_request  (image_read_request[0]),
+    .merge_write_near    (near6_q),
+    .merge_read_near     (near4_valid),
     .merge_write_row     (row6_q),
     .merge_read_row      (row4_q),
     .read_pointer        (read_row),
@@ -138,13 +150,17 @@
     .image_read_grant    (image_read_grant[0])
   );
 
-  pdr_bank_arbiter u_arb1 (
+  pdr_bank_arbiter #(
+    .BANK (1)
+  ) u_arb1 (
     .clk                 (clk),
     .reset_n             (reset_n),
     .save_write_request  (save_write_request[1]),
     .merge_write_request (merge_write_request[1]),
     .merge_read_request  (merge_read_request[1]),
     .image_read_request  (image_read_request[1]),
+    .merge_write_near    (near6_q),
+    .merge_read_near     (near4_valid),
     .merge_write_row     (row6_q),
     .merge_read_row      (row4_q),
     .read_pointer        (read_row),
@@ -154,13 +170,17 @@
     .image_read_grant    (image_read_grant[1])
   );
 
-  pdr_bank_arbiter u_arb2 (
+  pdr_bank_arbiter #(
+    .BANK (2)
+  ) u_arb2 (
     .clk                 (clk),
     .reset_n             (reset_n),
     .save_write_request  (save_write_request[2]),
     .merge_write_request (merge_write_request[2]),
     .merge_read_request  (merge_read_request[2]),
     .image_read_request  (image_read_request[2]),
+    .merge_write_near    (near6_q),
+    .merge_read_near     (near4_valid),
     .merge_write_row     (row6_q),
     .merge_read_row      (row4_q),
     .read_pointer        (read_row),
@@ -170,13 +190,17 @@
     .image_read_grant    (image_read_grant[2])
   );
 
-  pdr_bank_arbiter u_arb3 (
+  pdr_bank_arbiter #(
+    .BANK (3)
+  ) u_arb3 (
     .clk                 (clk),
     .reset_n             (reset_n),
     .save_write_request  (save_write_request[3]),
     .merge_write_request (merge_write_request[3]),
     .merge_read_request  (merge_read_request[3]),
     .image_read_request  (image_read_request[3]),
+    .merge_write_near    (near6_q),
+    .merge_read_near     (near4_valid),
     .merge_write_row     (row6_q),
     .merge_read_row      (row4_q),
     .read_pointer        (read_row),
@@ -232,13 +256,12 @@
 
   // Advance the pointers on their grants
   // Keep each selected grant as a net of its own, so that a change of the
-  // arbiters reaches the pointers and counters through that one net. A save
-  // grant equals its request here, and synthesis would otherwise build them
-  // from the request.
+  // arbiters reaches the pointers and counters through that one net. The
+  // save grant is formed apart from the arbiters (see its yield below).
   (* keep *) logic save_selected;
   (* keep *) logic read_selected;
 
-  assign save_selected = save_write_grant[save_bank];
+  assign save_selected = save_request & ~save_yield;
   assign read_selected = image_read_grant[read_bank];
   assign save_grant    = save_selected;
   assign image_read    = read_selected;
@@ -267,6 +290,47 @@
     end
   end
 
+  // Near flags of the merges entering F4 and F6
+  // Each flag compares its row with the read pointer of the merge's first
+  // cycle in the stage, which is the pointer's next value. A merge row is
+  // never below that pointer and less than 256 rows above it, so eight bits
+  // of the distance suffice. The compare is written as plain logic, since a
+  // subtraction became a chain of full adders.
+
+  // The five high bits of a row number plus one
+  function automatic logic [4:0] high_plus_one(input logic [4:0] high);
+    logic carry;
+    carry = 1'b1;
+    for (int i = 0; i < 5; i++) begin
+      high_plus_one[i] = high[i] ^ carry;
+      carry            = carry & high[i];
+    end
+  endfunction
+
+  // (row - base) modulo 256 is below 8: the high bits differ by the borrow
+  // out of the three low bits
+  function automatic logic ahead_0_to_7(input logic [7:0] row, input logic [7:0] base);
+    logic borrow;
+    borrow = 1'b0;
+    for (int i = 0; i < 3; i++) begin
+      borrow = (~row[i] & base[i]) | (~(row[i] ^ base[i]) & borrow);
+    end
+    return borrow ? (row[7:3] == high_plus_one(base[7:3])) : (row[7:3] == base[7:3]);
+  endfunction
+
+  assign read_next = read_row[7:0] + {7'd0, image_read};
+  assign near3     = ahead_0_to_7(f3_row[7:0], read_next);
+  assign near5     = ahead_0_to_7(row5_q[7:0], read_next);
+
+  assign near4_valid = valid4_q & near4_q;
+
+  // Save yield of the save's bank set
+  // This repeats the yield of that bank set's arbiter from registers, so
+  // that the save grant, which selects the early records' clock gate
+  // enables, does not wait behind the bank grants that drive the macros.
+  assign save_write_wait = valid6_q & (bank6 == save_bank);
+  assign save_yield      = save_write_wait ? near6_q : (near4_valid & (row4_q[1:0] == save_bank));
+
   // F4 stage
   assign advance4 = valid4_q & f5_free & (bypass4 | (~wait4 & merge_read_grant[bank4]));
   assign f4_free  = ~valid4_q | advance4;
@@ -306,6 +370,7 @@
 
   always_ff @(posedge f4_clk) begin
     row4_q  <= f3_row;
+    near4_q <= near3;
     mask4_q <= f3_mask;
     data4_q <= f3_lanes;
   end
@@ -397,6 +462,7 @@
 
   always_ff @(posedge f6_clk) begin
     row6_q  <= row5_q;
+    near6_q <= near5;
     data6_q <= merged5;
   end
 
@@ -432,6 +498,10 @@
      && $past(f4_free && f3_merge, 3) && !$past(back_stall, 2) && !$past(back_stall, 1) && !back_stall)
     |-> (valid6_q && merge_write_grant[bank6] && row6_q == $past(f3_row, 3)));
 
+  // Check the save grant against its arbiter
+  a_save_yield: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
+    save_grant == save_write_grant[save_bank]);
+
   // Check the interlock, the window and the bypass
   a_interlock: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
     image_read |-> !((valid4_q && row4_q == read_row) || (valid5_q && row5_q == read_row)
