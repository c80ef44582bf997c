diff -ruN base/rtl/core_registers.sv work/rtl/core_registers.sv
--- base/rtl/core_registers.sv
+++ work/rtl/core_registers.sv
@@ -15,6 +15,8 @@
 
   // settings
   output logic run,
+  output logic west_off,
+  output logic east_off,
   output logic [17:0] hit_threshold,
   output logic [15:0] bin_threshold,
   output logic [9:0] bin_limit,
@@ -134,7 +136,7 @@
   always_comb begin
     register_read_data = '0;
     case (access_address)
-      REG_CONTROL: register_read_data[0] = run;
+      REG_CONTROL: register_read_data[2:0] = {east_off, west_off, run};
       REG_STATUS: register_read_data[1:0] = {idle, access_error};
       REG_HIT_THRESHOLD: register_read_data[17:0] = hit_threshold;
       REG_BIN_THRESHOLD: register_read_data[15:0] = bin_threshold;
@@ -169,6 +171,8 @@
   always_ff @(posedge settings_clock) begin
     if (reset) begin
       run <= 1'b0;
+      west_off <= 1'b0;
+      east_off <= 1'b0;
       hit_threshold <= '0;
       bin_threshold <= '0;
       bin_limit <= 10'h200;
@@ -178,6 +182,11 @@
         run <= access_write_data[0];
       end
 
+      if (access_write && access_address == REG_CONTROL && idle) begin
+        west_off <= west_off | access_write_data[1];
+        east_off <= east_off | access_write_data[2];
+      end
+
       if (access_write && access_address == REG_HIT_THRESHOLD && idle) begin
         hit_threshold <= access_write_data[17:0];
       end
diff -ruN base/rtl/kampala_bdt.sv work/rtl/kampala_bdt.sv
--- base/rtl/kampala_bdt.sv
+++ work/rtl/kampala_bdt.sv
@@ -53,6 +53,8 @@
 
   // settings and status
   logic run;
+  logic west_off;
+  logic east_off;
   logic [17:0] hit_threshold;
   logic [15:0] bin_threshold;
   logic [9:0] bin_limit;
@@ -206,6 +208,8 @@
     .access_done      (access_done),
     .access_read_data (access_read_data),
     .run              (run),
+    .west_off         (west_off),
+    .east_off         (east_off),
     .hit_threshold    (hit_threshold),
     .bin_threshold    (bin_threshold),
     .bin_limit        (bin_limit),
@@ -299,6 +303,7 @@
     .clk           (clk_core),
     .reset         (core_reset),
     .reset_next    (core_reset_next),
+    .off           (west_off),
     .in_valid      (west_in_valid),
     .in_data       (west_in_data),
     .out_valid     (west_out_valid),
@@ -324,6 +329,7 @@
     .clk           (clk_core),
     .reset         (core_reset),
     .reset_next    (core_reset_next),
+    .off           (east_off),
     .in_valid      (east_in_valid),
     .in_data       (east_in_data),
     .out_valid     (east_out_valid),
diff -ruN base/rtl/neighbor_link.sv work/rtl/neighbor_link.sv
--- base/rtl/neighbor_link.sv
+++ work/rtl/neighbor_link.sv
@@ -4,6 +4,7 @@
   input  logic clk,
   input  logic reset,
   input  logic reset_next,
+  input  logic off,
 
   input  logic in_valid,
   input  logic [63:0] in_data,
@@ -30,6 +31,7 @@
 );
 
   logic received;
+  logic taken;
   logic received_hit;
   logic received_hit_parity;
   logic received_end;
@@ -70,8 +72,11 @@
   assign unused_in_bits = ^{in_data[57:30], in_data[24:22], in_data[3:0]};
   assign unused_send_bits = ^send_word[31:30];
 
+  // off side
+  assign taken = received & ~off;
+
   // halo writes
-  assign halo_write = received & received_hit & ~reset;
+  assign halo_write = taken & received_hit & ~reset;
   assign halo_parity = received_hit_parity;
   assign halo_layer = received_layer;
   assign halo_slot = received_slot;
@@ -86,15 +91,19 @@
       if (credit_spend) begin
         credit[credit_parity] <= 1'b0;
       end
-      if (received & received_release) begin
+      if (taken & received_release) begin
         credit[received_release_parity] <= 1'b1;
       end
       if (release_valid) begin
         end_received[release_parity] <= 1'b0;
       end
-      if (received & received_end) begin
+      if (taken & received_end) begin
         end_received[received_end_parity] <= 1'b1;
       end
+      if (off) begin
+        credit <= 2'b11;
+        end_received <= 2'b11;
+      end
     end
   end
 
@@ -102,7 +111,7 @@
   assign send_any = send_hit | send_end | release_valid;
 
   always_ff @(posedge clk) begin
-    out_valid <= ~reset_next & send_any;
+    out_valid <= ~reset_next & send_any & ~off;
   end
 
   always_ff @(posedge clk) begin
diff -ruN base/tb/kampala_bdt_tb.sv work/tb/kampala_bdt_tb.sv
--- base/tb/kampala_bdt_tb.sv
+++ work/tb/kampala_bdt_tb.sv
@@ -100,6 +100,12 @@
   bit run_value;
   bit run_first_after_reset;
 
+  // the off bits, which the model holds, are known unless a write of CONTROL that
+  // sets one met a change of IDLE or a core reset
+  bit off_known = 1'b1;
+  bit control_idle;
+  bit control_busy;
+
   // the intake as seen at the pins, and the events held
   bit source_in_event;
   bit hit_ready_before;
@@ -233,10 +239,10 @@
         end
       end
       if (west_out_valid === 1'b1) begin
-        west.observe(west_out_data, closed_before, east.ends_sent);
+        west.observe(west_out_data, closed_before, east.ends_for_release());
       end
       if (east_out_valid === 1'b1) begin
-        east.observe(east_out_data, closed_before, west.ends_sent);
+        east.observe(east_out_data, closed_before, west.ends_for_release());
       end
     end
 
@@ -285,6 +291,9 @@
       end else begin
         run_known = 1'b1;
       end
+      model.off = 2'b00;
+      off_known = !(reg_req === 1'b1 && reg_write === 1'b1 && reg_addr == REG_CONTROL
+                    && reg_wdata[2:1] != 2'b00);
       run_value = 1'b0;
       run_first_after_reset = 1'b1;
       access_error = (reg_req === 1'b1 && (memory_address(reg_addr) || setting_address(reg_addr))) ? -1 : 0;
@@ -485,6 +494,8 @@
 
   // host view at each request
   always @(request_raised) begin
+    control_idle = settled_idle();
+    control_busy = !core_in_reset && run_known && run_value;
     if (reg_write && reg_addr == REG_CONTROL) begin
       run_known = 1'b0;
     end
@@ -506,6 +517,7 @@
     quiet = request_quiet && settled_idle() && request_resets == core_resets;
 
     if (write && address == REG_CONTROL) begin
+      control_written(reg_wdata);
       run_known = 1'b1;
       run_value = reg_wdata[0];
       // with hit_valid high the intake may already be full again by the acknowledge
@@ -549,6 +561,11 @@
     if (address == REG_STATUS && write && reg_wdata[0]) begin
       access_error = 0;
     end
+    if (address == REG_CONTROL && !write && off_known && request_resets == core_resets
+        && data !== model.control_value(data[0])) begin
+      fail($sformatf("CONTROL reads %h, bits 2:1 (EAST_OFF, WEST_OFF) should be %b and bits 31:3 0", data,
+                     model.off));
+    end
     if (address == REG_STATUS && !write) begin
       if (busy && data[1] !== 1'b0) begin
         fail($sformatf("STATUS reads %h with %s, IDLE must be 0", data,
@@ -563,6 +580,33 @@
     end
   endfunction
 
+  // A write of CONTROL sets off bits only where IDLE is 1 when it is performed. RUN
+  // set at the request keeps IDLE at 0 until then, and so do events held with RUN
+  // cleared, since no event can start. A write that sets no new bit changes nothing.
+  function automatic void control_written(bit [31:0] data);
+    if ((data[2:1] & ~model.off) == 2'b00) begin
+      return;
+    end
+    if (request_resets != core_resets) begin
+      off_known = 1'b0;
+    end else if (control_idle) begin
+      off_written(data);
+    end else if (!(control_busy || slice_busy())) begin
+      off_known = 1'b0;
+    end
+  endfunction
+
+  // the model takes the write, and each neighbor agent learns of its side
+  function automatic void off_written(bit [31:0] data);
+    model.control_write(1'b1, data);
+    if (model.off[0]) begin
+      west.turn_off();
+    end
+    if (model.off[1]) begin
+      east.turn_off();
+    end
+  endfunction
+
   // one process performs the accesses of the tests, because a simulator may copy a
   // task into every place that calls it
   bit host_busy;
@@ -790,6 +834,8 @@
     east.gap_percent = 10;
     west.build_overhead = 16;
     east.build_overhead = 16;
+    west.mode = NEIGHBOR_LIVE;
+    east.mode = NEIGHBOR_LIVE;
   endtask
 
   // constructor arguments are plain variables, because one simulator passes 0 for a function call there
@@ -917,7 +963,9 @@
 
   // tests
 
-  task automatic test_workload();
+  // The plain run gives the figures of the throughput goal. A run with a side off
+  // prints none and checks the goal itself (goal_per_lane in M hits/s).
+  task automatic test_workload(bit figures, real goal_per_lane);
     event_plan plans [$];
     int warm_up;
     int tail;
@@ -933,7 +981,9 @@
     tune(plans, 45, 40);
     program_thresholds();
     set_run(1'b1);
-    $display("FIGURE traffic_from_ns %0d", longint'($realtime));
+    if (figures) begin
+      $display("FIGURE traffic_from_ns %0d", longint'($realtime));
+    end
     queue_events(plans);
 
     poll_done = 1'b0;
@@ -943,7 +993,9 @@
     wait_idle(120_000);
     poll_done = 1'b1;
     wait (!polling);
-    $display("FIGURE traffic_to_ns %0d", longint'($realtime));
+    if (figures) begin
+      $display("FIGURE traffic_to_ns %0d", longint'($realtime));
+    end
 
     // the steady state leaves out the first two events, while the lanes first fill,
     // and the last two, while they drain
@@ -955,7 +1007,7 @@
         tail += board.closed[plans.size() - 1 - e].accepted;
       end
     end
-    sustained_rate(warm_up, board.accepted - tail);
+    sustained_rate(warm_up, board.accepted - tail, figures, goal_per_lane * real'(lanes));
     check_counters();
   endtask
 
@@ -989,7 +1041,7 @@
   // pass end up to read i after edge poll_cycle[i-1] + 3 and no later than edge
   // poll_cycle[i] + 4, and the hits counted between two such pass ends are exactly the
   // difference of the two later reads
-  function automatic void sustained_rate(int low, int high);
+  function automatic void sustained_rate(int low, int high, bit figures, real goal);
     int first;
     int last;
     int count;
@@ -1026,11 +1078,15 @@
     fill = real'(count) * 64.0 / (real'(lanes) * span);
     $display("%0d hits between two pass ends %0d to %0d cycles apart, %0d reads of HITS_SCORED in %0d cycles",
              count, span_low, span_high, poll_value.size(), poll_cycle[poll_cycle.size() - 1] - poll_cycle[0]);
-    $display("FIGURE mhits_per_s %0.2f", rate);
-    $display("FIGURE mhits_per_s_error %0.2f", error);
-    $display("FIGURE pass_fill %0.4f", fill);
-    $display("FIGURE rate_from_ns %0d", longint'((real'(poll_cycle[first - 1] + poll_cycle[first]) / 2.0 + 3.5) * period_ns));
-    $display("FIGURE rate_to_ns %0d", longint'((real'(poll_cycle[last - 1] + poll_cycle[last]) / 2.0 + 3.5) * period_ns));
+    if (figures) begin
+      $display("FIGURE mhits_per_s %0.2f", rate);
+      $display("FIGURE mhits_per_s_error %0.2f", error);
+      $display("FIGURE pass_fill %0.4f", fill);
+      $display("FIGURE rate_from_ns %0d", longint'((real'(poll_cycle[first - 1] + poll_cycle[first]) / 2.0 + 3.5) * period_ns));
+      $display("FIGURE rate_to_ns %0d", longint'((real'(poll_cycle[last - 1] + poll_cycle[last]) / 2.0 + 3.5) * period_ns));
+    end else begin
+      $display("pass fill %0.4f", fill);
+    end
     $display("rate %0.2f +- %0.2f M hits/s, %0.1f%% of the %0.2f M hits/s of %0d lanes", rate, error,
              100.0 * rate / ideal, ideal, lanes);
     if (span < 200.0 * 64.0) begin
@@ -1043,6 +1099,9 @@
     if (rate < 0.9 * ideal) begin
       fail($sformatf("sustained rate %0.2f M hits/s is below 90%% of %0.2f", rate, ideal));
     end
+    if (goal > 0.0 && rate < goal) begin
+      fail($sformatf("sustained rate %0.2f M hits/s is below the goal of %0.1f", rate, goal));
+    end
   endfunction
 
   task automatic test_reset();
@@ -1336,9 +1395,10 @@
     reg_expect(REG_BIN_LIMIT, 32'h0000_01a5, "BIN_LIMIT");
     reg_write_word(REG_BIN_LIMIT, 32'h5a5a_5e5a);
     reg_expect(REG_BIN_LIMIT, 32'h0000_025a, "BIN_LIMIT");
-    reg_write_word(REG_CONTROL, 32'hffff_fffe);
+    // bits 2:1 are the off bits, which only a core reset clears, so they get runs of their own
+    reg_write_word(REG_CONTROL, 32'hffff_fff8);
     reg_expect(REG_CONTROL, 32'h0, "CONTROL reserved bits");
-    reg_write_word(REG_CONTROL, 32'hffff_ffff);
+    reg_write_word(REG_CONTROL, 32'hffff_fff9);
     reg_expect(REG_CONTROL, 32'h1, "CONTROL RUN");
     reg_write_word(REG_CONTROL, 32'h0);
     reg_expect(REG_CONTROL, 32'h0, "CONTROL RUN cleared");
@@ -3007,6 +3067,270 @@
     check_counters();
   endtask
 
+  // neighbor-off bits
+
+  // RUN cleared and the slice idle long enough for the bench to know it
+  task automatic wait_settled(string what);
+    longint start;
+    if (!run_known || run_value) begin
+      set_run(1'b0);
+    end
+    if (!settled_idle()) begin
+      wait_status_idle(60_000, what);
+    end
+    start = cycle;
+    while (!settled_idle() && cycle - start < 100) begin
+      @(posedge clk_core);
+    end
+    if (!settled_idle()) begin
+      fail($sformatf("%s: the slice is not idle for the write", what));
+    end
+  endtask
+
+  // CONTROL written while idle, with RUN left at 0, and read back
+  task automatic set_off(bit west_side, bit east_side);
+    wait_settled("off bits");
+    reg_write_word(REG_CONTROL, {29'b0, east_side, west_side, 1'b0});
+    reg_expect(REG_CONTROL, {29'b0, model.off | {east_side, west_side}, 1'b0},
+               "CONTROL after a write of off bits while idle");
+  endtask
+
+  // the events must leave otherwise where the block took the off side's halo
+  function automatic void halo_shows(event_plan plans [$], string what);
+    bit [31:0] taken [$];
+    bit [31:0] expected [$];
+    int differing;
+    differing = 0;
+    foreach (plans[e]) begin
+      taken.delete();
+      expected.delete();
+      model.trigger_words(board.preview_halo(plans[e].words, plans[e].west, plans[e].east, 1'b1, 1'b1), e, taken);
+      model.trigger_words(board.preview(plans[e].words, plans[e].west, plans[e].east), e, expected);
+      differing += different_words(taken, expected);
+    end
+    $display("%s: %0d of %0d events would leave otherwise with the off side's halo", what, differing, plans.size());
+    if (differing == 0) begin
+      fail($sformatf("%s: the events leave alike with and without the off side's halo, so the case is not covered",
+                     what));
+    end
+  endfunction
+
+  // own hits near the edges and dense halos, every hit voting and every bin with a
+  // vote sent, so that a halo hit taken from an off side shows in the output
+  task automatic off_traffic(int count, string what);
+    event_plan plans [$];
+    for (int e = 0; e < count; e++) begin
+      plans.push_back(random_event(random_range(30, 60), -1, 40));
+    end
+    tune(plans, 100, 100);
+    program_thresholds();
+    halo_shows(plans, what);
+    set_run(1'b1);
+    queue_events(plans);
+    wait_idle(40_000);
+    check_counters();
+  endtask
+
+  task automatic test_off();
+    event_plan plans [$];
+    logic [31:0] data;
+    longint reset_end;
+    neighbor_edge_low = 16;
+    neighbor_edge_high = 40;
+    neighbor_total_low = 20;
+    neighbor_total_high = 60;
+    hit_gap_percent = 0;
+    trig_ready_percent = 90;
+    reg_expect(REG_CONTROL, 32'h0, "CONTROL after reset");
+
+    // west side alone beside a neighbor that sends nothing, and a written 0 leaves the bit set
+    west.mode = NEIGHBOR_SILENT;
+    set_off(1'b1, 1'b0);
+    reg_write_word(REG_CONTROL, 32'h0);
+    reg_expect(REG_CONTROL, 32'h2, "CONTROL after a write of 0 with WEST_OFF set");
+    off_traffic(4, "west off");
+
+    // a core reset clears it, and the west link carries words again
+    reset_core(4);
+    wait_core_out_of_reset();
+    reg_expect(REG_CONTROL, 32'h0, "CONTROL after a core reset with WEST_OFF set");
+    west.mode = NEIGHBOR_LIVE;
+    for (int e = 0; e < 3; e++) begin
+      plans.push_back(random_event(random_range(20, 40), -1, 40));
+    end
+    tune(plans, 60, 50);
+    program_thresholds();
+    set_run(1'b1);
+    queue_events(plans);
+    wait_idle(40_000);
+    check_counters();
+
+    // east side alone beside a neighbor that keeps sending hits, end marks and releases,
+    // and a register-domain reset leaves the bit
+    east.mode = NEIGHBOR_FREE;
+    set_off(1'b0, 1'b1);
+    reset_register_side(3);
+    wait_register_side_out_of_reset();
+    reg_expect(REG_CONTROL, 32'h4, "CONTROL after a register-domain reset with EAST_OFF set");
+    off_traffic(4, "east off, neighbor sending");
+
+    // with RUN set a write of WEST_OFF writes RUN alone and is not refused
+    reg_write_word(REG_CONTROL, 32'h3);
+    reg_expect(REG_CONTROL, 32'h5, "CONTROL after a write of WEST_OFF with RUN set");
+    reg_expect(REG_STATUS, 32'h0, "STATUS after a write of WEST_OFF with RUN set");
+
+    // the same with RUN cleared and events held at a stalled output
+    plans.delete();
+    for (int e = 0; e < 3; e++) begin
+      plans.push_back(random_event(random_range(10, 20), -1, 20));
+    end
+    trig_hold_until = cycle + 1_000_000;
+    queue_events(plans);
+    wait_taken(board.planned, 10_000, "events before the stalled output");
+    set_run(1'b0);
+    reg_write_word(REG_CONTROL, 32'h2);
+    if (board.held() != 3) begin
+      fail($sformatf("write of WEST_OFF with events held: %0d events held after it, 3 planned", board.held()));
+    end
+    reg_expect(REG_CONTROL, 32'h4, "CONTROL after a write of WEST_OFF with events held");
+    reg_expect(REG_STATUS, 32'h0, "STATUS after a write of WEST_OFF with events held");
+    trig_hold_until = 0;
+    wait_idle(40_000);
+    check_counters();
+
+    // both sides off, the east one in the same write as RUN, and a write of RUN alone leaves them
+    reset_core(4);
+    wait_core_out_of_reset();
+    west.mode = NEIGHBOR_FREE;
+    east.mode = NEIGHBOR_SILENT;
+    wait_settled("EAST_OFF with RUN");
+    reg_write_word(REG_CONTROL, 32'h5);
+    reg_expect(REG_CONTROL, 32'h5, "CONTROL after a write of EAST_OFF and RUN while idle");
+    set_off(1'b1, 1'b0);
+    set_run(1'b1);
+    reg_expect(REG_CONTROL, 32'h7, "CONTROL with RUN and both off bits set");
+    set_run(1'b0);
+    off_traffic(4, "both off");
+
+    // IDLE is 1 in the first cycle after a core reset, so a write held across the
+    // reset sets the bits as written
+    fork
+      begin
+        reg_request(1'b1, REG_CONTROL, 32'h2);
+        reg_complete(1'b1, REG_CONTROL, data);
+      end
+      begin
+        do begin
+          @(posedge clk_core);
+        end while (reg_req !== 1'b1);
+        @(posedge clk_reg);
+        @(posedge clk_reg);
+        reset_core(3);
+        wait_core_out_of_reset();
+        reset_end = cycle;
+      end
+    join
+    $display("CONTROL write held across a core reset: reg_ack rose %0d cycles after the reset ended",
+             reg_ack_cycle - reset_end);
+    reg_expect(REG_CONTROL, 32'h2, "CONTROL written as a core reset ended");
+    off_known = 1'b1;
+    off_written(32'h2);
+
+    // the run ends with the bits cleared
+    reset_core(4);
+    wait_core_out_of_reset();
+    reg_expect(REG_CONTROL, 32'h0, "CONTROL after the last core reset");
+  endtask
+
+  // one facing bit of a running pair left clear, and a neighbor that ran ahead
+  // before the bit was set
+  task automatic test_off_pair();
+    event_plan plans [$];
+    event_plan first [$];
+    longint start;
+    neighbor_edge_low = 8;
+    neighbor_edge_high = 24;
+    neighbor_total_low = 10;
+    neighbor_total_high = 40;
+    hit_gap_percent = 0;
+    trig_ready_percent = 100;
+
+    // EAST_OFF set while the east neighbor keeps WEST_OFF clear: it spends the two
+    // credits it holds, waits for this slice's end marks and releases, and stops
+    set_off(1'b0, 1'b1);
+    for (int e = 0; e < 6; e++) begin
+      plans.push_back(random_event(random_range(20, 50), -1, 40));
+    end
+    tune(plans, 100, 100);
+    program_thresholds();
+    first.push_back(plans[0]);
+    first.push_back(plans[1]);
+    halo_shows(first, "east off, neighbor live");
+    set_run(1'b1);
+    queue_events(plans);
+    wait_idle(40_000);
+    check_counters();
+    $display("east neighbor with its facing bit clear: %0d events sent, %0d words received, credits %b%b",
+             east.send_event, east.ends_received + east.releases_received, east.hold_credit[1], east.hold_credit[0]);
+    if (east.send_event != 2 || east.hold_credit[0] || east.hold_credit[1]) begin
+      fail($sformatf("east neighbor with its facing bit clear: %0d events sent, it should stop after 2",
+                     east.send_event));
+    end
+
+    // the neighbors send events 0 and 1 while RUN is 0, and WEST_OFF is set after
+    // that, so the west edge hits of those two events stay in the halo
+    reset_core(4);
+    wait_core_out_of_reset();
+    reg_expect(REG_CONTROL, 32'h0, "CONTROL after a core reset with EAST_OFF set");
+    plans.delete();
+    for (int e = 0; e < 4; e++) begin
+      plans.push_back(random_event(random_range(20, 50), -1, 40));
+    end
+    tune(plans, 100, 100);
+    program_thresholds();
+    queue_events(plans);
+    start = cycle;
+    while (!(west.ends_sent == 2 && east.ends_sent == 2) && cycle - start < 5_000) begin
+      @(posedge clk_core);
+    end
+    wait_cycles(20);
+    if (west.ends_sent != 2 || east.ends_sent != 2 || board.closed.size() != 0) begin
+      fail($sformatf("the neighbors sent %0d and %0d events before WEST_OFF was set, 2 planned",
+                     west.ends_sent, east.ends_sent));
+    end
+    set_off(1'b1, 1'b0);
+    first.delete();
+    first.push_back(plans[0]);
+    first.push_back(plans[1]);
+    halo_shows(first, "west hits kept");
+    set_run(1'b1);
+    wait_idle(40_000);
+    check_counters();
+    if (west.send_event != 2) begin
+      fail($sformatf("west neighbor with its facing bit clear: %0d events sent, it should stop after 2",
+                     west.send_event));
+    end
+
+    reset_core(4);
+    wait_core_out_of_reset();
+    reg_expect(REG_CONTROL, 32'h0, "CONTROL after a core reset with WEST_OFF set");
+  endtask
+
+  // the bound of events held beside a silent west neighbor
+  task automatic test_off_held();
+    west.mode = NEIGHBOR_SILENT;
+    set_off(1'b1, 1'b0);
+    test_held();
+  endtask
+
+  // the workload beside a silent east neighbor, against the speed grade's goal of
+  // 18.6 M hits/s a lane
+  task automatic test_off_workload();
+    east.mode = NEIGHBOR_SILENT;
+    set_off(1'b0, 1'b1);
+    test_workload(1'b0, 18.6);
+  endtask
+
   // a run names its tests joined by '+', and they share one load of the memories
   function automatic void split_tests();
     int start;
@@ -3034,7 +3358,7 @@
 
     // the workload and the edge tests take every layer, the others a band of
     // twelve, which holds four layers of each bank for the burst test
-    if (listed("workload") || listed("edges")) begin
+    if (listed("workload") || listed("edges") || listed("off_workload")) begin
       use_layers(0, LAYERS);
     end else begin
       use_layers(random_below(LAYERS - 11), 12);
@@ -3043,7 +3367,7 @@
     // the held and idle tests send empty events only, which read no tree and no map
     load_memories = 1'b0;
     foreach (tests[i]) begin
-      if (tests[i] != "held" && tests[i] != "idle") begin
+      if (tests[i] != "held" && tests[i] != "idle" && tests[i] != "off_held") begin
         load_memories = 1'b1;
       end
     end
@@ -3076,7 +3400,7 @@
       scenario_defaults();
       $display("%s from cycle %0d", tests[i], cycle);
       case (tests[i])
-        "workload": test_workload();
+        "workload": test_workload(1'b1, 0.0);
         "reset": test_reset();
         "registers": test_registers();
         "backpressure": test_backpressure();
@@ -3090,6 +3414,10 @@
         "idle": test_idle();
         "crossing": test_crossing();
         "limit": test_limit();
+        "off": test_off();
+        "off_pair": test_off_pair();
+        "off_held": test_off_held();
+        "off_workload": test_off_workload();
         default: fail($sformatf("no test named %s", tests[i]));
       endcase
     end
diff -ruN base/tb/kampala_bench_pkg.sv work/tb/kampala_bench_pkg.sv
--- base/tb/kampala_bench_pkg.sv
+++ work/tb/kampala_bench_pkg.sv
@@ -140,6 +140,10 @@
     return words;
   endfunction
 
+  // a neighbor that follows the protocol, one that sends nothing, and one that
+  // sends its events, end marks and releases whatever it receives
+  typedef enum int {NEIGHBOR_LIVE, NEIGHBOR_SILENT, NEIGHBOR_FREE} neighbor_mode;
+
   typedef struct packed {
     bit is_end;
     bit [31:0] word;
@@ -153,8 +157,14 @@
     int lanes;
     int gap_percent;
     int build_overhead;
+    neighbor_mode mode;
     neighbor_plan plans [$];
 
+    // the block's off bit for this side, and the edge hits of each event that
+    // had reached the block before it was set
+    bit off;
+    int kept [$];
+
     // what the neighbor sends
     bit hold_credit [2];
     int send_event;
@@ -179,10 +189,13 @@
       lanes = 6;
       gap_percent = 10;
       build_overhead = 16;
+      mode = NEIGHBOR_LIVE;
       restart();
     endfunction
 
     function void restart();
+      off = 1'b0;
+      kept.delete();
       plans.delete();
       expected.delete();
       release_due.delete();
@@ -202,8 +215,46 @@
       releases_received = 0;
     endfunction
 
+    // the host sets an off bit only while the block is idle, so that the block owes
+    // this side nothing and the neighbor's words up to here have arrived
+    function void turn_off();
+      if (off) begin
+        return;
+      end
+      off = 1'b1;
+      foreach (plans[e]) begin
+        if (e < send_event) begin
+          kept.push_back(plans[e].hits.size());
+        end else if (e == send_event && sending) begin
+          kept.push_back(send_index);
+        end else begin
+          kept.push_back(0);
+        end
+      end
+    endfunction
+
+    // edge hits of an event in the block's halo, the first ones of its plan
+    function int halo_hits(int number);
+      if (!off) begin
+        return plans[number].hits.size();
+      end
+      return (number < kept.size()) ? kept[number] : 0;
+    endfunction
+
+    // with the side off the block takes this side's end mark of every event as arrived
+    function bit end_arrived(int number);
+      return off || ends_sent > number;
+    endfunction
+
+    function int ends_for_release();
+      return off ? 32'h3fff_ffff : ends_sent;
+    endfunction
+
     function void expect_hit(bit [31:0] word, int number);
       link_item item;
+      if (off) begin
+        return;
+      end
       item.is_end = 1'b0;
       item.word = word;
       item.word[HIT_EVENT_END] = 1'b0;
@@ -214,6 +265,9 @@
 
     function void expect_end(int number);
       link_item item;
+      if (off) begin
+        return;
+      end
       item.is_end = 1'b1;
       item.word = '0;
       item.number = number;
@@ -237,6 +291,10 @@
     function void observe(bit [63:0] data, int own_events_closed, int other_ends_sent);
       link_item item;
       longint build_start;
+      if (off) begin
+        fail($sformatf("%s link: word %h sent with the side off", name, data));
+        return;
+      end
       if (data[57:32] != 0) begin
         fail($sformatf("%s link: bits 57:32 are %h", name, data[57:32]));
       end
@@ -299,9 +357,15 @@
       bit gap;
       bit merge;
       data = '0;
+      if (mode == NEIGHBOR_SILENT) begin
+        return '0;
+      end
       parity = send_event % 2;
-      if (!sending && send_event < plans.size() && hold_credit[parity] && releases_sent >= send_event - 1) begin
-        hold_credit[parity] = 1'b0;
+      if (!sending && send_event < plans.size()
+          && (mode == NEIGHBOR_FREE || (hold_credit[parity] && releases_sent >= send_event - 1))) begin
+        if (mode == NEIGHBOR_LIVE) begin
+          hold_credit[parity] = 1'b0;
+        end
         sending = 1'b1;
         send_index = 0;
       end
@@ -325,7 +389,13 @@
         end
       end
 
-      if (release_due.size() > 0 && release_due[0] <= cycle) begin
+      if (mode == NEIGHBOR_FREE) begin
+        if (releases_sent < ends_sent && noise.chance(50)) begin
+          data[LINK_RELEASE] = 1'b1;
+          data[LINK_RELEASE_PARITY] = releases_sent[0];
+          releases_sent++;
+        end
+      end else if (release_due.size() > 0 && release_due[0] <= cycle) begin
         void'(release_due.pop_front());
         data[LINK_RELEASE] = 1'b1;
         data[LINK_RELEASE_PARITY] = releases_sent[0];
@@ -336,6 +406,9 @@
     endfunction
 
     function bit idle(int events);
+      if (off) begin
+        return expected.size() == 0;
+      end
       return expected.size() == 0 && ends_received == events && releases_received == events
              && ends_sent == events && releases_sent == events;
     endfunction
@@ -391,18 +464,27 @@
       bin_words = 0;
     endfunction
 
-    // an event as the block will hold it, for choosing thresholds
+    // an event as the block will hold it, for choosing thresholds, with no halo on an off side
     function event_data preview(bit [31:0] words [$], neighbor_plan west_plan, neighbor_plan east_plan);
+      return preview_halo(words, west_plan, east_plan, !west.off, !east.off);
+    endfunction
+
+    function event_data preview_halo(bit [31:0] words [$], neighbor_plan west_plan, neighbor_plan east_plan,
+                                     bit west_halo, bit east_halo);
       event_data hits;
       hits = new();
       foreach (words[i]) begin
         void'(hits.add_own(words[i]));
       end
-      foreach (west_plan.hits[i]) begin
-        hits.add_halo(1'b0, west_plan.hits[i]);
+      if (west_halo) begin
+        foreach (west_plan.hits[i]) begin
+          hits.add_halo(1'b0, west_plan.hits[i]);
+        end
       end
-      foreach (east_plan.hits[i]) begin
-        hits.add_halo(1'b1, east_plan.hits[i]);
+      if (east_halo) begin
+        foreach (east_plan.hits[i]) begin
+          hits.add_halo(1'b1, east_plan.hits[i]);
+        end
       end
       return hits;
     endfunction
@@ -436,12 +518,12 @@
     // the output of an event is known once both neighbors have sent its end
     function void finalize_ready();
       event_data hits;
-      while (finalized < closed.size() && west.ends_sent > finalized && east.ends_sent > finalized) begin
+      while (finalized < closed.size() && west.end_arrived(finalized) && east.end_arrived(finalized)) begin
         hits = closed[finalized];
-        foreach (west.plans[finalized].hits[i]) begin
+        for (int i = 0; i < west.halo_hits(finalized); i++) begin
           hits.add_halo(1'b0, west.plans[finalized].hits[i]);
         end
-        foreach (east.plans[finalized].hits[i]) begin
+        for (int i = 0; i < east.halo_hits(finalized); i++) begin
           hits.add_halo(1'b1, east.plans[finalized].hits[i]);
         end
         model.trigger_words(hits, finalized, expected);
diff -ruN base/tb/kampala_model.sv work/tb/kampala_model.sv
--- base/tb/kampala_model.sv
+++ work/tb/kampala_model.sv
@@ -156,6 +156,20 @@
     int bin_threshold;
     int bin_limit = 512;
 
+    // WEST_OFF in bit 0 and EAST_OFF in bit 1, cleared by a core reset alone
+    bit [1:0] off;
+
+    // a CONTROL write sets the off bits whose written bit is 1, and only while IDLE is 1
+    function void control_write(bit idle, bit [31:0] data);
+      if (idle) begin
+        off |= data[2:1];
+      end
+    endfunction
+
+    function bit [31:0] control_value(bit run);
+      return {29'b0, off, run};
+    endfunction
+
     function bit [127:0] features(event_data hits, int layer, int wire_number);
       bit [127:0] row;
       bit [127:0] result;
