`timescale 1ns/1ps

module kampala_port_tb;

  import kampala_pkg::*;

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

  localparam real REG_PERIOD_NS = 10.0;

  // what the host leaves on the bus while reg_req is low: a write of
  // BIN_THRESHOLD, so that an access taken from the idle bus changes it
  localparam bit [15:0] IDLE_ADDRESS = REG_BIN_THRESHOLD;
  localparam bit [31:0] IDLE_WRITE_DATA = 32'h0000_5A5A;

  // write data that rides along with the cut read, seen only if that read is
  // performed as a write
  localparam bit [31:0] READ_WRITE_DATA = 32'h0000_3C3C;

  // run settings
  real period_ns = 1.0;
  string test_name = "all";
  real step_cycles = 0.1;
  real sweep_first = -0.87;
  real sweep_last = 8.5;
  int phases;
  int report_limit = 40;

  // results
  string case_name = "power-up reset";
  int errors;
  int reported;
  int trials;
  int failed_trials;
  int acknowledged_trials;
  string first_failure;

  // the register reset as the port's synchronizer stages take it
  bit [2:0] reg_reset_stages;
  bit reg_reset_seen;
  int reg_edges;
  int reset_samples;
  int reset_cycle;

  function automatic void fail(string message);
    errors++;
    if (first_failure == "") begin
      first_failure = {case_name, ": ", message};
    end
    if (reported < report_limit) begin
      reported++;
      $display("ERROR %s: %s (at %0.3f ns)", case_name, message, $realtime);
    end
  endfunction

  // reg_ack must be 0 in every cycle in which the register side is in reset,
  // that is from the third edge after rst_reg_n falls to the third after it
  // rises, and it is never unknown once the first reset has acted
  always @(posedge clk_reg) begin
    reg_edges++;
    reset_cycle = reg_reset_stages[2] ? reset_cycle + 1 : 0;
    if (reg_reset_stages[2]) begin
      reset_samples++;
      if (reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack is %b after clk_reg edge %0d of the register reset, counted from the fall of rst_reg_n",
                       reg_ack, reset_cycle + 2));
      end
    end else if (reg_reset_seen && $isunknown(reg_ack)) begin
      fail("reg_ack is unknown outside the register reset");
    end
    if (reg_reset_stages[2]) begin
      reg_reset_seen = 1'b1;
    end
    reg_reset_stages <= {reg_reset_stages[1:0], ~rst_reg_n};
  end

  // register port host

  task automatic idle_bus();
    reg_req = 1'b0;
    reg_write = 1'b1;
    reg_addr = IDLE_ADDRESS;
    reg_wdata = IDLE_WRITE_DATA;
  endtask

  // the host drives after the falling edge of clk_reg and samples at the rising one
  task automatic register_access(bit write, bit [15:0] address, bit [31:0] data, output logic [31:0] read_data);
    int waited;
    bit acknowledged;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 300);
    acknowledged = reg_ack === 1'b1;
    read_data = reg_rdata;
    @(negedge clk_reg);
    idle_bus();
    if (!acknowledged) begin
      fail($sformatf("no reg_ack for the %s of %h", write ? "write" : "read", address));
      read_data = 'x;
    end
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 300);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stays high after the %s of %h", write ? "write" : "read", address));
    end
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] data);
    logic [31:0] read_data;
    register_access(1'b1, address, data, read_data);
    if (read_data !== 32'h0) begin
      fail($sformatf("reg_rdata is %h after the write of %h", read_data, address));
    end
  endtask

  task automatic expect_register(bit [15:0] address, bit [31:0] wanted, string what);
    logic [31:0] read_data;
    register_access(1'b0, address, '0, read_data);
    if (read_data !== wanted) begin
      fail($sformatf("%s reads %h, expected %h%s", what, read_data, wanted, known_value(read_data)));
    end
  endtask

  function automatic string known_value(logic [31:0] value);
    if (value === IDLE_WRITE_DATA) begin
      return ", the write data of the idle bus";
    end else if (value === READ_WRITE_DATA) begin
      return ", the write data that came with the cut read";
    end
    return "";
  endfunction

  // resets

  task automatic reset_core();
    @(negedge clk_reg);
    rst_core_n = 1'b0;
    repeat (2) begin
      @(negedge clk_reg);
    end
    rst_core_n = 1'b1;
  endtask

  // returns in the first clk_reg cycle after the register reset has ended
  task automatic wait_register_reset_end();
    do begin
      @(posedge clk_reg);
      #0.1ns;
    end while (reg_reset_stages != 3'b000 || rst_reg_n !== 1'b1);
  endtask

  // power-up: every flop unknown, both resets asserted from time 0 with both
  // clocks running and no request
  task automatic test_power_up();
    int samples;
    case_name = "power-up reset";
    samples = reset_samples;
    repeat (8) begin
      @(negedge clk_reg);
    end
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    wait_register_reset_end();
    samples = reset_samples - samples;
    if (samples < 6) begin
      fail($sformatf("only %0d clk_reg cycles of the register reset were checked", samples));
    end
    expect_register(REG_CONFIG, 32'(LANES), "CONFIG after power-up");
    $display("power-up reset: reg_ack checked in %0d clk_reg cycles of the register reset", samples);
  endtask

  // phase of clk_core at a time, from its last rising edge
  function automatic real core_phase_ns(realtime at);
    real since;
    since = at - period_ns / 2.0;
    return since - period_ns * $floor(since / period_ns);
  endfunction

  // The read of HIT_THRESHOLD is raised 1 ns after a rising edge of clk_reg,
  // so E0, the first edge that samples it, is the next one. The host shares
  // rst_reg_n and drops reg_req 1 ns after the first clk_reg edge that
  // follows its fall. A width of 0 holds rst_reg_n low across exactly five
  // rising edges, the least that the interface allows.
  task automatic reset_trial(string sweep, real offset_cycles, real width_cycles, int phase, int index);
    bit [31:0] hit_value;
    bit [31:0] bin_value;
    realtime assert_time;
    realtime release_time;
    process host;
    logic [31:0] host_data;
    bit host_acknowledged;
    int errors_before;
    realtime edge_time;
    int waited;

    case_name = $sformatf("%s, reset at E0 %s%0.2f cycles, %s", sweep, offset_cycles < 0.0 ? "-" : "+",
                          offset_cycles < 0.0 ? -offset_cycles : offset_cycles,
                          width_cycles > 0.0 ? $sformatf("low for %0.1f cycles", width_cycles) : "low across 5 edges");
    errors_before = errors;
    trials++;

    // known state
    hit_value = 32'h0001_2000 + 32'(index);
    bin_value = 32'h0000_1000 + 32'(index);
    reset_core();
    write_register(REG_HIT_THRESHOLD, hit_value);
    write_register(REG_BIN_THRESHOLD, bin_value);
    expect_register(REG_HIT_THRESHOLD, hit_value, "HIT_THRESHOLD before the trial");
    expect_register(REG_BIN_THRESHOLD, bin_value, "BIN_THRESHOLD before the trial");

    // the phase of clk_core at E0
    waited = 0;
    do begin
      @(posedge clk_reg);
      edge_time = $realtime + REG_PERIOD_NS;
      waited++;
    end while (int'($floor(core_phase_ns(edge_time) / period_ns * phases)) != phase && waited < 1000);
    if (waited >= 1000) begin
      fail($sformatf("no clk_reg edge falls in quarter %0d of the clk_core period", phase));
    end
    case_name = $sformatf("%s, clk_core edge %0.3f ns before E0", case_name, core_phase_ns(edge_time));
    #1ns;

    // the cut read and the reset
    assert_time = edge_time + offset_cycles * REG_PERIOD_NS;
    release_time = assert_time + width_cycles * REG_PERIOD_NS;
    host_acknowledged = 1'b0;
    fork
      begin
        int edges;
        host = process::self();
        reg_write = 1'b0;
        reg_addr = REG_HIT_THRESHOLD;
        reg_wdata = READ_WRITE_DATA;
        reg_req = 1'b1;
        edges = 0;
        do begin
          @(posedge clk_reg);
          edges++;
        end while (reg_ack !== 1'b1 && edges < 300);
        host_acknowledged = reg_ack === 1'b1;
        host_data = reg_rdata;
        @(negedge clk_reg);
        idle_bus();
        forever begin
          @(posedge clk_reg);
        end
      end
    join_none

    #(assert_time - $realtime);
    rst_reg_n = 1'b0;
    @(posedge clk_reg);
    #1ns;
    host.kill();
    idle_bus();
    if (width_cycles > 0.0) begin
      #(release_time - $realtime);
    end else begin
      repeat (4) begin
        @(posedge clk_reg);
      end
      #1ns;
    end
    rst_reg_n = 1'b1;

    acknowledged_trials += int'(host_acknowledged);
    if (host_acknowledged && host_data !== hit_value) begin
      fail($sformatf("the read of HIT_THRESHOLD acknowledged before the reset returned %h, expected %h",
                     host_data, hit_value));
    end

    // first access in the first cycle after the reset ends
    wait_register_reset_end();
    expect_register(REG_BIN_THRESHOLD, bin_value, "BIN_THRESHOLD after the reset");
    expect_register(REG_HIT_THRESHOLD, hit_value, "HIT_THRESHOLD after the reset");
    expect_register(REG_CONTROL, 32'h0, "CONTROL after the reset");
    expect_register(REG_STATUS, 32'h2, "STATUS after the reset");

    if (errors != errors_before) begin
      failed_trials++;
    end
  endtask

  task automatic reset_sweep(string sweep, real widths [$]);
    int points;
    int first_trial;
    int first_failed;
    int first_acknowledged;
    points = int'($floor((sweep_last - sweep_first) / step_cycles + 1.0e-6)) + 1;
    first_trial = trials;
    first_failed = failed_trials;
    first_acknowledged = acknowledged_trials;
    foreach (widths[w]) begin
      for (int point = 0; point < points; point++) begin
        for (int phase = 0; phase < phases; phase++) begin
          reset_trial(sweep, sweep_first + point * step_cycles, widths[w], phase, trials);
        end
      end
    end
    $display("%s: %0d trials, reset from E0 %0.2f to +%0.2f cycles in steps of %0.2f, %0d clk_core phases, %0d read acknowledged before the reset, %0d failed",
             sweep, trials - first_trial, sweep_first, sweep_first + (points - 1) * step_cycles, step_cycles,
             phases, acknowledged_trials - first_acknowledged, failed_trials - first_failed);
  endtask

  initial begin
    real widths [$];
    real drift;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("step=%f", step_cycles));
    void'($value$plusargs("first=%f", sweep_first));
    void'($value$plusargs("last=%f", sweep_last));
    void'($value$plusargs("report=%d", report_limit));

    // The synchronizer's delay moves with the phase of clk_core at E0, so
    // each reset time is tried with E0 in each quarter of the clk_core period.
    // Where the clk_reg period is a whole number of clk_core periods that
    // phase never changes and one trial is made.
    drift = REG_PERIOD_NS - period_ns * $floor(REG_PERIOD_NS / period_ns + 1.0e-9);
    phases = drift < 1.0e-6 || drift > period_ns - 1.0e-6 ? 1 : 4;
    void'($value$plusargs("phases=%d", phases));

    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    hit_valid = 1'b0;
    hit_data = '0;
    trig_ready = 1'b1;
    west_in_valid = 1'b0;
    west_in_data = '0;
    east_in_valid = 1'b0;
    east_in_data = '0;
    idle_bus();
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

    $display("test %s, clk_core period %0.3f ns", test_name, period_ns);
    test_power_up();

    if (test_name == "all" || test_name == "reset_sweep") begin
      widths = '{2.0, 3.5};
      reset_sweep("register reset sweep", widths);
    end
    if (test_name == "all" || test_name == "min_width") begin
      widths = '{0.0};
      reset_sweep("minimum register reset", widths);
    end

    $display("ended at %0.3f us", $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d of %0d trials failed, first: %s", errors, failed_trials, trials, first_failure);
    end
    $finish;
  end

  initial begin
    #20ms;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL: %0d errors, first: %s", errors, first_failure);
    $finish;
  end

endmodule
