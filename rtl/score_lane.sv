module score_lane
  import kampala_pkg::*;
(
  input  logic clk,
  input  logic [FEATURES-1:0][7:0] features,
  input  logic [NODES-1:0][11:0] tree_nodes,
  input  logic [LEAVES-1:0][11:0] leaf_scores,
  input  logic leaf_valid,
  input  logic restart,
  input  logic [SCORE_BITS:0] start_value,
  output logic [SCORE_BITS:0] excess
);

  logic [NODES-1:0] decisions;
  logic [15:0][11:0] level4;
  logic [7:0][11:0] level3;
  logic [3:0][11:0] level2;
  logic [1:0][11:0] level1;
  logic [11:0] selected;
  logic [11:0] leaf_score;

  // node compares
  always_ff @(posedge clk) begin
    for (int node = 0; node < NODES; node++) begin
      decisions[node] <= features[tree_nodes[node][3:0]] > tree_nodes[node][11:4];
    end
  end

  // leaf select from the bottom level upward, five 2:1 muxes deep
  for (genvar k = 0; k < 16; k++) begin : g_level4
    assign level4[k] = decisions[15 + k] ? leaf_scores[2 * k + 1] : leaf_scores[2 * k];
  end

  for (genvar k = 0; k < 8; k++) begin : g_level3
    assign level3[k] = decisions[7 + k] ? level4[2 * k + 1] : level4[2 * k];
  end

  for (genvar k = 0; k < 4; k++) begin : g_level2
    assign level2[k] = decisions[3 + k] ? level3[2 * k + 1] : level3[2 * k];
  end

  for (genvar k = 0; k < 2; k++) begin : g_level1
    assign level1[k] = decisions[1 + k] ? level2[2 * k + 1] : level2[2 * k];
  end

  assign selected = decisions[0] ? level1[1] : level1[0];

  // bubbles add zero
  always_ff @(posedge clk) begin
    leaf_score <= leaf_valid ? selected : 12'd0;
  end

  // the sum starts at minus the hit threshold and ends as the excess
  // over it, which leaves the vote without a subtractor
  always_ff @(posedge clk) begin
    excess <= (restart ? start_value : excess) + {{(SCORE_BITS - 11){leaf_score[11]}}, leaf_score};
  end

endmodule
