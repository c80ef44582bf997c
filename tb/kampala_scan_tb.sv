`timescale 1ns/1ps

module kampala_scan_tb;

  localparam int CHAINS = 17;
  localparam int PATTERN = 256;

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
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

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

  int expected [CHAINS];
  logic [CHAINS-1:0] applied [];
  logic [CHAINS-1:0] observed [];
  int shifts;
  int errors;

  // shift mode runs both clocks at 100 MHz
  initial begin
    clk_core = 1'b0;
    clk_reg = 1'b0;
    forever begin
      #5ns;
      clk_core = ~clk_core;
      clk_reg = ~clk_reg;
    end
  end

  // the chain's last output after edge m carries the bit applied before edge
  // m - length + 1, inverted once for every SDFH stage
  function automatic bit chain_matches(int chain, int length);
    for (int m = length; m <= shifts; m++) begin
      if (observed[m][chain] !== (applied[m - length + 1][chain] ^ length[0])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int longest;
    int measured;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain]) || expected[chain] < 1) begin
        errors++;
        $error("no expected length for chain %0d", chain);
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
    end
    shifts = longest + PATTERN;
    applied = new[shifts + 1];
    observed = new[shifts + 1];

    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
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
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;

    // every flop starts unknown, so no chain shows a known bit before it is flushed
    for (int m = 1; m <= shifts; m++) begin
      applied[m] = CHAINS'($urandom);
      scan_in = applied[m];
      @(posedge clk_core);
      @(negedge clk_core);
      observed[m] = scan_out;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = 0;
      for (int length = 1; length <= shifts - PATTERN / 2 && measured == 0; length++) begin
        if (chain_matches(chain, length)) begin
          measured = length;
        end
      end
      if (measured == 0) begin
        errors++;
        $error("chain %0d: scan_out never follows scan_in (expected length %0d)", chain, expected[chain]);
      end else if (measured != expected[chain]) begin
        errors++;
        $error("chain %0d: %0d flops shift, expected %0d", chain, measured, expected[chain]);
      end else begin
        $display("chain %2d: %4d flops, %0d bits checked at scan_out", chain, measured, shifts - measured + 1);
      end
    end

    if (errors == 0) begin
      $display("SCAN CHECK PASS");
    end else begin
      $display("SCAN CHECK FAIL: %0d chains", errors);
    end
    $finish;
  end

endmodule
