package kampala_bench_pkg;

  import kampala_pkg::*;
  import kampala_model::*;

  // edge hits that one neighbor sends for one event, in its own wire numbering
  class neighbor_plan;
    bit [31:0] hits [$];
    int total;

    function new(bit east, int edge_hits, int total_hits);
      bit used [LAYERS][4];
      int layer;
      int wire_number;
      total = total_hits;
      for (int h = 0; h < edge_hits; h++) begin
        do begin
          layer = random_below(LAYERS);
          wire_number = random_below(4);
        end while (used[layer][wire_number]);
        used[layer][wire_number] = 1'b1;
        hits.push_back(random_hit(layer, east ? wire_number : WIRES - 4 + wire_number));
      end
    endfunction
  endclass

  class event_plan;
    bit [31:0] words [$];
    neighbor_plan west;
    neighbor_plan east;

    function new(bit [31:0] hit_words [$], neighbor_plan west_plan, neighbor_plan east_plan);
      words = hit_words;
      if (words.size() == 0) begin
        words.push_back(empty_event_word());
      end else begin
        words[words.size() - 1][HIT_EVENT_END] = 1'b1;
      end
      west = west_plan;
      east = east_plan;
    endfunction
  endclass

  typedef bit [31:0] word_queue [$];
  typedef int number_queue [$];

  // the layers that a run's own hits use, because the bench loads the
  // neighbor map only for these
  int layer_pool [$];

  function automatic void use_layers(int first, int count);
    layer_pool.delete();
    for (int layer = first; layer < first + count; layer++) begin
      layer_pool.push_back(layer);
    end
  endfunction

  function automatic number_queue bank_layers(int bank);
    number_queue layers;
    foreach (layer_pool[i]) begin
      if (bank < 0 || layer_pool[i] % 3 == bank) begin
        layers.push_back(layer_pool[i]);
      end
    end
    return layers;
  endfunction

  // bank -1 takes every layer of the pool
  function automatic int random_layer(int bank);
    number_queue layers;
    layers = bank_layers(bank);
    return layers[random_below(layers.size())];
  endfunction

  // distinct positions in random order
  function automatic word_queue random_hits(int count, int bank, int edge_percent);
    word_queue words;
    bit used [LAYERS][WIRES];
    int layer;
    int wire_number;
    int room;
    number_queue layers;
    layers = bank_layers(bank);
    room = layers.size() * WIRES;
    if (count > room) begin
      count = room;
    end
    for (int h = 0; h < count; h++) begin
      do begin
        layer = random_layer(bank);
        if (chance(edge_percent)) begin
          wire_number = random_below(4);
          if (chance(50)) begin
            wire_number += WIRES - 4;
          end
        end else begin
          wire_number = random_below(WIRES);
        end
      end while (used[layer][wire_number]);
      used[layer][wire_number] = 1'b1;
      words.push_back(random_hit(layer, wire_number));
    end
    return words;
  endfunction

  // second hits on a wire, hits on layers 24 to 31 and marker words, spread through the event
  function automatic word_queue add_noise(word_queue original, int duplicate_percent, int drop_percent,
                                          int marker_percent);
    word_queue words;
    word_queue later;
    bit [31:0] word;
    int layer;
    int wire_number;
    foreach (original[i]) begin
      word = original[i];
      word[HIT_EVENT_END] = 1'b0;
      words.push_back(word);
      if (chance(duplicate_percent)) begin
        later.push_back(random_hit(int'(original[i][HIT_LAYER +: 5]), int'(original[i][HIT_WIRE +: 5])));
      end
      if (chance(drop_percent)) begin
        layer = random_range(LAYERS, 31);
        wire_number = random_below(WIRES);
        words.push_back(random_hit(layer, wire_number));
      end
      if (chance(marker_percent)) begin
        layer = random_below(32);
        wire_number = random_below(WIRES);
        word = random_hit(layer, wire_number);
        word[HIT_MARKER_ONLY] = 1'b1;
        words.push_back(word);
      end
      if (chance(30) && later.size() > 0) begin
        words.push_back(later.pop_front());
      end
    end
    foreach (later[i]) begin
      words.push_back(later[i]);
    end
    return words;
  endfunction

  typedef struct packed {
    bit is_end;
    bit [31:0] word;
    int number;
  } link_item;

  // one neighbor slice, seen over its link with the block
  class neighbor_agent;
    string name;
    noise_source noise;
    int lanes;
    int gap_percent;
    int build_overhead;
    neighbor_plan plans [$];

    // what the neighbor sends
    bit hold_credit [2];
    int send_event;
    bit sending;
    int send_index;
    int ends_sent;
    longint release_due [$];
    longint last_release_due;
    int releases_sent;
    int withheld_end;

    // what the block sends to the neighbor
    link_item expected [$];
    bit block_holds_credit [2];
    int block_events_opened;
    int ends_received;
    int releases_received;

    function new(string side_name, noise_source source);
      name = side_name;
      noise = source;
      lanes = 6;
      gap_percent = 10;
      build_overhead = 16;
      restart();
    endfunction

    function void restart();
      plans.delete();
      expected.delete();
      release_due.delete();
      hold_credit[0] = 1'b1;
      hold_credit[1] = 1'b1;
      block_holds_credit[0] = 1'b1;
      block_holds_credit[1] = 1'b1;
      send_event = 0;
      sending = 1'b0;
      send_index = 0;
      ends_sent = 0;
      last_release_due = 0;
      releases_sent = 0;
      withheld_end = -1;
      block_events_opened = 0;
      ends_received = 0;
      releases_received = 0;
    endfunction

    function void expect_hit(bit [31:0] word, int number);
      link_item item;
      item.is_end = 1'b0;
      item.word = word;
      item.word[HIT_EVENT_END] = 1'b0;
      item.word[HIT_MARKER_ONLY] = 1'b0;
      item.number = number;
      expected.push_back(item);
    endfunction

    function void expect_end(int number);
      link_item item;
      item.is_end = 1'b1;
      item.word = '0;
      item.number = number;
      expected.push_back(item);
    endfunction

    // the block spends the neighbor's credit with the first word of each event
    function void open_event(int number);
      if (number != block_events_opened) begin
        return;
      end
      if (!block_holds_credit[number % 2]) begin
        fail($sformatf("%s link: event %0d started without the credit for parity %0d",
                       name, number, number % 2));
      end
      block_holds_credit[number % 2] = 1'b0;
      block_events_opened++;
    endfunction

    // a word from the block, with what the block's release may depend on
    function void observe(bit [63:0] data, int own_events_closed, int other_ends_sent);
      link_item item;
      longint build_start;
      if (data[57:32] != 0) begin
        fail($sformatf("%s link: bits 57:32 are %h", name, data[57:32]));
      end

      if (data[LINK_HIT]) begin
        if (expected.size() == 0 || expected[0].is_end) begin
          fail($sformatf("%s link: unexpected hit %h parity %0d", name, data[31:0], data[LINK_HIT_PARITY]));
        end else begin
          item = expected.pop_front();
          if (data[31:0] != item.word || data[LINK_HIT_PARITY] != item.number[0]) begin
            fail($sformatf("%s link: hit %h parity %0d, expected %h of event %0d", name, data[31:0],
                           data[LINK_HIT_PARITY], item.word, item.number));
          end
          open_event(item.number);
        end
      end

      if (data[LINK_END]) begin
        if (expected.size() == 0 || !expected[0].is_end) begin
          fail($sformatf("%s link: unexpected end, parity %0d", name, data[LINK_END_PARITY]));
        end else begin
          item = expected.pop_front();
          if (data[LINK_END_PARITY] != item.number[0]) begin
            fail($sformatf("%s link: end parity %0d for event %0d", name, data[LINK_END_PARITY], item.number));
          end
          open_event(item.number);
          build_start = (cycle > last_release_due) ? cycle : last_release_due;
          if (ends_received < plans.size()) begin
            last_release_due = build_start + build_overhead + longint'(plans[ends_received].total) * 64 / lanes;
          end else begin
            last_release_due = build_start + build_overhead;
          end
          release_due.push_back(last_release_due);
          ends_received++;
        end
      end

      if (data[LINK_RELEASE]) begin
        if (data[LINK_RELEASE_PARITY] != releases_received % 2) begin
          fail($sformatf("%s link: release %0d has parity %0d", name, releases_received,
                         data[LINK_RELEASE_PARITY]));
        end
        if (hold_credit[data[LINK_RELEASE_PARITY]]) begin
          fail($sformatf("%s link: release of parity %0d that the neighbor already holds", name,
                         data[LINK_RELEASE_PARITY]));
        end
        if (releases_received >= own_events_closed || releases_received >= ends_sent
            || releases_received >= other_ends_sent) begin
          fail($sformatf("%s link: release of event %0d before the event was ready", name, releases_received));
        end
        hold_credit[data[LINK_RELEASE_PARITY]] = 1'b1;
        releases_received++;
      end
    endfunction

    // the neighbor starts event n once it holds the block's credit and its own builder has released n-2
    function bit [64:0] next_word();
      bit [63:0] data;
      int parity;
      bit gap;
      bit merge;
      data = '0;
      parity = send_event % 2;
      if (!sending && send_event < plans.size() && hold_credit[parity] && releases_sent >= send_event - 1) begin
        hold_credit[parity] = 1'b0;
        sending = 1'b1;
        send_index = 0;
      end

      gap = noise.chance(gap_percent);
      merge = noise.chance(50);
      if (sending && !gap) begin
        if (send_index < plans[send_event].hits.size()) begin
          data[LINK_HIT] = 1'b1;
          data[LINK_HIT_PARITY] = parity[0];
          data[31:0] = plans[send_event].hits[send_index];
          send_index++;
        end
        if (send_index == plans[send_event].hits.size() && (!data[LINK_HIT] || merge)
            && send_event != withheld_end) begin
          data[LINK_END] = 1'b1;
          data[LINK_END_PARITY] = parity[0];
          sending = 1'b0;
          send_event++;
          ends_sent++;
        end
      end

      if (release_due.size() > 0 && release_due[0] <= cycle) begin
        void'(release_due.pop_front());
        data[LINK_RELEASE] = 1'b1;
        data[LINK_RELEASE_PARITY] = releases_sent[0];
        block_holds_credit[releases_sent % 2] = 1'b1;
        releases_sent++;
      end
      return {data[LINK_HIT] | data[LINK_END] | data[LINK_RELEASE], data};
    endfunction

    function bit idle(int events);
      return expected.size() == 0 && ends_received == events && releases_received == events
             && ends_sent == events && releases_sent == events;
    endfunction
  endclass

  // everything the block owes for the events that crossed hit_* since the last core reset
  class scoreboard;
    slice_model model;
    neighbor_agent west;
    neighbor_agent east;
    event_data current;
    event_data closed [$];
    int finalized;
    bit [31:0] expected [$];
    int planned;
    int accepted;
    int dropped;
    int end_words;
    int bin_words;
    int open_words;
    int bins_sent [$];
    longint end_cycle [$];
    int total_events;
    int total_accepted;
    int total_dropped;
    int total_bin_words;

    function new(slice_model slice, neighbor_agent west_agent, neighbor_agent east_agent);
      model = slice;
      west = west_agent;
      east = east_agent;
      restart();
    endfunction

    function void restart();
      total_events += end_words;
      total_accepted += accepted;
      total_dropped += dropped;
      total_bin_words += bin_words;
      current = new();
      closed.delete();
      expected.delete();
      end_cycle.delete();
      bins_sent.delete();
      open_words = 0;
      finalized = 0;
      planned = 0;
      accepted = 0;
      dropped = 0;
      end_words = 0;
      bin_words = 0;
    endfunction

    // an event as the block will hold it, for choosing thresholds
    function event_data preview(bit [31:0] words [$], neighbor_plan west_plan, neighbor_plan east_plan);
      event_data hits;
      hits = new();
      foreach (words[i]) begin
        void'(hits.add_own(words[i]));
      end
      foreach (west_plan.hits[i]) begin
        hits.add_halo(1'b0, west_plan.hits[i]);
      end
      foreach (east_plan.hits[i]) begin
        hits.add_halo(1'b1, east_plan.hits[i]);
      end
      return hits;
    endfunction

    function void hit_transferred(bit [31:0] word);
      int number;
      int wire_number;
      number = closed.size();
      open_words++;
      if (current.add_own(word)) begin
        accepted++;
        wire_number = int'(word[HIT_WIRE +: 5]);
        if (wire_number < 4) begin
          west.expect_hit(word, number);
        end
        if (wire_number >= WIRES - 4) begin
          east.expect_hit(word, number);
        end
      end else if (!word[HIT_MARKER_ONLY]) begin
        dropped++;
      end
      if (word[HIT_EVENT_END]) begin
        west.expect_end(number);
        east.expect_end(number);
        closed.push_back(current);
        current = new();
        open_words = 0;
      end
    endfunction

    // the output of an event is known once both neighbors have sent its end
    function void finalize_ready();
      event_data hits;
      while (finalized < closed.size() && west.ends_sent > finalized && east.ends_sent > finalized) begin
        hits = closed[finalized];
        foreach (west.plans[finalized].hits[i]) begin
          hits.add_halo(1'b0, west.plans[finalized].hits[i]);
        end
        foreach (east.plans[finalized].hits[i]) begin
          hits.add_halo(1'b1, east.plans[finalized].hits[i]);
        end
        model.trigger_words(hits, finalized, expected);
        finalized++;
      end
    endfunction

    function void trigger_word(bit [31:0] word);
      bit [31:0] wanted;
      if (expected.size() == 0) begin
        fail($sformatf("trigger word %h with no event ready for output", word));
        return;
      end
      wanted = expected.pop_front();
      if (word != wanted) begin
        fail($sformatf("trigger word %h, expected %h (event %0d)", word, wanted, end_words));
      end
      if (word[31]) begin
        end_words++;
        end_cycle.push_back(cycle);
        bins_sent.push_back(int'(word[9:0]));
      end else begin
        bin_words++;
      end
    endfunction

    // events between their event_end word on hit_* and their end word on trig_*
    function int held();
      return closed.size() - end_words;
    endfunction

    function bit idle();
      return finalized == planned && closed.size() == planned && expected.size() == 0 && end_words == planned
             && west.idle(planned) && east.idle(planned);
    endfunction

    function string progress();
      string text;
      text = $sformatf("events planned %0d, closed %0d, ready %0d, ended %0d, trigger words queued %0d",
                       planned, closed.size(), finalized, end_words, expected.size());
      text = {text, $sformatf("; west expects %0d, ends %0d, releases %0d, sent %0d ends %0d releases",
                              west.expected.size(), west.ends_received, west.releases_received, west.ends_sent,
                              west.releases_sent)};
      text = {text, $sformatf("; east expects %0d, ends %0d, releases %0d, sent %0d ends %0d releases",
                              east.expected.size(), east.ends_received, east.releases_received, east.ends_sent,
                              east.releases_sent)};
      return text;
    endfunction
  endclass

endpackage
