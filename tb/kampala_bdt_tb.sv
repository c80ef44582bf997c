`timescale 1ns/1ps

module kampala_bdt_tb;

  import kampala_pkg::*;
  import kampala_model::*;
  import kampala_bench_pkg::*;

  logic clk_core;
  logic rst_core_n;
  logic clk_reg;
  logic rst_reg_n;
  logic hit_valid;
  logic [31:0] hit_data;
  logic hit_ready;
  logic trig_valid;
  logic [31:0] trig_data;
  logic trig_ready;
  logic west_in_valid;
  logic [63:0] west_in_data;
  logic east_in_valid;
  logic [63:0] east_in_data;
  logic west_out_valid;
  logic [63:0] west_out_data;
  logic east_out_valid;
  logic [63:0] east_out_data;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  kampala_bdt dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data),
    .hit_ready      (hit_ready),
    .trig_valid     (trig_valid),
    .trig_data      (trig_data),
    .trig_ready     (trig_ready),
    .west_in_valid  (west_in_valid),
    .west_in_data   (west_in_data),
    .east_in_valid  (east_in_valid),
    .east_in_data   (east_in_data),
    .west_out_valid (west_out_valid),
    .west_out_data  (west_out_data),
    .east_out_valid (east_out_valid),
    .east_out_data  (east_out_data),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  real period_ns = 1.0;
  string test_name = "workload";
  string tests [$];
  int seed = 1;
  longint cycle_limit = 1_000_000;
  int lanes;

  slice_model model;
  noise_source noise;
  neighbor_agent west;
  neighbor_agent east;
  scoreboard board;

  // stimulus controls
  bit load_memories = 1'b1;
  bit [31:0] hit_queue [$];
  bit offered;
  bit [31:0] offered_word;
  int hit_gap_percent;
  int trig_ready_percent = 100;
  longint trig_hold_until;
  int neighbor_edge_low = 0;
  int neighbor_edge_high = 4;
  int neighbor_total_low = 0;
  int neighbor_total_high = 40;
  int leaf_limit;
  bit checking;

  // RUN as the host last wrote it, unknown while a write of CONTROL is in flight
  bit run_known = 1'b1;
  bit run_value;
  bit run_first_after_reset;

  // the intake as seen at the pins, and the events held
  bit source_in_event;
  bit hit_ready_before;
  bit hit_ready_risen;
  longint last_hit_transfer;
  longint quiet_since = -1;
  int held_max;
  int held_limit;

  // ACCESS_ERROR as the bench expects it: 0, 1, or -1 where it cannot tell
  int access_error = 0;

  // thresholds for the next programming, while the model keeps those the block holds
  int hit_threshold_wanted;
  int bin_threshold_wanted;

  // the host's view of an access at its request
  event request_raised;
  event access_acknowledged;
  logic [31:0] acked_data;
  bit request_busy;
  bit request_quiet;
  int request_resets;
  int core_resets;

  // a long stall of the trigger output after a given number of end words
  int stall_after_ends = -1;
  int stall_cycles;
  longint stall_start;
  bit stall_full_check;

  // link words offered in the first cycle after a core reset ends
  bit [1:0] first_cycle_links;
  int first_cycles_seen;

  // both resets, as the block's own three-flop synchronizers see them
  bit core_sync_zero;
  bit core_sync_first;
  bit core_in_reset;
  bit core_was_in_reset;
  longint core_reset_start_cycle;
  bit reg_sync_zero;
  bit reg_sync_first;
  bit reg_in_reset;
  bit reg_was_in_reset;
  bit core_seen_first;
  bit core_seen;
  bit core_seen_last;

  // register port history
  logic reg_ack_last;
  logic reg_req_last;
  logic reg_req_before;
  logic [31:0] reg_rdata_last;
  longint reg_ack_cycle;

  bit trig_valid_last;
  bit trig_ready_last;
  bit [31:0] trig_data_last;

  // core clock: checks, monitors and drivers
  always @(posedge clk_core) begin
    bit holding;
    bit [64:0] link_word;
    int closed_before;
    bit links_active;
    bit gap;
    bit ready;
    bit [63:0] idle_data;
    cycle++;

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles; %s", cycle_limit, board.progress()));
      finish_run();
    end

    if (checking) begin
      if (core_in_reset && (hit_ready !== 1'b0 || trig_valid !== 1'b0 || west_out_valid !== 1'b0
                            || east_out_valid !== 1'b0)) begin
        fail($sformatf("in core reset: hit_ready %b trig_valid %b west_out_valid %b east_out_valid %b",
                       hit_ready, trig_valid, west_out_valid, east_out_valid));
      end
      if (!core_in_reset && $isunknown({hit_ready, trig_valid, west_out_valid, east_out_valid})) begin
        fail($sformatf("unknown valid or ready: hit_ready %b trig_valid %b west_out_valid %b east_out_valid %b",
                       hit_ready, trig_valid, west_out_valid, east_out_valid));
      end
      if (!core_in_reset && run_known && !run_value && !source_in_event && hit_ready !== 1'b0) begin
        fail($sformatf("hit_ready is %b with RUN cleared and no event open at the intake", hit_ready));
      end
      if (!core_in_reset && run_known && !run_value && hit_ready === 1'b1 && hit_ready_before) begin
        fail("hit_ready is 1 in two cycles in a row with RUN cleared");
      end
      if (stall_full_check && !core_in_reset && trig_ready === 1'b0 && cycle < trig_hold_until
          && board.held() >= held_limit && hit_ready !== 1'b0) begin
        fail($sformatf("hit_ready is %b with %0d events held and the output stalled", hit_ready, board.held()));
      end
      if (!core_in_reset && !core_was_in_reset && trig_valid_last && !trig_ready_last
          && (trig_valid !== 1'b1 || trig_data !== trig_data_last)) begin
        fail($sformatf("trigger word %h withdrawn before it was taken", trig_data_last));
      end
    end
    trig_valid_last = (trig_valid === 1'b1);
    trig_ready_last = trig_ready;
    trig_data_last = trig_data;
    hit_ready_before = !core_in_reset && run_known && !run_value && hit_ready === 1'b1;
    hit_ready_risen |= (hit_ready === 1'b1);
    if (!core_in_reset && core_was_in_reset) begin
      first_cycle_links = {west_in_valid === 1'b1, east_in_valid === 1'b1};
      first_cycles_seen++;
    end

    // block outputs of the last cycle, judged from the first reset on, because
    // before it every flop may start at any value
    closed_before = board.closed.size();
    if (checking) begin
      if (trig_valid === 1'b1 && $isunknown(trig_data)) begin
        fail($sformatf("trigger word %h has unknown bits", trig_data));
      end
      if (west_out_valid === 1'b1 && $isunknown(west_out_data[63:32])) begin
        fail($sformatf("west link word %h has unknown flags", west_out_data));
      end
      if (east_out_valid === 1'b1 && $isunknown(east_out_data[63:32])) begin
        fail($sformatf("east link word %h has unknown flags", east_out_data));
      end
      if (trig_valid === 1'b1 && trig_ready) begin
        board.trigger_word(trig_data);
        if (board.end_words == stall_after_ends) begin
          trig_hold_until = cycle + stall_cycles;
          stall_start = cycle;
          stall_after_ends = -1;
        end
      end
      if (west_out_valid === 1'b1) begin
        west.observe(west_out_data, closed_before, east.ends_sent);
      end
      if (east_out_valid === 1'b1) begin
        east.observe(east_out_data, closed_before, west.ends_sent);
      end
    end

    // hit stream
    holding = hit_valid;
    if (hit_valid && hit_ready === 1'b1) begin
      board.hit_transferred(hit_data);
      source_in_event = !hit_data[HIT_EVENT_END];
      last_hit_transfer = cycle;
      holding = 1'b0;
    end
    gap = noise.chance(hit_gap_percent);
    if (!holding) begin
      if (hit_queue.size() > 0 && !gap) begin
        offered_word = hit_queue.pop_front();
        offered = 1'b1;
        hit_data <= offered_word;
      end else begin
        offered = 1'b0;
        hit_data <= noise.word();
      end
      hit_valid <= offered;
    end
    board.finalize_ready();

    if (checking && held_limit > 0) begin
      if (board.held() > held_max) begin
        held_max = board.held();
      end
      if (board.held() > held_limit) begin
        fail($sformatf("%0d events held, above the limit of %0d", board.held(), held_limit));
      end
    end

    // the block's reset takes effect at this edge: whatever it held is gone, RUN
    // and ACCESS_ERROR are 0 again, and a write still in flight is performed after it
    if (core_sync_first && !core_in_reset) begin
      board.restart();
      west.restart();
      east.restart();
      replan();
      source_in_event = 1'b0;
      core_resets++;
      if (reg_req === 1'b1 && reg_write === 1'b1 && reg_addr == REG_CONTROL) begin
        run_known = 1'b0;
      end else begin
        run_known = 1'b1;
      end
      run_value = 1'b0;
      run_first_after_reset = 1'b1;
      access_error = (reg_req === 1'b1 && (memory_address(reg_addr) || threshold_address(reg_addr))) ? -1 : 0;
      model.hit_threshold = 0;
      model.bin_threshold = 0;
    end

    if (core_in_reset || core_sync_first || !run_known || run_value || slice_busy()) begin
      quiet_since = -1;
    end else if (quiet_since < 0) begin
      quiet_since = cycle;
    end

    // the neighbors share the core reset, so they stay quiet while it acts
    links_active = rst_core_n && !core_sync_zero && !core_sync_first;
    link_word = '0;
    if (links_active) begin
      link_word = west.next_word();
    end
    idle_data[63:32] = noise.word();
    idle_data[31:0] = noise.word();
    west_in_valid <= link_word[64];
    west_in_data <= link_word[64] ? link_word[63:0] : idle_data;
    link_word = '0;
    if (links_active) begin
      link_word = east.next_word();
    end
    idle_data[63:32] = noise.word();
    idle_data[31:0] = noise.word();
    east_in_valid <= link_word[64];
    east_in_data <= link_word[64] ? link_word[63:0] : idle_data;

    ready = noise.chance(trig_ready_percent);
    trig_ready <= ready && cycle >= trig_hold_until;

    if (core_sync_first && !core_in_reset) begin
      core_reset_start_cycle = cycle;
    end
    core_was_in_reset <= core_in_reset;
    core_in_reset <= core_sync_first;
    core_sync_first <= core_sync_zero;
    core_sync_zero <= !rst_core_n;
  end

  // register clock: handshake rules and the reset masks of reg_ack
  always @(posedge clk_reg) begin
    if (checking) begin
      if (reg_in_reset && reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack is %b while the register side is in reset", reg_ack));
      end
      // the core reset reaches clk_reg through two flops, so reg_ack may lag it by that much
      if (core_seen_last && reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack is %b while the core is in reset", reg_ack));
      end
      if (!reg_in_reset && $isunknown(reg_ack)) begin
        fail("reg_ack is unknown");
      end
      if (reg_ack === 1'b1 && reg_ack_last === 1'b0 && reg_req_last !== 1'b1 && reg_req_before !== 1'b1) begin
        fail("reg_ack rose with no request");
      end
      if (reg_ack === 1'b0 && reg_ack_last === 1'b1 && reg_req_last === 1'b1 && !reg_in_reset && !reg_was_in_reset
          && !core_seen && !core_seen_last) begin
        fail("reg_ack fell while the request was still high");
      end
      if (reg_ack === 1'b1 && reg_ack_last === 1'b1 && reg_rdata !== reg_rdata_last) begin
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", reg_rdata_last, reg_rdata));
      end
    end
    reg_ack_last = reg_ack;
    reg_req_before = reg_req_last;
    reg_req_last = reg_req;
    reg_rdata_last = reg_rdata;

    reg_was_in_reset <= reg_in_reset;
    reg_in_reset <= reg_sync_first;
    reg_sync_first <= reg_sync_zero;
    reg_sync_zero <= !rst_reg_n;
    core_seen_last <= core_seen;
    core_seen <= core_seen_first;
    core_seen_first <= core_in_reset;
  end

  // the rest of an interrupted stream starts again from event 0
  function automatic void replan();
    int events;
    events = 0;
    if (offered && offered_word[HIT_EVENT_END]) begin
      events++;
    end
    foreach (hit_queue[i]) begin
      if (hit_queue[i][HIT_EVENT_END]) begin
        events++;
      end
    end
    for (int e = 0; e < events; e++) begin
      add_neighbor_plans();
    end
    board.planned = events;
  endfunction

  function automatic void add_neighbor_plans();
    west.plans.push_back(neighbor(1'b0));
    east.plans.push_back(neighbor(1'b1));
  endfunction

  // an event that the intake has begun or that has not sent its end word
  function automatic bit slice_busy();
    return board.held() > 0 || source_in_event;
  endfunction

  function automatic bit memory_address(bit [15:0] address);
    return address >= TREE_WINDOW && address < MAP_WINDOW + 16'h0400;
  endfunction

  function automatic bit threshold_address(bit [15:0] address);
    return address == REG_HIT_THRESHOLD || address == REG_BIN_THRESHOLD;
  endfunction

  // tree words 24 to 31 and the gap between the windows are not mapped
  function automatic bit mapped_memory(bit [15:0] address);
    if (address >= TREE_WINDOW && address < TREE_WINDOW + 16'(32 * TREES)) begin
      return address[4:0] < 24;
    end
    return address >= MAP_WINDOW && address < MAP_WINDOW + 16'h0400;
  endfunction

  // RUN is 1, or an event is open or held, so IDLE must read 0
  function automatic bit must_be_busy();
    return !core_in_reset && ((run_known && run_value) || slice_busy());
  endfunction

  // RUN is 0 and nothing is held, long enough for IDLE to have risen
  function automatic bit settled_idle();
    return !core_in_reset && quiet_since >= 0 && cycle - quiet_since >= 10;
  endfunction

  function automatic void finish_run();
    $display("traffic: %0d events ended, %0d hits accepted, %0d dropped, %0d bin words",
             board.total_events + board.end_words, board.total_accepted + board.accepted,
             board.total_dropped + board.dropped, board.total_bin_words + board.bin_words);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE events_held_max %0d", held_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", errors);
    end
    $finish;
  endfunction

  // register port host

  // the host drives on the falling edge of clk_reg and samples on the rising one
  task automatic reg_request(bit write, bit [15:0] address, bit [31:0] data);
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    -> request_raised;
  endtask

  // reg_ack_cycle is the core cycle of the clk_reg edge where reg_ack rose
  task automatic reg_complete(bit write, bit [15:0] address, output logic [31:0] data);
    int waited;
    longint edge_cycle;
    waited = 0;
    data = '0;
    do begin
      edge_cycle = cycle;
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 500);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for the %s of %h", write ? "write" : "read", address));
    end
    reg_ack_cycle = edge_cycle;
    data = reg_rdata;
    if (write && reg_rdata !== 32'b0) begin
      fail($sformatf("reg_rdata is %h after the write of %h", reg_rdata, address));
    end
    if (reg_ack === 1'b1) begin
      acked_data = data;
      -> access_acknowledged;
    end
    @(negedge clk_reg);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 500);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stays high after the %s of %h", write ? "write" : "read", address));
    end
  endtask

  // host view at each request
  always @(request_raised) begin
    if (reg_write && reg_addr == REG_CONTROL) begin
      run_known = 1'b0;
    end
    hit_ready_risen = 1'b0;
    request_busy = must_be_busy();
    request_quiet = settled_idle();
    request_resets = core_resets;
  end

  // IDLE is judged only where the bench's view held from the request to the acknowledge
  always @(access_acknowledged) begin
    access_done(reg_write, reg_addr, acked_data);
  end

  function automatic void access_done(bit write, bit [15:0] address, logic [31:0] data);
    bit busy;
    bit quiet;
    busy = request_busy && must_be_busy() && request_resets == core_resets;
    quiet = request_quiet && settled_idle() && request_resets == core_resets;

    if (write && address == REG_CONTROL) begin
      run_known = 1'b1;
      run_value = reg_wdata[0];
      // with hit_valid high the intake may already be full again by the acknowledge
      if (run_value && run_first_after_reset && !hit_ready_risen && hit_ready !== 1'b1) begin
        fail("hit_ready did not rise by the acknowledge of the first write of RUN after the core reset");
      end
      if (run_value) begin
        run_first_after_reset = 1'b0;
      end
    end

    if (memory_address(address)) begin
      if (busy && !write && data !== 32'h0) begin
        fail($sformatf("read of %h returned %h with the slice not idle", address, data));
      end
      if (busy && mapped_memory(address)) begin
        access_error = 1;
      end else if (!quiet && access_error != 1) begin
        access_error = -1;
      end
    end

    // a threshold write is refused unless the slice is idle, and the model follows
    // the register only where the bench can tell
    if (write && threshold_address(address)) begin
      if (busy) begin
        access_error = 1;
      end else if (quiet) begin
        if (address == REG_HIT_THRESHOLD) begin
          model.hit_threshold = int'($signed(reg_wdata[17:0]));
        end else begin
          model.bin_threshold = int'(reg_wdata[15:0]);
        end
      end else if (access_error != 1) begin
        access_error = -1;
      end
    end

    if (address == REG_STATUS && write && reg_wdata[0]) begin
      access_error = 0;
    end
    if (address == REG_STATUS && !write) begin
      if (busy && data[1] !== 1'b0) begin
        fail($sformatf("STATUS reads %h with %s, IDLE must be 0", data,
                       (run_known && run_value) ? "RUN set" : $sformatf("%0d events held", board.held())));
      end
      if (quiet && data[1] !== 1'b1) begin
        fail($sformatf("STATUS reads %h with RUN cleared and every event ended, IDLE must be 1", data));
      end
      if (access_error >= 0 && data[0] !== access_error[0]) begin
        fail($sformatf("STATUS reads %h, ACCESS_ERROR should be %0d", data, access_error));
      end
    end
  endfunction

  // one process performs the accesses of the tests, because a simulator may copy a
  // task into every place that calls it
  bit host_busy;
  bit host_write;
  bit [15:0] host_address;
  bit [31:0] host_data;
  logic [31:0] host_result;

  initial begin
    forever begin
      wait (host_busy);
      reg_request(host_write, host_address, host_data);
      reg_complete(host_write, host_address, host_result);
      host_busy = 1'b0;
    end
  end

  task automatic reg_write_word(bit [15:0] address, bit [31:0] data);
    host_write = 1'b1;
    host_address = address;
    host_data = data;
    host_busy = 1'b1;
    wait (!host_busy);
  endtask

  task automatic reg_read_word(bit [15:0] address, output logic [31:0] data);
    host_write = 1'b0;
    host_address = address;
    host_data = '0;
    host_busy = 1'b1;
    wait (!host_busy);
    data = host_result;
  endtask

  task automatic reg_expect(bit [15:0] address, bit [31:0] wanted, string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== wanted) begin
      fail($sformatf("%s: address %h reads %h, expected %h", what, address, data, wanted));
    end
  endtask

  // resets

  task automatic reset_core(int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) begin
      @(negedge clk_core);
    end
    rst_core_n = 1'b1;
  endtask

  task automatic reset_register_side(int cycles);
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (cycles) begin
      @(negedge clk_reg);
    end
    rst_reg_n = 1'b1;
  endtask

  task automatic wait_core_out_of_reset();
    do begin
      @(posedge clk_core);
    end while (core_in_reset || core_sync_first || core_sync_zero || !rst_core_n);
  endtask

  task automatic wait_register_side_out_of_reset();
    do begin
      @(posedge clk_reg);
    end while (reg_in_reset || reg_sync_first || reg_sync_zero || !rst_reg_n);
  endtask

  // returns at the edge where the synchronized register reset ends
  task automatic wait_register_reset_end();
    do begin
      @(posedge clk_reg);
    end while (!(reg_in_reset && !reg_sync_first));
  endtask

  // memories, thresholds and traffic

  task automatic load_tree(int t);
    for (int k = 0; k < TREE_BITS / 32; k++) begin
      reg_write_word(TREE_WINDOW + 16'(32 * t + k), model.tree[t][32 * k +: 32]);
    end
  endtask

  task automatic load_trees();
    for (int t = 0; t < TREES; t++) begin
      load_tree(t);
    end
  endtask

  task automatic load_map(bit rows [256]);
    foreach (rows[r]) begin
      if (rows[r]) begin
        for (int k = 0; k < 4; k++) begin
          reg_write_word(MAP_WINDOW + 16'(4 * r + k), model.map_row[r][32 * k +: 32]);
        end
      end
    end
  endtask

  // The block takes threshold writes only while idle, so RUN is cleared and the
  // events taken are read out first, and RUN is set again after the writes.
  task automatic program_thresholds();
    logic [31:0] data;
    bit resume;
    resume = !run_known || run_value;
    if (resume) begin
      set_run(1'b0);
    end
    if (!settled_idle()) begin
      wait_status_idle(60_000, "thresholds");
    end

    reg_write_word(REG_HIT_THRESHOLD, {14'b0, 18'(hit_threshold_wanted)});
    reg_write_word(REG_BIN_THRESHOLD, {16'b0, 16'(bin_threshold_wanted)});

    // read-back, which the model then follows
    reg_read_word(REG_HIT_THRESHOLD, data);
    if (data !== {14'b0, 18'(hit_threshold_wanted)}) begin
      fail($sformatf("HIT_THRESHOLD reads %h after a write of %0d while idle", data, hit_threshold_wanted));
    end
    model.hit_threshold = int'($signed(data[17:0]));
    reg_read_word(REG_BIN_THRESHOLD, data);
    if (data !== {16'b0, 16'(bin_threshold_wanted)}) begin
      fail($sformatf("BIN_THRESHOLD reads %h after a write of %0d while idle", data, bin_threshold_wanted));
    end
    model.bin_threshold = int'(data[15:0]);

    if (resume) begin
      set_run(1'b1);
    end
  endtask

  task automatic set_run(bit run);
    reg_write_word(REG_CONTROL, {31'b0, run});
  endtask

  task automatic reset_both();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (4) begin
      @(negedge clk_reg);
    end
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    wait_register_side_out_of_reset();
    wait_core_out_of_reset();
  endtask

  // both resets, then CONFIG, then random trees and the map rows of the pool's layers
  task automatic prepare_run(int extra_rows [$]);
    logic [31:0] data;
    bit rows [256];
    reset_both();
    checking = 1'b1;
    reg_read_word(REG_CONFIG, data);
    lanes = int'(data[3:0]);
    $display("FIGURE lanes %0d", lanes);
    if (data[31:4] != 0 || lanes < 4 || lanes > 8) begin
      fail($sformatf("CONFIG reads %h, lanes must be 4 to 8", data));
    end
    // carry on with the planned lanes, so that a wrong CONFIG still leaves a usable run
    if (lanes < 4 || lanes > 8) begin
      lanes = 6;
    end
    west.lanes = lanes;
    east.lanes = lanes;
    held_limit = 18 + 3 * lanes;
    model.random_trees(leaf_limit);
    model.random_map();
    if (load_memories) begin
      load_trees();
    end
    foreach (layer_pool[i]) begin
      for (int group = 0; group < WIRES / 4; group++) begin
        rows[8 * layer_pool[i] + group] = 1'b1;
      end
      rows[LAYERS * 8 + layer_pool[i]] = 1'b1;
    end
    foreach (extra_rows[i]) begin
      rows[extra_rows[i]] = 1'b1;
    end
    load_map(rows);
  endtask

  task automatic scenario_defaults();
    neighbor_edge_low = 0;
    neighbor_edge_high = 4;
    neighbor_total_low = 0;
    neighbor_total_high = 40;
    hit_gap_percent = 0;
    trig_ready_percent = 100;
    trig_hold_until = 0;
    west.gap_percent = 10;
    east.gap_percent = 10;
    west.build_overhead = 16;
    east.build_overhead = 16;
  endtask

  // constructor arguments are plain variables, because one simulator passes 0 for a function call there
  function automatic neighbor_plan neighbor(bit east_side);
    int edge_hits;
    int total_hits;
    neighbor_plan plan;
    edge_hits = random_range(neighbor_edge_low, neighbor_edge_high);
    total_hits = random_range(neighbor_total_low, neighbor_total_high);
    plan = new(east_side, edge_hits, total_hits);
    return plan;
  endfunction

  function automatic event_plan random_event(int hits, int bank, int edge_percent);
    bit [31:0] words [$];
    neighbor_plan west_plan;
    neighbor_plan east_plan;
    event_plan plan;
    words = random_hits(hits, bank, edge_percent);
    west_plan = neighbor(1'b0);
    east_plan = neighbor(1'b1);
    plan = new(words, west_plan, east_plan);
    return plan;
  endfunction

  function automatic void tune(event_plan plans [$], int vote_percent, int send_percent);
    event_data previews [$];
    int held_hit;
    int held_bin;
    foreach (plans[e]) begin
      previews.push_back(board.preview(plans[e].words, plans[e].west, plans[e].east));
    end
    held_hit = model.hit_threshold;
    held_bin = model.bin_threshold;
    model.tune(previews, vote_percent, send_percent);
    hit_threshold_wanted = model.hit_threshold;
    bin_threshold_wanted = model.bin_threshold;
    model.hit_threshold = held_hit;
    model.bin_threshold = held_bin;
    $display("thresholds: hit %0d, bin %0d", hit_threshold_wanted, bin_threshold_wanted);
  endfunction

  function automatic void queue_events(event_plan plans [$]);
    foreach (plans[e]) begin
      foreach (plans[e].words[i]) begin
        hit_queue.push_back(plans[e].words[i]);
      end
      west.plans.push_back(plans[e].west);
      east.plans.push_back(plans[e].east);
      board.planned++;
    end
  endfunction

  task automatic wait_idle(longint limit);
    longint start;
    start = cycle;
    while (!(hit_queue.size() == 0 && !hit_valid && board.idle()) && cycle - start < limit) begin
      @(posedge clk_core);
    end
    if (!(hit_queue.size() == 0 && !hit_valid && board.idle())) begin
      fail($sformatf("traffic not done after %0d cycles: %s", limit, board.progress()));
    end
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
    end
  endtask

  // counters since the last core reset, once the traffic is done
  task automatic check_counters();
    logic [31:0] data;
    reg_expect(REG_HITS_ACCEPTED, 32'(board.accepted), "HITS_ACCEPTED");
    reg_expect(REG_HITS_DROPPED, 32'(board.dropped), "HITS_DROPPED");
    reg_expect(REG_HITS_SCORED, 32'(board.accepted), "HITS_SCORED");
    reg_expect(REG_EVENTS_DONE, 32'(board.end_words), "EVENTS_DONE");

    // IDLE waits for RUN to be cleared, and RUN is set again for the traffic that follows
    if (run_value) begin
      reg_read_word(REG_STATUS, data);
      if (data[1] !== 1'b0) begin
        fail($sformatf("STATUS reads %h with all traffic done and RUN set, IDLE must be 0", data));
      end
      set_run(1'b0);
      reg_expect(REG_STATUS, 32'h2, "STATUS with all traffic done and RUN cleared");
      set_run(1'b1);
    end else begin
      reg_expect(REG_STATUS, 32'h2, "STATUS with all traffic done and RUN cleared");
    end
  endtask

  // RUN cleared, until every event taken is read out
  task automatic wait_drained(longint limit, string what);
    longint start;
    start = cycle;
    while (slice_busy() && cycle - start < limit) begin
      @(posedge clk_core);
    end
    if (slice_busy()) begin
      fail($sformatf("%s: %0d events still held %0d cycles after RUN was cleared%s", what, board.held(), limit,
                     source_in_event ? ", one of them open" : ""));
    end
  endtask

  // STATUS until IDLE
  task automatic wait_status_idle(longint limit, string what);
    logic [31:0] data;
    longint start;
    int reads;
    start = cycle;
    reads = 0;
    do begin
      reg_read_word(REG_STATUS, data);
      reads++;
    end while (data[1] !== 1'b1 && cycle - start < limit);
    if (data[1] !== 1'b1) begin
      fail($sformatf("%s: IDLE not 1 after %0d cycles, %0d events held", what, limit, board.held()));
    end else if (slice_busy()) begin
      fail($sformatf("%s: IDLE read 1 with %0d events held", what, board.held()));
    end
    $display("%s: IDLE after %0d reads of STATUS, last end word at cycle %0d", what, reads,
             board.end_cycle.size() > 0 ? board.end_cycle[board.end_cycle.size() - 1] : 0);
  endtask

  // tests

  task automatic test_workload();
    event_plan plans [$];
    int warm_up;
    int tail;
    neighbor_edge_low = 2;
    neighbor_edge_high = 6;
    neighbor_total_low = 50;
    neighbor_total_high = 90;
    hit_gap_percent = 3;
    trig_ready_percent = 90;
    for (int e = 0; e < 24; e++) begin
      plans.push_back(random_event(random_range(90, 110), -1, 10));
    end
    tune(plans, 45, 40);
    program_thresholds();
    set_run(1'b1);
    $display("FIGURE traffic_from_ns %0d", longint'($realtime));
    queue_events(plans);

    poll_done = 1'b0;
    fork
      poll_scored();
    join_none
    wait_idle(120_000);
    poll_done = 1'b1;
    wait (!polling);
    $display("FIGURE traffic_to_ns %0d", longint'($realtime));

    // the steady state leaves out the first two events, while the lanes first fill,
    // and the last two, while they drain
    warm_up = 0;
    tail = 0;
    if (board.closed.size() == plans.size()) begin
      for (int e = 0; e < 2; e++) begin
        warm_up += board.closed[e].accepted;
        tail += board.closed[plans.size() - 1 - e].accepted;
      end
    end
    sustained_rate(warm_up, board.accepted - tail);
    check_counters();
  endtask

  // HITS_SCORED polled through the traffic

  bit poll_done;
  bit polling;
  longint poll_cycle [$];
  int poll_value [$];

  // poll_cycle holds the last clk_core edge before the request passes to the core at
  // the second clk_reg edge, so the value read is the one after edge poll_cycle + 3, or
  // after poll_cycle + 4 where the synchronizer resolves a cycle late
  task automatic poll_scored();
    logic [31:0] data;
    polling = 1'b1;
    poll_cycle.delete();
    poll_value.delete();
    while (!poll_done) begin
      reg_request(1'b0, REG_HITS_SCORED, '0);
      @(posedge clk_reg);
      @(posedge clk_reg);
      poll_cycle.push_back(cycle);
      reg_complete(1'b0, REG_HITS_SCORED, data);
      poll_value.push_back(int'(data));
    end
    polling = 1'b0;
  endtask

  // HITS_SCORED moves only at a pass end. A change between reads i-1 and i puts the last
  // pass end up to read i after edge poll_cycle[i-1] + 3 and no later than edge
  // poll_cycle[i] + 4, and the hits counted between two such pass ends are exactly the
  // difference of the two later reads
  function automatic void sustained_rate(int low, int high);
    int first;
    int last;
    int count;
    longint span_low;
    longint span_high;
    real span;
    real rate;
    real error;
    real ideal;
    real fill;
    first = -1;
    last = -1;
    for (int i = 1; i < poll_value.size(); i++) begin
      if (poll_value[i] != poll_value[i - 1] && poll_value[i - 1] >= low && poll_value[i] <= high) begin
        if (first < 0) begin
          first = i;
        end
        last = i;
      end
    end
    if (first < 0 || last <= first) begin
      fail($sformatf("no rate: %0d reads of HITS_SCORED show no two pass ends between %0d and %0d hits",
                     poll_value.size(), low, high));
      return;
    end

    count = poll_value[last] - poll_value[first];
    span_low = poll_cycle[last - 1] - poll_cycle[first];
    span_high = poll_cycle[last] - poll_cycle[first - 1];
    span = real'(span_low + span_high) / 2.0;
    rate = real'(count) * 1000.0 / (span * period_ns);
    error = real'(count) * 1000.0 / (real'(span_low) * period_ns) - rate;
    ideal = real'(lanes) * 1000.0 / (64.0 * period_ns);
    fill = real'(count) * 64.0 / (real'(lanes) * span);
    $display("%0d hits between two pass ends %0d to %0d cycles apart, %0d reads of HITS_SCORED in %0d cycles",
             count, span_low, span_high, poll_value.size(), poll_cycle[poll_cycle.size() - 1] - poll_cycle[0]);
    $display("FIGURE mhits_per_s %0.2f", rate);
    $display("FIGURE mhits_per_s_error %0.2f", error);
    $display("FIGURE pass_fill %0.4f", fill);
    $display("FIGURE rate_from_ns %0d", longint'((real'(poll_cycle[first - 1] + poll_cycle[first]) / 2.0 + 3.5) * period_ns));
    $display("FIGURE rate_to_ns %0d", longint'((real'(poll_cycle[last - 1] + poll_cycle[last]) / 2.0 + 3.5) * period_ns));
    $display("rate %0.2f +- %0.2f M hits/s, %0.1f%% of the %0.2f M hits/s of %0d lanes", rate, error,
             100.0 * rate / ideal, ideal, lanes);
    if (span < 200.0 * 64.0) begin
      fail($sformatf("rate window of %0.0f cycles is shorter than 200 passes", span));
    end
    if (rate > ideal + error) begin
      fail($sformatf("sustained rate %0.2f +- %0.2f M hits/s is above the %0.2f of %0d lanes", rate, error,
                     ideal, lanes));
    end
    if (rate < 0.9 * ideal) begin
      fail($sformatf("sustained rate %0.2f M hits/s is below 90%% of %0.2f", rate, ideal));
    end
  endfunction

  task automatic test_reset();
    event_plan plan;
    event_plan plans [$];
    bit [31:0] words [$];
    neighbor_plan west_plan;
    neighbor_plan east_plan;
    logic [31:0] data;
    bit [31:0] value;
    logic [31:0] wanted;
    longint start;
    int duration;
    bit acked;
    int kept;
    int lost;
    longint ack_cycle;
    int ended;
    int place;
    int before_reset;
    int after_reset;
    int in_window;
    int first_seen;
    neighbor_edge_low = 1;
    neighbor_edge_high = 5;
    neighbor_total_low = 20;
    neighbor_total_high = 80;
    hit_gap_percent = 0;
    trig_ready_percent = 80;

    // core reset alone in mid-traffic, once for each link: hit_valid held high, a burst of hits
    // on that link's edge wires and a trigger word waiting, so that every masked output is busy
    for (int side = 0; side < 2; side++) begin
      plans.delete();
      for (int e = 0; e < 2; e++) begin
        plans.push_back(random_event(random_range(60, 100), -1, 15));
      end
      words.delete();
      foreach (layer_pool[i]) begin
        for (int w = 0; w < 4; w++) begin
          place = random_below(words.size() + 1);
          words.insert(place, random_hit(layer_pool[i], side == 1 ? WIRES - 4 + w : w));
        end
      end
      west_plan = neighbor(1'b0);
      east_plan = neighbor(1'b1);
      plan = new(words, west_plan, east_plan);
      plans.push_back(plan);
      for (int e = 0; e < 3; e++) begin
        plans.push_back(random_event(random_range(60, 100), -1, 15));
      end
      tune(plans, 45, 40);
      program_thresholds();
      set_run(1'b1);
      queue_events(plans);
      start = cycle;
      while (board.end_words < 1 && cycle - start < 20_000) begin
        @(posedge clk_core);
      end
      trig_hold_until = cycle + 1_000_000;
      while (!(board.closed.size() >= 2 && (side == 1 ? east_out_valid : west_out_valid) === 1'b1 && trig_valid === 1'b1)
             && cycle - start < 40_000) begin
        @(posedge clk_core);
      end
      if (hit_queue.size() == 0 || !hit_valid || (side == 1 ? east_out_valid : west_out_valid) !== 1'b1
          || trig_valid !== 1'b1) begin
        fail("core reset test: the streams and links were not busy when the reset came");
      end
      // each neighbor sends a word in the first cycle after the reset, on the first pass
      // an end mark, so that the event never ends if the block drops it
      west.gap_percent = 0;
      east.gap_percent = 0;
      if (side == 0) begin
        neighbor_edge_low = 0;
        neighbor_edge_high = 0;
      end
      first_seen = first_cycles_seen;
      reset_core(4);
      wait_core_out_of_reset();
      neighbor_edge_low = 1;
      neighbor_edge_high = 5;
      west.gap_percent = 10;
      east.gap_percent = 10;
      trig_hold_until = 0;

      // hit_valid stays high, and no hit may be taken until RUN is set
      program_thresholds();
      if (first_cycles_seen != first_seen + 1 || first_cycle_links != 2'b11) begin
        fail($sformatf("no link word on both links in the first cycle after the core reset (%b)",
                       first_cycle_links));
      end
      if (hit_valid !== 1'b1 || board.closed.size() != 0 || source_in_event) begin
        fail("a hit was taken after the core reset before RUN was set");
      end
      set_run(1'b1);
      wait_idle(30_000);
      check_counters();
    end

    // register-side reset alone in mid-traffic: the core and its registers keep running
    plans.delete();
    for (int e = 0; e < 4; e++) begin
      plans.push_back(random_event(random_range(60, 100), -1, 15));
    end
    ended = board.end_words;
    queue_events(plans);
    while (board.end_words < ended + 1) begin
      @(posedge clk_core);
    end
    fork
      reset_register_side(3);
    join_none
    wait_register_reset_end();
    reg_request(1'b0, REG_CONTROL, '0);
    reg_complete(1'b0, REG_CONTROL, data);
    if (data !== 32'h1) begin
      fail($sformatf("CONTROL reads %h after the register-side reset, RUN should be kept", data));
    end
    wait_idle(30_000);
    check_counters();

    // both resets together in mid-traffic
    plans.delete();
    for (int e = 0; e < 4; e++) begin
      plans.push_back(random_event(random_range(60, 100), -1, 15));
    end
    ended = board.end_words;
    queue_events(plans);
    while (board.end_words < ended + 1) begin
      @(posedge clk_core);
    end
    fork
      reset_core(6);
      reset_register_side(3);
    join
    wait_register_side_out_of_reset();
    wait_core_out_of_reset();
    program_thresholds();
    set_run(1'b1);
    wait_idle(30_000);
    check_counters();

    // a core reset at every cycle offset of a register write
    set_run(1'b0);
    reg_request(1'b1, REG_HIT_THRESHOLD, 32'h5);
    start = cycle;
    reg_complete(1'b1, REG_HIT_THRESHOLD, data);
    duration = int'(cycle - start);
    $display("a register write takes %0d core cycles", duration);
    for (int offset = 0; offset <= duration + 4; offset++) begin
      value = {14'b0, 18'(random_word() | 1)};
      fork
        begin
          reg_request(1'b1, REG_HIT_THRESHOLD, value);
          reg_complete(1'b1, REG_HIT_THRESHOLD, data);
        end
        begin
          do begin
            @(posedge clk_core);
          end while (reg_req !== 1'b1);
          repeat (offset) begin
            @(posedge clk_core);
          end
          reset_core(3);
        end
      join
      wait_core_out_of_reset();
      repeat (4) begin
        @(posedge clk_reg);
      end
      // an acknowledge that rose before the reset acted belongs to a write the reset then cleared,
      // and one that rose later must come from the write performed after the reset; within
      // the synchronizer delay of clk_reg either can happen
      ack_cycle = reg_ack_cycle;
      reg_read_word(REG_HIT_THRESHOLD, data);
      if (ack_cycle < core_reset_start_cycle) begin
        before_reset++;
        wanted = 32'h0;
      end else if (ack_cycle >= core_reset_start_cycle + longint'(30.0 / period_ns)) begin
        after_reset++;
        wanted = value;
      end else begin
        in_window++;
        wanted = (data === value) ? value : 32'h0;
      end
      if (data !== wanted) begin
        fail($sformatf("core reset %0d cycles into a write of %h: HIT_THRESHOLD reads %h, expected %h (reg_ack rose at cycle %0d, reset acted at %0d)",
                       offset, value, data, wanted, ack_cycle, core_reset_start_cycle));
      end
    end
    $display("writes cut by a core reset: %0d acknowledged before it, %0d after it, %0d within the synchronizer delay",
             before_reset, after_reset, in_window);

    // a register-side reset at offsets through a write, then a read in the first cycle after it
    reg_write_word(REG_BIN_THRESHOLD, 32'h1234);
    reg_write_word(REG_HIT_THRESHOLD, 32'h0);
    kept = 0;
    lost = 0;
    for (int offset = 0; offset <= duration + 20; offset += 3) begin
      reg_read_word(REG_HIT_THRESHOLD, wanted);
      value = {14'b0, 18'(random_word() | 1)};
      acked = 1'b0;
      fork
        begin
          reg_request(1'b1, REG_HIT_THRESHOLD, value);
          forever begin
            @(posedge clk_reg);
            if (!rst_reg_n) begin
              @(negedge clk_reg);
              reg_req = 1'b0;
              break;
            end
            if (reg_ack === 1'b1) begin
              acked = 1'b1;
              @(negedge clk_reg);
              reg_req = 1'b0;
            end else if (acked) begin
              break;
            end
          end
        end
        begin
          do begin
            @(posedge clk_core);
          end while (reg_req !== 1'b1);
          repeat (offset) begin
            @(posedge clk_core);
          end
          @(negedge clk_core);
          rst_reg_n = 1'b0;
          repeat (3) begin
            @(negedge clk_reg);
          end
          rst_reg_n = 1'b1;
        end
      join
      wait_register_reset_end();
      reg_request(1'b0, REG_BIN_THRESHOLD, '0);
      reg_complete(1'b0, REG_BIN_THRESHOLD, data);
      if (data !== 32'h1234) begin
        fail($sformatf("first read after a register-side reset returns %h, expected 1234", data));
      end
      reg_read_word(REG_HIT_THRESHOLD, data);
      if (data === value) begin
        kept++;
      end else if (!acked && data === wanted) begin
        lost++;
      end else begin
        fail($sformatf("register-side reset %0d cycles into a write of %h: HIT_THRESHOLD reads %h (%s)",
                       offset, value, data, acked ? "acknowledged" : "not acknowledged"));
      end
    end
    $display("writes cut by a register-side reset: %0d performed, %0d dropped", kept, lost);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    bit [31:0] word;
    bit [TREE_BITS-1:0] saved_tree;
    bit [127:0] saved_row;
    bit [15:0] unlisted [$];
    bit [31:0] words [$];
    event_plan plans [$];
    int busy_reads;
    int busy_errors;
    logic [31:0] scored_before;

    // reset values
    reg_expect(REG_CONTROL, 32'h0, "CONTROL after reset");
    reg_expect(REG_STATUS, 32'h2, "STATUS after reset");
    reg_expect(REG_HIT_THRESHOLD, 32'h0, "HIT_THRESHOLD after reset");
    reg_expect(REG_BIN_THRESHOLD, 32'h0, "BIN_THRESHOLD after reset");
    reg_expect(REG_HITS_ACCEPTED, 32'h0, "HITS_ACCEPTED after reset");
    reg_expect(REG_HITS_DROPPED, 32'h0, "HITS_DROPPED after reset");
    reg_expect(REG_HITS_SCORED, 32'h0, "HITS_SCORED after reset");
    reg_expect(REG_EVENTS_DONE, 32'h0, "EVENTS_DONE after reset");

    // writable fields and reserved bits
    reg_write_word(REG_HIT_THRESHOLD, 32'hffff_ffff);
    reg_expect(REG_HIT_THRESHOLD, 32'h0003_ffff, "HIT_THRESHOLD reserved bits");
    reg_write_word(REG_HIT_THRESHOLD, 32'ha5a5_a5a5);
    reg_expect(REG_HIT_THRESHOLD, 32'h0001_a5a5, "HIT_THRESHOLD");
    reg_write_word(REG_BIN_THRESHOLD, 32'hffff_ffff);
    reg_expect(REG_BIN_THRESHOLD, 32'h0000_ffff, "BIN_THRESHOLD reserved bits");
    reg_write_word(REG_BIN_THRESHOLD, 32'h5a5a_3c3c);
    reg_expect(REG_BIN_THRESHOLD, 32'h0000_3c3c, "BIN_THRESHOLD");
    reg_write_word(REG_CONTROL, 32'hffff_fffe);
    reg_expect(REG_CONTROL, 32'h0, "CONTROL reserved bits");
    reg_write_word(REG_CONTROL, 32'hffff_ffff);
    reg_expect(REG_CONTROL, 32'h1, "CONTROL RUN");
    reg_write_word(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h0, "CONTROL RUN cleared");
    reg_write_word(REG_STATUS, 32'hffff_fffc);
    reg_expect(REG_STATUS, 32'h2, "STATUS reserved bits");

    // read-only registers ignore writes
    for (int a = int'(REG_HITS_ACCEPTED); a <= int'(REG_CONFIG); a++) begin
      reg_write_word(16'(a), 32'hffff_ffff);
    end
    reg_expect(REG_HITS_ACCEPTED, 32'h0, "HITS_ACCEPTED after a write");
    reg_expect(REG_HITS_DROPPED, 32'h0, "HITS_DROPPED after a write");
    reg_expect(REG_HITS_SCORED, 32'h0, "HITS_SCORED after a write");
    reg_expect(REG_EVENTS_DONE, 32'h0, "EVENTS_DONE after a write");
    reg_expect(REG_CONFIG, 32'(lanes), "CONFIG after a write");

    // memories: one word of every tree, walking through all 24 words, every word of tree 63,
    // and one word of each map row whose number has a single bit set or all bits set
    for (int t = 0; t < TREES; t++) begin
      reg_expect(TREE_WINDOW + 16'(32 * t + t % 24), model.tree[t][32 * (t % 24) +: 32], "tree read-back");
    end
    for (int k = 0; k < 24; k++) begin
      reg_expect(TREE_WINDOW + 16'(32 * 63 + k), model.tree[63][32 * k +: 32], "tree 63 read-back");
    end
    for (int r = 0; r < 256; r++) begin
      if ($countones(r) <= 1 || r == 255 || r == 170 || r == 85) begin
        reg_expect(MAP_WINDOW + 16'(4 * r + r % 4), model.map_row[r][32 * (r % 4) +: 32], "map read-back");
      end
    end
    for (int k = 0; k < 4; k++) begin
      reg_expect(MAP_WINDOW + 16'(4 * 255 + k), model.map_row[255][32 * k +: 32], "map row 255 read-back");
    end

    // unlisted addresses, and tree words 24 to 31 written in the middle of a staged row
    unlisted = '{16'h0009, 16'h00ff, 16'h0fff, 16'h1018, 16'h103f, 16'h17ff + 16'h1, 16'h2400, 16'h3000, 16'hffff};
    saved_tree = model.tree[5];
    for (int k = 8; k < 15; k++) begin
      model.tree[5][32 * k +: 32] = random_word();
      reg_write_word(TREE_WINDOW + 16'(32 * 5 + k), model.tree[5][32 * k +: 32]);
    end
    foreach (unlisted[i]) begin
      reg_write_word(unlisted[i], 32'hffff_ffff);
    end
    reg_write_word(TREE_WINDOW + 16'(32 * 5 + 24), 32'hffff_ffff);
    reg_write_word(TREE_WINDOW + 16'(32 * 5 + 31), 32'hffff_ffff);
    foreach (unlisted[i]) begin
      reg_expect(unlisted[i], 32'h0, "unlisted address");
    end
    reg_expect(TREE_WINDOW + 16'(32 * 5 + 24), 32'h0, "tree word 24");
    reg_expect(TREE_WINDOW + 16'(32 * 5 + 31), 32'h0, "tree word 31");
    reg_expect(REG_CONTROL, 32'h0, "CONTROL after unlisted writes");
    reg_expect(REG_HIT_THRESHOLD, 32'h0001_a5a5, "HIT_THRESHOLD after unlisted writes");
    reg_expect(REG_BIN_THRESHOLD, 32'h0000_3c3c, "BIN_THRESHOLD after unlisted writes");

    // a staged row reads the stored words until its last word commits it
    for (int k = 8; k < 16; k++) begin
      reg_expect(TREE_WINDOW + 16'(32 * 5 + k), saved_tree[32 * k +: 32], "staged tree word");
    end
    model.tree[5][32 * 15 +: 32] = random_word();
    reg_write_word(TREE_WINDOW + 16'(32 * 5 + 15), model.tree[5][32 * 15 +: 32]);
    for (int k = 0; k < 24; k++) begin
      reg_expect(TREE_WINDOW + 16'(32 * 5 + k), model.tree[5][32 * k +: 32], "committed tree row");
    end
    saved_row = model.map_row[17];
    for (int k = 0; k < 3; k++) begin
      model.map_row[17][32 * k +: 32] = random_word();
      reg_write_word(MAP_WINDOW + 16'(4 * 17 + k), model.map_row[17][32 * k +: 32]);
    end
    for (int k = 0; k < 4; k++) begin
      reg_expect(MAP_WINDOW + 16'(4 * 17 + k), saved_row[32 * k +: 32], "staged map word");
    end
    reg_write_word(MAP_WINDOW + 16'(4 * 17 + 3), model.map_row[17][32 * 3 +: 32]);
    for (int k = 0; k < 4; k++) begin
      reg_expect(MAP_WINDOW + 16'(4 * 17 + k), model.map_row[17][32 * k +: 32], "committed map row");
    end

    // traffic for the counters
    neighbor_edge_low = 0;
    neighbor_edge_high = 4;
    neighbor_total_low = 0;
    neighbor_total_high = 40;
    hit_gap_percent = 20;
    trig_ready_percent = 70;
    for (int e = 0; e < 4; e++) begin
      plans.push_back(random_event(random_range(10, 60), -1, 15));
      words = add_noise(plans[e].words, 8, 8, 3);
      plans[e] = new(words, plans[e].west, plans[e].east);
    end
    plans.push_back(random_event(0, -1, 0));
    tune(plans, 50, 50);
    program_thresholds();
    set_run(1'b1);
    queue_events(plans);
    wait_idle(20_000);
    check_counters();
    reg_expect(REG_CONTROL, 32'h1, "CONTROL with RUN set");

    // memory accesses while RUN is 1 are refused and flagged
    saved_tree = model.tree[9];
    for (int k = 0; k < 8; k++) begin
      reg_write_word(TREE_WINDOW + 16'(32 * 9 + k), ~saved_tree[32 * k +: 32]);
    end
    reg_expect(REG_STATUS, 32'h1, "STATUS after a tree write with RUN set");
    reg_expect(TREE_WINDOW + 16'(32 * 9 + 2), 32'h0, "tree read with RUN set");
    reg_write_word(MAP_WINDOW + 16'(4 * 40 + 3), 32'hdead_beef);
    reg_write_word(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h1, "STATUS after writing 0 to ACCESS_ERROR");
    reg_write_word(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS, 32'h0, "STATUS after clearing ACCESS_ERROR with RUN set");

    // a tree write while the engine scores, then RUN cleared with hits waiting
    plans.delete();
    for (int e = 0; e < 3; e++) begin
      plans.push_back(random_event(random_range(80, 120), -1, 10));
    end
    queue_events(plans);
    wait_cycles(400);
    reg_write_word(TREE_WINDOW + 16'(32 * 9 + 7), ~saved_tree[32 * 7 +: 32]);
    reg_write_word(MAP_WINDOW + 16'(4 * 3 + 3), ~model.map_row[3][32 * 3 +: 32]);
    reg_expect(REG_STATUS, 32'h1, "STATUS after a tree write while scoring");
    reg_write_word(REG_STATUS, 32'h1);
    set_run(1'b0);
    reg_read_word(REG_HITS_SCORED, scored_before);
    busy_reads = 0;
    busy_errors = 0;
    for (int i = 0; i < 4; i++) begin
      reg_read_word(MAP_WINDOW + 16'(4 * 3 + i), data);
      reg_read_word(REG_STATUS, word);
      // the slice turns idle once the last event taken is read out, and from then on
      // a read is performed
      if (word[0]) begin
        busy_errors++;
        if (data !== 32'h0) begin
          fail($sformatf("refused map read returned %h", data));
        end
        reg_write_word(REG_STATUS, 32'h1);
      end else if (data !== model.map_row[3][32 * i +: 32]) begin
        fail($sformatf("map row 3 word %0d reads %h, expected %h", i, data, model.map_row[3][32 * i +: 32]));
      end else begin
        busy_reads++;
      end
    end
    $display("map reads after RUN cleared: %0d performed, %0d refused", busy_reads, busy_errors);

    // the hits taken before RUN was cleared are scored after it
    if (int'(scored_before) >= board.accepted) begin
      fail($sformatf("HITS_SCORED read %0d of %0d hits taken when RUN was cleared, so none was left to score",
                     scored_before, board.accepted));
    end
    wait_status_idle(40_000, "RUN cleared with hits waiting");
    reg_expect(REG_HITS_SCORED, 32'(board.accepted), "HITS_SCORED once every event taken is read out");
    reg_expect(REG_STATUS, 32'h2, "STATUS with RUN cleared and every event read out");
    wait_cycles(500);
    reg_expect(REG_HITS_SCORED, 32'(board.accepted), "HITS_SCORED with RUN cleared and the slice idle");
    for (int k = 0; k < 24; k++) begin
      reg_expect(TREE_WINDOW + 16'(32 * 9 + k), saved_tree[32 * k +: 32], "tree 9 after refused writes");
    end
    reg_expect(MAP_WINDOW + 16'(4 * 40 + 3), model.map_row[40][32 * 3 +: 32], "map row 40 after a refused write");
    set_run(1'b1);
    wait_idle(40_000);
    check_counters();
  endtask

  task automatic test_backpressure();
    event_plan plans [$];
    bit [31:0] words [$];
    neighbor_edge_low = 0;
    neighbor_edge_high = 2;
    neighbor_total_low = 0;
    neighbor_total_high = 3;
    hit_gap_percent = 0;
    trig_ready_percent = 100;

    // E0 ends in a part-filled pass, which E1's end token and E2 complete
    plans.push_back(random_event(9 * lanes + lanes / 2, -1, 10));
    plans.push_back(random_event(0, -1, 0));
    plans.push_back(random_event(lanes - lanes / 2, -1, 10));
    tune(plans, 60, 50);
    program_thresholds();
    set_run(1'b1);
    trig_hold_until = cycle + 1000;
    queue_events(plans);
    wait_idle(20_000);

    plans.delete();
    for (int e = 0; e < 16; e++) begin
      case (random_below(5))
        0: plans.push_back(random_event(0, -1, 0));
        1: plans.push_back(random_event(random_range(1, lanes), -1, 10));
        default: plans.push_back(random_event(random_range(20, 80), -1, 10));
      endcase
    end
    neighbor_total_high = 40;
    trig_ready_percent = 35;
    hit_gap_percent = 10;
    queue_events(plans);
    wait_idle(80_000);
    check_counters();
  endtask

  // hits of a bank grouped by hit-map word (four wires), with second hits on some wires
  function automatic event_plan packed_event(int bank, int words_wanted);
    bit [31:0] words [$];
    bit used [LAYERS][WIRES / 4];
    int layer;
    int group;
    int slot;
    neighbor_plan west_plan;
    neighbor_plan east_plan;
    event_plan plan;
    for (int w = 0; w < words_wanted; w++) begin
      do begin
        layer = random_layer(bank);
        group = random_below(WIRES / 4);
      end while (used[layer][group]);
      used[layer][group] = 1'b1;
      for (int i = 0; i < 4; i++) begin
        words.push_back(random_hit(layer, 4 * group + i));
        if (chance(20)) begin
          slot = random_below(4);
          words.push_back(random_hit(layer, 4 * group + slot));
        end
      end
    end
    west_plan = neighbor(1'b0);
    east_plan = neighbor(1'b1);
    plan = new(words, west_plan, east_plan);
    return plan;
  endfunction

  task automatic test_burst();
    event_plan plans [$];
    neighbor_edge_low = 1;
    neighbor_edge_high = 4;
    neighbor_total_low = 20;
    neighbor_total_high = 60;
    hit_gap_percent = 0;
    trig_ready_percent = 100;
    plans.push_back(random_event(100, 0, 0));
    plans.push_back(random_event(100, 1, 0));
    plans.push_back(packed_event(2, 25));
    plans.push_back(packed_event(0, 30));
    plans.push_back(random_event(100, 2, 0));
    tune(plans, 45, 40);
    program_thresholds();
    set_run(1'b1);
    queue_events(plans);
    wait_idle(40_000);
    check_counters();
  endtask

  task automatic test_edges();
    int outer_layers [3] = '{0, 11, 23};
    int hits;
    int place;
    event_plan plan;
    event_plan plans [$];
    bit [31:0] words [$];
    bit [31:0] word;
    neighbor_plan west_plan;
    neighbor_plan east_plan;
    neighbor_edge_low = 0;
    neighbor_edge_high = 3;
    neighbor_total_low = 0;
    neighbor_total_high = 10;
    hit_gap_percent = 5;
    trig_ready_percent = 80;

    // first and last layers and wires, drops, a second hit, a marker word, and a dropped last word
    foreach (outer_layers[i]) begin
      for (int w = 0; w < 4; w++) begin
        words.push_back(random_hit(outer_layers[i], w));
        words.push_back(random_hit(outer_layers[i], WIRES - 1 - w));
      end
    end
    for (int layer = LAYERS; layer < 32; layer++) begin
      place = random_below(words.size() + 1);
      word = random_hit(layer, random_below(WIRES));
      words.insert(place, word);
    end
    words.insert(5, random_hit(0, 0));
    words.insert(9, random_hit(23, 31));
    word = random_hit(7, 9);
    word[HIT_MARKER_ONLY] = 1'b1;
    words.insert(12, word);
    words.push_back(random_hit(27, 9));
    west_plan = new(1'b0, 0, 20);
    east_plan = new(1'b1, 0, 20);
    for (int layer = 0; layer < LAYERS; layer += LAYERS - 1) begin
      for (int w = 0; w < 4; w++) begin
        west_plan.hits.push_back(random_hit(layer, WIRES - 4 + w));
        east_plan.hits.push_back(random_hit(layer, w));
      end
    end
    plan = new(words, west_plan, east_plan);
    plans.push_back(plan);

    repeat (3) begin
      plans.push_back(random_event(0, -1, 0));
    end

    // an event that ends on a second hit
    words.delete();
    words = random_hits(20, -1, 20);
    word = words[3];
    word[HIT_CHARGE +: 8] = ~word[HIT_CHARGE +: 8];
    words.push_back(word);
    west_plan = neighbor(1'b0);
    east_plan = neighbor(1'b1);
    plan = new(words, west_plan, east_plan);
    plans.push_back(plan);

    // every wire of the slice and of both halos
    words.delete();
    words = random_hits(LAYERS * WIRES, -1, 0);
    west_plan = new(1'b0, LAYERS * 4, 768);
    east_plan = new(1'b1, LAYERS * 4, 768);
    plan = new(words, west_plan, east_plan);
    plans.push_back(plan);

    words.delete();
    words.push_back(random_hit(23, 31));
    west_plan = neighbor(1'b0);
    east_plan = neighbor(1'b1);
    plan = new(words, west_plan, east_plan);
    plans.push_back(plan);

    // enough small events to wrap the event number
    for (int e = 0; e < 60; e++) begin
      hits = random_range(1, 3);
      if (chance(60)) begin
        hits = 0;
      end
      plans.push_back(random_event(hits, -1, 30));
    end
    tune(plans, 40, 40);
    program_thresholds();
    set_run(1'b1);
    queue_events(plans);
    wait_idle(100_000);
    check_counters();

    // both halos full in an event of each parity, with every hit voting and every
    // bin sent, so that each halo wire that a feature reads shows in the output
    plans.delete();
    for (int e = 0; e < 2; e++) begin
      words = random_hits(LAYERS * WIRES, -1, 0);
      west_plan = new(1'b0, LAYERS * 4, LAYERS * 4);
      east_plan = new(1'b1, LAYERS * 4, LAYERS * 4);
      plan = new(words, west_plan, east_plan);
      plans.push_back(plan);
    end
    tune(plans, 100, 100);
    program_thresholds();
    queue_events(plans);
    wait_idle(60_000);
    check_counters();

    halo_features();
  endtask

  // Every tree quantizes one feature, four trees a feature with thresholds two apart,
  // so a hit's score is the sum of its 16 features halved and any change above bit 0
  // of a charge or drift field moves the score. The edge-group descriptors read the
  // four halo wires of the own layer and of the layers above and below.
  function automatic bit [TREE_BITS-1:0] quantizing_tree(int feature, int step);
    bit [TREE_BITS-1:0] word;
    int depth;
    int split;
    word = '0;
    for (int node = 0; node < 31; node++) begin
      depth = $clog2(node + 2) - 1;
      split = (2 * (node - (2 ** depth - 1)) + 1) * 16 / (2 ** depth);
      word[12 * node +: 12] = {8'(8 * split - 1 - 2 * step), 4'(feature)};
    end
    for (int leaf = 0; leaf < 32; leaf++) begin
      word[372 + 12 * leaf +: 12] = 12'(leaf);
    end
    return word;
  endfunction

  function automatic bit [127:0] halo_map_row(bit east_side);
    bit [127:0] row;
    bit [7:0] descriptor;
    int wire_offset;
    for (int i = 0; i < FEATURES; i++) begin
      wire_offset = east_side ? 1 + i % 4 : -4 + i % 4;
      descriptor = '0;
      descriptor[5:2] = 4'(wire_offset);
      case (i / 4)
        0: descriptor[1:0] = 2'b00;
        1: begin
          descriptor[1:0] = 2'b00;
          descriptor[6] = 1'b1;
        end
        2: descriptor[1:0] = 2'b01;
        default: begin
          descriptor[1:0] = 2'b11;
          descriptor[6] = 1'b1;
        end
      endcase
      row[8 * i +: 8] = descriptor;
    end
    return row;
  endfunction

  task automatic halo_features();
    bit [TREE_BITS-1:0] kept_trees [TREES];
    bit [127:0] kept_rows [256];
    bit rows [256];
    bit [31:0] words [$];
    event_plan plan;
    event_plan plans [$];
    neighbor_plan west_plan;
    neighbor_plan east_plan;

    set_run(1'b0);
    wait_status_idle(60_000, "halo trees");
    kept_trees = model.tree;
    kept_rows = model.map_row;
    for (int t = 0; t < TREES; t++) begin
      model.tree[t] = quantizing_tree(t / 4, t % 4);
    end
    for (int layer = 0; layer < LAYERS; layer++) begin
      model.map_row[8 * layer] = halo_map_row(1'b0);
      model.map_row[8 * layer + 7] = halo_map_row(1'b1);
      rows[8 * layer] = 1'b1;
      rows[8 * layer + 7] = 1'b1;
      rows[LAYERS * 8 + layer] = 1'b1;
    end
    load_trees();
    load_map(rows);

    // own hits on the four edge wires of each side on every layer, and both
    // halos full, in two events of each parity
    for (int e = 0; e < 4; e++) begin
      words.delete();
      for (int layer = 0; layer < LAYERS; layer++) begin
        for (int w = 0; w < 4; w++) begin
          if (e < 2 || chance(70)) begin
            words.push_back(random_hit(layer, w));
          end
          if (e < 2 || chance(70)) begin
            words.push_back(random_hit(layer, WIRES - 4 + w));
          end
        end
      end
      west_plan = new(1'b0, LAYERS * 4, LAYERS * 4);
      east_plan = new(1'b1, LAYERS * 4, LAYERS * 4);
      plan = new(words, west_plan, east_plan);
      plans.push_back(plan);
    end

    // at most one hit of a layer reaches a bin, so no bin saturates
    hit_threshold_wanted = -1;
    bin_threshold_wanted = 0;
    program_thresholds();
    set_run(1'b1);
    queue_events(plans);
    wait_idle(60_000);
    check_counters();

    set_run(1'b0);
    wait_status_idle(60_000, "tree restore");
    model.tree = kept_trees;
    model.map_row = kept_rows;
    load_trees();
    load_map(rows);
    set_run(1'b1);
  endtask

  task automatic test_neighbors();
    int layer;
    int slow;
    int fast;
    event_plan plan;
    event_plan plans [$];
    bit [31:0] words [$];
    bit [31:0] word;
    neighbor_plan west_plan;
    neighbor_plan east_plan;
    neighbor_edge_low = 6;
    neighbor_edge_high = 8;
    neighbor_total_low = 10;
    neighbor_total_high = 10;
    hit_gap_percent = 0;
    trig_ready_percent = 100;
    west.gap_percent = 0;
    east.gap_percent = 0;
    west.build_overhead = 0;
    east.build_overhead = 0;

    plans.push_back(random_event(20, -1, 20));
    plans.push_back(random_event(20, -1, 20));
    // event N: 150 hits, many near the edges
    plans.push_back(random_event(150, -1, 40));
    plans.push_back(random_event(40, -1, 40));
    // event N+2 reuses the wires of N and of its halo with new values
    words.delete();
    for (int i = 0; i < 60; i++) begin
      word = plans[2].words[i];
      word[HIT_EVENT_END] = 1'b0;
      words.push_back(random_hit(int'(word[HIT_LAYER +: 5]), int'(word[HIT_WIRE +: 5])));
    end
    west_plan = new(1'b0, 0, 10);
    east_plan = new(1'b1, 0, 10);
    foreach (plans[2].west.hits[i]) begin
      word = plans[2].west.hits[i];
      west_plan.hits.push_back(random_hit(int'(word[HIT_LAYER +: 5]), int'(word[HIT_WIRE +: 5])));
    end
    foreach (plans[2].east.hits[i]) begin
      word = plans[2].east.hits[i];
      east_plan.hits.push_back(random_hit(int'(word[HIT_LAYER +: 5]), int'(word[HIT_WIRE +: 5])));
    end
    plan = new(words, west_plan, east_plan);
    plans.push_back(plan);
    plans.push_back(random_event(30, -1, 40));

    // every hit votes and every touched bin is sent, so each score shows in the output
    tune(plans, 100, 100);
    program_thresholds();
    set_run(1'b1);
    queue_events(plans);
    wait_idle(40_000);

    // the mirror case: one neighbor at a time is slow to release, so the block must wait for
    // that credit alone, and each event opens with a hit for each link to show when it starts
    plans.delete();
    for (int e = 0; e < 6; e++) begin
      words.delete();
      layer = random_layer(-1);
      words.push_back(random_hit(layer, random_below(4)));
      layer = random_layer(-1);
      words.push_back(random_hit(layer, WIRES - 1 - random_below(4)));
      slow = (e % 4 < 2) ? 150 : 5;
      fast = 155 - slow;
      west_plan = new(1'b0, 4, slow);
      east_plan = new(1'b1, 4, fast);
      plan = new(words, west_plan, east_plan);
      plans.push_back(plan);
    end
    queue_events(plans);
    wait_idle(40_000);
    check_counters();
  endtask

  task automatic test_random();
    bit [31:0] words [$];
    event_plan plans [$];
    int events;
    int hits;
    int vote_percent;
    int stop_at;
    int max_score;
    event_data previews [$];
    int scores [$];
    neighbor_edge_low = 0;
    neighbor_edge_high = random_range(2, 10);
    neighbor_total_low = 0;
    neighbor_total_high = random_range(10, 150);
    hit_gap_percent = random_range(0, 40);
    trig_ready_percent = random_range(30, 100);
    west.gap_percent = random_range(0, 40);
    east.gap_percent = random_range(0, 40);
    events = random_range(7, 10);
    for (int e = 0; e < events; e++) begin
      case (random_below(7))
        0: plans.push_back(random_event(0, -1, 0));
        1: plans.push_back(random_event(random_range(1, lanes), -1, 20));
        default: begin
          hits = random_range(20, 130);
          plans.push_back(random_event(hits, -1, random_range(0, 40)));
        end
      endcase
      words = add_noise(plans[e].words, 3, 3, 2);
      plans[e] = new(words, plans[e].west, plans[e].east);
    end
    vote_percent = random_range(20, 70);
    tune(plans, vote_percent, random_range(20, 80));
    if (seed % 3 == 0) begin
      // lift most votes to the 16-bit limit, so that votes and bins saturate
      foreach (plans[e]) begin
        previews.push_back(board.preview(plans[e].words, plans[e].west, plans[e].east));
      end
      model.sorted_scores(previews, scores);
      max_score = scores.size() > 0 ? scores[scores.size() - 1] : 0;
      hit_threshold_wanted = (max_score - 70000 < -131072) ? -131072 : max_score - 70000;
      bin_threshold_wanted = 65534 - random_below(2);
      $display("thresholds for saturation: hit %0d, bin %0d", hit_threshold_wanted, bin_threshold_wanted);
    end
    program_thresholds();
    set_run(1'b1);
    queue_events(plans);

    // RUN cleared for a while in the middle of the traffic
    stop_at = random_range(500, 3000);
    wait_cycles(stop_at);
    set_run(1'b0);
    wait_drained(60_000, "random");
    reg_expect(REG_HITS_SCORED, 32'(board.accepted), "HITS_SCORED with RUN cleared and every event read out");
    reg_expect(REG_STATUS, 32'h2, "STATUS with RUN cleared and every event read out");
    wait_cycles(random_range(300, 2000));
    reg_expect(REG_HITS_SCORED, 32'(board.accepted), "HITS_SCORED after a pause with RUN cleared");
    set_run(1'b1);
    wait_idle(120_000);
    check_counters();
  endtask


  // scores of an event's own hits, with its halo
  function automatic number_queue event_scores(event_plan plan);
    int scores [$];
    model.hit_scores(board.preview(plan.words, plan.west, plan.east), scores);
    return scores;
  endfunction

  function automatic void queue_range(event_plan plans [$], int first, int last);
    event_plan part [$];
    for (int e = first; e <= last; e++) begin
      part.push_back(plans[e]);
    end
    queue_events(part);
  endfunction

  function automatic bit different_words(bit [31:0] first [$], bit [31:0] second [$]);
    if (first.size() != second.size()) begin
      return 1'b1;
    end
    foreach (first[i]) begin
      if (first[i] != second[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_taken(int events, longint limit, string what);
    longint start;
    start = cycle;
    while (board.closed.size() < events && cycle - start < limit) begin
      @(posedge clk_core);
    end
    if (board.closed.size() < events) begin
      fail($sformatf("%s: %0d of %0d events taken after %0d cycles", what, board.closed.size(), events, limit));
    end
  endtask

  // one long stall of the output, from the readout of the event after a given number
  // of end words, while the source offers more events than the slice can hold
  task automatic stall_output(int ends, int cycles, longint limit);
    longint start;
    longint stall_end;
    int held_most;
    int stopped_at;
    bit first_seen;
    int first_event;
    stall_after_ends = ends;
    stall_cycles = cycles;
    start = cycle;
    while (stall_after_ends >= 0 && cycle - start < limit) begin
      @(posedge clk_core);
    end
    if (stall_after_ends >= 0) begin
      fail($sformatf("the stall after %0d end words never started: %s", ends, board.progress()));
      stall_after_ends = -1;
      return;
    end

    stall_end = trig_hold_until;
    held_most = 0;
    stopped_at = 0;
    first_seen = 1'b0;
    first_event = ends % 64;
    while (cycle < stall_end) begin
      @(posedge clk_core);
      if (board.held() > held_most) begin
        held_most = board.held();
      end
      if (!first_seen && trig_valid === 1'b1) begin
        first_seen = 1'b1;
        if (trig_data[30:25] != first_event[5:0]) begin
          fail($sformatf("first word offered in the stall is %h, expected one of event %0d", trig_data, first_event));
        end
      end
    end
    stopped_at = int'(last_hit_transfer - stall_start);
    $display("stall after %0d end words: %0d events held at most, last hit word taken %0d cycles into the stall",
             ends, held_most, stopped_at);
    $display("FIGURE events_held_stall_%0d %0d", ends, held_most);
    if (!first_seen) begin
      fail($sformatf("no trigger word offered during the stall after %0d end words", ends));
    end
    if (!hit_valid || hit_queue.size() == 0) begin
      fail("the source ran out of events during the stall, so the slice was never full");
    end

    // once full, the slice takes nothing until the output moves again
    if (last_hit_transfer > stall_start + cycles / 2) begin
      fail($sformatf("hit_* took a word %0d cycles into a stall of %0d", stopped_at, cycles));
    end
  endtask

  task automatic test_stall();
    event_plan plans [$];
    event_plan candidate;
    event_plan best;
    int scores [$];
    int lowest;
    int best_lowest;
    int highest;
    int hits;
    int empty_events;
    int quiet_events;
    neighbor_edge_low = 0;
    neighbor_edge_high = 2;
    neighbor_total_low = 0;
    neighbor_total_high = 4;
    west.build_overhead = 4;
    east.build_overhead = 4;
    hit_gap_percent = 0;
    trig_ready_percent = 100;

    for (int e = 0; e < 10; e++) begin
      plans.push_back(random_event(random_range(4, 24), -1, 10));
    end

    // event 10 is the best of a few draws, and the hit threshold lies just below
    // its lowest score, so that every hit of it votes
    best_lowest = -262144;
    for (int draw = 0; draw < 16; draw++) begin
      candidate = random_event(8, -1, 10);
      scores = event_scores(candidate);
      lowest = 262144;
      foreach (scores[i]) begin
        lowest = (scores[i] < lowest) ? scores[i] : lowest;
      end
      if (lowest > best_lowest) begin
        best_lowest = lowest;
        best = candidate;
      end
    end
    plans.push_back(best);
    hit_threshold_wanted = best_lowest - 1;
    bin_threshold_wanted = 0;

    // the flood: empty events behind the first stall, so that the slice can fill to its
    // limit, and later also events whose hits all score at or below the threshold
    empty_events = 0;
    quiet_events = 0;
    for (int e = 11; e < 100; e++) begin
      candidate = null;
      if (e >= 50 && chance(50)) begin
        for (int draw = 0; draw < 20 && candidate == null; draw++) begin
          hits = random_range(1, 3);
          candidate = random_event(hits, -1, 10);
          scores = event_scores(candidate);
          highest = -262144;
          foreach (scores[i]) begin
            highest = (scores[i] > highest) ? scores[i] : highest;
          end
          if (highest > hit_threshold_wanted) begin
            candidate = null;
          end
        end
      end
      if (candidate == null) begin
        candidate = random_event(0, -1, 0);
        empty_events++;
      end else begin
        quiet_events++;
      end
      plans.push_back(candidate);
    end
    $display("thresholds: hit %0d, bin %0d; flood of %0d empty events and %0d without votes",
             hit_threshold_wanted, bin_threshold_wanted, empty_events, quiet_events);
    program_thresholds();
    set_run(1'b1);
    stall_full_check = 1'b1;
    queue_events(plans);

    // the second stall holds events 60 to 63 and 0 onwards, across the wrap
    stall_output(10, 4000, 40_000);
    stall_output(60, 3000, 40_000);
    stall_full_check = 1'b0;
    wait_idle(60_000);

    if (board.bins_sent.size() == plans.size()) begin
      if (board.bins_sent[10] == 0) begin
        fail("event 10 sent no bin word");
      end
      for (int e = 11; e < plans.size(); e++) begin
        if (board.bins_sent[e] != 0) begin
          fail($sformatf("flood event %0d sent %0d bin words", e, board.bins_sent[e]));
        end
      end
      $display("event 10 sent %0d bin words", board.bins_sent[10]);
    end
    check_counters();
  endtask

  // hits on every wire of one group of a layer and around it on the layers on either side
  function automatic event_plan focus_event(int layer, int group, int extra);
    bit [31:0] words [$];
    bit [31:0] others [$];
    bit used [LAYERS][WIRES];
    int other_layer;
    int other_wire;
    neighbor_plan west_plan;
    neighbor_plan east_plan;
    event_plan plan;
    for (int l = layer - 1; l <= layer + 1; l++) begin
      for (int w = 4 * group - 2; w < 4 * group + 6; w++) begin
        if (l == layer || chance(50)) begin
          words.push_back(random_hit(l, w));
          used[l][w] = 1'b1;
        end
      end
    end
    others = random_hits(extra, -1, 10);
    foreach (others[i]) begin
      other_layer = int'(others[i][HIT_LAYER +: 5]);
      other_wire = int'(others[i][HIT_WIRE +: 5]);
      if (!used[other_layer][other_wire]) begin
        used[other_layer][other_wire] = 1'b1;
        words.insert(random_below(words.size() + 1), others[i]);
      end
    end
    west_plan = neighbor(1'b0);
    east_plan = neighbor(1'b1);
    plan = new(words, west_plan, east_plan);
    return plan;
  endfunction

  task automatic test_stop();
    event_plan plans [$];
    event_plan late [$];
    slice_model old_model;
    bit [TREE_BITS-1:0] saved_tree;
    bit [127:0] saved_row;
    bit [31:0] old_words [$];
    bit [31:0] new_words [$];
    logic [31:0] data;
    logic [31:0] scored_at_stop;
    int changed_trees [4] = '{0, 21, 42, 63};
    slice_model trial;
    int old_hit;
    int old_bin;
    int new_hit;
    int new_bin;
    int row;
    int layer;
    int group;
    int words_after;
    int differing;
    longint ack_cycle;
    longint start;
    neighbor_edge_low = 0;
    neighbor_edge_high = 4;
    neighbor_total_low = 0;
    neighbor_total_high = 40;
    hit_gap_percent = 0;
    trig_ready_percent = 100;

    // events 0 to 2 keep the lanes busy long after the stop, event 4 is long enough
    // to be cut by a write of RUN, and events 6 and 7 fill the stalled output
    for (int e = 0; e < 3; e++) begin
      plans.push_back(random_event(random_range(100, 130), -1, 10));
    end
    plans.push_back(random_event(20, -1, 10));
    plans.push_back(random_event(300, -1, 10));
    for (int e = 5; e < 8; e++) begin
      plans.push_back(random_event(random_range(10, 30), -1, 10));
    end
    plans.push_back(random_event(30, -1, 20));
    tune(plans, 50, 50);
    program_thresholds();
    set_run(1'b1);

    // RUN cleared at an event boundary, with nothing offered until the write is
    // acknowledged, and event 3 offered after it
    queue_range(plans, 0, 2);
    start = cycle;
    while ((hit_queue.size() > 0 || hit_valid) && cycle - start < 20_000) begin
      @(posedge clk_core);
    end
    set_run(1'b0);
    reg_read_word(REG_HITS_SCORED, scored_at_stop);
    queue_range(plans, 3, 5);
    wait_cycles(300);
    if (board.closed.size() != 3 || source_in_event || hit_valid !== 1'b1) begin
      fail($sformatf("RUN cleared between events: %0d events taken, %0d words of the next", board.closed.size(),
                     board.open_words));
    end

    // loads while the events taken are still scored are refused
    saved_tree = model.tree[20];
    for (int k = 8; k < 16; k++) begin
      reg_write_word(TREE_WINDOW + 16'(32 * 20 + k), ~saved_tree[32 * k +: 32]);
    end
    row = 8 * layer_pool[0] + 2;
    saved_row = model.map_row[row];
    for (int k = 0; k < 4; k++) begin
      reg_write_word(MAP_WINDOW + 16'(4 * row + k), ~saved_row[32 * k +: 32]);
    end
    if (!slice_busy()) begin
      fail("the events taken were read out before the refused loads ended, so the case is not covered");
    end
    reg_expect(REG_STATUS, 32'h1, "STATUS after refused loads with events held");
    wait_status_idle(40_000, "RUN cleared between events");
    reg_expect(REG_STATUS, 32'h3, "STATUS once idle after refused loads");
    if (int'(scored_at_stop) >= board.accepted) begin
      fail($sformatf("HITS_SCORED read %0d of %0d hits taken when RUN was cleared, so none was left to score",
                     scored_at_stop, board.accepted));
    end
    reg_expect(REG_HITS_ACCEPTED, 32'(board.accepted), "HITS_ACCEPTED after the stop");
    reg_expect(REG_HITS_SCORED, 32'(board.accepted), "HITS_SCORED after the stop");
    reg_expect(REG_EVENTS_DONE, 32'd3, "EVENTS_DONE after the stop");
    for (int k = 8; k < 16; k++) begin
      reg_expect(TREE_WINDOW + 16'(32 * 20 + k), saved_tree[32 * k +: 32], "tree 20 after refused writes");
    end
    for (int k = 0; k < 4; k++) begin
      reg_expect(MAP_WINDOW + 16'(4 * row + k), saved_row[32 * k +: 32], "map row after refused writes");
    end
    reg_write_word(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS, 32'h2, "STATUS after clearing ACCESS_ERROR");

    // RUN cleared inside event 4: the rest of it comes in at most every other cycle
    set_run(1'b1);
    start = cycle;
    while (!(board.closed.size() == 4 && board.open_words >= 20) && cycle - start < 20_000) begin
      @(posedge clk_core);
    end
    set_run(1'b0);
    ack_cycle = cycle;
    words_after = plans[4].words.size() - board.open_words;
    if (!source_in_event || board.closed.size() != 4) begin
      fail("event 4 ended before the write that clears RUN was acknowledged, so the case is not covered");
    end
    wait_taken(5, 5_000, "rest of event 4 with RUN cleared");
    $display("event 4: %0d words taken in %0d cycles after RUN was cleared", words_after, cycle - ack_cycle);
    if (cycle - ack_cycle < 2 * words_after - 1) begin
      fail($sformatf("event 4 took %0d words in %0d cycles with RUN cleared", words_after, cycle - ack_cycle));
    end
    wait_cycles(200);
    if (board.closed.size() != 5 || source_in_event || hit_valid !== 1'b1) begin
      fail("event 5 was taken with RUN cleared");
    end
    wait_status_idle(60_000, "RUN cleared inside an event");
    reg_expect(REG_HITS_SCORED, 32'(board.accepted), "HITS_SCORED after a stop inside an event");
    reg_expect(REG_EVENTS_DONE, 32'd5, "EVENTS_DONE after a stop inside an event");

    // RUN cleared with the output stalled: IDLE waits for the end words
    trig_hold_until = cycle + 1_000_000;
    queue_range(plans, 6, 7);
    set_run(1'b1);
    start = cycle;
    while ((hit_queue.size() > 0 || hit_valid) && cycle - start < 20_000) begin
      @(posedge clk_core);
    end
    set_run(1'b0);
    repeat (4) begin
      wait_cycles(500);
      reg_read_word(REG_STATUS, data);
      if (data[1] !== 1'b0 || board.held() != 3) begin
        fail($sformatf("output stalled with RUN cleared: STATUS reads %h with %0d events held", data,
                       board.held()));
      end
    end

    // Thresholds written with these events held are refused, so the events still leave
    // as judged with the old pair. The new pair must change at least one of them.
    old_hit = model.hit_threshold;
    old_bin = model.bin_threshold;
    new_hit = (old_hit - 4096 < -131072) ? -131072 : old_hit - 4096;
    new_bin = 0;
    trial = new();
    trial.tree = model.tree;
    trial.map_row = model.map_row;
    trial.hit_threshold = new_hit;
    trial.bin_threshold = new_bin;
    differing = 0;
    for (int e = 5; e < 8; e++) begin
      old_words.delete();
      new_words.delete();
      model.trigger_words(board.preview(plans[e].words, plans[e].west, plans[e].east), e, old_words);
      trial.trigger_words(board.preview(plans[e].words, plans[e].west, plans[e].east), e, new_words);
      differing += different_words(old_words, new_words);
    end
    if (differing == 0) begin
      fail("the held events leave alike with either pair of thresholds, so the case is not covered");
    end
    reg_write_word(REG_HIT_THRESHOLD, {14'b0, 18'(new_hit)});
    reg_write_word(REG_BIN_THRESHOLD, {16'b0, 16'(new_bin)});
    reg_read_word(REG_STATUS, data);
    if (data !== 32'h1) begin
      fail($sformatf("STATUS reads %h after a threshold write with events held, expected 00000001", data));
    end
    reg_expect(REG_HIT_THRESHOLD, {14'b0, 18'(old_hit)}, "HIT_THRESHOLD after a threshold write with events held");
    reg_expect(REG_BIN_THRESHOLD, {16'b0, 16'(old_bin)}, "BIN_THRESHOLD after a threshold write with events held");
    if (board.held() != 3 || trig_valid !== 1'b1) begin
      fail($sformatf("threshold writes with events held: %0d events held after them, 3 planned", board.held()));
    end
    $display("threshold writes refused with %0d events held, %0d of which the new pair would change", board.held(),
             differing);
    trig_hold_until = 0;
    wait_status_idle(20_000, "RUN cleared with the output stalled");

    // once idle the same writes are performed
    reg_write_word(REG_HIT_THRESHOLD, {14'b0, 18'(new_hit)});
    reg_write_word(REG_BIN_THRESHOLD, {16'b0, 16'(new_bin)});
    reg_expect(REG_HIT_THRESHOLD, {14'b0, 18'(new_hit)}, "HIT_THRESHOLD after a write while idle");
    reg_expect(REG_BIN_THRESHOLD, {16'b0, 16'(new_bin)}, "BIN_THRESHOLD after a write while idle");
    reg_expect(REG_STATUS, 32'h3, "STATUS after threshold writes while idle");
    reg_write_word(REG_STATUS, 32'h1);

    // RUN alone keeps IDLE at 0, so a threshold write with RUN set and no event is refused
    set_run(1'b1);
    reg_write_word(REG_HIT_THRESHOLD, {14'b0, 18'(old_hit)});
    reg_expect(REG_STATUS, 32'h1, "STATUS after a threshold write with RUN set");
    reg_expect(REG_HIT_THRESHOLD, {14'b0, 18'(new_hit)}, "HIT_THRESHOLD after a threshold write with RUN set");
    if (board.closed.size() != 8) begin
      fail($sformatf("threshold write with RUN set: %0d events taken, 8 planned", board.closed.size()));
    end
    set_run(1'b0);
    reg_write_word(REG_STATUS, 32'h1);
    reg_expect(REG_STATUS, 32'h2, "STATUS after clearing ACCESS_ERROR");

    // the west neighbor withholds its end mark for event 8, which the slice takes in full
    west.withheld_end = 8;
    queue_range(plans, 8, 8);
    set_run(1'b1);
    wait_taken(9, 5_000, "event 8");
    set_run(1'b0);
    saved_tree = model.tree[40];
    repeat (3) begin
      wait_cycles(1000);
      reg_read_word(REG_STATUS, data);
      if (data[1] !== 1'b0 || board.held() != 1) begin
        fail($sformatf("end mark withheld: STATUS reads %h with %0d events held", data, board.held()));
      end
    end
    for (int k = 16; k < 24; k++) begin
      reg_write_word(TREE_WINDOW + 16'(32 * 40 + k), ~saved_tree[32 * k +: 32]);
    end
    reg_expect(REG_STATUS, 32'h1, "STATUS after a tree load with an end mark withheld");
    if (west.ends_sent != 8 || board.end_words != 8) begin
      fail($sformatf("end mark withheld: west sent %0d ends, %0d end words out", west.ends_sent, board.end_words));
    end
    west.withheld_end = -1;
    wait_status_idle(20_000, "end mark sent late");
    for (int k = 16; k < 24; k++) begin
      reg_expect(TREE_WINDOW + 16'(32 * 40 + k), saved_tree[32 * k +: 32], "tree 40 after refused writes");
    end
    reg_write_word(REG_STATUS, 32'h1);

    // new trees and a new map row while idle, then events in which every hit votes
    // and every bin is sent, so that a score from the old set shows in the output
    old_model = new();
    old_model.tree = model.tree;
    old_model.map_row = model.map_row;
    layer = layer_pool[random_range(1, layer_pool.size() - 2)];
    group = random_range(1, WIRES / 4 - 2);
    row = 8 * layer + group;
    foreach (changed_trees[i]) begin
      model.random_tree(changed_trees[i], leaf_limit);
      load_tree(changed_trees[i]);
    end
    model.random_map_row(row);
    for (int k = 0; k < 4; k++) begin
      reg_write_word(MAP_WINDOW + 16'(4 * row + k), model.map_row[row][32 * k +: 32]);
    end
    reg_expect(REG_STATUS, 32'h2, "STATUS after loads while idle");
    reg_expect(TREE_WINDOW + 16'(32 * 42 + 5), model.tree[42][32 * 5 +: 32], "new tree 42");
    reg_expect(MAP_WINDOW + 16'(4 * row + 1), model.map_row[row][63:32], "new map row");
    for (int e = 0; e < 4; e++) begin
      late.push_back(focus_event(layer, group, 20));
    end
    tune(late, 100, 100);
    program_thresholds();
    old_model.hit_threshold = model.hit_threshold;
    old_model.bin_threshold = model.bin_threshold;
    differing = 0;
    foreach (late[e]) begin
      old_words.delete();
      new_words.delete();
      old_model.trigger_words(board.preview(late[e].words, late[e].west, late[e].east), e, old_words);
      model.trigger_words(board.preview(late[e].words, late[e].west, late[e].east), e, new_words);
      differing += different_words(old_words, new_words);
    end
    if (differing != late.size()) begin
      fail($sformatf("only %0d of %0d events after the loads tell the new trees from the old", differing,
                     late.size()));
    end
    queue_events(late);
    set_run(1'b1);
    wait_idle(40_000);
    check_counters();
  endtask

  // events held at the bound: floods of empty events behind a stalled output, each
  // stalled at the next end word, so that one of LANES rounds has a full pass at the
  // head of the vote queue when the queue stops
  task automatic test_held();
    event_plan plans [$];
    int ended;
    int most;
    int round_most;
    int bound_cycles;
    longint start;
    neighbor_edge_low = 0;
    neighbor_edge_high = 0;
    neighbor_total_low = 0;
    neighbor_total_high = 0;
    west.gap_percent = 0;
    east.gap_percent = 0;
    west.build_overhead = 0;
    east.build_overhead = 0;
    hit_gap_percent = 0;
    trig_ready_percent = 100;
    set_run(1'b1);
    most = 0;
    for (int round = 0; round < lanes; round++) begin
      plans.delete();
      for (int e = 0; e < 2 * held_limit; e++) begin
        plans.push_back(random_event(0, -1, 0));
      end
      ended = board.end_words;
      queue_events(plans);
      stall_cycles = 1500;
      stall_after_ends = ended + 8 + round;
      start = cycle;
      while (stall_after_ends >= 0 && cycle - start < 5_000) begin
        @(posedge clk_core);
      end
      if (stall_after_ends >= 0) begin
        fail($sformatf("held round %0d: the stall never started: %s", round, board.progress()));
        stall_after_ends = -1;
      end

      stall_full_check = 1'b1;
      round_most = 0;
      bound_cycles = 0;
      while (cycle < trig_hold_until) begin
        @(posedge clk_core);
        if (board.held() > round_most) begin
          round_most = board.held();
        end
        if (board.held() == held_limit && hit_ready === 1'b0) begin
          bound_cycles++;
        end
      end
      stall_full_check = 1'b0;
      if (hit_queue.size() == 0) begin
        fail($sformatf("held round %0d: the source ran out of events during the stall", round));
      end
      $display("held round %0d: stall after %0d end words, %0d events held at most, %0d cycles at %0d with hit_ready 0",
               round, ended + 8 + round, round_most, bound_cycles, held_limit);
      most = (round_most > most) ? round_most : most;
      wait_idle(20_000);
    end
    $display("events held at most %0d, bound %0d", most, held_limit);
    if (most != held_limit) begin
      fail($sformatf("a stalled output held at most %0d events, the specified bound is %0d", most, held_limit));
    end
    check_counters();
  endtask

  // IDLE against the transfer of the last end word (edge Q). A STATUS read that passes
  // to the core after edge k takes its value after edge k + 3, or k + 4, so it must read
  // IDLE = 0 while k + 4 < Q and IDLE = 1 once k + 3 >= Q + 3
  task automatic test_idle();
    int offsets [6] = '{-2, -1, 0, 1, 2, 3};
    event_plan plans [$];
    logic [31:0] data;
    realtime level_time;
    longint level_cycle;
    longint quiet_cycle;
    longint start;
    neighbor_edge_low = 0;
    neighbor_edge_high = 0;
    neighbor_total_low = 0;
    neighbor_total_high = 0;
    hit_gap_percent = 0;
    trig_ready_percent = 100;
    foreach (offsets[i]) begin
      // one empty event, held at the output with RUN cleared behind it
      trig_hold_until = cycle + 1_000_000;
      plans.delete();
      plans.push_back(random_event(0, -1, 0));
      set_run(1'b1);
      queue_events(plans);
      wait_taken(board.planned, 2_000, "idle test event");
      set_run(1'b0);
      start = cycle;
      while (!(trig_valid === 1'b1 && board.held() == 1 && !source_in_event) && cycle - start < 2_000) begin
        @(posedge clk_core);
      end
      wait_cycles(20);
      if (board.held() != 1 || trig_valid !== 1'b1) begin
        fail($sformatf("idle test: %0d events held, trig_valid %b before the timed read", board.held(), trig_valid));
      end

      // the request passes to the core at the second clk_reg edge after it is raised,
      // and the end word is released to leave at edge Q
      reg_request(1'b0, REG_STATUS, '0);
      @(posedge clk_reg);
      level_time = $realtime + 10.0;
      level_cycle = longint'($floor(level_time / period_ns + 0.5));
      quiet_cycle = level_cycle + 3 - offsets[i];
      trig_hold_until = quiet_cycle - 1;
      @(posedge clk_reg);
      if (cycle != level_cycle) begin
        fail($sformatf("idle test: request passed at cycle %0d, expected %0d", cycle, level_cycle));
      end
      reg_complete(1'b0, REG_STATUS, data);
      if (board.end_cycle.size() == 0 || board.end_cycle[board.end_cycle.size() - 1] != quiet_cycle) begin
        fail($sformatf("idle test: last end word left at cycle %0d, planned %0d",
                       board.end_cycle.size() > 0 ? board.end_cycle[board.end_cycle.size() - 1] : -1,
                       quiet_cycle));
      end
      $display("STATUS read sampled %0d to %0d cycles after the last end word left: %h", offsets[i],
               offsets[i] + 1, data);
      if (offsets[i] + 1 < 0 && data[1] !== 1'b0) begin
        fail($sformatf("STATUS reads %h before the last end word left, IDLE must be 0", data));
      end
      if (offsets[i] >= 3 && data[1] !== 1'b1) begin
        fail($sformatf("STATUS reads %h from the third cycle after the slice went quiet, IDLE must be 1", data));
      end
      trig_hold_until = 0;
    end
    check_counters();
  endtask

  // a map commit cut by a one-cycle register reset at every clk_reg offset, with the next
  // request raised while the register side is still in reset
  task automatic test_crossing();
    logic [31:0] data;
    bit [127:0] row;
    bit [127:0] stored;
    bit [127:0] earlier;
    bit [15:0] commit;
    bit acked;
    int row_number;
    int performed;
    int dropped;
    int unseen;

    reg_write_word(REG_BIN_THRESHOLD, 32'h1234);
    performed = 0;
    dropped = 0;
    unseen = 0;
    for (int offset = 0; offset < 16; offset++) begin
      row_number = 216 + offset;
      for (int k = 0; k < 4; k++) begin
        reg_read_word(MAP_WINDOW + 16'(4 * row_number + k), data);
        earlier[32 * k +: 32] = data;
        row[32 * k +: 32] = random_word();
      end
      for (int k = 0; k < 3; k++) begin
        reg_write_word(MAP_WINDOW + 16'(4 * row_number + k), row[32 * k +: 32]);
      end

      commit = MAP_WINDOW + 16'(4 * row_number + 3);
      acked = 1'b0;
      fork
        begin
          reg_request(1'b1, commit, row[127:96]);
          forever begin
            @(posedge clk_reg);
            if (!rst_reg_n) begin
              @(negedge clk_reg);
              reg_req = 1'b0;
              do begin
                @(posedge clk_reg);
              end while (!reg_in_reset);
              reg_request(1'b0, REG_BIN_THRESHOLD, '0);
              break;
            end
            if (reg_ack === 1'b1) begin
              acked = 1'b1;
              @(negedge clk_reg);
              reg_req = 1'b0;
            end else if (acked) begin
              break;
            end
          end
        end
        begin
          @(posedge clk_reg);
          repeat (offset) begin
            @(negedge clk_reg);
          end
          @(negedge clk_reg);
          rst_reg_n = 1'b0;
          @(negedge clk_reg);
          rst_reg_n = 1'b1;
        end
      join

      // the read is taken after the reset and performed on its own
      if (reg_req !== 1'b1) begin
        wait_register_reset_end();
        reg_request(1'b0, REG_BIN_THRESHOLD, '0);
      end
      reg_complete(1'b0, REG_BIN_THRESHOLD, data);
      if (data !== 32'h1234) begin
        fail($sformatf("register reset %0d cycles into a map commit: the next read returns %h, expected 1234",
                       offset, data));
      end

      // the commit is performed once, or not at all if the reset came before the core took it
      for (int k = 0; k < 4; k++) begin
        reg_read_word(MAP_WINDOW + 16'(4 * row_number + k), data);
        stored[32 * k +: 32] = data;
      end
      if (stored === row) begin
        performed++;
        if (!acked) begin
          unseen++;
        end
      end else if (!acked && stored === earlier) begin
        dropped++;
      end else begin
        fail($sformatf("register reset %0d cycles into a map commit: row %0d reads %h (%s)", offset, row_number,
                       stored, acked ? "acknowledged" : "not acknowledged"));
      end
      model.map_row[row_number] = stored;
    end
    $display("map commits cut by a register reset: %0d performed, %0d of them unacknowledged, %0d dropped",
             performed, unseen, dropped);
    if (unseen == 0) begin
      fail("no register reset met a map commit before its acknowledge");
    end
  endtask

  // a run names its tests joined by '+', and they share one load of the memories
  function automatic void split_tests();
    int start;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name.getc(i) == "+") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic bit listed(string name);
    foreach (tests[i]) begin
      if (tests[i] == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic run_tests();
    int extra_rows [$];
    split_tests();

    // the workload and the edge tests take every layer, the others a band of
    // twelve, which holds four layers of each bank for the burst test
    if (listed("workload") || listed("edges")) begin
      use_layers(0, LAYERS);
    end else begin
      use_layers(random_below(LAYERS - 11), 12);
    end

    // the held and idle tests send empty events only, which read no tree and no map
    load_memories = 1'b0;
    foreach (tests[i]) begin
      if (tests[i] != "held" && tests[i] != "idle") begin
        load_memories = 1'b1;
      end
    end
    if (!load_memories) begin
      use_layers(0, 0);
    end

    // the register test reads back rows with one address bit set, and rows 3, 17 and 40
    if (listed("registers")) begin
      extra_rows = '{0, 1, 2, 3, 4, 8, 16, 17, 32, 40, 64, 85, 128, 170, 255};
    end

    // saturation needs leaves at the 12-bit limit, and the neighbor test small
    // leaves so that no bin saturates and every score shows in the output
    if (listed("random") && seed % 3 == 0) begin
      leaf_limit = 2047;
    end else if (listed("neighbors")) begin
      leaf_limit = 200;
    end else if (tests.size() == 1 && listed("random")) begin
      leaf_limit = random_range(100, 1500);
    end else begin
      leaf_limit = 700;
    end

    prepare_run(extra_rows);
    foreach (tests[i]) begin
      if (i > 0) begin
        reset_both();
      end
      scenario_defaults();
      $display("%s from cycle %0d", tests[i], cycle);
      case (tests[i])
        "workload": test_workload();
        "reset": test_reset();
        "registers": test_registers();
        "backpressure": test_backpressure();
        "burst": test_burst();
        "edges": test_edges();
        "neighbors": test_neighbors();
        "random": test_random();
        "stall": test_stall();
        "stop": test_stop();
        "held": test_held();
        "idle": test_idle();
        "crossing": test_crossing();
        default: fail($sformatf("no test named %s", tests[i]));
      endcase
    end
  endtask

  initial begin
    longint unsigned stimulus_seed;
    longint unsigned noise_seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));

    stimulus_seed = longint'(seed) * 1000 + longint'(test_name.len()) * 7 + longint'(test_name.getc(0));
    random_seed(stimulus_seed);
    noise_seed = longint'(seed) * 31 + longint'(test_name.getc(1));
    noise = new(noise_seed);
    model = new();
    west = new("west", noise);
    east = new("east", noise);
    board = new(model, west, east);

    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    hit_valid = 1'b0;
    hit_data = '0;
    trig_ready = 1'b0;
    west_in_valid = 1'b0;
    west_in_data = '0;
    east_in_valid = 1'b0;
    east_in_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    clk_core = 1'b0;
    clk_reg = 1'b0;
    fork
      forever begin
        #(period_ns * 0.5 * 1ns);
        clk_core = ~clk_core;
      end
      begin
        // keep clk_reg edges off the clk_core grid, so that no sample races an edge
        #3.27ns;
        forever begin
          clk_reg = ~clk_reg;
          #5ns;
        end
      end
    join_none

    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    run_tests();
    finish_run();
  end

  // a hang anywhere outside the cycle count, such as a stopped clock
  initial begin
    #20ms;
    fail("watchdog: simulated time ran out");
    finish_run();
  end

endmodule
