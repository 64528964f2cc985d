Release 1.2 of halmstad_xc, applied by make to a copy of the release 1.1 sources.
Every event counter holds at 0xFFFF instead of wrapping, and ID reads 0x48580002.
The model and testbench follow. The errors run drives two conflict counters past
0xFFFF and gives every port a CRC error, and xc_event_counter_tb tests the counter.

diff --git a/model/halmstad_xc_model.sv b/model/halmstad_xc_model.sv
index 6ff4108..85c02ff 100644
--- a/model/halmstad_xc_model.sv
+++ b/model/halmstad_xc_model.sv
@@ -27,7 +27,7 @@ package halmstad_xc_model;
   localparam logic [11:0] REG_CONFLICT_COUNT = 12'h4C0;
   localparam logic [11:0] REG_UNDERRUN_COUNT = 12'h4E0;
   localparam logic [11:0] REG_SLIP_COUNT = 12'h500;
-  localparam logic [31:0] ID_VALUE = 32'h4858_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4858_0002;
 
   localparam int STATUS_ACTIVE_IDX = 0;
   localparam int STATUS_SWAP_PENDING = 1;
@@ -81,6 +81,17 @@ package halmstad_xc_model;
     return crc ^ 32'hFFFF_FFFF;
   endfunction
 
+  // saturating event counters
+  localparam int COUNT_MAX = 65535;
+
+  function automatic int counter_value(int events);
+    return events > COUNT_MAX ? COUNT_MAX : events;
+  endfunction
+
+  function automatic bit counter_moves(int events_before, int events_after);
+    return counter_value(events_before) != counter_value(events_after);
+  endfunction
+
   function automatic int clamp_capacity(int capacity);
     return capacity > FULL_CAPACITY ? FULL_CAPACITY : capacity;
   endfunction
diff --git a/rtl/xc_ahb_slave.v b/rtl/xc_ahb_slave.v
index 5357ba9..a01dfa8 100644
--- a/rtl/xc_ahb_slave.v
+++ b/rtl/xc_ahb_slave.v
@@ -34,7 +34,7 @@ module xc_ahb_slave (
     input  wire [7:0]   irq_set
 );
 
-    localparam [31:0] ID_VALUE = 32'h4858_0001;
+    localparam [31:0] ID_VALUE = 32'h4858_0002;
 
     reg         hreadyout_q;
     reg         hresp_q;
diff --git a/rtl/xc_event_counter.v b/rtl/xc_event_counter.v
index c082ec6..62f4cad 100644
--- a/rtl/xc_event_counter.v
+++ b/rtl/xc_event_counter.v
@@ -13,7 +13,7 @@ module xc_event_counter (
         if (!rst_n) begin
             count <= 16'd0;
             count_gray <= 16'd0;
-        end else if (event_pulse) begin
+        end else if (event_pulse & (count != 16'hFFFF)) begin
             count <= count_next;
             count_gray <= count_next ^ (count_next >> 1);
         end
diff --git a/tb/halmstad_xc_tb.sv b/tb/halmstad_xc_tb.sv
index 928a0f8..38f8265 100644
--- a/tb/halmstad_xc_tb.sv
+++ b/tb/halmstad_xc_tb.sv
@@ -1009,28 +1009,28 @@ module halmstad_xc_tb;
     logic [31:0] value;
     for (int p = 0; p < PORTS; p++) begin
       ahb_read(REG_CRC_ERR_COUNT + 12'(4 * p), value);
-      if (int'(value[15:0]) != crc_errors_expected[p])
-        fail($sformatf("CRC_ERR_COUNT[%0d] reads %0d, expected %0d", p, value[15:0], crc_errors_expected[p]));
+      if (int'(value[15:0]) != counter_value(crc_errors_expected[p]))
+        fail($sformatf("CRC_ERR_COUNT[%0d] reads %0d, expected %0d", p, value[15:0], counter_value(crc_errors_expected[p])));
       ahb_read(REG_ALIGN_ERR_COUNT + 12'(4 * p), value);
-      if (align_at_least[p] && int'(value[15:0]) < align_errors_expected[p])
-        fail($sformatf("ALIGN_ERR_COUNT[%0d] reads %0d, expected at least %0d", p, value[15:0], align_errors_expected[p]));
-      if (!align_at_least[p] && int'(value[15:0]) != align_errors_expected[p])
-        fail($sformatf("ALIGN_ERR_COUNT[%0d] reads %0d, expected %0d", p, value[15:0], align_errors_expected[p]));
+      if (align_at_least[p] && int'(value[15:0]) < counter_value(align_errors_expected[p]))
+        fail($sformatf("ALIGN_ERR_COUNT[%0d] reads %0d, expected at least %0d", p, value[15:0], counter_value(align_errors_expected[p])));
+      if (!align_at_least[p] && int'(value[15:0]) != counter_value(align_errors_expected[p]))
+        fail($sformatf("ALIGN_ERR_COUNT[%0d] reads %0d, expected %0d", p, value[15:0], counter_value(align_errors_expected[p])));
       if (!underrun_unknown) begin
         ahb_read(REG_UNDERRUN_COUNT + 12'(4 * p), value);
-        if (int'(value[15:0]) != underrun_grids[p])
-          fail($sformatf("UNDERRUN_COUNT[%0d] reads %0d, expected %0d", p, value[15:0], underrun_grids[p]));
+        if (int'(value[15:0]) != counter_value(underrun_grids[p]))
+          fail($sformatf("UNDERRUN_COUNT[%0d] reads %0d, expected %0d", p, value[15:0], counter_value(underrun_grids[p])));
       end
       if (check_conflicts) begin
         ahb_read(REG_CONFLICT_COUNT + 12'(4 * p), value);
-        if (int'(value[15:0]) != conflicts_expected[p])
-          fail($sformatf("CONFLICT_COUNT[%0d] reads %0d, expected %0d", p, value[15:0], conflicts_expected[p]));
+        if (int'(value[15:0]) != counter_value(conflicts_expected[p]))
+          fail($sformatf("CONFLICT_COUNT[%0d] reads %0d, expected %0d", p, value[15:0], counter_value(conflicts_expected[p])));
       end
     end
     if (check_slips) begin
       ahb_read(REG_SLIP_COUNT, value);
-      if (int'(value[15:0]) != skipped_grids)
-        fail($sformatf("SLIP_COUNT reads %0d, expected %0d", value[15:0], skipped_grids));
+      if (int'(value[15:0]) != counter_value(skipped_grids))
+        fail($sformatf("SLIP_COUNT reads %0d, expected %0d", value[15:0], counter_value(skipped_grids)));
     end
   endtask
 
@@ -2264,6 +2264,17 @@ module halmstad_xc_tb;
     wait_rad(4);
     if (ahb_irq) fail("ahb_irq high after CRC_ERR was cleared");
 
+    // one crc error on each of the other ports
+    for (int p = 0; p < PORTS; p++) begin
+      if (p == 2) continue;
+      port_bad_crc[p] = 1'b1;
+      crc_errors_expected[p] = 1;
+    end
+    wait_grids(3);
+    check_counters(1'b0, 1'b0);
+    check_irq(8'h04, 8'hFF, "after a CRC error on every other port");
+    ahb_write(REG_IRQ_STATUS, 32'h0000_0004);
+
     // missing grid start at an unchanged offset, on each port alone
     for (int p = 0; p < PORTS; p++) begin
       port_skip_start[p] = 1'b1;
@@ -2457,6 +2468,85 @@ module halmstad_xc_tb;
     check_counters(1'b1, 1'b1);
   endtask
 
+  // Outputs 0 to 2 read one bank and outputs 3 to 5 another in every slot, so
+  // each of the two conflict counters takes one event a slot time and passes
+  // 0xFFFF after about 1,024 grids.
+  task automatic counter_saturation();
+    int capacity [PORTS];
+    xc_map map;
+    xc_map clean;
+    logic [31:0] value;
+    int banks [2];
+    int bank;
+    int lead;
+    int trail;
+    int at_clear [PORTS];
+    bit moved;
+
+    banks[0] = rng.below(PORTS);
+    banks[1] = (banks[0] + 1 + rng.below(PORTS - 1)) % PORTS;
+    fill_capacity(capacity, FULL_CAPACITY);
+    map = new_table("saturating", capacity);
+    for (int j = 0; j < SLOTS; j++) begin
+      for (int o = 0; o < PORTS; o++) begin
+        if (o < 6) begin
+          bank = banks[o / 3];
+        end else begin
+          do bank = rng.below(PORTS); while (bank == banks[0] || bank == banks[1]);
+        end
+        map.set_entry(o, j, source_entry(rng, port_offset, bank, pick_source_slot(rng, port_offset[bank])));
+      end
+    end
+    step_capacity(map);
+    if (map.rule_break(port_offset, 1'b1) != "") fail({"bench: saturating table ", map.rule_break(port_offset, 1'b1)});
+    note($sformatf("banks %0d and %0d read three times in every slot", banks[0], banks[1]));
+    ahb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_CONFLICT);
+    swap_now(map, 2);
+    lead = conflicts_expected[banks[0]] >= conflicts_expected[banks[1]] ? banks[0] : banks[1];
+    trail = lead == banks[0] ? banks[1] : banks[0];
+
+    // counting, three grids short of 0xFFFF
+    wait_grids((COUNT_MAX - conflicts_expected[lead]) / SLOTS - 3);
+    ahb_read(REG_CONFLICT_COUNT + 12'(4 * lead), value);
+    if (int'(value[15:0]) > conflicts_expected[lead] || int'(value[15:0]) + 2 * SLOTS < conflicts_expected[lead])
+      fail($sformatf("CONFLICT_COUNT[%0d] reads %0d, expected %0d less up to two grids", lead, value[15:0], conflicts_expected[lead]));
+    ahb_write(REG_IRQ_STATUS, 32'h1 << IRQ_CONFLICT);
+    wait_grids(1);
+    check_irq(8'h01, 8'h01, "one grid before the conflict counters reach 0xFFFF");
+
+    // held at 0xFFFF, three grids past the 65,536th event
+    wait_grids((COUNT_MAX + 1 + 3 * SLOTS - conflicts_expected[trail] + SLOTS - 1) / SLOTS);
+    foreach (banks[i])
+      ahb_expect_value(REG_CONFLICT_COUNT + 12'(4 * banks[i]), 32'hFFFF_FFFF, 32'h0000_FFFF, $sformatf("CONFLICT_COUNT[%0d] past 65,535 conflicts", banks[i]));
+
+    // no interrupt from a held count
+    ahb_write(REG_IRQ_STATUS, 32'hFF);
+    at_clear = conflicts_expected;
+    wait_grids(4);
+    moved = 1'b0;
+    foreach (at_clear[b]) moved |= counter_moves(at_clear[b], conflicts_expected[b]);
+    check_irq(8'(moved), 8'h01, "while the conflict counters hold at 0xFFFF");
+    if (ahb_irq != moved) fail($sformatf("ahb_irq %b with conflicts at a held count and only CONFLICT enabled", ahb_irq));
+    foreach (banks[i])
+      ahb_expect_value(REG_CONFLICT_COUNT + 12'(4 * banks[i]), 32'hFFFF_FFFF, 32'h0000_FFFF, $sformatf("CONFLICT_COUNT[%0d] after four more grids of conflicts", banks[i]));
+    ahb_write(REG_IRQ_ENABLE, 32'hFF);
+
+    clean = new_table("clean after saturation", capacity);
+    step_capacity(clean);
+    swap_now(clean, 2);
+    wait_grids(2);
+    check_counters(1'b1, 1'b1);
+
+    // only the core reset clears them, and the fall to zero sets CONFLICT
+    ahb_write(REG_IRQ_STATUS, 32'hFF);
+    core_reset(10);
+    foreach (conflicts_expected[b]) conflicts_expected[b] = 0;
+    skipped_grids = 0;
+    wait_grids(2);
+    check_irq(8'h01, 8'h01, "after a core reset cleared the saturated conflict counters");
+    check_counters(1'b1, 1'b1);
+  endtask
+
   // Start words and truncated grids around a change of offset, and a swap
   // that releases a port in the grid after it moved. The table entries that
   // read ports 1 to 3 are placed by hand so that each port's old words are read
@@ -2685,8 +2775,10 @@ module halmstad_xc_tb;
   initial begin
     wait (run_ready);
     if (test_name == "errors") begin
+      watchdog_us = 200.0;
       run_errors();
       restart_every_port();
+      counter_saturation();
       run_finished = 1'b1;
     end
   end
diff --git a/tb/xc_event_counter_tb.sv b/tb/xc_event_counter_tb.sv
new file mode 100644
index 0000000..ff41909
--- /dev/null
+++ b/tb/xc_event_counter_tb.sv
@@ -0,0 +1,167 @@
+module xc_event_counter_tb;
+
+  import halmstad_xc_model::*;
+
+  // Every event counter of the block (CRC_ERR_COUNT, ALIGN_ERR_COUNT,
+  // CONFLICT_COUNT, UNDERRUN_COUNT and SLIP_COUNT) is an xc_event_counter, so
+  // the instances here differ only in the spacing of their events.
+  localparam int COUNTERS = 4;
+  localparam int EVERY_CYCLE = 0;
+  localparam int EVERY_OTHER = 1;
+  localparam int RANDOM_GAPS = 2;
+  localparam int BURSTS = 3;
+
+  logic clk = 1'b0;
+  logic rst_n = 1'b0;
+  logic [COUNTERS-1:0] event_pulse = '0;
+  wire [15:0] count_gray [COUNTERS];
+
+  real period_ns = 1.0;
+  int seed = 1;
+  xc_random rng;
+
+  int error_count = 0;
+  string first_error = "";
+
+  function automatic void fail(string message);
+    error_count++;
+    if (error_count == 1) first_error = message;
+    if (error_count <= 20) $display("ERROR %0.3f ns: %s", $realtime, message);
+  endfunction
+
+  genvar k;
+  generate
+    for (k = 0; k < COUNTERS; k++) begin : g_counter
+      xc_event_counter u_counter (
+        .clk         (clk),
+        .rst_n       (rst_n),
+        .event_pulse (event_pulse[k]),
+        .count_gray  (count_gray[k])
+      );
+    end
+  endgenerate
+
+  initial begin
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("period_ns=%f", period_ns));
+    rng = new(longint'(seed) * 7919 + 17);
+    forever begin
+      #(period_ns / 2.0) clk = 1'b1;
+      #(period_ns / 2.0) clk = 1'b0;
+    end
+  end
+
+  // reference counts
+  int events [COUNTERS];
+  int held [COUNTERS];
+
+  function automatic logic [15:0] gray_of(int events_seen);
+    logic [15:0] value;
+    value = 16'(counter_value(events_seen));
+    return value ^ (value >> 1);
+  endfunction
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      foreach (events[i]) events[i] = 0;
+    end else begin
+      for (int i = 0; i < COUNTERS; i++) begin
+        if (event_pulse[i]) begin
+          if (counter_value(events[i]) == COUNT_MAX) held[i]++;
+          events[i]++;
+        end
+      end
+    end
+  end
+
+  // Gray output against the reference, half a cycle after each edge
+  always @(negedge clk) begin
+    for (int i = 0; i < COUNTERS; i++) begin
+      if (count_gray[i] !== gray_of(events[i]))
+        fail($sformatf("counter %0d shows Gray %h after %0d events, expected %h", i, count_gray[i], events[i], gray_of(events[i])));
+    end
+  end
+
+  // event spacing, and the count at which each counter's events stop
+  int gap [COUNTERS];
+  int stop_at [COUNTERS];
+  logic [COUNTERS-1:0] pattern;
+
+  always @(negedge clk) begin
+    pattern[EVERY_CYCLE] = 1'b1;
+    pattern[EVERY_OTHER] = !event_pulse[EVERY_OTHER];
+    pattern[RANDOM_GAPS] = gap[RANDOM_GAPS] == 0;
+    if (gap[RANDOM_GAPS] == 0) gap[RANDOM_GAPS] = rng.below(4);
+    else gap[RANDOM_GAPS]--;
+    pattern[BURSTS] = gap[BURSTS] > 0;
+    if (gap[BURSTS] == 0) gap[BURSTS] = rng.chance(50) ? rng.range(1, 20) : -rng.range(20, 60);
+    else if (gap[BURSTS] > 0) gap[BURSTS]--;
+    else gap[BURSTS]++;
+    for (int i = 0; i < COUNTERS; i++)
+      event_pulse[i] <= pattern[i] && events[i] < stop_at[i];
+  end
+
+  task automatic run_to(int target);
+    bit reached;
+    foreach (stop_at[i]) stop_at[i] = target;
+    do begin
+      @(negedge clk);
+      reached = 1'b1;
+      foreach (events[i]) if (events[i] < target) reached = 1'b0;
+    end while (!reached);
+    repeat (20) @(negedge clk);
+  endtask
+
+  // asynchronous reset away from the clock edges, with events still arriving
+  task automatic pulse_reset(string when);
+    foreach (stop_at[i]) stop_at[i] = COUNT_MAX + 100_000;
+    @(posedge clk);
+    #(period_ns * (0.1 + 0.3 * real'(rng.below(100)) / 100.0));
+    rst_n = 1'b0;
+    #(period_ns * 0.05);
+    foreach (count_gray[i])
+      if (count_gray[i] !== 16'h0000) fail($sformatf("counter %0d shows Gray %h with rst_n low %s", i, count_gray[i], when));
+    repeat (3) @(negedge clk);
+    foreach (count_gray[i])
+      if (count_gray[i] !== 16'h0000) fail($sformatf("counter %0d shows Gray %h three cycles into a reset %s", i, count_gray[i], when));
+    #(period_ns * 0.2);
+    rst_n = 1'b1;
+  endtask
+
+  initial begin
+    #(period_ns * 4.3);
+    foreach (count_gray[i])
+      if (count_gray[i] !== 16'h0000) fail($sformatf("counter %0d shows Gray %h in reset", i, count_gray[i]));
+    @(negedge clk);
+    rst_n = 1'b1;
+
+    // two short of the top, held there without events
+    run_to(COUNT_MAX - 2);
+
+    // through FFFF, and held with a thousand further events
+    run_to(COUNT_MAX + 1000);
+    foreach (count_gray[i])
+      if (count_gray[i] !== 16'h8000) fail($sformatf("counter %0d shows Gray %h after 1,000 events past FFFF, expected 8000", i, count_gray[i]));
+    foreach (held[i])
+      if (held[i] != 1000) fail($sformatf("counter %0d took %0d events at FFFF, expected 1000", i, held[i]));
+
+    // only the reset clears it, and counting restarts from zero
+    pulse_reset("at FFFF");
+    run_to(300);
+    pulse_reset("in mid-count");
+    run_to(50);
+
+    foreach (events[i]) $display("counter %0d: %0d events since the last reset", i, events[i]);
+    if (error_count == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
+    $finish;
+  end
+
+  // watchdog
+  initial begin
+    #(period_ns * 1_000_000.0);
+    $display("BENCH FAIL watchdog: the counters did not reach their targets in 1,000,000 cycles");
+    $finish;
+  end
+
+endmodule
