module feature_builder
  import kampala_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [1:0] event_ended,
  input  logic [1:0] west_end,
  input  logic [1:0] east_end,
  output logic release_valid,
  output logic release_parity,

  input  logic [1:0][LAYERS-1:0] layer_occupied,
  output logic row_parity,
  output logic [4:0] row_layer,
  input  logic [31:0] row_bits,

  output logic [2:0] bank_read,
  output logic [2:0][6:0] bank_address,
  input  logic [2:0][63:0] bank_read_data,

  output logic halo_read,
  output logic halo_parity,
  output logic halo_east,
  output logic [4:0] halo_layer,
  input  logic [63:0] halo_data,

  output logic map_read,
  output logic [7:0] map_address,
  input  logic [127:0] map_data,

  output logic dispatch_valid,
  input  logic dispatch_ready,
  output logic dispatch_hit,
  output logic dispatch_last,
  output logic [5:0] dispatch_event,
  output logic [127:0] dispatch_features,
  output logic [27:0] dispatch_phi
);

  localparam logic [4:0] LAST_LAYER = 5'(LAYERS - 1);

  // scanner
  logic [5:0] scan_event;
  logic scan_parity;
  logic scan_active;
  logic [1:0] taken;
  logic [4:0] scan_layer;
  logic [31:0] row_below;
  logic [31:0] row_current;
  logic [31:0] row_above;
  logic [31:0] pending;
  logic event_ready;
  logic event_empty;
  logic start_event;
  logic emit_token;
  logic advance;
  logic emit;
  logic [4:0] next_layer;
  logic next_exists;
  logic [4:0] lowest_wire;
  logic [31:0] pending_rest;
  logic [LAYERS-1:0] layers_above;
  logic last_hit;

  // item handed from the scanner to the gather
  logic item_valid;
  logic item_hit;
  logic item_last;
  logic [5:0] item_event;
  logic [4:0] item_layer;
  logic [4:0] item_wire;
  logic [2:0][11:0] item_mask;
  logic item_free;

  // gather
  logic gather_launch;
  logic gather_busy;
  logic [1:0] gather_step;
  logic gather_hit;
  logic gather_last;
  logic [5:0] gather_event;
  logic [4:0] gather_layer;
  logic [4:0] gather_wire;
  logic [2:0][11:0] gather_mask;
  logic [2:0][1:0] row_bank;
  logic first_layer;
  logic last_layer;
  logic [2:0][2:0] bank_index;
  logic [2:0] bank_exists;
  logic [1:0] launch_layer_bank;
  logic [2:0] launch_layer_third;
  logic [2:0][1:0] launch_row_bank;
  logic [2:0][2:0] launch_row_third;
  logic [2:0][2:0] launch_bank_index;
  logic [2:0] gather_group;
  logic reading;
  logic group_exists;
  logic step_row_exists;
  logic edge_west;
  logic edge_east;
  logic capture;

  // window of layers L-1 to L+1 and wires 4g-4 to 4g+7
  logic [2:0][11:0][15:0] window;
  logic window_full;
  logic [2:0][3:0][15:0] bank_row;
  logic [2:0][2:0][3:0][15:0] bank_chunk;
  logic [2:0][2:0] chunk_load;
  logic [2:0][2:0][3:0][15:0] chunk_value;

  // selectors hold valid, window row, window wire and drift select
  logic [15:0][7:0] selector;
  logic [3:0][6:0] ring_offset;
  logic unused_map_bits;

  // features and dispatch
  logic feature_start;
  logic feature_busy;
  logic [1:0] feature_step;
  logic [1:0] quarter;
  logic [3:0][7:0] quarter_features;
  logic dispatch_free;

  // event order
  assign scan_parity = scan_event[0];
  assign event_ready = event_ended[scan_parity] & west_end[scan_parity] & east_end[scan_parity] & ~taken[scan_parity];
  assign event_empty = layer_occupied[scan_parity] == '0;
  assign start_event = ~scan_active & event_ready & ~event_empty;
  assign emit_token = ~scan_active & event_ready & event_empty & item_free;
  assign advance = scan_active & (pending == '0);
  assign emit = scan_active & (pending != '0) & item_free;

  // taken keeps an event from being scanned twice while its last hits are
  // still in the builder and its end flags are not yet cleared by release
  always_ff @(posedge clk) begin
    if (reset) begin
      scan_event <= '0;
      scan_active <= 1'b0;
      taken <= 2'b00;
    end else begin
      if (release_valid) begin
        taken[release_parity] <= 1'b0;
      end
      if (start_event | emit_token) begin
        taken[scan_parity] <= 1'b1;
      end
      if (start_event) begin
        scan_active <= 1'b1;
      end
      if (emit & last_hit) begin
        scan_active <= 1'b0;
      end
      if (emit_token | (emit & last_hit)) begin
        scan_event <= scan_event + 6'd1;
      end
    end
  end

  // occupancy rows
  assign next_layer = scan_active ? scan_layer + 5'd2 : 5'd0;
  assign next_exists = next_layer <= LAST_LAYER;
  assign row_parity = scan_parity;
  assign row_layer = next_exists ? next_layer : 5'd0;

  always_ff @(posedge clk) begin
    if (start_event) begin
      scan_layer <= '1;
      row_below <= '0;
      row_current <= '0;
      row_above <= row_bits;
      pending <= '0;
    end else if (advance) begin
      scan_layer <= scan_layer + 5'd1;
      row_below <= row_current;
      row_current <= row_above;
      row_above <= next_exists ? row_bits : '0;
      pending <= row_above;
    end else if (emit) begin
      pending <= pending_rest;
    end
  end

  // next hit in wire order
  always_comb begin
    lowest_wire = '0;
    for (int index = WIRES - 1; index >= 0; index--) begin
      if (pending[index]) begin
        lowest_wire = 5'(index);
      end
    end
  end

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      layers_above[layer] = 5'(layer) > scan_layer;
    end
  end

  assign pending_rest = pending & ~(32'd1 << lowest_wire);
  assign last_hit = (pending_rest == '0) & ((layer_occupied[scan_parity] & layers_above) == '0);

  assign item_free = ~item_valid | gather_launch;

  always_ff @(posedge clk) begin
    if (reset) begin
      item_valid <= 1'b0;
    end else if (emit | emit_token) begin
      item_valid <= 1'b1;
    end else if (gather_launch) begin
      item_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit | emit_token) begin
      item_hit <= emit;
      item_last <= emit_token | last_hit;
      item_event <= scan_event;
      item_layer <= scan_layer;
      item_wire <= lowest_wire;
      item_mask[0] <= mask_window(row_below, lowest_wire[4:2]);
      item_mask[1] <= mask_window(row_current, lowest_wire[4:2]);
      item_mask[2] <= mask_window(row_above, lowest_wire[4:2]);
    end
  end

  // the gather writes the window from the end of its second cycle on, which
  // is safe once the feature stage has started on the previous hit
  assign gather_launch = item_valid & ~gather_busy & ~window_full;

  assign launch_layer_bank = 2'(item_layer % 5'd3);
  assign launch_layer_third = 3'(item_layer / 5'd3);

  always_comb begin
    launch_row_bank[0] = (launch_layer_bank == 2'd0) ? 2'd2 : launch_layer_bank - 2'd1;
    launch_row_third[0] = (launch_layer_bank == 2'd0) ? launch_layer_third - 3'd1 : launch_layer_third;
    launch_row_bank[1] = launch_layer_bank;
    launch_row_third[1] = launch_layer_third;
    launch_row_bank[2] = (launch_layer_bank == 2'd2) ? 2'd0 : launch_layer_bank + 2'd1;
    launch_row_third[2] = (launch_layer_bank == 2'd2) ? launch_layer_third + 3'd1 : launch_layer_third;
    for (int bank = 0; bank < 3; bank++) begin
      launch_bank_index[bank] = '0;
      for (int row = 0; row < 3; row++) begin
        if (launch_row_bank[row] == 2'(bank)) begin
          launch_bank_index[bank] = launch_row_third[row];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gather_busy <= 1'b0;
      window_full <= 1'b0;
    end else begin
      if (gather_launch) begin
        gather_busy <= item_hit;
      end else if (gather_busy & (gather_step == 2'd3)) begin
        gather_busy <= 1'b0;
      end
      if (feature_start) begin
        window_full <= 1'b0;
      end
      if ((gather_launch & ~item_hit) | (gather_busy & (gather_step == 2'd3))) begin
        window_full <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gather_launch) begin
      gather_step <= 2'd0;
      gather_hit <= item_hit;
      gather_last <= item_last;
      gather_event <= item_event;
      gather_layer <= item_layer;
      gather_wire <= item_wire;
      gather_mask <= item_mask;
      gather_group <= item_wire[4:2] - 3'd1;
      row_bank <= launch_row_bank;
      first_layer <= item_layer == 5'd0;
      last_layer <= item_layer == LAST_LAYER;
      bank_index <= launch_bank_index;
    end else if (gather_busy) begin
      gather_step <= gather_step + 2'd1;
      gather_group <= gather_group + 3'd1;
    end
  end

  // steps 0 to 2 read groups g-1, g and g+1 of all three layers
  assign reading = gather_busy & (gather_step != 2'd3);
  assign edge_west = gather_wire[4:2] == 3'd0;
  assign edge_east = gather_wire[4:2] == 3'd7;

  always_comb begin
    case (gather_step)
      2'd0: step_row_exists = ~first_layer;
      2'd1: step_row_exists = 1'b1;
      2'd2: step_row_exists = ~last_layer;
      default: step_row_exists = 1'b0;
    endcase
  end

  always_comb begin
    case (gather_step)
      2'd0: group_exists = ~edge_west;
      2'd2: group_exists = ~edge_east;
      default: group_exists = 1'b1;
    endcase
  end

  // layer -1 or 24 has no bank to read
  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      bank_exists[bank] = ~(first_layer & (row_bank[0] == 2'(bank))) & ~(last_layer & (row_bank[2] == 2'(bank)));
      bank_read[bank] = reading & group_exists & bank_exists[bank];
      bank_address[bank] = {gather_event[0], bank_index[bank], gather_group};
    end
  end

  // halo rows are read one layer per step, for groups 0 and 7 only
  assign halo_read = reading & (edge_west | edge_east) & step_row_exists;
  assign halo_parity = gather_event[0];
  assign halo_east = edge_east;
  assign halo_layer = gather_layer - 5'd1 + 5'(gather_step);

  // descriptor row at step 0, ring row at step 1
  assign map_read = gather_busy & ~gather_step[1];
  assign map_address = gather_step[0] ? {3'b110, gather_layer} : {gather_layer, gather_wire[4:2]};

  // window fill, one step after each read
  assign capture = gather_busy & (gather_step != 2'd0);

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      bank_row[row] = row_bank[row][1] ? bank_read_data[2] : (row_bank[row][0] ? bank_read_data[1] : bank_read_data[0]);
      for (int chunk = 0; chunk < 3; chunk++) begin
        for (int slot = 0; slot < 4; slot++) begin
          bank_chunk[row][chunk][slot] = bank_row[row][slot] & {16{gather_mask[row][4 * chunk + slot]}};
        end
      end
    end
    for (int row = 0; row < 3; row++) begin
      if (edge_west) begin
        chunk_load[row][0] = capture & (gather_step == 2'(row + 1));
        chunk_value[row][0] = halo_data;
      end else begin
        chunk_load[row][0] = capture & (gather_step == 2'd1);
        chunk_value[row][0] = bank_chunk[row][0];
      end
      chunk_load[row][1] = capture & (gather_step == 2'd2);
      chunk_value[row][1] = bank_chunk[row][1];
      if (edge_east) begin
        chunk_load[row][2] = capture & (gather_step == 2'(row + 1));
        chunk_value[row][2] = halo_data;
      end else begin
        chunk_load[row][2] = capture & (gather_step == 2'd3);
        chunk_value[row][2] = bank_chunk[row][2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      for (int chunk = 0; chunk < 3; chunk++) begin
        if (chunk_load[row][chunk]) begin
          window[row][4 * chunk +: 4] <= chunk_value[row][chunk];
        end
      end
    end
  end

  // descriptors are decoded as they arrive, so the feature stage only selects
  always_ff @(posedge clk) begin
    if (gather_busy & (gather_step == 2'd1)) begin
      for (int index = 0; index < FEATURES; index++) begin
        selector[index] <= decode_descriptor(map_data[8 * index +: 7], gather_wire[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gather_busy & (gather_step == 2'd2)) begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        ring_offset[class_index] <= map_data[8 * class_index +: 7];
      end
    end
  end

  always_comb begin
    unused_map_bits = 1'b0;
    for (int index = 0; index < FEATURES; index++) begin
      unused_map_bits = unused_map_bits ^ map_data[8 * index + 7];
    end
  end

  // features, four a cycle
  assign dispatch_free = ~dispatch_valid | dispatch_ready;
  assign feature_start = window_full & ~feature_busy & dispatch_free;
  assign quarter = feature_busy ? feature_step : 2'd0;

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      logic [7:0] choice;
      logic [15:0][15:0] window_row;
      logic [15:0] value;
      choice = selector[{quarter, 2'(part)}];
      window_row = {64'd0, choice[6] ? window[2] : (choice[5] ? window[1] : window[0])};
      value = window_row[choice[4:1]];
      if (!choice[7]) begin
        quarter_features[part] = 8'd0;
      end else if (choice[0]) begin
        quarter_features[part] = value[7:0];
      end else begin
        quarter_features[part] = value[15:8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      feature_busy <= 1'b0;
      dispatch_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      if (feature_start) begin
        feature_busy <= gather_hit;
      end else if (feature_busy & (feature_step == 2'd3)) begin
        feature_busy <= 1'b0;
      end
      if ((feature_start & ~gather_hit) | (feature_busy & (feature_step == 2'd3))) begin
        dispatch_valid <= 1'b1;
      end else if (dispatch_ready) begin
        dispatch_valid <= 1'b0;
      end
      release_valid <= dispatch_valid & dispatch_ready & dispatch_last;
    end
  end

  always_ff @(posedge clk) begin
    if (feature_start) begin
      feature_step <= 2'd1;
    end else if (feature_busy) begin
      feature_step <= feature_step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    release_parity <= dispatch_event[0];
  end

  // dispatch register
  always_ff @(posedge clk) begin
    if (feature_start) begin
      dispatch_hit <= gather_hit;
      dispatch_last <= gather_last;
      dispatch_event <= gather_event;
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        dispatch_phi[7 * class_index +: 7] <= {2'd0, gather_wire} + ring_offset[class_index];
      end
    end
  end

  // each quarter has its own load enable, because a variable part-select
  // on the left reaches the mutation simulator with a negative base, which
  // it evaluates wrongly
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      if (((feature_start & gather_hit) | feature_busy) & (quarter == 2'(part))) begin
        dispatch_features[32 * part +: 32] <= quarter_features;
      end
    end
  end

  function automatic logic [11:0] mask_window(input logic [31:0] row, input logic [2:0] group);
    logic [39:0] extended;
    extended = {4'd0, row, 4'd0};
    return extended[{1'b0, group, 2'b00} +: 12];
  endfunction

  // layer offset 2'b10 and wire offsets outside -4 to +4 give a feature of 0
  function automatic logic [7:0] decode_descriptor(input logic [6:0] descriptor, input logic [1:0] slot);
    logic [1:0] layer_code;
    logic [3:0] offset;
    logic offset_ok;
    logic [1:0] row;
    logic [3:0] position;
    layer_code = descriptor[1:0];
    offset = descriptor[5:2];
    offset_ok = offset[3] ? (offset[2] == 1'b1) : (offset[2:0] <= 3'd4);
    case (layer_code)
      2'b11: row = 2'd0;
      2'b01: row = 2'd2;
      default: row = 2'd1;
    endcase
    position = 4'd4 + {2'd0, slot} + offset;
    if ((layer_code == 2'b10) | ~offset_ok) begin
      return 8'd0;
    end
    return {1'b1, row, position, descriptor[6]};
  endfunction

endmodule
