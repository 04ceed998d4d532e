--- a/rtl/fa_regs.sv
+++ b/rtl/fa_regs.sv
@@ -23,7 +23,7 @@
   input  logic        core_in_reset
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4641_0200;
+  localparam logic [31:0] ID_VALUE = 32'h4641_0201;
   localparam logic [23:0] IMAGE_RESET = 24'h00_08cd;
 
   // word addresses
@@ -42,6 +42,7 @@
   logic        error_start;
   logic [3:0]  word;
   logic        writable;
+  logic        read_only;
   logic        write_accept;
   logic        read_accept;
   logic        write_pending;
@@ -54,10 +55,14 @@
   assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
   assign bad_transfer = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | (ahb_haddr[11:6] != 6'd0) |
                         (ahb_haddr[5] & (ahb_haddr[4:2] != 3'd0));
-  assign error_start = transfer & bad_transfer;
   assign word = ahb_haddr[5:2];
   assign writable = (word == WORD_CONTROL) | (word == WORD_THRESHOLD) | (word == WORD_MISS_LIMIT) | (word == WORD_FORCE) |
                     (word == WORD_COMMAND);
+  assign read_only = (word == WORD_ID) | (word == WORD_STATUS) | (word == WORD_LOCK_COUNT) | (word == WORD_MISS_COUNT);
+
+  // A write to a read-only word gets the ERROR response, so that a driver's
+  // address fault shows on the bus instead of being ignored.
+  assign error_start = transfer & (bad_transfer | (ahb_hwrite & read_only));
   assign write_accept = transfer & ~bad_transfer & ahb_hwrite & writable;
   assign read_accept = transfer & ~bad_transfer & ~ahb_hwrite;
 
