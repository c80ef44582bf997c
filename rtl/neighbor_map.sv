module neighbor_map
  import kampala_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic map_cfg_valid,
  input  logic map_cfg_write,
  input  logic [7:0] map_cfg_row,
  input  logic [1:0] map_cfg_word,
  input  logic [31:0] map_cfg_wdata,
  output logic map_cfg_done,
  output logic [31:0] map_cfg_rdata,

  input  logic read_enable,
  input  logic [7:0] read_address,
  output logic [127:0] read_data
);

  localparam logic [1:0] LAST_WORD = 2'd3;

  logic pending;
  logic reading;
  logic request_write;
  logic [7:0] request_row;
  logic [1:0] request_word;
  logic [31:0] request_data;
  logic perform;
  logic [2:0][31:0] staging;

  logic macro_enable;
  logic macro_write;
  logic [7:0] macro_address;

  // configuration request, performed when the builder leaves the port free
  assign perform = pending & ~read_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      reading <= 1'b0;
      map_cfg_done <= 1'b0;
    end else begin
      if (map_cfg_valid) begin
        pending <= 1'b1;
      end else if (perform) begin
        pending <= 1'b0;
      end
      reading <= perform & ~request_write;
      map_cfg_done <= (perform & request_write) | reading;
    end
  end

  always_ff @(posedge clk) begin
    if (map_cfg_valid) begin
      request_write <= map_cfg_write;
      request_row <= map_cfg_row;
      request_word <= map_cfg_word;
      request_data <= map_cfg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      map_cfg_rdata <= read_data[32 * request_word +: 32];
    end
  end

  // staging for words 0 to 2, the last word goes straight to the macro
  for (genvar word = 0; word < 3; word++) begin : stage
    logic enable;
    logic gated_clk;
    logic [31:0] value;

    assign enable = perform & request_write & (request_word == 2'(word));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (enable),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= request_data;
    end

    assign staging[word] = value;
  end

  // macro
  assign macro_enable = read_enable | (perform & (~request_write | (request_word == LAST_WORD)));
  assign macro_write = perform & request_write & (request_word == LAST_WORD);
  assign macro_address = read_enable ? read_address : request_row;

  sram_256x128 u_sram (
    .clk       (clk),
    .enable    (macro_enable),
    .write     (macro_write),
    .address   (macro_address),
    .write_data({request_data, staging[2], staging[1], staging[0]}),
    .read_data (read_data)
  );

endmodule
