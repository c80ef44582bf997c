package kampala_model;

  import kampala_pkg::*;

  // run totals, kept by every checker
  int errors;
  longint cycle;

  // a broken block fails thousands of checks, so the run stops early
  function automatic void fail(string message);
    errors++;
    $display("check failed at cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d failed checks", errors);
      $finish;
    end
  endfunction

  // xorshift generator, so that both simulators draw the same stimulus from a seed
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void random_seed(longint unsigned seed);
    random_state = (seed + 1) * 64'h9e37_79b9_7f4a_7c15 ^ 64'hd1b5_4a32_d192_ed03;
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned random_word();
    longint unsigned product;
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    product = random_state * 64'h2545_f491_4f6c_dd1d;
    return product[63:32];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // a second stream for what the drivers draw every cycle, so that the planned traffic
  // does not depend on how many cycles the setup took
  class noise_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = (seed + 7) * 64'hd1b5_4a32_d192_ed03 ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function int unsigned word();
      longint unsigned product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_f491_4f6c_dd1d;
      return product[63:32];
    endfunction

    function bit chance(int percent);
      return int'(word() % 100) < percent;
    endfunction
  endclass

  // hit words
  function automatic bit [31:0] hit_word(int layer, int wire_number, int charge, int drift, bit event_end);
    bit [31:0] word;
    word = '0;
    word[HIT_EVENT_END] = event_end;
    word[HIT_LAYER +: 5] = layer[4:0];
    word[HIT_WIRE +: 5] = wire_number[4:0];
    word[HIT_CHARGE +: 8] = charge[7:0];
    word[HIT_DRIFT +: 12] = drift[11:0];
    return word;
  endfunction

  // one draw a statement, because the order in which arguments are evaluated is not defined
  function automatic bit [31:0] random_hit(int layer, int wire_number);
    int charge;
    int drift;
    charge = random_below(256);
    drift = random_below(4096);
    return hit_word(layer, wire_number, charge, drift, 1'b0);
  endfunction

  function automatic bit [31:0] empty_event_word();
    bit [31:0] word;
    word = '0;
    word[HIT_EVENT_END] = 1'b1;
    word[HIT_MARKER_ONLY] = 1'b1;
    return word;
  endfunction

  // hits of one event as the slice holds them, halo included
  class event_data;
    bit present [LAYERS][WIRES + 8];
    bit [7:0] charge [LAYERS][WIRES + 8];
    bit [7:0] drift [LAYERS][WIRES + 8];
    int own_layer [$];
    int own_wire [$];
    int accepted;
    int dropped;

    // returns 1 for a hit that is written into the hit map
    function bit add_own(bit [31:0] word);
      int layer;
      int wire_number;
      if (word[HIT_MARKER_ONLY]) begin
        return 1'b0;
      end
      layer = int'(word[HIT_LAYER +: 5]);
      wire_number = int'(word[HIT_WIRE +: 5]);
      if (layer >= LAYERS || present[layer][wire_number + 4]) begin
        dropped++;
        return 1'b0;
      end
      present[layer][wire_number + 4] = 1'b1;
      charge[layer][wire_number + 4] = word[HIT_CHARGE +: 8];
      drift[layer][wire_number + 4] = word[HIT_DRIFT + 4 +: 8];
      own_layer.push_back(layer);
      own_wire.push_back(wire_number);
      accepted++;
      return 1'b1;
    endfunction

    // west halo holds the neighbor's wires 28 to 31 as -4 to -1, east its wires 0 to 3 as 32 to 35
    function void add_halo(bit east, bit [31:0] word);
      int layer;
      int wire_number;
      layer = int'(word[HIT_LAYER +: 5]);
      wire_number = east ? int'(word[HIT_WIRE +: 5]) + WIRES : int'(word[HIT_WIRE +: 5]) - WIRES;
      present[layer][wire_number + 4] = 1'b1;
      charge[layer][wire_number + 4] = word[HIT_CHARGE +: 8];
      drift[layer][wire_number + 4] = word[HIT_DRIFT + 4 +: 8];
    endfunction
  endclass

  class slice_model;
    bit [TREE_BITS-1:0] tree [TREES];
    bit [127:0] map_row [256];
    int hit_threshold;
    int bin_threshold;

    function bit [127:0] features(event_data hits, int layer, int wire_number);
      bit [127:0] row;
      bit [127:0] result;
      bit [7:0] descriptor;
      int layer_offset;
      int wire_offset;
      int target_layer;
      int target_wire;
      row = map_row[layer * 8 + wire_number / 4];
      result = '0;
      for (int i = 0; i < FEATURES; i++) begin
        descriptor = row[8 * i +: 8];
        case (descriptor[1:0])
          2'b00: layer_offset = 0;
          2'b01: layer_offset = 1;
          2'b11: layer_offset = -1;
          default: continue;
        endcase
        wire_offset = int'($signed(descriptor[5:2]));
        if (wire_offset < -4 || wire_offset > 4) begin
          continue;
        end
        target_layer = layer + layer_offset;
        target_wire = wire_number + wire_offset;
        if (target_layer < 0 || target_layer >= LAYERS) begin
          continue;
        end
        if (hits.present[target_layer][target_wire + 4]) begin
          result[8 * i +: 8] = descriptor[6] ? hits.drift[target_layer][target_wire + 4]
                                             : hits.charge[target_layer][target_wire + 4];
        end
      end
      return result;
    endfunction

    function int score(bit [127:0] feature);
      int total;
      int node;
      bit [11:0] field;
      total = 0;
      for (int t = 0; t < TREES; t++) begin
        node = 0;
        for (int depth = 0; depth < 5; depth++) begin
          field = tree[t][12 * node +: 12];
          if (feature[8 * field[3:0] +: 8] > field[11:4]) begin
            node = 2 * node + 2;
          end else begin
            node = 2 * node + 1;
          end
        end
        total += int'($signed(tree[t][LEAF_BASE + 12 * (node - NODES) +: 12]));
      end
      return total;
    endfunction

    function void hit_scores(event_data hits, ref int scores [$]);
      for (int h = 0; h < hits.own_layer.size(); h++) begin
        scores.push_back(score(features(hits, hits.own_layer[h], hits.own_wire[h])));
      end
    endfunction

    // bin index is {class, phi}
    function void fill_bins(event_data hits, ref int unsigned value [CLASSES * PHI_BINS]);
      int hit_score;
      int unsigned vote;
      int phi;
      bit [127:0] ring;
      foreach (value[i]) begin
        value[i] = 0;
      end
      for (int h = 0; h < hits.own_layer.size(); h++) begin
        hit_score = score(features(hits, hits.own_layer[h], hits.own_wire[h]));
        if (hit_score <= hit_threshold) begin
          continue;
        end
        vote = (hit_score - hit_threshold > 65535) ? 65535 : hit_score - hit_threshold;
        ring = map_row[192 + hits.own_layer[h]];
        for (int c = 0; c < CLASSES; c++) begin
          phi = (hits.own_wire[h] + int'(ring[8 * c +: 7])) % PHI_BINS;
          value[c * PHI_BINS + phi] = (value[c * PHI_BINS + phi] + vote > 65535) ? 65535
                                      : value[c * PHI_BINS + phi] + vote;
        end
      end
    endfunction

    function void trigger_words(event_data hits, int number, ref bit [31:0] words [$]);
      int unsigned value [CLASSES * PHI_BINS];
      bit [31:0] word;
      int sent;
      fill_bins(hits, value);
      sent = 0;
      for (int b = 0; b < CLASSES * PHI_BINS; b++) begin
        if (value[b] > bin_threshold) begin
          word = '0;
          word[30:25] = number[5:0];
          word[24:16] = b[8:0];
          word[15:0] = value[b][15:0];
          words.push_back(word);
          sent++;
        end
      end
      word = '0;
      word[31] = 1'b1;
      word[30:25] = number[5:0];
      word[9:0] = sent[9:0];
      words.push_back(word);
    endfunction

    // trees: features 0 and 1 are the hit's own charge and drift, the rest often read 0
    function void random_trees(int leaf_limit);
      for (int t = 0; t < TREES; t++) begin
        random_tree(t, leaf_limit);
      end
    endfunction

    function void random_tree(int t, int leaf_limit);
      bit [TREE_BITS-1:0] word;
      int feature;
      int threshold;
      int leaf;
      for (int k = 0; k < TREE_BITS / 32; k++) begin
        word[32 * k +: 32] = random_word();
      end
      for (int n = 0; n < NODES; n++) begin
        if (chance(40)) begin
          feature = random_below(2);
        end else begin
          feature = random_below(FEATURES);
        end
        // low thresholds tell a missing neighbor hit from a present one, and the
        // others tell one stored value from another
        if (feature < 2 || chance(50)) begin
          threshold = random_below(256);
        end else begin
          threshold = random_below(48);
        end
        word[12 * n +: 12] = {threshold[7:0], feature[3:0]};
      end
      for (int j = 0; j < LEAVES; j++) begin
        leaf = random_range(-leaf_limit, leaf_limit);
        word[LEAF_BASE + 12 * j +: 12] = leaf[11:0];
      end
      tree[t] = word;
    endfunction

    function void random_map();
      for (int r = 0; r < 256; r++) begin
        random_map_row(r);
      end
    endfunction

    // descriptors lean toward the halo at the edge groups, and some select nothing
    function void random_map_row(int r);
      bit [7:0] descriptor;
      int wire_offset;
      bit toward_halo;
      int sweep [$];
      int pick;
      for (int k = 0; k < 4; k++) begin
        map_row[r][32 * k +: 32] = random_word();
      end
      if (r >= LAYERS * 8) begin
        return;
      end

      // at an edge group, descriptors 2 to 13 reach each of the four halo wires on
      // each of the three layers from the edge wire, in random order
      if (r % 8 == 0 || r % 8 == 7) begin
        for (int n = 0; n < 12; n++) begin
          sweep.insert(random_below(sweep.size() + 1), n);
        end
      end

      for (int i = 0; i < FEATURES; i++) begin
        descriptor = map_row[r][8 * i +: 8];
        if (i < 2) begin
          descriptor[5:0] = 6'b0000_00;
          descriptor[6] = i[0];
        end else if (i - 2 < sweep.size()) begin
          pick = sweep[i - 2];
          case (pick % 3)
            0: descriptor[1:0] = 2'b00;
            1: descriptor[1:0] = 2'b01;
            default: descriptor[1:0] = 2'b11;
          endcase
          wire_offset = (r % 8 == 0) ? -(pick / 3 + 1) : pick / 3 + 1;
          descriptor[5:2] = wire_offset[3:0];
        end else begin
          case (random_below(20))
            0: descriptor[1:0] = 2'b10;
            1, 2, 3, 4, 5: descriptor[1:0] = 2'b01;
            6, 7, 8, 9, 10: descriptor[1:0] = 2'b11;
            default: descriptor[1:0] = 2'b00;
          endcase
          toward_halo = chance(50);
          if (chance(8)) begin
            wire_offset = random_range(5, 11);
          end else if (r % 8 == 0 && toward_halo) begin
            wire_offset = random_range(-4, 0);
          end else if (r % 8 == 7 && toward_halo) begin
            wire_offset = random_range(0, 4);
          end else begin
            wire_offset = random_range(-4, 4);
          end
          descriptor[5:2] = wire_offset[3:0];
        end
        map_row[r][8 * i +: 8] = descriptor;
      end
    endfunction

    // ascending, through an offset because one simulator sorts int queues as unsigned
    function void sorted_scores(event_data planned [$], ref int scores [$]);
      int unsigned lifted [$];
      int found [$];
      foreach (planned[e]) begin
        hit_scores(planned[e], found);
      end
      foreach (found[i]) begin
        lifted.push_back(found[i] + 262144);
      end
      lifted.sort();
      foreach (lifted[i]) begin
        scores.push_back(int'(lifted[i]) - 262144);
      end
    endfunction

    // thresholds at percentiles of the planned scores and bins
    function void tune(event_data planned [$], int vote_percent, int send_percent);
      int scores [$];
      int unsigned value [CLASSES * PHI_BINS];
      int unsigned filled [$];
      sorted_scores(planned, scores);
      if (scores.size() == 0) begin
        hit_threshold = 0;
        bin_threshold = 0;
        return;
      end
      if (vote_percent >= 100) begin
        hit_threshold = scores[0] - 1;
      end else begin
        hit_threshold = scores[(scores.size() - 1) * (100 - vote_percent) / 100];
      end
      if (hit_threshold < -131072) begin
        hit_threshold = -131072;
      end
      foreach (planned[e]) begin
        fill_bins(planned[e], value);
        foreach (value[b]) begin
          if (value[b] != 0) begin
            filled.push_back(value[b]);
          end
        end
      end
      if (filled.size() == 0 || send_percent >= 100) begin
        bin_threshold = 0;
        return;
      end
      filled.sort();
      bin_threshold = int'(filled[(filled.size() - 1) * (100 - send_percent) / 100]);
    endfunction
  endclass

endpackage
