module hit_map
  import kampala_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic intake_request,
  input  logic intake_write,
  input  logic [1:0] intake_bank,
  input  logic [6:0] intake_address,
  input  logic [63:0] intake_write_data,
  output logic intake_grant,

  input  logic [2:0] builder_read,
  input  logic [2:0][6:0] builder_address,
  output logic [2:0][63:0] bank_read_data,

  input  logic occupancy_set,
  input  logic occupancy_parity,
  input  logic [4:0] occupancy_layer,
  input  logic [4:0] occupancy_wire,
  output logic [3:0] occupancy_group,
  input  logic occupancy_clear,
  input  logic occupancy_clear_parity,

  input  logic row_parity,
  input  logic [4:0] row_layer,
  output logic [31:0] row_bits,
  output logic [1:0][LAYERS-1:0] layer_occupied
);

  localparam int BANKS = 3;
  localparam int GROUPS = WIRES / 4;

  logic [1:0][LAYERS-1:0][GROUPS-1:0][3:0] occupied;
  logic [1:0][LAYERS-1:0] layer_flags;
  logic [1:0] set_parity_hot;
  logic [1:0] clear_parity_hot;
  logic [LAYERS-1:0] set_layer_hot;
  logic [WIRES-1:0] set_wire_hot;
  logic [BANKS-1:0] intake_bank_hot;

  // occupancy flops
  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      set_parity_hot[parity] = occupancy_set & (occupancy_parity == 1'(parity));
      clear_parity_hot[parity] = occupancy_clear & (occupancy_clear_parity == 1'(parity));
    end
    for (int layer = 0; layer < LAYERS; layer++) begin
      set_layer_hot[layer] = occupancy_layer == 5'(layer);
    end
    for (int index = 0; index < WIRES; index++) begin
      set_wire_hot[index] = occupancy_wire == 5'(index);
    end
  end

  always_ff @(posedge clk) begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (reset | clear_parity_hot[parity]) begin
          occupied[parity][layer] <= '0;
          layer_flags[parity][layer] <= 1'b0;
        end else if (set_parity_hot[parity] & set_layer_hot[layer]) begin
          occupied[parity][layer] <= occupied[parity][layer] | set_wire_hot;
          layer_flags[parity][layer] <= 1'b1;
        end
      end
    end
  end

  // layers 24 to 31 read as empty
  always_comb begin
    logic [WIRES-1:0] group_row;
    group_row = '0;
    row_bits = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      group_row = group_row | (occupied[occupancy_parity][layer] & {WIRES{occupancy_layer == 5'(layer)}});
      row_bits = row_bits | (occupied[row_parity][layer] & {WIRES{row_layer == 5'(layer)}});
    end
    occupancy_group = group_row[4 * occupancy_wire[4:2] +: 4];
  end
  assign layer_occupied = layer_flags;

  // banks, builder reads first
  always_comb begin
    for (int index = 0; index < BANKS; index++) begin
      intake_bank_hot[index] = intake_bank == 2'(index);
    end
  end

  assign intake_grant = ~|(builder_read & intake_bank_hot);

  for (genvar index = 0; index < BANKS; index++) begin : bank
    logic intake_here;
    logic enable;
    logic write;
    logic [6:0] address;

    assign intake_here = intake_request & intake_bank_hot[index] & ~builder_read[index];
    assign enable = builder_read[index] | intake_here;
    assign write = intake_here & intake_write;
    assign address = builder_read[index] ? builder_address[index] : intake_address;

    sram_128x64 u_sram (
      .clk       (clk),
      .enable    (enable),
      .write     (write),
      .address   (address),
      .write_data(intake_write_data),
      .read_data (bank_read_data[index])
    );
  end

endmodule
