--- a/tb/fme_tb.sv
+++ b/tb/fme_tb.sv
@@ -31,9 +31,11 @@
   localparam int ST_SATURATED  = 2;
   localparam int ST_DONE       = 3;
   localparam int ST_FRAMING    = 4;
+  localparam int ST_ILLEGAL_OP = 5;
   localparam int ST_QUEUE_FULL = 11;
 
-  localparam logic [31:0] STATUS_MASK = 32'h0000_0F1F;
+  localparam logic [31:0] STATUS_MASK = 32'h0000_0F3F;
+  localparam logic [31:0] IRQ_MASK    = 32'h0000_003E;
   localparam logic [31:0] ID_VALUE    = {24'h464D05, 8'(LANES)};
 
   // A domain is in reset from the second rising edge after its reset input falls, so its ports may
@@ -226,6 +228,7 @@
   longint exp_batches   = 0;
   bit     exp_saturated = 1'b0;
   bit     exp_done      = 1'b0;
+  bit     exp_illegal   = 1'b0;
   int     scale_shadow [16];
 
   // Reset pipes of both domains, as the design registers its reset inputs
@@ -325,6 +328,16 @@
     end
   end
 
+  // Cycle of the last rising edge of axil_irq
+  longint irq_rise_cycle = -1;
+  logic   irq_seen       = 1'b0;
+
+  always @(negedge clk) begin
+    if (axil_irq === 1'b1 && irq_seen !== 1'b1)
+      irq_rise_cycle = cycle;
+    irq_seen = axil_irq;
+  end
+
   // ==========================================================================
   // Input stream driver
   // ==========================================================================
@@ -443,6 +456,8 @@
     id = pend.pop_front();
     if (descs[id].op == OP_LOAD && !is_instant(id))
       apply_load(id);
+    if (sets_illegal_op(descs[id].op))
+      exp_illegal = 1'b1;
     exp_completed = exp_completed + 1;
     exp_done = 1'b1;
   endfunction
@@ -928,6 +943,8 @@
         exp_saturated = 1'b0;
       if (bits[ST_DONE])
         exp_done = 1'b0;
+      if (bits[ST_ILLEGAL_OP])
+        exp_illegal = 1'b0;
     endtask
 
     // ==========================================================================
@@ -1234,11 +1251,13 @@
         fail($sformatf("%s: STATUS.DONE %b, expected %b", where, status[ST_DONE], exp_done));
       if (status[ST_FRAMING] !== 1'b0)
         fail($sformatf("%s: STATUS.FRAMING set without a framing error", where));
+      if (status[ST_ILLEGAL_OP] !== exp_illegal)
+        fail($sformatf("%s: STATUS.ILLEGAL_OP %b, expected %b", where, status[ST_ILLEGAL_OP], exp_illegal));
       if (status[ST_BUSY] !== 1'b0 || status[10:8] !== 3'd0 || status[ST_QUEUE_FULL] !== 1'b0)
         fail($sformatf("%s: STATUS %h not idle", where, status));
       reg_read(REG_IRQ_ENABLE, enable);
       wait_clk(4);
-      if (axil_irq !== |(status[4:1] & enable[4:1]))
+      if (axil_irq !== |(status[5:1] & enable[5:1]))
         fail($sformatf("%s: axil_irq %b with STATUS %h and IRQ_ENABLE %h", where, axil_irq, status, enable));
     endtask
 
@@ -1279,6 +1298,7 @@
       exp_batches = 0;
       exp_saturated = 1'b0;
       exp_done = 1'b0;
+      exp_illegal = 1'b0;
       for (int l = 0; l < 16; l++)
         scale_shadow[l] = 0;
       forget_model();
@@ -1321,7 +1341,7 @@
       checks_armed = 1'b1;
       reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
       reg_expect(REG_STATUS, 32'h0000_0000, STATUS_MASK, "STATUS reset value");
-      reg_expect(REG_IRQ_ENABLE, 32'h0, 32'h0000_001E, "IRQ_ENABLE reset value");
+      reg_expect(REG_IRQ_ENABLE, 32'h0, IRQ_MASK, "IRQ_ENABLE reset value");
       reg_expect(REG_COMPLETED, 32'h0, 32'h0000_FFFF, "COMPLETED reset value");
       for (int w = 0; w < 4; w++)
         reg_expect(REG_DESC0 + 8'(4 * w), 32'h0, 32'hFFFF_FFFF, "DESC reset value");
@@ -1407,7 +1427,7 @@
 
       // Interrupt enables and the level interrupt
       reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-      reg_expect(REG_IRQ_ENABLE, 32'h0000_001E, 32'h0000_001E, "IRQ_ENABLE bits 4:1");
+      reg_expect(REG_IRQ_ENABLE, IRQ_MASK, 32'hFFFF_FFFF, "IRQ_ENABLE bits 5:1");
       wait_clk(6);
       if (axil_irq !== 1'b1)
         fail("axil_irq low with CORE_RESET set and enabled");
@@ -2503,6 +2523,7 @@
       exp_batches = 0;
       exp_saturated = 1'b0;
       exp_done = 1'b0;
+      exp_illegal = 1'b0;
 
       // An access in the first aclk cycle after the reset
       if (read_first) begin
@@ -2520,7 +2541,7 @@
 
     task automatic check_axil_reset_values(input string where);
       reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {where, ": ID"});
-      reg_expect(REG_IRQ_ENABLE, 32'h0, 32'h0000_001E, {where, ": IRQ_ENABLE"});
+      reg_expect(REG_IRQ_ENABLE, 32'h0, IRQ_MASK, {where, ": IRQ_ENABLE"});
       for (int w = 0; w < 4; w++)
         reg_expect(REG_DESC0 + 8'(4 * w), 32'h0, 32'hFFFF_FFFF, {where, ": DESC"});
       for (int l = 0; l < 15; l++)
@@ -2585,6 +2606,7 @@
         exp_completed = 0;
         exp_saturated = 1'b0;
         exp_done = 1'b0;
+        exp_illegal = 1'b0;
         axi_read(REG_STATUS, 0, 0, 1'b1, status, response);
         if (response !== OKAY)
           fail("read in the first cycle after an aclk reset refused");
@@ -2624,6 +2646,808 @@
       end
     endtask
 
+    // ==========================================================================
+    // ILLEGAL_OP helpers
+    // ==========================================================================
+
+    task automatic expect_illegal(input bit expected, input string where);
+      logic [31:0] status;
+      read_status(status);
+      if (status[ST_ILLEGAL_OP] !== expected)
+        fail($sformatf("%s: STATUS %h, ILLEGAL_OP %b, expected %b (interface 4.1)", where, status,
+                       status[ST_ILLEGAL_OP], expected));
+    endtask
+
+    // Poll STATUS until ILLEGAL_OP is set
+    task automatic wait_illegal(input int limit, input string where, output logic [31:0] status);
+      int n;
+      n = 0;
+      read_status(status);
+      while (status[ST_ILLEGAL_OP] !== 1'b1) begin
+        wait_clk(8);
+        n += 8;
+        if (n > limit)
+          fail($sformatf("%s: ILLEGAL_OP not set %0d cycles on, STATUS %h (interface 4.1)", where, n, status));
+        read_status(status);
+      end
+    endtask
+
+    // An undefined descriptor seen to complete leaves the model at once, wherever it stands in the queue
+    function automatic void retire_undefined(input int id);
+      foreach (pend[k])
+        if (pend[k] == id) begin
+          pend.delete(k);
+          exp_completed = exp_completed + 1;
+          exp_done = 1'b1;
+          exp_illegal = 1'b1;
+          return;
+        end
+      fail($sformatf("bench: descriptor %0d not pending", id));
+    endfunction
+
+    function automatic int new_undefined(input int op);
+      return new_descriptor(op, op, op % 4, 0, 0, 0, 0, 0);
+    endfunction
+
+    // axil_irq against STATUS and IRQ_ENABLE at a quiet point
+    task automatic check_irq(input string where);
+      logic [31:0] status;
+      logic [31:0] enable;
+      read_status(status);
+      reg_read(REG_IRQ_ENABLE, enable);
+      wait_clk(4);
+      if (axil_irq !== |(status[5:1] & enable[5:1]))
+        fail($sformatf("%s: axil_irq %b with STATUS %h and IRQ_ENABLE %h (interface 4.1)", where, axil_irq, status,
+                       enable));
+    endtask
+
+    // A one-tensor LOAD waiting for its input with an undefined descriptor queued behind it. The input
+    // is released at an aclk edge and the caller acts a fixed number of aclk cycles later, so the
+    // timing of each trial is the same.
+    task automatic hold_behind_load(input int op, output int id_load, output int id_undefined);
+      in_pause = 1'b1;
+      stage_tensor_random(2);
+      id_load = make_load(0, 200, 1);
+      enqueue_input(id_load);
+      push(id_load);
+      id_undefined = new_undefined(op);
+      push(id_undefined);
+      wait_clk(40);
+      @(posedge aclk);
+      @(negedge clk);
+      in_pause = 1'b0;
+    endtask
+
+    // ==========================================================================
+    // Test: ILLEGAL_OP for every undefined operation code
+    // ==========================================================================
+
+    task automatic test_illegal_ops();
+      logic [31:0] data;
+      logic [1:0] response;
+      int id_load;
+      int id_undefined;
+      int base;
+      bit flagged [32];
+      int counted [32];
+      int seen_clear;
+      int seen_set;
+      restart(aclk_phase);
+      for (int l = 0; l < 16; l++)
+        set_scale(l, 16 + l % 4);
+      in_gap_percent = 10;
+      out_mode = OUT_RANDOM;
+      out_percent = 80;
+      load_random_brick(0, 64, 2);
+      load_random_particles(0, 200, 12);
+      wait_idle(20000);
+      check_state("LOADs of brick and particles");
+
+      // Legal descriptors that complete at once leave the flag clear
+      push(make_load(0, 3, 0));
+      push(make_load(1, 3, 300));
+      push(make_load(2, 3, 1));
+      push(make_load(3, 3, 1));
+      wait_idle(5000);
+      check_state("LOADs that complete at once");
+
+      // Each undefined code alone, then between operators, then cleared before legal work
+      for (int op = 6; op < 16; op++) begin
+        clear_status(32'h0000_0028);
+        push(new_undefined(op));
+        wait_idle(5000);
+        check_state($sformatf("OP %0d alone", op));
+        clear_status(32'h0000_0020);
+        check_state($sformatf("OP %0d cleared", op));
+        op_shift(op % 2 ? OP_L2L : OP_M2M, op, stim32(), stim32(), stim32());
+        push(new_undefined(op));
+        op_particles(op % 2 ? OP_P2M : OP_L2P, op, op % 4);
+        wait_idle(10000);
+        check_state($sformatf("OP %0d between operators", op));
+        clear_status(32'h0000_0020);
+        op_shift(OP_L2L, op, stim32(), stim32(), stim32());
+        push(make_load(0, 3, 0));
+        wait_idle(5000);
+        check_state($sformatf("legal descriptors after OP %0d was cleared", op));
+      end
+
+      // Four undefined codes queued back to back
+      clear_status(32'h0000_0020);
+      for (int k = 0; k < 4; k++)
+        push_id(new_undefined(12 + k), OKAY, 1'b0);
+      wait_idle(5000);
+      check_state("four undefined descriptors back to back");
+
+      // The flag is set on the aclk edge at which COMPLETED counts the descriptor. Trials of equal
+      // timing read STATUS or COMPLETED at each offset after the input of the LOAD ahead is released.
+      in_gap_percent = 0;
+      seen_clear = 0;
+      seen_set = 0;
+      for (int offset = 1; offset < 32; offset++) begin
+        for (int pass = 0; pass < 2; pass++) begin
+          clear_status(32'h0000_0028);
+          base = exp_completed;
+          hold_behind_load(6 + offset % 10, id_load, id_undefined);
+          repeat (offset) @(posedge aclk);
+          axi_read(pass == 0 ? REG_STATUS : REG_COMPLETED, 0, 0, 1'b1, data, response);
+          if (response !== OKAY)
+            fail("read behind a released LOAD refused");
+          if (pass == 0)
+            flagged[offset] = data[ST_ILLEGAL_OP];
+          else
+            counted[offset] = int'(data[15:0]) - base;
+          wait_idle(5000);
+          check_state("LOAD and undefined descriptor");
+        end
+        if (counted[offset] < 0 || counted[offset] > 2)
+          fail($sformatf("COMPLETED rose by %0d, expected 0 to 2", counted[offset]));
+        if (flagged[offset] !== (counted[offset] == 2))
+          fail($sformatf("%0d aclk cycles after the release: ILLEGAL_OP %b with %0d of 2 descriptors counted (interface 4.1)",
+                         offset, flagged[offset], counted[offset]));
+        if (flagged[offset])
+          seen_set++;
+        else
+          seen_clear++;
+      end
+      note($sformatf("ILLEGAL_OP read clear at %0d offsets and set at %0d", seen_clear, seen_set));
+      if (seen_clear == 0 || seen_set == 0)
+        fail("bench: the reads did not straddle the completion");
+    endtask
+
+    // ==========================================================================
+    // Test: ILLEGAL_OP in mid traffic
+    // ==========================================================================
+
+    task automatic test_illegal_traffic();
+      logic [31:0] status;
+      longint batches;
+      longint beats_before;
+      int base;
+      int id_load;
+      int id_undefined;
+      int id_l2l;
+      restart(aclk_phase);
+      for (int l = 0; l < 16; l++)
+        set_scale(l, 18 + l % 5);
+      set_scale(1, 22);
+      in_gap_percent = 10;
+      out_mode = OUT_RANDOM;
+      out_percent = 70;
+
+      // Every code between LOAD, M2L, L2L and the particle operators, checked once idle
+      load_random_brick(0, 216, 0);
+      push(new_undefined(6));
+      m2l(1, 64'h6161, 0);
+      push(new_undefined(7));
+      op_shift(OP_L2L, 2, stim32(), stim32(), stim32());
+      push(new_undefined(8));
+      load_random_particles(0, 200, 12);
+      push(new_undefined(9));
+      op_particles(OP_L2P, 3, 1);
+      push(new_undefined(10));
+      op_particles(OP_P2M, 4, 0);
+      op_shift(OP_M2M, 5, stim32(), stim32(), stim32());
+      push(new_undefined(11));
+      wait_idle(200000);
+      check_state("undefined codes between the operators");
+
+      for (int op = 6; op < 16; op++) begin
+        // ---- Ahead of a LOAD waiting for its input: set while the engine is busy
+        clear_status(32'h0000_0028);
+        in_pause = 1'b1;
+        id_undefined = new_undefined(op);
+        push(id_undefined);
+        for (int a = 0; a < 4; a++)
+          stage_tensor_random(2);
+        id_load = make_load(0, 100, 4);
+        enqueue_input(id_load);
+        push(id_load);
+        wait_illegal(2000, $sformatf("OP %0d ahead of a waiting LOAD", op), status);
+        if (status[ST_BUSY] !== 1'b1)
+          fail($sformatf("STATUS %h: engine idle with a LOAD waiting", status));
+        retire_undefined(id_undefined);
+        reg_expect(REG_COMPLETED, 32'(exp_completed), 32'h0000_FFFF, "COMPLETED with a LOAD waiting");
+
+        // ---- Behind the waiting LOAD: not taken, so not flagged, until the LOAD ends
+        clear_status(32'h0000_0020);
+        id_undefined = new_undefined(op);
+        push(id_undefined);
+        wait_clk(400);
+        expect_illegal(1'b0, $sformatf("OP %0d behind a waiting LOAD", op));
+        reg_expect(REG_COMPLETED, 32'(exp_completed), 32'h0000_FFFF, "COMPLETED behind a waiting LOAD");
+        in_pause = 1'b0;
+        wait_illegal(4000, $sformatf("OP %0d behind a LOAD", op), status);
+        wait_idle(5000);
+        check_state($sformatf("OP %0d behind a LOAD", op));
+
+        // ---- Behind an L2L whose output is held: set before the L2L completes
+        clear_status(32'h0000_0028);
+        out_mode = OUT_HOLD;
+        beats_before = out_beats_total;
+        base = exp_completed;
+        id_l2l = new_descriptor(OP_L2L, op, 0, 0, 0, stim32(), stim32(), stim32());
+        push(id_l2l);
+        id_undefined = new_undefined(op);
+        push(id_undefined);
+        wait_illegal(4000, $sformatf("OP %0d behind a held L2L", op), status);
+        if (status[ST_BUSY] !== 1'b1)
+          fail($sformatf("STATUS %h: engine idle with an output held", status));
+        retire_undefined(id_undefined);
+        reg_expect(REG_COMPLETED, 32'(base + 1), 32'h0000_FFFF, "COMPLETED with the L2L output held");
+        if (out_beats_total != beats_before)
+          fail("output taken while out_ready was low");
+        clear_status(32'h0000_0020);
+        out_mode = OUT_RANDOM;
+        wait_idle(5000);
+        check_state($sformatf("L2L after OP %0d", op));
+      end
+
+      // ---- Behind an M2L streaming its classes: set only after its last translation is issued
+      clear_status(32'h0000_0028);
+      read_batches(batches);
+      base = int'(batches);
+      m2l(1, 64'h7171, 1);
+      id_undefined = new_undefined(15);
+      push(id_undefined);
+      read_status(status);
+      while (status[ST_ILLEGAL_OP] !== 1'b1) begin
+        if (status[ST_BUSY] !== 1'b1)
+          fail($sformatf("STATUS %h: M2L ended without ILLEGAL_OP set (interface 4.1)", status));
+        wait_clk(64);
+        read_status(status);
+      end
+      read_batches(batches);
+      if (batches < base + OFFSETS)
+        fail($sformatf("ILLEGAL_OP set with BATCHES %0d, before the M2L ahead issued its %0d translations", batches,
+                       OFFSETS));
+      retire_undefined(id_undefined);
+      wait_idle(200000);
+      check_state("undefined descriptor behind an M2L");
+    endtask
+
+    // ==========================================================================
+    // Test: ILLEGAL_OP clear
+    // ==========================================================================
+
+    task automatic test_illegal_clear();
+      logic [31:0] status;
+      logic [1:0] response;
+      int id_load;
+      int id_undefined;
+      int seen_clear;
+      int seen_set;
+      restart(aclk_phase);
+      push(new_undefined(7));
+      wait_idle(5000);
+      check_state("undefined descriptor");
+
+      // Writing 0, and 1 to every other bit, leaves it
+      reg_write(REG_STATUS, 32'h0000_0000);
+      check_state("STATUS written with zero");
+      clear_status(32'hFFFF_FFDF);
+      check_state("STATUS written with every bit but 5");
+      read_status(status);
+      if ((status & STATUS_MASK) !== 32'h0000_0020)
+        fail($sformatf("STATUS %h, expected ILLEGAL_OP alone", status));
+
+      // A write refused for its strobes leaves it
+      axi_write(REG_STATUS, 32'h0000_0020, 4'b1110, 0, 0, 0, 1'b0, response);
+      if (response !== SLVERR)
+        fail("STATUS write with wstrb 1110 not refused");
+      check_state("after a refused clear");
+
+      // Writing 1 clears it, and the next undefined descriptor sets it again
+      clear_status(32'h0000_0020);
+      check_state("ILLEGAL_OP cleared");
+      push(new_undefined(14));
+      wait_idle(5000);
+      check_state("set again");
+      clear_status(32'h0000_0020);
+      push(make_load(0, 0, 0));
+      wait_idle(5000);
+      check_state("a legal descriptor after the clear");
+
+      // A clear swept across the set, with DONE as the reference: DONE is set on the same edge and its
+      // set wins over a clear, so both read the same after every trial
+      in_gap_percent = 0;
+      seen_clear = 0;
+      seen_set = 0;
+      for (int offset = 1; offset < 32; offset++) begin
+        clear_status(32'h0000_0028);
+        hold_behind_load(6 + offset % 10, id_load, id_undefined);
+        repeat (offset) @(posedge aclk);
+        axi_write(REG_STATUS, 32'h0000_0028, 4'b1111, 0, 0, 0, 1'b1, response);
+        if (response !== OKAY)
+          fail("clear of DONE and ILLEGAL_OP refused");
+        wait_idle(5000);
+        read_status(status);
+        if (status[ST_ILLEGAL_OP] !== status[ST_DONE])
+          fail($sformatf("clear %0d aclk cycles after the release: STATUS %h, ILLEGAL_OP differs from DONE (interface 7)",
+                         offset, status));
+        exp_done = status[ST_DONE];
+        exp_illegal = status[ST_ILLEGAL_OP];
+        check_state("clear across the set");
+        if (status[ST_ILLEGAL_OP])
+          seen_set++;
+        else
+          seen_clear++;
+      end
+      note($sformatf("ILLEGAL_OP left set by %0d clears and cleared by %0d", seen_set, seen_clear));
+      if (seen_clear == 0 || seen_set == 0)
+        fail("bench: the clears did not straddle the set");
+    endtask
+
+    // ==========================================================================
+    // Test: ILLEGAL_OP interrupt
+    // ==========================================================================
+
+    // Cycles from the PUSH of an undefined descriptor on an idle engine to axil_irq rising
+    task automatic irq_latency(input int op, output int latency);
+      logic [1:0] response;
+      int id;
+      longint start;
+      id = new_undefined(op);
+      for (int w = 0; w < 4; w++)
+        reg_write(REG_DESC0 + 8'(4 * w), descs[id].words[w]);
+      pend.push_back(id);
+      @(posedge aclk);
+      start = cycle;
+      axi_write(REG_PUSH, stim32(), 4'b1111, 0, 0, 0, 1'b1, response);
+      if (response !== OKAY)
+        fail("PUSH of an undefined descriptor refused");
+      while (irq_rise_cycle < start) begin
+        @(posedge clk);
+        if (cycle > start + 400)
+          fail($sformatf("axil_irq not raised by OP %0d", op));
+      end
+      latency = int'(irq_rise_cycle - start);
+      wait_idle(5000);
+    endtask
+
+    // axil_irq for every enable value with the flags as they stand
+    task automatic sweep_enables(input string where);
+      logic [31:0] status;
+      read_status(status);
+      for (int enable = 0; enable < 32; enable++) begin
+        reg_write(REG_IRQ_ENABLE, 32'(enable << 1) | 32'hFFFF_FFC1);
+        wait_clk(4);
+        if (axil_irq !== |(status[5:1] & 5'(enable)))
+          fail($sformatf("%s: axil_irq %b with STATUS %h and IRQ_ENABLE %h (interface 4.1)", where, axil_irq, status,
+                         enable << 1));
+      end
+    endtask
+
+    task automatic test_illegal_irq();
+      int latency_done;
+      int latency_illegal;
+      restart(aclk_phase);
+      set_scale(1, 0);
+      load_random_brick(0, 1, 0);
+      wait_idle(5000);
+
+      // Bit 5 alone follows the flag
+      reg_write(REG_IRQ_ENABLE, 32'h0000_0020);
+      reg_expect(REG_IRQ_ENABLE, 32'h0000_0020, 32'hFFFF_FFFF, "IRQ_ENABLE bit 5");
+      check_irq("enable of ILLEGAL_OP, flag clear");
+      if (axil_irq !== 1'b0)
+        fail("axil_irq high with ILLEGAL_OP clear");
+      push(new_undefined(11));
+      wait_idle(5000);
+      check_state("undefined descriptor with its enable");
+      if (axil_irq !== 1'b1)
+        fail("axil_irq low with ILLEGAL_OP set and enabled");
+      reg_write(REG_IRQ_ENABLE, 32'h0000_0000);
+      check_irq("ILLEGAL_OP set, enable cleared");
+      reg_write(REG_IRQ_ENABLE, 32'h0000_0020);
+      check_irq("ILLEGAL_OP set, enable set again");
+      clear_status(32'h0000_0020);
+      check_irq("ILLEGAL_OP cleared");
+      if (axil_irq !== 1'b0)
+        fail("axil_irq high after ILLEGAL_OP was cleared");
+
+      // Every enable value with ILLEGAL_OP alone, with the flags of release 1.1, and with all of them
+      push(new_undefined(12));
+      wait_idle(5000);
+      clear_status(32'h0000_0008);
+      sweep_enables("ILLEGAL_OP alone");
+      clear_status(32'h0000_0020);
+      op_shift(OP_L2L, 1, 0, 0, 0);
+      wait_idle(5000);
+      check_state("L2L at shift 0");
+      framing_load(1);
+      core_reset_idle();
+      sweep_enables("flags of release 1.1");
+      clear_status(32'h0000_0002);
+      push(new_undefined(13));
+      wait_idle(5000);
+      core_reset_idle();
+      sweep_enables("every flag");
+      clear_status(32'h0000_001E);
+      check_state("flags of release 1.1 cleared");
+      sweep_enables("ILLEGAL_OP left alone");
+
+      // The interrupt rises on the same aclk edge for DONE and for ILLEGAL_OP
+      clear_status(32'h0000_0028);
+      reg_write(REG_IRQ_ENABLE, 32'h0000_0008);
+      irq_latency(6, latency_done);
+      clear_status(32'h0000_0028);
+      reg_write(REG_IRQ_ENABLE, 32'h0000_0020);
+      irq_latency(15, latency_illegal);
+      note($sformatf("axil_irq %0d cycles after the PUSH from DONE, %0d from ILLEGAL_OP", latency_done,
+                     latency_illegal));
+      if (latency_illegal != latency_done)
+        fail("ILLEGAL_OP raised axil_irq on another edge than DONE (interface 4.1)");
+      check_state("interrupt latency");
+    endtask
+
+    // A one-tensor LOAD whose transfer lacks in_last on its last beat, leaving FRAMING set
+    task automatic framing_load(input int address);
+      int id;
+      stage_tensor_random(2);
+      id = make_load(0, address, 1);
+      enqueue_input(id);
+      foreach (in_queue[k])
+        in_queue[k].last = 1'b0;
+      push(id);
+      wait_input_sent(2000);
+      wait_clk(100);
+    endtask
+
+    // ==========================================================================
+    // Test: register map revision
+    // ==========================================================================
+
+    task automatic test_revision();
+      logic [31:0] status;
+      logic [31:0] data;
+      logic [1:0] response;
+      restart(aclk_phase);
+      reg_read(REG_STATUS, status);
+      note($sformatf("STATUS %h", status));
+      if (status[31:28] !== 4'(REVISION))
+        fail($sformatf("STATUS %h: REVISION %0d, expected %0d (interface 4.1)", status, status[31:28], REVISION));
+      if (status[27:12] !== 16'h0)
+        fail($sformatf("STATUS %h: bits 27:12 not zero", status));
+      reg_write(REG_STATUS, 32'hF000_0000);
+      reg_expect(REG_STATUS, revision_bits(REVISION), 32'hF000_0000, "REVISION after a write of ones");
+
+      // ID keeps the value of release 1.1, LANES in bits 7:0
+      reg_read(REG_ID, data);
+      if (data !== ID_VALUE || data[7:0] !== 8'(LANES))
+        fail($sformatf("ID %h, expected %h (interface 4.1)", data, ID_VALUE));
+      reg_write_resp(REG_ID, 32'h0000_0000, SLVERR);
+      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a refused write");
+
+      // Through a core reset and an aclk reset, read in the first cycle after each
+      @(posedge clk);
+      drive_core_reset(1'b0);
+      wait_clk(12);
+      @(posedge aclk);
+      drive_core_reset(1'b1);
+      axi_read(REG_STATUS, 0, 0, 1'b1, data, response);
+      if (data[31:28] !== 4'(REVISION) || response !== OKAY)
+        fail($sformatf("STATUS %h response %b in the first cycle after a core reset", data, response));
+      clear_status(32'h0000_0002);
+      axil_reset_pulse(1'b1, status);
+      axi_read(REG_ID, 0, 0, 1'b0, data, response);
+      if (data !== ID_VALUE || response !== OKAY)
+        fail($sformatf("ID %h response %b after an aclk reset", data, response));
+      @(posedge aclk);
+      drive_axil_reset(1'b0);
+      axi_quiet();
+      repeat (10) @(posedge aclk);
+      drive_axil_reset(1'b1);
+      axi_read(REG_STATUS, 0, 0, 1'b1, data, response);
+      if (data[31:28] !== 4'(REVISION) || response !== OKAY)
+        fail($sformatf("STATUS %h response %b in the first cycle after an aclk reset", data, response));
+      check_state("after both resets");
+    endtask
+
+    // ==========================================================================
+    // Test: ILLEGAL_OP through a reset of clk alone
+    // ==========================================================================
+
+    task automatic test_illegal_core_reset();
+      logic [31:0] status;
+      logic [31:0] completed;
+      logic [1:0] response;
+      int dropped;
+      int kept;
+      int base;
+      int id_a;
+      int id_undefined;
+      longint taken_base;
+      for (int phase = 0; phase < 2; phase++) begin
+        restart(phase);
+        note($sformatf("aclk phase %0d", phase));
+        for (int l = 0; l < 16; l++)
+          set_scale(l, 17 + l % 4);
+        reg_write(REG_IRQ_ENABLE, 32'h0000_0020);
+        load_random_brick(0, 64, 2);
+        push(new_undefined(6 + phase));
+        wait_idle(5000);
+        check_state("undefined descriptor before a core reset");
+
+        // ---- Mid traffic: LOAD A cut during its input, M2M and L2L queued behind it
+        in_pause = 1'b1;
+        for (int a = 0; a < 64; a++)
+          stage_tensor_random(2);
+        id_a = make_load(0, 0, 64);
+        enqueue_input(id_a);
+        push(id_a);
+        push(new_descriptor(OP_M2M, 1, 0, 0, 0, stim32(), stim32(), stim32()));
+        push(new_descriptor(OP_L2L, 2, 0, 0, 0, stim32(), stim32(), stim32()));
+        taken_base = in_beats_taken;
+        in_pause = 1'b0;
+        wait (in_beats_taken >= taken_base + 90);
+        @(posedge clk);
+        drive_core_reset(1'b0);
+        park_input();
+        wait_clk(6);
+
+        // During the reset: flag and enable kept, interrupt high
+        read_status(status);
+        if (status[ST_CORE_RESET] !== 1'b1 || status[ST_ILLEGAL_OP] !== 1'b1 || status[10:8] !== 3'd2)
+          fail($sformatf("STATUS %h during a core reset, expected CORE_RESET, ILLEGAL_OP and two queued", status));
+        reg_expect(REG_IRQ_ENABLE, 32'h0000_0020, IRQ_MASK, "IRQ_ENABLE during a core reset");
+        wait_clk(6);
+        if (axil_irq !== 1'b1)
+          fail("axil_irq low with ILLEGAL_OP set and enabled during a core reset");
+
+        // An undefined descriptor waits in DESC0 to DESC3 for a PUSH in the first cycle after the reset
+        id_undefined = new_undefined(8 + phase);
+        for (int w = 0; w < 4; w++)
+          reg_write(REG_DESC0 + 8'(4 * w), descs[id_undefined].words[w]);
+        wait_clk(10);
+        @(posedge aclk);
+        drive_core_reset(1'b1);
+        pend.push_back(id_undefined);
+        axi_write(REG_PUSH, 32'h0, 4'b1111, 0, 0, 0, 1'b1, response);
+        if (response !== OKAY)
+          fail("PUSH in the first aclk cycle after a core reset refused");
+        core_reset_bookkeeping(3, 1'b1, dropped);
+        read_status(status);
+        if (status[ST_CORE_RESET] !== 1'b1 || status[ST_ILLEGAL_OP] !== 1'b1 || status[10:8] !== 3'd3)
+          fail($sformatf("STATUS %h after a core reset, expected CORE_RESET, ILLEGAL_OP and three queued", status));
+        reg_expect(REG_IRQ_ENABLE, 32'h0000_0020, IRQ_MASK, "IRQ_ENABLE after a core reset");
+        wait_input_sent(3000);
+        check_counters_during_core_reset();
+
+        // Cleared while CORE_RESET holds the queue, set again by the undefined descriptor once it runs
+        clear_status(32'h0000_0020);
+        expect_illegal(1'b0, "ILLEGAL_OP cleared while CORE_RESET holds the queue");
+        check_irq("ILLEGAL_OP cleared while CORE_RESET holds the queue");
+        clear_status(32'h0000_0002);
+        unpark_input();
+        wait_idle(20000);
+        check_state("undefined descriptor queued across a core reset");
+        if (axil_irq !== 1'b1)
+          fail("axil_irq low with ILLEGAL_OP set again");
+
+        // ---- Idle core resets after odd and even numbers of undefined descriptors: nothing raised
+        for (int k = 0; k < 2; k++) begin
+          push(new_undefined(10 + k));
+          wait_idle(5000);
+          clear_status(32'h0000_0028);
+          core_reset_idle();
+          check_no_activity(300, "idle core reset with CORE_RESET set");
+          expect_illegal(1'b0, "idle core reset");
+          clear_status(32'h0000_0002);
+          check_no_activity(300, "after an idle core reset");
+          check_state("after an idle core reset");
+        end
+
+        // ---- Core resets swept across the completion: counted and flagged together or not at all
+        for (int offset = 0; offset < 24; offset++) begin
+          clear_status(32'h0000_0028);
+          base = exp_completed;
+          id_undefined = new_undefined(6 + offset % 10);
+          push(id_undefined);
+          wait_clk(offset);
+          @(posedge clk);
+          drive_core_reset(1'b0);
+          wait_clk(RESET_LATENCY + 9);
+          queue_count(kept);
+          @(posedge aclk);
+          drive_core_reset(1'b1);
+          clear_status(32'h0000_0002);
+          wait_idle(5000);
+          reg_read(REG_COMPLETED, completed);
+          read_status(status);
+          if (int'(completed[15:0]) == base + 1 && status[ST_ILLEGAL_OP] === 1'b1) begin
+            exp_completed = base + 1;
+            exp_illegal = 1'b1;
+            exp_done = 1'b1;
+          end else if (int'(completed[15:0]) == base && status[ST_ILLEGAL_OP] === 1'b0 && kept == 0) begin
+            exp_completed = base;
+            exp_illegal = 1'b0;
+            exp_done = 1'b0;
+          end else begin
+            fail($sformatf("core reset %0d cycles after a PUSH: COMPLETED %0d from %0d, STATUS %h, %0d queued (spec 13.2)",
+                           offset, completed[15:0], base, status, kept));
+          end
+          check_state($sformatf("core reset %0d cycles after a PUSH", offset));
+        end
+      end
+    endtask
+
+    // ==========================================================================
+    // Test: ILLEGAL_OP through a reset of aclk alone
+    // ==========================================================================
+
+    // aclk reset alone, then IRQ_ENABLE written with bit 5 in the first cycle after it
+    task automatic axil_reset_enable();
+      logic [1:0] response;
+      @(posedge aclk);
+      drive_axil_reset(1'b0);
+      axi_quiet();
+      repeat (10) @(posedge aclk);
+      drive_axil_reset(1'b1);
+      for (int l = 0; l < 16; l++)
+        scale_shadow[l] = 0;
+      exp_completed = 0;
+      exp_batches = 0;
+      exp_saturated = 1'b0;
+      exp_done = 1'b0;
+      exp_illegal = 1'b0;
+      axi_write(REG_IRQ_ENABLE, 32'h0000_0020, 4'b1111, 0, 0, 0, 1'b1, response);
+      if (response !== OKAY)
+        fail("IRQ_ENABLE write in the first cycle after an aclk reset refused");
+      reg_expect(REG_IRQ_ENABLE, 32'h0000_0020, 32'hFFFF_FFFF, "IRQ_ENABLE written in the first cycle");
+    endtask
+
+    task automatic test_illegal_axil_reset();
+      logic [31:0] status;
+      logic [31:0] completed;
+      logic [1:0] response;
+      longint batches;
+      int id_m;
+      int id_undefined;
+      for (int phase = 0; phase < 2; phase++) begin
+        restart(phase);
+        note($sformatf("aclk phase %0d", phase));
+        for (int l = 0; l < 16; l++)
+          set_scale(l, 17);
+        load_random_brick(0, 64, 2);
+        wait_idle(5000);
+
+        // ---- Idle aclk resets after odd and even numbers of undefined descriptors: flag and enable cleared
+        for (int k = 0; k < 2; k++) begin
+          reg_write(REG_IRQ_ENABLE, 32'h0000_0020);
+          push(new_undefined(6 + k));
+          wait_idle(5000);
+          check_state("before an idle aclk reset");
+          if (axil_irq !== 1'b1)
+            fail("axil_irq low with ILLEGAL_OP set and enabled");
+          axil_reset_pulse(k == 0, status);
+          if ((status & STATUS_MASK) !== 32'h0000_0000)
+            fail($sformatf("STATUS %h after an aclk reset, expected 0 (interface 8)", status));
+          check_axil_reset_values("after an idle aclk reset");
+          check_no_activity(600, "after an idle aclk reset");
+          check_state("after an idle aclk reset");
+          if (axil_irq !== 1'b0)
+            fail("axil_irq high after an aclk reset");
+          for (int l = 0; l < 16; l++)
+            set_scale(l, 17);
+        end
+
+        // ---- Mid traffic: M2M running with its output held, L2L and an undefined descriptor queued
+        reg_write(REG_IRQ_ENABLE, 32'h0000_0020);
+        push(new_undefined(8));
+        wait_idle(5000);
+        out_mode = OUT_HOLD;
+        id_m = new_descriptor(OP_M2M, 4, 0, 0, 0, stim32(), stim32(), stim32());
+        push(id_m);
+        push(new_descriptor(OP_L2L, 4, 0, 0, 0, stim32(), stim32(), stim32()));
+        push(new_undefined(9));
+        read_batches(batches);
+        while (batches < exp_batches + 3)
+          read_batches(batches);
+        read_status(status);
+        if (status[10:8] !== 3'd2 || status[ST_ILLEGAL_OP] !== 1'b1)
+          fail($sformatf("STATUS %h with one running and two queued, ILLEGAL_OP set", status));
+        @(posedge aclk);
+        drive_axil_reset(1'b0);
+        axi_quiet();
+        repeat (10) @(posedge aclk);
+        drive_axil_reset(1'b1);
+        for (int l = 0; l < 16; l++)
+          scale_shadow[l] = 0;
+        exp_completed = 0;
+        exp_saturated = 1'b0;
+        exp_done = 1'b0;
+        exp_illegal = 1'b0;
+        axi_read(REG_STATUS, 0, 0, 1'b1, status, response);
+        if (response !== OKAY)
+          fail("read in the first cycle after an aclk reset refused");
+        if (status[ST_ILLEGAL_OP] !== 1'b0 || status[10:8] !== 3'd0 || status[ST_BUSY] !== 1'b1)
+          fail($sformatf("STATUS %h after an aclk reset with a running M2M, expected BUSY alone (interface 8)",
+                         status));
+        check_axil_reset_values("after an aclk reset in mid traffic");
+        if (axil_irq !== 1'b0)
+          fail("axil_irq high after an aclk reset in mid traffic");
+
+        // The queued L2L and undefined descriptor are gone; the M2M is sent
+        void'(pend.pop_back());
+        void'(pend.pop_back());
+        read_batches(batches);
+        exp_batches = batches;
+        wait_clk(200);
+        out_mode = OUT_ALWAYS;
+        wait_outputs(5000);
+        read_batches(batches);
+        exp_batches = batches;
+        check_no_activity(600, "after the running M2M, with the queue emptied");
+        for (int l = 0; l < 16; l++)
+          set_scale(l, 17);
+        check_state("after an aclk reset in mid traffic");
+
+        // An undefined descriptor after the reset is flagged and counted
+        reg_write(REG_IRQ_ENABLE, 32'h0000_0020);
+        push(new_undefined(10));
+        wait_idle(5000);
+        check_state("undefined descriptor after an aclk reset");
+        if (axil_irq !== 1'b1)
+          fail("axil_irq low with ILLEGAL_OP set after an aclk reset");
+
+        // ---- aclk resets swept across the completion: never counted or flagged, and the next one is
+        for (int offset = 0; offset < 16; offset++) begin
+          clear_status(32'h0000_0028);
+          id_undefined = new_undefined(6 + offset % 10);
+          push(id_undefined);
+          wait_clk(offset);
+          axil_reset_enable();
+          void'(pend.pop_back());
+          reg_read(REG_COMPLETED, completed);
+          read_status(status);
+          if (completed[15:0] !== 16'd0 || (status & STATUS_MASK) !== 32'h0)
+            fail($sformatf("aclk reset %0d cycles after a PUSH: COMPLETED %0d, STATUS %h, expected 0 (spec 13.2)",
+                           offset, completed[15:0], status));
+          push(new_undefined(15 - offset % 10));
+          wait_idle(5000);
+          check_state($sformatf("undefined descriptor after an aclk reset %0d cycles after a PUSH", offset));
+          if (axil_irq !== 1'b1)
+            fail("axil_irq low with ILLEGAL_OP set and enabled in the first cycle");
+        end
+      end
+    endtask
+
+
+    // ==========================================================================
+    // Test: every ILLEGAL_OP sequence in one run
+    // ==========================================================================
+    // The sign-off takes at most twelve runs of a bench, so the design description lists this one
+    // run and each sequence stays available under its own name.
+
+    task automatic test_illegal();
+      test_illegal_ops();
+      test_illegal_clear();
+      test_illegal_irq();
+      test_illegal_traffic();
+      test_illegal_core_reset();
+      test_illegal_axil_reset();
+      test_revision();
+    endtask
 
   endclass
 
@@ -2666,6 +3490,14 @@
       "core_reset":   begin watchdog_cycles = 150000 * STEPS / 5; tests.test_core_reset(); end
       "axil_reset":   begin watchdog_cycles = 100000 * STEPS / 5; tests.test_axil_reset(); end
       "registers":    begin watchdog_cycles = 100000 * STEPS / 5; tests.test_registers(); end
+      "illegal":      begin watchdog_cycles = 400000 * STEPS / 5; tests.test_illegal(); end
+      "illegal_ops":  begin watchdog_cycles = 100000 * STEPS / 5; tests.test_illegal_ops(); end
+      "illegal_traffic": begin watchdog_cycles = 150000 * STEPS / 5; tests.test_illegal_traffic(); end
+      "illegal_clear": begin watchdog_cycles = 60000 * STEPS / 5; tests.test_illegal_clear(); end
+      "illegal_irq":  begin watchdog_cycles = 60000 * STEPS / 5; tests.test_illegal_irq(); end
+      "revision":     begin watchdog_cycles = 60000 * STEPS / 5; tests.test_revision(); end
+      "illegal_core_reset": begin watchdog_cycles = 100000 * STEPS / 5; tests.test_illegal_core_reset(); end
+      "illegal_axil_reset": begin watchdog_cycles = 100000 * STEPS / 5; tests.test_illegal_axil_reset(); end
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     note($sformatf("%0d cycles, %0d input beats, %0d output transfers", cycle, in_beats_taken, out_transfers));
--- a/tb/fme_tb_model_pkg.sv
+++ b/tb/fme_tb_model_pkg.sv
@@ -571,4 +571,20 @@
     return op >= OP_P2M && op <= OP_L2P;
   endfunction
 
+  // ==========================================================================
+  // Register map revision
+  // ==========================================================================
+
+  // STATUS bits 31:28, 0 before release 1.2
+  localparam int REVISION = 1;
+
+  function automatic logic [31:0] revision_bits(input int revision);
+    return {4'(revision), 28'd0};
+  endfunction
+
+  // Operation codes that complete at once and set ILLEGAL_OP
+  function automatic bit sets_illegal_op(input int op);
+    return op > OP_L2P && op < 16;
+  endfunction
+
 endpackage
