module halo_store
  import kampala_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic west_write,
  input  logic west_parity,
  input  logic [4:0] west_layer,
  input  logic [1:0] west_slot,
  input  logic [15:0] west_value,

  input  logic east_write,
  input  logic east_parity,
  input  logic [4:0] east_layer,
  input  logic [1:0] east_slot,
  input  logic [15:0] east_value,

  input  logic clear,
  input  logic clear_parity,

  input  logic read_enable,
  input  logic read_parity,
  input  logic read_east,
  input  logic [4:0] read_layer,
  output logic [63:0] read_data
);

  // row index is side * 48 + parity * 24 + layer
  localparam int ROWS = 4 * LAYERS;

  logic [1:0] side_write;
  logic [1:0] side_parity;
  logic [1:0][4:0] side_layer;
  logic [1:0][1:0] side_slot;
  logic [1:0][15:0] side_value;

  logic [ROWS-1:0][3:0][15:0] stored;
  logic [ROWS-1:0][3:0] load;
  logic [ROWS-1:0][3:0] valid;

  logic read_active;
  logic [6:0] read_row;

  assign side_write = {east_write, west_write};
  assign side_parity = {east_parity, west_parity};
  assign side_layer = {east_layer, west_layer};
  assign side_slot = {east_slot, west_slot};
  assign side_value = {east_value, west_value};

  // one gated group of 16 flops for each wire
  for (genvar row = 0; row < ROWS; row++) begin : halo_row
    localparam int SIDE = row / (2 * LAYERS);
    localparam int PARITY = (row / LAYERS) % 2;
    localparam int LAYER = row % LAYERS;

    for (genvar slot = 0; slot < 4; slot++) begin : halo_wire
      logic gated_clk;
      logic [15:0] value;

      assign load[row][slot] = side_write[SIDE] & (side_parity[SIDE] == 1'(PARITY)) & (side_layer[SIDE] == 5'(LAYER)) & (side_slot[SIDE] == 2'(slot));

      clock_gate u_gate (
        .clk        (clk),
        .enable     (load[row][slot]),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= side_value[SIDE];
      end

      assign stored[row][slot] = value;
    end
  end

  // valid bits, cleared for a parity at release
  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (reset | (clear & (clear_parity == 1'((row / LAYERS) % 2)))) begin
        valid[row] <= '0;
      end else begin
        valid[row] <= valid[row] | load[row];
      end
    end
  end

  // read port, data in the cycle after the request
  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
    end else begin
      read_active <= read_enable & (read_layer < 5'(LAYERS));
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable & (read_layer < 5'(LAYERS))) begin
      read_row <= 7'(read_east) * 7'(2 * LAYERS) + 7'(read_parity) * 7'(LAYERS) + 7'(read_layer);
    end
  end

  always_comb begin
    logic [3:0][15:0] row_value;
    logic [3:0] row_valid;
    row_value = '0;
    row_valid = '0;
    for (int row = 0; row < ROWS; row++) begin
      row_value = row_value | (stored[row] & {64{read_row == 7'(row)}});
      row_valid = row_valid | (valid[row] & {4{read_row == 7'(row)}});
    end
    for (int slot = 0; slot < 4; slot++) begin
      read_data[16 * slot +: 16] = row_value[slot] & {16{row_valid[slot] & read_active}};
    end
  end

endmodule
