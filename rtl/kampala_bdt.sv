module kampala_bdt
  import kampala_pkg::*;
(
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_reg,
  input  logic rst_reg_n,

  input  logic hit_valid,
  input  logic [31:0] hit_data,
  output logic hit_ready,

  output logic trig_valid,
  output logic [31:0] trig_data,
  input  logic trig_ready,

  input  logic west_in_valid,
  input  logic [63:0] west_in_data,
  output logic west_out_valid,
  output logic [63:0] west_out_data,

  input  logic east_in_valid,
  input  logic [63:0] east_in_data,
  output logic east_out_valid,
  output logic [63:0] east_out_data,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic scan_en,
  input  logic scan_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // resets
  logic core_reset;
  logic core_reset_next;
  logic reg_reset;
  logic reg_reset_next;

  // register access
  logic access_valid;
  logic access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic access_done;
  logic [31:0] access_read_data;

  // settings and status
  logic run;
  logic [17:0] hit_threshold;
  logic [15:0] bin_threshold;
  logic event_taken;
  logic intake_stopped;
  logic hit_accepted;
  logic hit_dropped;
  logic [3:0] hits_scored;
  logic event_done;

  // memory configuration
  logic tree_cfg_valid;
  logic tree_cfg_write;
  logic [5:0] tree_cfg_tree;
  logic [4:0] tree_cfg_word;
  logic [31:0] tree_cfg_wdata;
  logic tree_cfg_done;
  logic [31:0] tree_cfg_rdata;
  logic map_cfg_valid;
  logic map_cfg_write;
  logic [7:0] map_cfg_row;
  logic [1:0] map_cfg_word;
  logic [31:0] map_cfg_wdata;
  logic map_cfg_done;
  logic [31:0] map_cfg_rdata;

  // dispatch
  logic dispatch_valid;
  logic dispatch_hit;
  logic dispatch_last;
  logic [5:0] dispatch_event;
  logic [127:0] dispatch_features;
  logic [27:0] dispatch_phi;

  // event buffers and links
  logic [1:0] west_credit;
  logic [1:0] east_credit;
  logic [1:0] west_end;
  logic [1:0] east_end;
  logic credit_spend;
  logic credit_parity;
  logic [1:0] event_ended;
  logic release_valid;
  logic release_parity;

  // hit map
  logic occupancy_set;
  logic occupancy_parity;
  logic [4:0] occupancy_layer;
  logic [4:0] occupancy_wire;
  logic [3:0] occupancy_group;
  logic row_parity;
  logic [4:0] row_layer;
  logic [31:0] row_bits;
  logic [1:0][23:0] layer_occupied;
  logic intake_request;
  logic intake_write;
  logic [1:0] intake_bank;
  logic [6:0] intake_address;
  logic [63:0] intake_write_data;
  logic intake_grant;
  logic [2:0] builder_read;
  logic [2:0][6:0] builder_address;
  logic [2:0][63:0] bank_read_data;
  logic send_west_hit;
  logic send_east_hit;
  logic send_end;
  logic send_parity;
  logic [31:0] send_word;

  // halo
  logic west_halo_write;
  logic west_halo_parity;
  logic [4:0] west_halo_layer;
  logic [1:0] west_halo_slot;
  logic [15:0] west_halo_value;
  logic east_halo_write;
  logic east_halo_parity;
  logic [4:0] east_halo_layer;
  logic [1:0] east_halo_slot;
  logic [15:0] east_halo_value;
  logic halo_read;
  logic halo_parity;
  logic halo_east;
  logic [4:0] halo_layer;
  logic [63:0] halo_data;

  // neighbor map
  logic map_read;
  logic [7:0] map_address;
  logic [127:0] map_data;

  // tree broadcast and votes
  logic dispatch_ready;
  logic tree_read_enable;
  logic [5:0] tree_read_address;
  logic [NODES-1:0][11:0] tree_nodes;
  logic [LEAVES-1:0][11:0] tree_leaves;
  logic queue_busy;
  logic pass_done;
  logic [LANES-1:0] lane_occupied;
  logic [LANES-1:0] lane_hit;
  logic [LANES-1:0] lane_last;
  logic [LANES-1:0][5:0] lane_event;
  logic [LANES-1:0][CLASSES-1:0][6:0] lane_phi;
  logic [LANES-1:0][SCORE_BITS:0] lane_excess;

  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .reset_in_n(rst_core_n),
    .reset     (core_reset),
    .reset_next(core_reset_next)
  );

  reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .reset_in_n(rst_reg_n),
    .reset     (reg_reset),
    .reset_next(reg_reset_next)
  );

  // register port and registers
  register_port u_register_port (
    .clk_reg          (clk_reg),
    .reg_reset        (reg_reset),
    .reg_reset_next   (reg_reset_next),
    .clk_core         (clk_core),
    .core_reset       (core_reset),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_done      (access_done),
    .access_read_data (access_read_data)
  );

  core_registers u_core_registers (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_write_data(access_write_data),
    .access_done      (access_done),
    .access_read_data (access_read_data),
    .run              (run),
    .hit_threshold    (hit_threshold),
    .bin_threshold    (bin_threshold),
    .event_taken      (event_taken),
    .intake_stopped   (intake_stopped),
    .hit_accepted     (hit_accepted),
    .hit_dropped      (hit_dropped),
    .hits_scored      (hits_scored),
    .event_done       (event_done),
    .tree_cfg_valid   (tree_cfg_valid),
    .tree_cfg_write   (tree_cfg_write),
    .tree_cfg_tree    (tree_cfg_tree),
    .tree_cfg_word    (tree_cfg_word),
    .tree_cfg_wdata   (tree_cfg_wdata),
    .tree_cfg_done    (tree_cfg_done),
    .tree_cfg_rdata   (tree_cfg_rdata),
    .map_cfg_valid    (map_cfg_valid),
    .map_cfg_write    (map_cfg_write),
    .map_cfg_row      (map_cfg_row),
    .map_cfg_word     (map_cfg_word),
    .map_cfg_wdata    (map_cfg_wdata),
    .map_cfg_done     (map_cfg_done),
    .map_cfg_rdata    (map_cfg_rdata)
  );

  // front end
  hit_intake u_hit_intake (
    .clk            (clk_core),
    .reset          (core_reset),
    .reset_next     (core_reset_next),
    .run            (run),
    .hit_valid      (hit_valid),
    .hit_data       (hit_data),
    .hit_ready      (hit_ready),
    .west_credit    (west_credit),
    .east_credit    (east_credit),
    .credit_spend   (credit_spend),
    .credit_parity  (credit_parity),
    .release_valid  (release_valid),
    .release_parity (release_parity),
    .event_ended    (event_ended),
    .occupancy_set  (occupancy_set),
    .occupancy_parity(occupancy_parity),
    .occupancy_layer(occupancy_layer),
    .occupancy_wire (occupancy_wire),
    .occupancy_group(occupancy_group),
    .bank_request   (intake_request),
    .bank_write     (intake_write),
    .bank_select    (intake_bank),
    .bank_address   (intake_address),
    .bank_write_data(intake_write_data),
    .bank_grant     (intake_grant),
    .bank_read_data (bank_read_data),
    .send_west_hit  (send_west_hit),
    .send_east_hit  (send_east_hit),
    .send_end       (send_end),
    .send_parity    (send_parity),
    .send_word      (send_word),
    .event_taken    (event_taken),
    .intake_stopped (intake_stopped),
    .hit_accepted   (hit_accepted),
    .hit_dropped    (hit_dropped)
  );

  hit_map u_hit_map (
    .clk                   (clk_core),
    .reset                 (core_reset),
    .intake_request        (intake_request),
    .intake_write          (intake_write),
    .intake_bank           (intake_bank),
    .intake_address        (intake_address),
    .intake_write_data     (intake_write_data),
    .intake_grant          (intake_grant),
    .builder_read          (builder_read),
    .builder_address       (builder_address),
    .bank_read_data        (bank_read_data),
    .occupancy_set         (occupancy_set),
    .occupancy_parity      (occupancy_parity),
    .occupancy_layer       (occupancy_layer),
    .occupancy_wire        (occupancy_wire),
    .occupancy_group       (occupancy_group),
    .occupancy_clear       (release_valid),
    .occupancy_clear_parity(release_parity),
    .row_parity            (row_parity),
    .row_layer             (row_layer),
    .row_bits              (row_bits),
    .layer_occupied        (layer_occupied)
  );

  neighbor_link u_west_link (
    .clk           (clk_core),
    .reset         (core_reset),
    .reset_next    (core_reset_next),
    .in_valid      (west_in_valid),
    .in_data       (west_in_data),
    .out_valid     (west_out_valid),
    .out_data      (west_out_data),
    .send_hit      (send_west_hit),
    .send_end      (send_end),
    .send_parity   (send_parity),
    .send_word     (send_word),
    .release_valid (release_valid),
    .release_parity(release_parity),
    .credit_spend  (credit_spend),
    .credit_parity (credit_parity),
    .credit        (west_credit),
    .end_received  (west_end),
    .halo_write    (west_halo_write),
    .halo_parity   (west_halo_parity),
    .halo_layer    (west_halo_layer),
    .halo_slot     (west_halo_slot),
    .halo_value    (west_halo_value)
  );

  neighbor_link u_east_link (
    .clk           (clk_core),
    .reset         (core_reset),
    .reset_next    (core_reset_next),
    .in_valid      (east_in_valid),
    .in_data       (east_in_data),
    .out_valid     (east_out_valid),
    .out_data      (east_out_data),
    .send_hit      (send_east_hit),
    .send_end      (send_end),
    .send_parity   (send_parity),
    .send_word     (send_word),
    .release_valid (release_valid),
    .release_parity(release_parity),
    .credit_spend  (credit_spend),
    .credit_parity (credit_parity),
    .credit        (east_credit),
    .end_received  (east_end),
    .halo_write    (east_halo_write),
    .halo_parity   (east_halo_parity),
    .halo_layer    (east_halo_layer),
    .halo_slot     (east_halo_slot),
    .halo_value    (east_halo_value)
  );

  halo_store u_halo_store (
    .clk         (clk_core),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .west_write  (west_halo_write),
    .west_parity (west_halo_parity),
    .west_layer  (west_halo_layer),
    .west_slot   (west_halo_slot),
    .west_value  (west_halo_value),
    .east_write  (east_halo_write),
    .east_parity (east_halo_parity),
    .east_layer  (east_halo_layer),
    .east_slot   (east_halo_slot),
    .east_value  (east_halo_value),
    .clear       (release_valid),
    .clear_parity(release_parity),
    .read_enable (halo_read),
    .read_parity (halo_parity),
    .read_east   (halo_east),
    .read_layer  (halo_layer),
    .read_data   (halo_data)
  );

  feature_builder u_feature_builder (
    .clk              (clk_core),
    .reset            (core_reset),
    .event_ended      (event_ended),
    .west_end         (west_end),
    .east_end         (east_end),
    .release_valid    (release_valid),
    .release_parity   (release_parity),
    .layer_occupied   (layer_occupied),
    .row_parity       (row_parity),
    .row_layer        (row_layer),
    .row_bits         (row_bits),
    .bank_read        (builder_read),
    .bank_address     (builder_address),
    .bank_read_data   (bank_read_data),
    .halo_read        (halo_read),
    .halo_parity      (halo_parity),
    .halo_east        (halo_east),
    .halo_layer       (halo_layer),
    .halo_data        (halo_data),
    .map_read         (map_read),
    .map_address      (map_address),
    .map_data         (map_data),
    .dispatch_valid   (dispatch_valid),
    .dispatch_ready   (dispatch_ready),
    .dispatch_hit     (dispatch_hit),
    .dispatch_last    (dispatch_last),
    .dispatch_event   (dispatch_event),
    .dispatch_features(dispatch_features),
    .dispatch_phi     (dispatch_phi)
  );

  neighbor_map u_neighbor_map (
    .clk          (clk_core),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .map_cfg_valid(map_cfg_valid),
    .map_cfg_write(map_cfg_write),
    .map_cfg_row  (map_cfg_row),
    .map_cfg_word (map_cfg_word),
    .map_cfg_wdata(map_cfg_wdata),
    .map_cfg_done (map_cfg_done),
    .map_cfg_rdata(map_cfg_rdata),
    .read_enable  (map_read),
    .read_address (map_address),
    .read_data    (map_data)
  );

  // tree engine and ring
  tree_memory u_tree_memory (
    .clk           (clk_core),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .tree_cfg_valid(tree_cfg_valid),
    .tree_cfg_write(tree_cfg_write),
    .tree_cfg_tree (tree_cfg_tree),
    .tree_cfg_word (tree_cfg_word),
    .tree_cfg_wdata(tree_cfg_wdata),
    .tree_cfg_done (tree_cfg_done),
    .tree_cfg_rdata(tree_cfg_rdata),
    .read_enable   (tree_read_enable),
    .read_address  (tree_read_address),
    .tree_nodes    (tree_nodes),
    .tree_leaves   (tree_leaves)
  );

  tree_engine u_tree_engine (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .hit_threshold    (hit_threshold),
    .dispatch_valid   (dispatch_valid),
    .dispatch_ready   (dispatch_ready),
    .dispatch_hit     (dispatch_hit),
    .dispatch_last    (dispatch_last),
    .dispatch_event   (dispatch_event),
    .dispatch_features(dispatch_features),
    .dispatch_phi     (dispatch_phi),
    .tree_read_enable (tree_read_enable),
    .tree_read_address(tree_read_address),
    .tree_nodes       (tree_nodes),
    .tree_leaves      (tree_leaves),
    .queue_busy       (queue_busy),
    .pass_done        (pass_done),
    .lane_occupied    (lane_occupied),
    .lane_hit         (lane_hit),
    .lane_last        (lane_last),
    .lane_event       (lane_event),
    .lane_phi         (lane_phi),
    .lane_excess      (lane_excess),
    .hits_scored      (hits_scored)
  );

  ring_accumulator u_ring_accumulator (
    .clk          (clk_core),
    .reset        (core_reset),
    .reset_next   (core_reset_next),
    .scan_en      (scan_en),
    .bin_threshold(bin_threshold),
    .pass_done    (pass_done),
    .lane_occupied(lane_occupied),
    .lane_hit     (lane_hit),
    .lane_last    (lane_last),
    .lane_event   (lane_event),
    .lane_phi     (lane_phi),
    .lane_excess  (lane_excess),
    .queue_busy   (queue_busy),
    .trig_valid   (trig_valid),
    .trig_data    (trig_data),
    .trig_ready   (trig_ready),
    .event_done   (event_done)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
