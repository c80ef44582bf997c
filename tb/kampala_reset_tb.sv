`timescale 1ns/1ps

module kampala_reset_tb;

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

  int errors;
  bit core_checking;
  bit reg_checking;
  int core_edges;
  int reg_edges;
  int core_samples;
  int reg_samples;
  int trigger_words;
  int link_words;

  always #0.5ns clk_core = ~clk_core;

  initial begin
    clk_reg = 1'b0;
    #3.27ns;
    forever begin
      clk_reg = ~clk_reg;
      #5ns;
    end
  end

  // checks start on the fourth edge after the resets are asserted, where both
  // three-flop synchronizers have passed them on and the output registers have
  // taken them
  always @(posedge clk_core) begin
    core_edges++;
    if (core_checking) begin
      core_samples++;
      trigger_words += int'(trig_valid === 1'b1 && trig_ready);
      link_words += int'(west_out_valid === 1'b1) + int'(east_out_valid === 1'b1);
      if ($isunknown({hit_ready, trig_valid, west_out_valid, east_out_valid})) begin
        errors++;
        $error("unknown control output at %0t: hit_ready %b trig_valid %b west_out_valid %b east_out_valid %b",
               $realtime, hit_ready, trig_valid, west_out_valid, east_out_valid);
      end
    end
  end

  always @(posedge clk_reg) begin
    reg_edges++;
    if (reg_checking) begin
      reg_samples++;
      if ($isunknown(reg_ack)) begin
        errors++;
        $error("unknown reg_ack at %0t", $realtime);
      end
    end
  end

  task automatic register_access(bit write, bit [15:0] address, bit [31:0] data);
    int waited;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100);
    @(negedge clk_reg);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 100);
  endtask

  task automatic send_hit(bit [31:0] word);
    @(negedge clk_core);
    hit_data = word;
    hit_valid = 1'b1;
    do begin
      @(posedge clk_core);
    end while (hit_ready !== 1'b1);
    @(negedge clk_core);
    hit_valid = 1'b0;
  endtask

  // both neighbors close their event of parity 0 with no edge hits
  task automatic neighbor_end();
    @(negedge clk_core);
    west_in_valid = 1'b1;
    east_in_valid = 1'b1;
    west_in_data = 64'h0;
    east_in_data = 64'h0;
    west_in_data[LINK_END] = 1'b1;
    east_in_data[LINK_END] = 1'b1;
    @(negedge clk_core);
    west_in_valid = 1'b0;
    east_in_valid = 1'b0;
    west_in_data = 64'h0;
    east_in_data = 64'h0;
  endtask

  initial begin
    bit [31:0] word;
    clk_core = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    hit_valid = 1'b0;
    hit_data = '0;
    trig_ready = 1'b1;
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

    // both resets from time 0, with every flop still unknown
    fork
      begin
        repeat (4) begin
          @(posedge clk_core);
        end
        #0.1ns;
        core_checking = 1'b1;
      end
      begin
        repeat (4) begin
          @(posedge clk_reg);
        end
        #0.1ns;
        reg_checking = 1'b1;
      end
    join
    repeat (4) begin
      @(negedge clk_reg);
    end
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (20) begin
      @(posedge clk_core);
    end

    // register accesses, one of them to a tree word that holds unknown data
    register_access(1'b0, REG_CONFIG, '0);
    register_access(1'b1, REG_HIT_THRESHOLD, 32'h0001_0000);
    register_access(1'b0, REG_HIT_THRESHOLD, '0);
    register_access(1'b0, TREE_WINDOW + 16'd3, '0);
    register_access(1'b1, REG_CONTROL, 32'h1);

    // an empty event, which the links announce and the trigger output ends
    word = '0;
    word[HIT_EVENT_END] = 1'b1;
    word[HIT_MARKER_ONLY] = 1'b1;
    send_hit(word);
    neighbor_end();
    repeat (400) begin
      @(posedge clk_core);
    end
    register_access(1'b0, REG_EVENTS_DONE, '0);

    $display("%0d core and %0d register samples of the control outputs, %0d link words, %0d trigger words",
             core_samples, reg_samples, link_words, trigger_words);
    if (errors == 0 && core_samples > 0 && reg_samples > 0) begin
      $display("RESET CHECK PASS");
    end else begin
      $display("RESET CHECK FAIL: %0d unknown samples", errors);
    end
    $finish;
  end

  initial begin
    #100us;
    $error("watchdog: the check did not finish");
    $finish;
  end

endmodule
