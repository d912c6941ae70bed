--- a/rtl/fme_control.sv
+++ b/rtl/fme_control.sv
@@ -46,6 +46,7 @@
   input  logic [3:0]    done_count,
   input  logic          sat_toggle,
   input  logic          framing_toggle,
+  input  logic          illegal_toggle,
   input  logic [31:0]   batch_count
 );
 
@@ -66,6 +67,7 @@
   localparam logic [5:0] WORD_SCALE15    = 6'h1F;
 
   localparam logic [31:0] ID_VALUE = {24'h464D05, 8'(LANES)};
+  localparam logic [3:0]  REVISION = 4'd1;
 
   // ==========================================================================
   // Receivers of core events
@@ -76,11 +78,13 @@
   logic        acting;
   logic        sat_seen;
   logic        framing_seen;
+  logic        illegal_seen;
   logic [3:0]  done_seen;
   logic [31:0] batch_seen;
   logic        pop_request;
   logic        sat_event;
   logic        framing_event;
+  logic        illegal_event;
   logic [3:0]  done_step;
   logic [31:0] batch_step;
 
@@ -90,6 +94,7 @@
     pop_ack_toggle <= pop_toggle;
     sat_seen       <= sat_toggle;
     framing_seen   <= framing_toggle;
+    illegal_seen   <= illegal_toggle;
     done_seen      <= done_count;
     batch_seen     <= batch_count;
     axil_in_reset  <= !axil_rst_n;
@@ -98,6 +103,7 @@
   assign pop_request = acting && pop_toggle != pop_ack_toggle;
   assign sat_event = acting && sat_toggle != sat_seen;
   assign framing_event = acting && framing_toggle != framing_seen;
+  assign illegal_event = acting && illegal_toggle != illegal_seen;
   assign done_step = acting ? done_count - done_seen : 4'd0;
   assign batch_step = acting ? batch_count - batch_seen : 32'd0;
 
@@ -204,14 +210,15 @@
   logic        flag_saturated;
   logic        flag_done;
   logic        flag_framing;
-  logic [4:1]  irq_enable;
+  logic        flag_illegal;
+  logic [5:1]  irq_enable;
   logic [15:0] completed;
   logic [31:0] batches;
   logic [3:0][31:0] desc;
   logic [15:0][5:0] scale;
-  logic [4:1]  status_clear;
+  logic [5:1]  status_clear;
 
-  assign status_clear = (write_now && write_status) ? write_data[4:1] : 4'b0000;
+  assign status_clear = (write_now && write_status) ? write_data[5:1] : 5'b00000;
 
   // Status flags, a set wins over a clear in the same cycle
   always_ff @(posedge aclk) begin
@@ -220,11 +227,13 @@
       flag_saturated  <= 1'b0;
       flag_done       <= 1'b0;
       flag_framing    <= 1'b0;
+      flag_illegal    <= 1'b0;
     end else begin
       flag_core_reset <= core_in_reset || (flag_core_reset && !status_clear[1]);
       flag_saturated  <= sat_event || (flag_saturated && !status_clear[2]);
       flag_done       <= done_step != 4'd0 || (flag_done && !status_clear[3]);
       flag_framing    <= framing_event || (flag_framing && !status_clear[4]);
+      flag_illegal    <= illegal_event || (flag_illegal && !status_clear[5]);
     end
   end
 
@@ -247,7 +256,7 @@
       scale      <= '0;
     end else if (write_now) begin
       if (write_irq_enable)
-        irq_enable <= write_data[4:1];
+        irq_enable <= write_data[5:1];
       if (write_desc)
         desc[write_word[1:0]] <= write_data;
       if (write_scale)
@@ -255,7 +264,7 @@
     end
   end
 
-  assign axil_irq = |({flag_framing, flag_done, flag_saturated, flag_core_reset} & irq_enable);
+  assign axil_irq = |({flag_illegal, flag_framing, flag_done, flag_saturated, flag_core_reset} & irq_enable);
   assign level_shift = scale;
   assign core_reset_flag = flag_core_reset;
 
@@ -316,8 +325,8 @@
   assign read_word = axil_araddr[7:2];
   assign axil_arready = axil_rst_n && !read_valid;
   assign axil_rvalid = axil_rst_n && read_valid;
-  assign status_value = {20'd0, queue_full, queue_count, 3'd0, flag_framing, flag_done, flag_saturated,
-                         flag_core_reset, queue_valid || core_busy};
+  assign status_value = {REVISION, 16'd0, queue_full, queue_count, 2'd0, flag_illegal, flag_framing,
+                         flag_done, flag_saturated, flag_core_reset, queue_valid || core_busy};
 
   always_comb begin
     read_value = 32'd0;
@@ -327,7 +336,7 @@
     else if (read_word == WORD_STATUS)
       read_value = status_value;
     else if (read_word == WORD_IRQ_ENABLE)
-      read_value = {27'd0, irq_enable, 1'b0};
+      read_value = {26'd0, irq_enable, 1'b0};
     else if (read_word == WORD_COMPLETED)
       read_value = {16'd0, completed};
     else if (read_word >= WORD_DESC0 && read_word <= WORD_DESC3)
--- a/rtl/fme_engine.sv
+++ b/rtl/fme_engine.sv
@@ -67,6 +67,7 @@
   logic                                  core_busy;
   logic [3:0]                            done_count;
   logic                                  sat_toggle;
+  logic                                  illegal_toggle;
   logic                                  framing_toggle;
   logic [31:0]                           batch_count;
 
@@ -270,6 +271,7 @@
     .core_busy       (core_busy),
     .done_count      (done_count),
     .sat_toggle      (sat_toggle),
+    .illegal_toggle  (illegal_toggle),
     .framing_toggle  (framing_toggle),
     .batch_count     (batch_count)
   );
@@ -292,6 +294,7 @@
     .core_busy       (core_busy),
     .done_count      (done_count),
     .sat_toggle      (sat_toggle),
+    .illegal_toggle  (illegal_toggle),
     .batch_count     (batch_count),
     .sat_event       (sat_event),
     .load_brick      (load_brick),
--- a/rtl/fme_sequencer.sv
+++ b/rtl/fme_sequencer.sv
@@ -22,6 +22,7 @@
   output logic                    core_busy,
   output logic [3:0]              done_count,
   output logic                    sat_toggle,
+  output logic                    illegal_toggle,
   output logic [31:0]             batch_count,
   input  logic                    sat_event,
 
@@ -211,6 +212,7 @@
   logic [4:0]              jobs_open;
   logic                    sat_pending;
   logic                    sat_recent;
+  logic                    op_undefined;
 
   // ==========================================================================
   // Descriptor intake
@@ -654,6 +656,16 @@
   always_ff @(posedge clk)
     core_in_reset <= !rst_n;
 
+  // Undefined OP, counted with its completion
+  assign op_undefined = op > OP_L2P;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      illegal_toggle <= 1'b0;
+    else if (instant_done && op_undefined)
+      illegal_toggle <= !illegal_toggle;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       done_count <= '0;
