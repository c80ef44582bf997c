diff -ruN a/rtl/core_registers.sv b/rtl/core_registers.sv
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -17,6 +17,7 @@
   output logic run,
   output logic [17:0] hit_threshold,
   output logic [15:0] bin_threshold,
+  output logic [9:0] bin_limit,
 
   // status and counts
   input  logic event_taken,
@@ -52,7 +53,7 @@
   logic select_map;
   logic memory_allowed;
   logic memory_start;
-  logic select_threshold;
+  logic select_setting;
   logic access_refused;
   logic memory_wait;
   logic memory_done;
@@ -85,13 +86,15 @@
   // address decode
   assign select_tree = access_address[15:11] == TREE_WINDOW[15:11] && access_address[4:3] != 2'b11;
   assign select_map = access_address[15:10] == MAP_WINDOW[15:10];
-  assign select_threshold = access_address == REG_HIT_THRESHOLD || access_address == REG_BIN_THRESHOLD;
+  assign select_setting = access_address == REG_HIT_THRESHOLD || access_address == REG_BIN_THRESHOLD
+                          || access_address == REG_BIN_LIMIT;
   assign memory_allowed = idle;
   assign memory_start = access_valid & (select_tree | select_map) & memory_allowed;
 
-  // thresholds are read at every pass start and readout word, so a write is
-  // refused like a memory access unless the slice is idle; reads are free
-  assign access_refused = access_valid & ~idle & ((select_tree | select_map) | (access_write & select_threshold));
+  // thresholds and the bin limit are read at every pass start and readout
+  // word, so a write is refused like a memory access unless the slice is
+  // idle; reads are free
+  assign access_refused = access_valid & ~idle & ((select_tree | select_map) | (access_write & select_setting));
 
   // memory requests
   assign tree_cfg_write = access_write;
@@ -140,6 +143,7 @@
       REG_HITS_SCORED: register_read_data = hits_scored_count;
       REG_EVENTS_DONE: register_read_data = events_done_count;
       REG_CONFIG: register_read_data[3:0] = 4'(LANES);
+      REG_BIN_LIMIT: register_read_data[9:0] = bin_limit;
       default: register_read_data = '0;
     endcase
   end
@@ -167,6 +171,7 @@
       run <= 1'b0;
       hit_threshold <= '0;
       bin_threshold <= '0;
+      bin_limit <= 10'h200;
       access_error <= 1'b0;
     end else begin
       if (access_write && access_address == REG_CONTROL) begin
@@ -181,6 +186,10 @@
         bin_threshold <= access_write_data[15:0];
       end
 
+      if (access_write && access_address == REG_BIN_LIMIT && idle) begin
+        bin_limit <= access_write_data[9:0];
+      end
+
       if (access_refused) begin
         access_error <= 1'b1;
       end else if (access_write && access_address == REG_STATUS && access_write_data[0]) begin
diff -ruN a/rtl/kampala_bdt.sv b/rtl/kampala_bdt.sv
--- a/rtl/kampala_bdt.sv
+++ b/rtl/kampala_bdt.sv
@@ -55,6 +55,7 @@
   logic run;
   logic [17:0] hit_threshold;
   logic [15:0] bin_threshold;
+  logic [9:0] bin_limit;
   logic event_taken;
   logic intake_stopped;
   logic hit_accepted;
@@ -207,6 +208,7 @@
     .run              (run),
     .hit_threshold    (hit_threshold),
     .bin_threshold    (bin_threshold),
+    .bin_limit        (bin_limit),
     .event_taken      (event_taken),
     .intake_stopped   (intake_stopped),
     .hit_accepted     (hit_accepted),
@@ -465,6 +467,7 @@
     .reset_next   (core_reset_next),
     .scan_en      (scan_en),
     .bin_threshold(bin_threshold),
+    .bin_limit    (bin_limit),
     .pass_done    (pass_done),
     .lane_occupied(lane_occupied),
     .lane_hit     (lane_hit),
diff -ruN a/rtl/kampala_pkg.sv b/rtl/kampala_pkg.sv
--- a/rtl/kampala_pkg.sv
+++ b/rtl/kampala_pkg.sv
@@ -47,6 +47,7 @@
   parameter logic [15:0] REG_HITS_SCORED = 16'h0006;
   parameter logic [15:0] REG_EVENTS_DONE = 16'h0007;
   parameter logic [15:0] REG_CONFIG = 16'h0008;
+  parameter logic [15:0] REG_BIN_LIMIT = 16'h0009;
   parameter logic [15:0] TREE_WINDOW = 16'h1000;
   parameter logic [15:0] MAP_WINDOW = 16'h2000;
 
diff -ruN a/rtl/ring_accumulator.sv b/rtl/ring_accumulator.sv
--- a/rtl/ring_accumulator.sv
+++ b/rtl/ring_accumulator.sv
@@ -6,6 +6,7 @@
   input  logic reset_next,
   input  logic scan_en,
   input  logic [15:0] bin_threshold,
+  input  logic [9:0] bin_limit,
 
   input  logic pass_done,
   input  logic [LANES-1:0] lane_occupied,
@@ -107,8 +108,13 @@
   logic [9:0] bin_count;
   logic [1:0][31:0] read_data;
   logic [31:0] data_word;
+  logic over_low;
+  logic over_high;
+  logic below_limit;
+  logic below_limit_next;
   logic send_low;
   logic send_high;
+  logic truncated;
   logic [31:0] low_word;
   logic [31:0] high_word;
   logic [31:0] end_word;
@@ -369,11 +375,20 @@
 
   // bin words and end word
   assign data_word = read_data[read_bank];
-  assign send_low = data_valid & (data_word[15:0] > bin_threshold);
-  assign send_high = data_valid & (data_word[31:16] > bin_threshold);
+  assign over_low = data_valid & (data_word[15:0] > bin_threshold);
+  assign over_high = data_valid & (data_word[31:16] > bin_threshold);
+
+  // Both limit tests come from registers, so the bin memory's read data
+  // passes one more gate on its way to the output queue. A limit above 512
+  // needs no clamp, as the count never passes 512.
+  assign below_limit = bin_count < bin_limit;
+  assign below_limit_next = 11'(bin_count) + 11'd1 < 11'(bin_limit);
+  assign send_low = over_low & below_limit;
+  assign send_high = over_high & (send_low ? below_limit_next : below_limit);
+
   assign low_word = {1'b0, read_next, data_address, 1'b0, data_word[15:0]};
   assign high_word = {1'b0, read_next, data_address, 1'b1, data_word[31:16]};
-  assign end_word = {1'b1, read_next, 15'd0, bin_count};
+  assign end_word = {1'b1, read_next, 9'd0, truncated, 5'd0, bin_count};
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -389,6 +404,15 @@
     end
   end
 
+  // a bin over threshold that the limit kept back
+  always_ff @(posedge clk) begin
+    if (reset | readout_end) begin
+      truncated <= 1'b0;
+    end else if (over_low & ~send_low | over_high & ~send_high) begin
+      truncated <= 1'b1;
+    end
+  end
+
   // output queue
   assign push_first = send_low | send_high | readout_end;
   assign push_second = send_low & send_high;
diff -ruN a/tb/kampala_bdt_tb.sv b/tb/kampala_bdt_tb.sv
--- a/tb/kampala_bdt_tb.sv
+++ b/tb/kampala_bdt_tb.sv
@@ -287,9 +287,10 @@
       end
       run_value = 1'b0;
       run_first_after_reset = 1'b1;
-      access_error = (reg_req === 1'b1 && (memory_address(reg_addr) || threshold_address(reg_addr))) ? -1 : 0;
+      access_error = (reg_req === 1'b1 && (memory_address(reg_addr) || setting_address(reg_addr))) ? -1 : 0;
       model.hit_threshold = 0;
       model.bin_threshold = 0;
+      model.bin_limit = 512;
     end
 
     if (core_in_reset || core_sync_first || !run_known || run_value || slice_busy()) begin
@@ -399,8 +400,8 @@
     return address >= TREE_WINDOW && address < MAP_WINDOW + 16'h0400;
   endfunction
 
-  function automatic bit threshold_address(bit [15:0] address);
-    return address == REG_HIT_THRESHOLD || address == REG_BIN_THRESHOLD;
+  function automatic bit setting_address(bit [15:0] address);
+    return address == REG_HIT_THRESHOLD || address == REG_BIN_THRESHOLD || address == REG_BIN_LIMIT;
   endfunction
 
   // tree words 24 to 31 and the gap between the windows are not mapped
@@ -527,16 +528,18 @@
       end
     end
 
-    // a threshold write is refused unless the slice is idle, and the model follows
-    // the register only where the bench can tell
-    if (write && threshold_address(address)) begin
+    // a threshold or limit write is refused unless the slice is idle, and the model
+    // follows the register only where the bench can tell
+    if (write && setting_address(address)) begin
       if (busy) begin
         access_error = 1;
       end else if (quiet) begin
         if (address == REG_HIT_THRESHOLD) begin
           model.hit_threshold = int'($signed(reg_wdata[17:0]));
-        end else begin
+        end else if (address == REG_BIN_THRESHOLD) begin
           model.bin_threshold = int'(reg_wdata[15:0]);
+        end else begin
+          model.bin_limit = int'(reg_wdata[9:0]);
         end
       end else if (access_error != 1) begin
         access_error = -1;
@@ -698,6 +701,31 @@
     end
   endtask
 
+  // the limit is taken only while idle, as the thresholds are
+  task automatic program_limit(int limit);
+    logic [31:0] data;
+    bit resume;
+    resume = !run_known || run_value;
+    if (resume) begin
+      set_run(1'b0);
+    end
+    if (!settled_idle()) begin
+      wait_status_idle(60_000, "bin limit");
+    end
+
+    // reserved bits written as ones
+    reg_write_word(REG_BIN_LIMIT, {22'h3f_ffff, 10'(limit)});
+    reg_read_word(REG_BIN_LIMIT, data);
+    if (data !== {22'b0, 10'(limit)}) begin
+      fail($sformatf("BIN_LIMIT reads %h after a write of %0d while idle", data, limit));
+    end
+    model.bin_limit = int'(data[9:0]);
+
+    if (resume) begin
+      set_run(1'b1);
+    end
+  endtask
+
   task automatic set_run(bit run);
     reg_write_word(REG_CONTROL, {31'b0, run});
   endtask
@@ -1287,6 +1315,7 @@
     reg_expect(REG_STATUS, 32'h2, "STATUS after reset");
     reg_expect(REG_HIT_THRESHOLD, 32'h0, "HIT_THRESHOLD after reset");
     reg_expect(REG_BIN_THRESHOLD, 32'h0, "BIN_THRESHOLD after reset");
+    reg_expect(REG_BIN_LIMIT, 32'h200, "BIN_LIMIT after reset");
     reg_expect(REG_HITS_ACCEPTED, 32'h0, "HITS_ACCEPTED after reset");
     reg_expect(REG_HITS_DROPPED, 32'h0, "HITS_DROPPED after reset");
     reg_expect(REG_HITS_SCORED, 32'h0, "HITS_SCORED after reset");
@@ -1301,6 +1330,12 @@
     reg_expect(REG_BIN_THRESHOLD, 32'h0000_ffff, "BIN_THRESHOLD reserved bits");
     reg_write_word(REG_BIN_THRESHOLD, 32'h5a5a_3c3c);
     reg_expect(REG_BIN_THRESHOLD, 32'h0000_3c3c, "BIN_THRESHOLD");
+    reg_write_word(REG_BIN_LIMIT, 32'hffff_ffff);
+    reg_expect(REG_BIN_LIMIT, 32'h0000_03ff, "BIN_LIMIT reserved bits");
+    reg_write_word(REG_BIN_LIMIT, 32'ha5a5_a5a5);
+    reg_expect(REG_BIN_LIMIT, 32'h0000_01a5, "BIN_LIMIT");
+    reg_write_word(REG_BIN_LIMIT, 32'h5a5a_5e5a);
+    reg_expect(REG_BIN_LIMIT, 32'h0000_025a, "BIN_LIMIT");
     reg_write_word(REG_CONTROL, 32'hffff_fffe);
     reg_expect(REG_CONTROL, 32'h0, "CONTROL reserved bits");
     reg_write_word(REG_CONTROL, 32'hffff_ffff);
@@ -1338,7 +1373,7 @@
     end
 
     // unlisted addresses, and tree words 24 to 31 written in the middle of a staged row
-    unlisted = '{16'h0009, 16'h00ff, 16'h0fff, 16'h1018, 16'h103f, 16'h17ff + 16'h1, 16'h2400, 16'h3000, 16'hffff};
+    unlisted = '{16'h000a, 16'h00ff, 16'h0fff, 16'h1018, 16'h103f, 16'h17ff + 16'h1, 16'h2400, 16'h3000, 16'hffff};
     saved_tree = model.tree[5];
     for (int k = 8; k < 15; k++) begin
       model.tree[5][32 * k +: 32] = random_word();
@@ -1357,6 +1392,8 @@
     reg_expect(REG_CONTROL, 32'h0, "CONTROL after unlisted writes");
     reg_expect(REG_HIT_THRESHOLD, 32'h0001_a5a5, "HIT_THRESHOLD after unlisted writes");
     reg_expect(REG_BIN_THRESHOLD, 32'h0000_3c3c, "BIN_THRESHOLD after unlisted writes");
+    reg_expect(REG_BIN_LIMIT, 32'h0000_025a, "BIN_LIMIT after unlisted writes");
+    program_limit(512);
 
     // a staged row reads the stored words until its last word commits it
     for (int k = 8; k < 16; k++) begin
@@ -2639,6 +2676,337 @@
     end
   endtask
 
+  // bins over BIN_THRESHOLD of an event, in output order
+  function automatic number_queue over_bins(event_plan plan);
+    int unsigned value [CLASSES * PHI_BINS];
+    number_queue over;
+    model.fill_bins(board.preview(plan.words, plan.west, plan.east), value);
+    foreach (value[b]) begin
+      if (value[b] > model.bin_threshold) begin
+        over.push_back(b);
+      end
+    end
+    return over;
+  endfunction
+
+  // every wire of the first four layers of the pool, whose ring offsets lie a quarter
+  // turn apart, so that each of the 512 bins takes exactly one vote
+  function automatic event_plan ring_event();
+    bit [31:0] words [$];
+    bit [31:0] word;
+    int place;
+    neighbor_plan west_plan;
+    neighbor_plan east_plan;
+    event_plan plan;
+    for (int k = 0; k < 4; k++) begin
+      for (int w = 0; w < WIRES; w++) begin
+        place = random_below(words.size() + 1);
+        word = random_hit(layer_pool[k], w);
+        words.insert(place, word);
+      end
+    end
+    west_plan = neighbor(1'b0);
+    east_plan = neighbor(1'b1);
+    plan = new(words, west_plan, east_plan);
+    return plan;
+  endfunction
+
+  // end words from number first on, against the count of bins over threshold of each event
+  function automatic void check_limited(int first, number_queue counts, int limit, string what);
+    int sent;
+    if (board.bins_sent.size() != first + counts.size()) begin
+      fail($sformatf("%s: %0d end words, expected %0d", what, board.bins_sent.size() - first, counts.size()));
+      return;
+    end
+    foreach (counts[i]) begin
+      sent = (counts[i] < limit) ? counts[i] : limit;
+      sent = (sent > CLASSES * PHI_BINS) ? CLASSES * PHI_BINS : sent;
+      if (board.bins_sent[first + i] != sent || board.truncated[first + i] != (counts[i] > sent)) begin
+        fail($sformatf("%s, limit %0d: an event with %0d bins over threshold sent %0d, truncated %b",
+                       what, limit, counts[i], board.bins_sent[first + i], board.truncated[first + i]));
+      end
+    end
+  endfunction
+
+  // events under the limit that the block holds, with the output held for 300 cycles
+  // once hold_after bin words have left
+  task automatic run_limited(event_plan plans [$], int hold_after, string what);
+    number_queue counts;
+    number_queue over;
+    int first;
+    int bins_before;
+    longint start;
+    foreach (plans[e]) begin
+      over = over_bins(plans[e]);
+      counts.push_back(over.size());
+    end
+    first = board.end_words;
+    bins_before = board.bin_words;
+    queue_events(plans);
+    set_run(1'b1);
+    if (hold_after >= 0) begin
+      start = cycle;
+      while (board.bin_words < bins_before + hold_after && cycle - start < 20_000) begin
+        @(posedge clk_core);
+      end
+      trig_hold_until = cycle + 300;
+    end
+    wait_idle(40_000);
+    check_limited(first, counts, model.bin_limit, what);
+  endtask
+
+  task automatic test_limit();
+    event_plan full;
+    event_plan plans [$];
+    event_plan held_plans [$];
+    event_plan swap;
+    number_queue over;
+    number_queue counts;
+    number_queue held_counts;
+    number_queue limits;
+    int scores [$];
+    bit rows [256];
+    logic [31:0] data;
+    bit [31:0] value;
+    int lowest;
+    int row;
+    int first;
+    int bins_before;
+    int most;
+    int fewest;
+    int pair_limit;
+    int upper_limit;
+    int lower_limit;
+    int limit_before;
+    int count_swap;
+    bit repeated;
+    longint start;
+    longint reset_end;
+    neighbor_edge_low = 0;
+    neighbor_edge_high = 2;
+    neighbor_total_low = 0;
+    neighbor_total_high = 10;
+    hit_gap_percent = 0;
+    trig_ready_percent = 100;
+
+    reg_expect(REG_BIN_LIMIT, 32'h200, "BIN_LIMIT after reset");
+
+    // ring offsets a quarter turn apart
+    rows = '{default: 1'b0};
+    for (int k = 0; k < 4; k++) begin
+      row = LAYERS * 8 + layer_pool[k];
+      for (int c = 0; c < CLASSES; c++) begin
+        model.map_row[row][8 * c +: 8] = 8'(32 * k + 5 * c);
+      end
+      rows[row] = 1'b1;
+    end
+    load_map(rows);
+
+    // every hit of the full event votes, and every bin with a vote is sent
+    full = ring_event();
+    model.hit_scores(board.preview(full.words, full.west, full.east), scores);
+    lowest = 262144;
+    foreach (scores[i]) begin
+      lowest = (scores[i] < lowest) ? scores[i] : lowest;
+    end
+    hit_threshold_wanted = (lowest - 1 < -131072) ? -131072 : lowest - 1;
+    bin_threshold_wanted = 0;
+    program_thresholds();
+    over = over_bins(full);
+    if (over.size() != CLASSES * PHI_BINS) begin
+      fail($sformatf("the full event puts %0d bins over threshold, 512 planned", over.size()));
+    end
+
+    // At 511 the bin held back is the upper one of the last word. The output
+    // stalls in the middle of that readout.
+    plans.push_back(full);
+    program_limit(512);
+    run_limited(plans, -1, "full event");
+    program_limit(511);
+    run_limited(plans, 200, "full event");
+    program_limit(1023);
+    run_limited(plans, -1, "full event");
+    program_limit(513);
+    run_limited(plans, -1, "full event");
+
+    // core reset in a limited readout: the full event sends three bins and the
+    // readout goes on through its other words, where the reset falls
+    program_limit(3);
+    for (int e = 0; e < 3; e++) begin
+      plans.push_back(random_event(random_range(10, 20), -1, 10));
+    end
+    first = board.end_words;
+    bins_before = board.bin_words;
+    queue_events(plans);
+    set_run(1'b1);
+    start = cycle;
+    while (board.bin_words < bins_before + 3 && cycle - start < 20_000) begin
+      @(posedge clk_core);
+    end
+    wait_cycles(100);
+    if (board.bin_words != bins_before + 3 || board.end_words != first) begin
+      fail("core reset in a limited readout: the readout had ended before the reset");
+    end
+    reset_core(4);
+    wait_core_out_of_reset();
+    reg_expect(REG_BIN_LIMIT, 32'h200, "BIN_LIMIT after a core reset");
+    reg_expect(REG_STATUS, 32'h2, "STATUS after a core reset");
+    program_thresholds();
+    set_run(1'b1);
+    wait_idle(40_000);
+    foreach (board.truncated[i]) begin
+      if (board.truncated[i]) begin
+        fail($sformatf("end word %0d after a core reset is truncated under the reset limit", i));
+      end
+    end
+    check_counters();
+
+    // thresholds that leave some bins with votes under the bin threshold
+    plans.delete();
+    for (int e = 0; e < 5; e++) begin
+      plans.push_back(random_event(random_range(15, 30), -1, 10));
+    end
+    tune(plans, 60, 50);
+    program_thresholds();
+
+    // Limits where the last bin sent is the lower of a word whose upper is over the
+    // threshold, where it is an upper whose lower is not, and where the only bin
+    // held back is a lower one. More events are drawn until each is found.
+    pair_limit = -1;
+    upper_limit = -1;
+    lower_limit = -1;
+    for (int e = 0; e < 20 && (pair_limit < 0 || upper_limit < 0 || lower_limit < 0); e++) begin
+      if (e == plans.size()) begin
+        plans.push_back(random_event(random_range(15, 30), -1, 10));
+      end
+      over = over_bins(plans[e]);
+      for (int i = 1; i + 1 < over.size(); i++) begin
+        if (pair_limit < 0 && over[i] % 2 == 0 && over[i + 1] == over[i] + 1) begin
+          pair_limit = i + 1;
+        end
+        if (upper_limit < 0 && over[i] % 2 == 1 && over[i - 1] != over[i] - 1) begin
+          upper_limit = i + 1;
+        end
+      end
+      if (lower_limit < 0 && over.size() >= 2 && over[over.size() - 1] % 2 == 0) begin
+        lower_limit = over.size() - 1;
+      end
+    end
+    if (pair_limit < 0 || upper_limit < 0 || lower_limit < 0) begin
+      fail($sformatf("no limit found for every case: %0d %0d %0d", pair_limit, upper_limit, lower_limit));
+    end
+
+    // largest first and an empty event after it, so that the flag must clear
+    counts.delete();
+    foreach (plans[e]) begin
+      over = over_bins(plans[e]);
+      counts.push_back(over.size());
+    end
+    for (int i = 0; i < plans.size(); i++) begin
+      most = i;
+      for (int j = i + 1; j < plans.size(); j++) begin
+        most = (counts[j] > counts[most]) ? j : most;
+      end
+      swap = plans[i];
+      plans[i] = plans[most];
+      plans[most] = swap;
+      count_swap = counts[i];
+      counts[i] = counts[most];
+      counts[most] = count_swap;
+    end
+    plans.insert(1, random_event(0, -1, 0));
+    fewest = CLASSES * PHI_BINS;
+    foreach (counts[i]) begin
+      if (counts[i] > 0 && counts[i] < fewest) begin
+        fewest = counts[i];
+      end
+    end
+    $display("limit test: %0d events with %0d to %0d bins over threshold; limits %0d (pair), %0d (upper), %0d (lower)",
+             plans.size(), fewest, counts[0], pair_limit, upper_limit, lower_limit);
+
+    trig_ready_percent = 50;
+    limits = '{0, 1, pair_limit, upper_limit, lower_limit, fewest, fewest + 1};
+    foreach (limits[i]) begin
+      repeated = 1'b0;
+      for (int j = 0; j < i; j++) begin
+        repeated |= limits[j] == limits[i];
+      end
+      if (!repeated) begin
+        program_limit(limits[i]);
+        run_limited(plans, -1, "tuned events");
+      end
+    end
+    trig_ready_percent = 100;
+
+    // with RUN set a read is performed and a write is refused
+    limit_before = model.bin_limit;
+    set_run(1'b1);
+    reg_expect(REG_BIN_LIMIT, 32'(limit_before), "BIN_LIMIT read with RUN set");
+    reg_expect(REG_STATUS, 32'h0, "STATUS after a BIN_LIMIT read with RUN set");
+    reg_write_word(REG_BIN_LIMIT, 32'h0);
+    reg_expect(REG_STATUS, 32'h1, "STATUS after a BIN_LIMIT write with RUN set");
+    reg_expect(REG_BIN_LIMIT, 32'(limit_before), "BIN_LIMIT after a write with RUN set");
+    reg_write_word(REG_STATUS, 32'h1);
+
+    // the same with events held at a stalled output, which then leave under the old limit
+    for (int e = 0; e < 3; e++) begin
+      held_plans.push_back(plans[e]);
+      over = over_bins(plans[e]);
+      held_counts.push_back(over.size());
+    end
+    if (held_counts[0] == 0 || limit_before == 0) begin
+      fail("the held events leave alike under either limit, so the case is not covered");
+    end
+    trig_hold_until = cycle + 1_000_000;
+    first = board.end_words;
+    queue_events(held_plans);
+    start = cycle;
+    while ((hit_queue.size() > 0 || hit_valid) && cycle - start < 20_000) begin
+      @(posedge clk_core);
+    end
+    set_run(1'b0);
+    reg_write_word(REG_BIN_LIMIT, 32'h0);
+    reg_read_word(REG_STATUS, data);
+    if (data !== 32'h1 || board.held() != 3 || board.end_words != first) begin
+      fail($sformatf("BIN_LIMIT write with events held: STATUS reads %h with %0d events held, %0d ended", data,
+                     board.held(), board.end_words - first));
+    end
+    reg_expect(REG_BIN_LIMIT, 32'(limit_before), "BIN_LIMIT after a write with events held");
+    trig_hold_until = 0;
+    wait_status_idle(20_000, "BIN_LIMIT write refused");
+    check_limited(first, held_counts, limit_before, "events held across a refused write");
+    reg_write_word(REG_STATUS, 32'h1);
+    reg_expect(REG_STATUS, 32'h2, "STATUS after clearing ACCESS_ERROR");
+
+    // A write request raised just before a core reset is held across it, and the
+    // core performs it as soon as the reset ends, on the registers as reset.
+    value = {22'h15_5555, 10'd2};
+    fork
+      begin
+        reg_request(1'b1, REG_BIN_LIMIT, value);
+        reg_complete(1'b1, REG_BIN_LIMIT, data);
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
+    $display("BIN_LIMIT write held across a core reset: reg_ack rose %0d cycles after the reset ended",
+             reg_ack_cycle - reset_end);
+    reg_expect(REG_BIN_LIMIT, 32'd2, "BIN_LIMIT written as a core reset ended");
+    reg_expect(REG_STATUS, 32'h2, "STATUS after a BIN_LIMIT write as a core reset ended");
+    model.bin_limit = 2;
+    program_thresholds();
+    run_limited(plans, -1, "limit written as a core reset ended");
+    check_counters();
+  endtask
+
   // a run names its tests joined by '+', and they share one load of the memories
   function automatic void split_tests();
     int start;
@@ -2721,6 +3089,7 @@
         "held": test_held();
         "idle": test_idle();
         "crossing": test_crossing();
+        "limit": test_limit();
         default: fail($sformatf("no test named %s", tests[i]));
       endcase
     end
diff -ruN a/tb/kampala_bench_pkg.sv b/tb/kampala_bench_pkg.sv
--- a/tb/kampala_bench_pkg.sv
+++ b/tb/kampala_bench_pkg.sv
@@ -357,6 +357,7 @@
     int bin_words;
     int open_words;
     int bins_sent [$];
+    bit truncated [$];
     longint end_cycle [$];
     int total_events;
     int total_accepted;
@@ -380,6 +381,7 @@
       expected.delete();
       end_cycle.delete();
       bins_sent.delete();
+      truncated.delete();
       open_words = 0;
       finalized = 0;
       planned = 0;
@@ -461,6 +463,7 @@
         end_words++;
         end_cycle.push_back(cycle);
         bins_sent.push_back(int'(word[9:0]));
+        truncated.push_back(word[15]);
       end else begin
         bin_words++;
       end
diff -ruN a/tb/kampala_model.sv b/tb/kampala_model.sv
--- a/tb/kampala_model.sv
+++ b/tb/kampala_model.sv
@@ -154,6 +154,7 @@
     bit [127:0] map_row [256];
     int hit_threshold;
     int bin_threshold;
+    int bin_limit = 512;
 
     function bit [127:0] features(event_data hits, int layer, int wire_number);
       bit [127:0] row;
@@ -240,25 +241,32 @@
       end
     endfunction
 
+    // a limit above the 512 bins acts as 512
     function void trigger_words(event_data hits, int number, ref bit [31:0] words [$]);
       int unsigned value [CLASSES * PHI_BINS];
       bit [31:0] word;
       int sent;
+      int over;
       fill_bins(hits, value);
       sent = 0;
+      over = 0;
       for (int b = 0; b < CLASSES * PHI_BINS; b++) begin
         if (value[b] > bin_threshold) begin
-          word = '0;
-          word[30:25] = number[5:0];
-          word[24:16] = b[8:0];
-          word[15:0] = value[b][15:0];
-          words.push_back(word);
-          sent++;
+          over++;
+          if (sent < bin_limit) begin
+            word = '0;
+            word[30:25] = number[5:0];
+            word[24:16] = b[8:0];
+            word[15:0] = value[b][15:0];
+            words.push_back(word);
+            sent++;
+          end
         end
       end
       word = '0;
       word[31] = 1'b1;
       word[30:25] = number[5:0];
+      word[15] = over > sent;
       word[9:0] = sent[9:0];
       words.push_back(word);
     endfunction
