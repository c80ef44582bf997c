module tree_engine
  import kampala_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic [17:0] hit_threshold,

  input  logic dispatch_valid,
  output logic dispatch_ready,
  input  logic dispatch_hit,
  input  logic dispatch_last,
  input  logic [5:0] dispatch_event,
  input  logic [FEATURES-1:0][7:0] dispatch_features,
  input  logic [CLASSES-1:0][6:0] dispatch_phi,

  output logic tree_read_enable,
  output logic [5:0] tree_read_address,
  input  logic [NODES-1:0][11:0] tree_nodes,
  input  logic [LEAVES-1:0][11:0] tree_leaves,

  input  logic queue_busy,
  output logic pass_done,
  output logic [LANES-1:0] lane_occupied,
  output logic [LANES-1:0] lane_hit,
  output logic [LANES-1:0] lane_last,
  output logic [LANES-1:0][5:0] lane_event,
  output logic [LANES-1:0][CLASSES-1:0][6:0] lane_phi,
  output logic [LANES-1:0][SCORE_BITS:0] lane_excess,

  output logic [3:0] hits_scored
);

  logic sequence_valid;
  logic sequence_first;
  logic sequence_last;
  logic [5:0] sequence_address;
  logic at_boundary;
  logic start;
  logic [2:1] stage_valid;
  logic [4:1] stage_first;
  logic [4:1] stage_last;
  logic [LANES-1:0] slot_full;
  logic hold;
  logic accept;
  logic leaf_clk;
  logic [LEAVES-1:0][11:0] leaf_delayed;
  logic [SCORE_BITS:0] start_value;
  logic [3:0] scored_count;

  // pass start
  assign at_boundary = ~sequence_valid | sequence_last;
  assign start = at_boundary & slot_full[0] & (slot_full[LANES-1] | ~dispatch_valid) & ~queue_busy;

  // tree address sequencer (S0)
  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_valid <= 1'b0;
      sequence_first <= 1'b0;
      sequence_last <= 1'b0;
      sequence_address <= '0;
    end else if (start) begin
      sequence_valid <= 1'b1;
      sequence_first <= 1'b1;
      sequence_last <= 1'b0;
      sequence_address <= '0;
    end else if (sequence_valid & ~sequence_last) begin
      sequence_first <= 1'b0;
      sequence_last <= sequence_address == 6'(TREES - 2);
      sequence_address <= sequence_address + 6'd1;
    end else begin
      sequence_valid <= 1'b0;
      sequence_first <= 1'b0;
      sequence_last <= 1'b0;
    end
  end

  assign tree_read_enable = sequence_valid;
  assign tree_read_address = sequence_address;

  // valid and pass marks
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[1], sequence_valid};
      stage_first <= {stage_first[3:1], sequence_first};
      stage_last <= {stage_last[3:1], sequence_last};
    end
  end

  // shadow slots stay closed from the pass start until the first tree
  // reaches S4. Features move to the lanes at S1 and hit descriptions at
  // S4, where the finished pass hands over its own.
  assign hold = sequence_first | |stage_first;
  assign dispatch_ready = ~slot_full[LANES-1] & ~hold;
  assign accept = dispatch_valid & dispatch_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_full <= '0;
    end else if (stage_first[4]) begin
      slot_full <= '0;
    end else if (accept) begin
      slot_full <= {slot_full[LANES-2:0], 1'b1};
    end
  end

  // leaf scores, delayed to meet the decisions
  clock_gate u_leaf_gate (
    .clk        (clk),
    .enable     (stage_valid[2]),
    .test_enable(scan_en),
    .gated_clk  (leaf_clk)
  );

  always_ff @(posedge leaf_clk) begin
    leaf_delayed <= tree_leaves;
  end

  always_ff @(posedge clk) begin
    start_value <= -{hit_threshold[17], hit_threshold};
  end

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic load_shadow;
    logic shadow_clk;
    logic active_clk;
    logic result_clk;
    logic [FEATURES-1:0][7:0] shadow_features;
    logic shadow_hit;
    logic shadow_last;
    logic [5:0] shadow_event;
    logic [CLASSES-1:0][6:0] shadow_phi;
    logic [FEATURES-1:0][7:0] active_features;
    logic active_occupied;
    logic active_hit;
    logic active_last;
    logic [5:0] active_event;
    logic [CLASSES-1:0][6:0] active_phi;
    logic leaf_valid;
    logic restart;

    if (lane == 0) begin : g_first
      assign load_shadow = accept & ~slot_full[0];
    end else begin : g_next
      assign load_shadow = accept & slot_full[lane-1] & ~slot_full[lane];
    end

    clock_gate u_shadow_gate (
      .clk        (clk),
      .enable     (load_shadow),
      .test_enable(scan_en),
      .gated_clk  (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      shadow_features <= dispatch_features;
      shadow_hit <= dispatch_hit;
      shadow_last <= dispatch_last;
      shadow_event <= dispatch_event;
      shadow_phi <= dispatch_phi;
    end

    clock_gate u_active_gate (
      .clk        (clk),
      .enable     (stage_first[1]),
      .test_enable(scan_en),
      .gated_clk  (active_clk)
    );

    always_ff @(posedge active_clk) begin
      active_features <= shadow_features;
    end

    clock_gate u_result_gate (
      .clk        (clk),
      .enable     (stage_first[4]),
      .test_enable(scan_en),
      .gated_clk  (result_clk)
    );

    always_ff @(posedge result_clk) begin
      active_occupied <= slot_full[lane];
      active_hit <= shadow_hit;
      active_last <= shadow_last;
      active_event <= shadow_event;
      active_phi <= shadow_phi;
    end

    assign lane_occupied[lane] = active_occupied;
    assign lane_hit[lane] = active_hit;
    assign lane_last[lane] = active_last;
    assign lane_event[lane] = active_event;
    assign lane_phi[lane] = active_phi;

    // per-lane copies of the S3 valid and the S4 pass mark, placed beside
    // the lane. Synthesis must keep them apart.
    always_ff @(posedge clk) begin
      if (reset) begin
        leaf_valid <= 1'b0;
        restart <= 1'b0;
      end else begin
        leaf_valid <= stage_valid[2];
        restart <= stage_first[3];
      end
    end

    score_lane u_lane (
      .clk        (clk),
      .features   (active_features),
      .tree_nodes (tree_nodes),
      .leaf_scores(leaf_delayed),
      .leaf_valid (leaf_valid),
      .restart    (restart),
      .start_value(start_value),
      .excess     (lane_excess[lane])
    );
  end

  // hits finished by this pass
  always_comb begin
    scored_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      scored_count = scored_count + 4'(lane_occupied[lane] & lane_hit[lane]);
    end
  end

  // sums are final in the cycle after the last tree leaves S4 and hold
  // until the next pass restarts the lanes
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_done <= 1'b0;
      hits_scored <= '0;
    end else begin
      pass_done <= stage_last[4];
      hits_scored <= stage_last[4] ? scored_count : 4'd0;
    end
  end

endmodule
