module core_registers
  import kampala_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // access from the register port
  input  logic access_valid,
  input  logic access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_write_data,
  output logic access_done,
  output logic [31:0] access_read_data,

  // settings
  output logic run,
  output logic [17:0] hit_threshold,
  output logic [15:0] bin_threshold,

  // status and counts
  input  logic event_taken,
  input  logic intake_stopped,
  input  logic hit_accepted,
  input  logic hit_dropped,
  input  logic [3:0] hits_scored,
  input  logic event_done,

  // tree memory
  output logic tree_cfg_valid,
  output logic tree_cfg_write,
  output logic [5:0] tree_cfg_tree,
  output logic [4:0] tree_cfg_word,
  output logic [31:0] tree_cfg_wdata,
  input  logic tree_cfg_done,
  input  logic [31:0] tree_cfg_rdata,

  // neighbor map
  output logic map_cfg_valid,
  output logic map_cfg_write,
  output logic [7:0] map_cfg_row,
  output logic [1:0] map_cfg_word,
  output logic [31:0] map_cfg_wdata,
  input  logic map_cfg_done,
  input  logic [31:0] map_cfg_rdata
);

  logic idle;
  logic [5:0] events_held;
  logic access_error;
  logic select_tree;
  logic select_map;
  logic memory_allowed;
  logic memory_start;
  logic select_threshold;
  logic access_refused;
  logic memory_wait;
  logic memory_done;
  logic [31:0] register_read_data;
  logic [31:0] memory_read_data;

  logic settings_clock;
  logic accepted_clock;
  logic dropped_clock;
  logic scored_clock;
  logic events_clock;
  logic [31:0] hits_accepted_count;
  logic [31:0] hits_dropped_count;
  logic [31:0] hits_scored_count;
  logic [31:0] events_done_count;

  // events taken at the hit pins whose end word has not yet left on trig_*
  always_ff @(posedge clk) begin
    if (reset) begin
      events_held <= '0;
    end else if (event_taken != event_done) begin
      events_held <= event_taken ? events_held + 6'd1 : events_held - 6'd1;
    end
  end

  assign idle = ~run & intake_stopped & (events_held == 6'd0);

  events_held_limit: assert property (@(posedge clk) disable iff (reset !== 1'b0) events_held <= 6'(EVENTS_HELD_MAX));

  // address decode
  assign select_tree = access_address[15:11] == TREE_WINDOW[15:11] && access_address[4:3] != 2'b11;
  assign select_map = access_address[15:10] == MAP_WINDOW[15:10];
  assign select_threshold = access_address == REG_HIT_THRESHOLD || access_address == REG_BIN_THRESHOLD;
  assign memory_allowed = idle;
  assign memory_start = access_valid & (select_tree | select_map) & memory_allowed;

  // thresholds are read at every pass start and readout word, so a write is
  // refused like a memory access unless the slice is idle; reads are free
  assign access_refused = access_valid & ~idle & ((select_tree | select_map) | (access_write & select_threshold));

  // memory requests
  assign tree_cfg_write = access_write;
  assign tree_cfg_tree = access_address[10:5];
  assign tree_cfg_word = access_address[4:0];
  assign tree_cfg_wdata = access_write_data;

  assign map_cfg_write = access_write;
  assign map_cfg_row = access_address[9:2];
  assign map_cfg_word = access_address[1:0];
  assign map_cfg_wdata = access_write_data;

  assign memory_done = memory_wait & (tree_cfg_done | map_cfg_done);
  assign memory_read_data = tree_cfg_done ? tree_cfg_rdata : map_cfg_rdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      tree_cfg_valid <= 1'b0;
      map_cfg_valid <= 1'b0;
      memory_wait <= 1'b0;
      access_done <= 1'b0;
    end else begin
      tree_cfg_valid <= memory_start & select_tree;
      map_cfg_valid <= memory_start & select_map;

      if (memory_start) begin
        memory_wait <= 1'b1;
      end else if (memory_done) begin
        memory_wait <= 1'b0;
      end

      access_done <= (access_valid & ~memory_start) | memory_done;
    end
  end

  // register reads
  always_comb begin
    register_read_data = '0;
    case (access_address)
      REG_CONTROL: register_read_data[0] = run;
      REG_STATUS: register_read_data[1:0] = {idle, access_error};
      REG_HIT_THRESHOLD: register_read_data[17:0] = hit_threshold;
      REG_BIN_THRESHOLD: register_read_data[15:0] = bin_threshold;
      REG_HITS_ACCEPTED: register_read_data = hits_accepted_count;
      REG_HITS_DROPPED: register_read_data = hits_dropped_count;
      REG_HITS_SCORED: register_read_data = hits_scored_count;
      REG_EVENTS_DONE: register_read_data = events_done_count;
      REG_CONFIG: register_read_data[3:0] = 4'(LANES);
      default: register_read_data = '0;
    endcase
  end

  // held until the next access ends, because the register port samples it
  // in clk_reg after the acknowledge
  always_ff @(posedge clk) begin
    if (access_valid & ~memory_start) begin
      access_read_data <= access_write ? '0 : register_read_data;
    end else if (memory_done) begin
      access_read_data <= access_write ? '0 : memory_read_data;
    end
  end

  // register file, clocked only in reset and in the cycle of an access
  clock_gate u_settings_gate (
    .clk        (clk),
    .enable     (reset | access_valid),
    .test_enable(scan_en),
    .gated_clk  (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    if (reset) begin
      run <= 1'b0;
      hit_threshold <= '0;
      bin_threshold <= '0;
      access_error <= 1'b0;
    end else begin
      if (access_write && access_address == REG_CONTROL) begin
        run <= access_write_data[0];
      end

      if (access_write && access_address == REG_HIT_THRESHOLD && idle) begin
        hit_threshold <= access_write_data[17:0];
      end

      if (access_write && access_address == REG_BIN_THRESHOLD && idle) begin
        bin_threshold <= access_write_data[15:0];
      end

      if (access_refused) begin
        access_error <= 1'b1;
      end else if (access_write && access_address == REG_STATUS && access_write_data[0]) begin
        access_error <= 1'b0;
      end
    end
  end

  // counters, each clocked only when it counts
  clock_gate u_accepted_gate (
    .clk        (clk),
    .enable     (reset | hit_accepted),
    .test_enable(scan_en),
    .gated_clk  (accepted_clock)
  );

  always_ff @(posedge accepted_clock) begin
    if (reset) begin
      hits_accepted_count <= '0;
    end else begin
      hits_accepted_count <= hits_accepted_count + 32'd1;
    end
  end

  clock_gate u_dropped_gate (
    .clk        (clk),
    .enable     (reset | hit_dropped),
    .test_enable(scan_en),
    .gated_clk  (dropped_clock)
  );

  always_ff @(posedge dropped_clock) begin
    if (reset) begin
      hits_dropped_count <= '0;
    end else begin
      hits_dropped_count <= hits_dropped_count + 32'd1;
    end
  end

  clock_gate u_scored_gate (
    .clk        (clk),
    .enable     (reset | (hits_scored != 4'd0)),
    .test_enable(scan_en),
    .gated_clk  (scored_clock)
  );

  always_ff @(posedge scored_clock) begin
    if (reset) begin
      hits_scored_count <= '0;
    end else begin
      hits_scored_count <= hits_scored_count + 32'(hits_scored);
    end
  end

  clock_gate u_events_gate (
    .clk        (clk),
    .enable     (reset | event_done),
    .test_enable(scan_en),
    .gated_clk  (events_clock)
  );

  always_ff @(posedge events_clock) begin
    if (reset) begin
      events_done_count <= '0;
    end else begin
      events_done_count <= events_done_count + 32'd1;
    end
  end

endmodule
