module tree_memory
  import kampala_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic tree_cfg_valid,
  input  logic tree_cfg_write,
  input  logic [5:0] tree_cfg_tree,
  input  logic [4:0] tree_cfg_word,
  input  logic [31:0] tree_cfg_wdata,
  output logic tree_cfg_done,
  output logic [31:0] tree_cfg_rdata,

  input  logic read_enable,
  input  logic [5:0] read_address,
  output logic [NODES-1:0][11:0] tree_nodes,
  output logic [LEAVES-1:0][11:0] tree_leaves
);

  localparam int MACROS = TREE_BITS / 256;
  localparam int WORD_BITS = LEAF_BASE + 12 * LEAVES;

  logic request_read;
  logic request_write;
  logic read_returning;
  logic request_commit;
  logic [1:0] request_macro;
  logic [2:0] request_slot;
  logic [5:0] request_tree;
  logic [7:0][31:0] staging;
  logic [MACROS-1:0][255:0] read_data;
  logic [7:0][31:0] read_row;
  logic word_capture;
  logic [WORD_BITS-1:0] tree_word;

  // configuration requests
  always_ff @(posedge clk) begin
    if (reset) begin
      request_read <= 1'b0;
      request_write <= 1'b0;
      read_returning <= 1'b0;
      tree_cfg_done <= 1'b0;
    end else begin
      request_read <= tree_cfg_valid & ~tree_cfg_write;
      request_write <= tree_cfg_valid & tree_cfg_write;
      read_returning <= request_read;
      tree_cfg_done <= request_write | read_returning;
    end
  end

  always_ff @(posedge clk) begin
    if (tree_cfg_valid) begin
      request_commit <= tree_cfg_word[2:0] == 3'd7;
      request_macro <= tree_cfg_word[4:3];
      request_slot <= tree_cfg_word[2:0];
      request_tree <= tree_cfg_tree;
    end
  end

  // staging row, one gate per 32-bit word
  for (genvar slot = 0; slot < 8; slot++) begin : g_staging
    logic load;
    logic gated_clk;
    logic [31:0] word;

    assign load = tree_cfg_valid & tree_cfg_write & (tree_cfg_word[2:0] == slot);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= tree_cfg_wdata;
    end

    assign staging[slot] = word;
  end

  // the last word is staged like the others and the row is written one
  // cycle later, with the macro data pins straight from the staging flops
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic config_access;
    logic enable;
    logic write;
    logic [5:0] address;

    assign config_access = (request_read | request_write & request_commit) & (request_macro == macro);
    assign enable = read_enable | config_access;
    assign write = request_write & request_commit & (request_macro == macro);
    assign address = config_access ? request_tree : read_address;

    sram_64x256 u_sram (
      .clk       (clk),
      .enable    (enable),
      .write     (write),
      .address   (address),
      .write_data(staging),
      .read_data (read_data[macro])
    );
  end

  engine_idle: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(read_enable && (request_read || request_write)));

  // register read
  always_comb begin
    case (request_macro)
      2'd1: read_row = read_data[1];
      2'd2: read_row = read_data[2];
      default: read_row = read_data[0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_returning) begin
      tree_cfg_rdata <= read_row[request_slot];
    end
  end

  // tree word register at the macro pins
  always_ff @(posedge clk) begin
    if (reset) begin
      word_capture <= 1'b0;
    end else begin
      word_capture <= read_enable;
    end
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_word
    localparam int WIDTH = (WORD_BITS - 256 * macro < 256) ? WORD_BITS - 256 * macro : 256;

    logic gated_clk;
    logic [WIDTH-1:0] slice;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (word_capture),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      slice <= read_data[macro][WIDTH-1:0];
    end

    assign tree_word[256 * macro +: WIDTH] = slice;
  end

  assign tree_nodes = tree_word[LEAF_BASE-1:0];
  assign tree_leaves = tree_word[WORD_BITS-1:LEAF_BASE];

endmodule
