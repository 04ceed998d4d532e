--- a/rtl/fa_cdc.sv
+++ b/rtl/fa_cdc.sv
@@ -3,19 +3,20 @@
 module fa_cdc (
   input  logic        hclk,
   input  logic        fabric_reset,
-  input  logic [22:0] image,
+  input  logic [23:0] image,
   input  logic        image_write,
+  output logic        image_taken,
   output logic        image_pending,
   output logic [62:0] status_image,
   output logic        core_in_reset,
   input  logic        clk,
   input  logic        core_reset,
   output logic        cfg_landed,
-  output logic [22:0] cfg_image,
+  output logic [23:0] cfg_image,
   input  logic [62:0] core_status
 );
 
-  localparam logic [22:0] IMAGE_RESET = 23'h00_08cd;
+  localparam logic [23:0] IMAGE_RESET = 24'h00_08cd;
   localparam logic [1:0] CONFIG_QUIET_EDGES = 2'd3;
   localparam logic [3:0] STATUS_QUIET_EDGES = 4'd9;
 
@@ -25,7 +26,7 @@
   logic        config_ack_synchronized;
   logic [1:0]  config_quiet;
   logic        config_load;
-  logic [22:0] config_snapshot;
+  logic [23:0] config_snapshot;
 
   // configuration, core side
   logic        config_request_synchronized;
@@ -115,6 +116,7 @@
     end
   end
 
+  assign image_taken = config_load;
   assign image_pending = image_write | config_dirty | config_request;
 
   // Take a request only on a rising edge seen after the core reset. The
@@ -131,6 +133,7 @@
     end else begin
       config_request_seen <= config_request_synchronized;
       config_ack <= config_request_synchronized & (config_ack | config_copy);
+      cfg_image[23] <= 1'b0;
       if (config_copy) begin
         cfg_landed <= 1'b1;
         cfg_image <= config_snapshot;
--- a/rtl/fa_lock.sv
+++ b/rtl/fa_lock.sv
@@ -22,6 +22,7 @@
   input  logic        cfg_force_swap,
   input  logic [1:0]  cfg_force_quad_x,
   input  logic [1:0]  cfg_force_quad_y,
+  input  logic        cfg_clear_counts,
 
   // carrier-recovery sideband
   output logic        sb_valid,
@@ -216,6 +217,11 @@
       acquired <= '0;
       lost <= '0;
       missed <= '0;
+    end else if (cfg_clear_counts) begin
+      // restart, keeping an event of this cycle as the first after the clear
+      acquired <= {15'd0, acquired_event};
+      lost <= {15'd0, lost_event};
+      missed <= {15'd0, missed_event};
     end else begin
       if (acquired_event && acquired != COUNT_MAX)
         acquired <= acquired + 16'd1;
--- a/rtl/fa_regs.sv
+++ b/rtl/fa_regs.sv
@@ -15,53 +15,67 @@
   output logic [31:0] ahb_hrdata,
   output logic        ahb_hreadyout,
   output logic        ahb_hresp,
-  output logic [22:0] image,
+  output logic [23:0] image,
   output logic        image_write,
+  input  logic        image_taken,
   input  logic        image_pending,
   input  logic [62:0] status_image,
   input  logic        core_in_reset
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4641_0100;
-  localparam logic [22:0] IMAGE_RESET = 23'h00_08cd;
+  localparam logic [31:0] ID_VALUE = 32'h4641_0200;
+  localparam logic [23:0] IMAGE_RESET = 24'h00_08cd;
 
   // word addresses
-  localparam logic [2:0] WORD_ID = 3'd0;
-  localparam logic [2:0] WORD_CONTROL = 3'd1;
-  localparam logic [2:0] WORD_THRESHOLD = 3'd2;
-  localparam logic [2:0] WORD_MISS_LIMIT = 3'd3;
-  localparam logic [2:0] WORD_FORCE = 3'd4;
-  localparam logic [2:0] WORD_STATUS = 3'd5;
-  localparam logic [2:0] WORD_LOCK_COUNT = 3'd6;
-  localparam logic [2:0] WORD_MISS_COUNT = 3'd7;
+  localparam logic [3:0] WORD_ID = 4'd0;
+  localparam logic [3:0] WORD_CONTROL = 4'd1;
+  localparam logic [3:0] WORD_THRESHOLD = 4'd2;
+  localparam logic [3:0] WORD_MISS_LIMIT = 4'd3;
+  localparam logic [3:0] WORD_FORCE = 4'd4;
+  localparam logic [3:0] WORD_STATUS = 4'd5;
+  localparam logic [3:0] WORD_LOCK_COUNT = 4'd6;
+  localparam logic [3:0] WORD_MISS_COUNT = 4'd7;
+  localparam logic [3:0] WORD_COMMAND = 4'd8;
 
   logic        transfer;
   logic        bad_transfer;
   logic        error_start;
-  logic [2:0]  word;
+  logic [3:0]  word;
   logic        writable;
   logic        write_accept;
   logic        read_accept;
   logic        write_pending;
   logic [2:0]  write_word;
-  logic [22:0] image_next;
+  logic [23:0] image_next;
   logic [31:0] status_word;
   logic [31:0] read_value;
 
   // decode the address phase
   assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
-  assign bad_transfer = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | (ahb_haddr[11:5] != 7'd0);
+  assign bad_transfer = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | (ahb_haddr[11:6] != 6'd0) |
+                        (ahb_haddr[5] & (ahb_haddr[4:2] != 3'd0));
   assign error_start = transfer & bad_transfer;
-  assign word = ahb_haddr[4:2];
-  assign writable = (word == WORD_CONTROL) | (word == WORD_THRESHOLD) | (word == WORD_MISS_LIMIT) | (word == WORD_FORCE);
+  assign word = ahb_haddr[5:2];
+  assign writable = (word == WORD_CONTROL) | (word == WORD_THRESHOLD) | (word == WORD_MISS_LIMIT) | (word == WORD_FORCE) |
+                    (word == WORD_COMMAND);
   assign write_accept = transfer & ~bad_transfer & ahb_hwrite & writable;
   assign read_accept = transfer & ~bad_transfer & ~ahb_hwrite;
 
-  // apply write data in the data phase
+  // Apply write data in the data phase. COMMAND is held as word 0 in
+  // write_word, since ID takes no write. A clear written in the cycle in
+  // which the snapshot takes the image stays pending for the next transfer.
   always_comb begin
     image_next = image;
+    if (image_taken) begin
+      image_next[23] = 1'b0;
+    end
     if (write_pending) begin
       case (write_word)
+        WORD_ID[2:0]: begin
+          if (ahb_hwdata[0]) begin
+            image_next[23] = 1'b1;
+          end
+        end
         WORD_CONTROL: begin
           image_next[0] = ahb_hwdata[0];
         end
@@ -80,7 +94,6 @@
           image_next[22:21] = ahb_hwdata[17:16];
         end
         default: begin
-          image_next = image;
         end
       endcase
     end
@@ -165,7 +178,7 @@
 
   // hold the write address for the data phase
   always_ff @(posedge hclk) begin
-    write_word <= word;
+    write_word <= word[2:0];
   end
 
   assign image_write = write_pending;
--- a/rtl/tangiero_fa.sv
+++ b/rtl/tangiero_fa.sv
@@ -50,13 +50,14 @@
   logic         core_reset;
   logic         fabric_reset;
 
-  logic [22:0]  image;
+  logic [23:0]  image;
+  logic         image_taken;
   logic         image_write;
   logic         image_pending;
   logic [62:0]  status_image;
   logic         core_in_reset;
   logic         cfg_landed;
-  logic [22:0]  cfg_image;
+  logic [23:0]  cfg_image;
   logic [62:0]  core_status;
 
   logic         in_valid;
@@ -137,6 +138,7 @@
     .ahb_hresp     (ahb_hresp),
     .image         (image),
     .image_write   (image_write),
+    .image_taken   (image_taken),
     .image_pending (image_pending),
     .status_image  (status_image),
     .core_in_reset (core_in_reset)
@@ -147,6 +149,7 @@
     .fabric_reset  (fabric_reset),
     .image         (image),
     .image_write   (image_write),
+    .image_taken   (image_taken),
     .image_pending (image_pending),
     .status_image  (status_image),
     .core_in_reset (core_in_reset),
@@ -208,6 +211,7 @@
     .cfg_force_swap   (cfg_image[18]),
     .cfg_force_quad_x (cfg_image[20:19]),
     .cfg_force_quad_y (cfg_image[22:21]),
+    .cfg_clear_counts (cfg_image[23]),
     .sb_valid         (sb_valid),
     .sb_locked        (sb_locked),
     .sb_lane          (sb_lane),
