module ring_accumulator
  import kampala_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic reset_next,
  input  logic scan_en,
  input  logic [15:0] bin_threshold,

  input  logic pass_done,
  input  logic [LANES-1:0] lane_occupied,
  input  logic [LANES-1:0] lane_hit,
  input  logic [LANES-1:0] lane_last,
  input  logic [LANES-1:0][5:0] lane_event,
  input  logic [LANES-1:0][CLASSES-1:0][6:0] lane_phi,
  input  logic [LANES-1:0][SCORE_BITS:0] lane_excess,
  output logic queue_busy,

  output logic trig_valid,
  output logic [31:0] trig_data,
  input  logic trig_ready,
  output logic event_done
);

  localparam int WORDS = CLASSES * PHI_BINS / 2;
  localparam int FIFO_DEPTH = 4;

  function automatic logic [15:0] lowest_one(input logic [15:0] bits);
    logic [15:0] below;
    below = {bits[14:0], 1'b0};
    below = below | {below[14:0], 1'b0};
    below = below | {below[13:0], 2'b0};
    below = below | {below[11:0], 4'b0};
    below = below | {below[7:0], 8'b0};
    return bits & ~below;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (one_hot[bit_index]) begin
        index = index | 4'(bit_index);
      end
    end
    return index;
  endfunction

  logic scores_waiting;
  logic load;
  logic queue_clk;
  logic [LANES-1:0] queue_votes;
  logic [LANES-1:0] queue_last;
  logic [LANES-1:0] queue_more;
  logic [LANES-1:0][5:0] queue_event;
  logic [LANES-1:0][CLASSES-1:0][6:0] queue_phi;
  logic [LANES-1:0][15:0] queue_value;

  logic [LANES-1:0] lane_pointer;
  logic [1:0] class_index;
  logic voted;
  logic current_votes;
  logic current_last;
  logic current_more;
  logic [5:0] current_event;
  logic [CLASSES-1:0][6:0] current_phis;
  logic [6:0] current_phi;
  logic [15:0] current_value;
  logic allowed;
  logic step;
  logic issue_vote;
  logic issue_end;
  logic advance;

  logic vote_read;
  logic vote_write;
  logic vote_bank;
  logic [7:0] vote_address;
  logic [15:0] vote_low;
  logic [15:0] vote_high;
  logic vote_marked;
  logic [1:0] ended_events;
  logic [31:0] old_word;
  logic [16:0] low_sum;
  logic [16:0] high_sum;
  logic [31:0] merged_word;

  logic [1:0][WORDS-1:0] marks;
  logic [WORDS-1:0] set_vector;
  logic [5:0] read_next;
  logic [5:0] blocked_event;
  logic read_bank;
  logic readout_active;
  logic [1:0][WORDS-1:0] word_pick;
  logic [1:0][7:0] bank_pick;
  logic [1:0] bank_left;
  logic [7:0] pick_index;
  logic marks_left;
  logic scan_allowed;
  logic [3:0] reserved;
  logic scan_issue;
  logic scan_read;
  logic [7:0] scan_address;
  logic data_valid;
  logic [7:0] data_address;
  logic readout_end;
  logic [9:0] bin_count;
  logic [1:0][31:0] read_data;
  logic [31:0] data_word;
  logic send_low;
  logic send_high;
  logic [31:0] low_word;
  logic [31:0] high_word;
  logic [31:0] end_word;

  logic [FIFO_DEPTH-1:0][31:0] fifo;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] fifo_count;
  logic [2:0] count_pushed;
  logic push_first;
  logic push_second;
  logic [31:0] first_word;
  logic pins_free;
  logic pop;

  // queue load
  assign load = (pass_done | scores_waiting) & ~queue_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      scores_waiting <= 1'b0;
    end else begin
      scores_waiting <= (pass_done | scores_waiting) & queue_busy;
    end
  end

  clock_gate u_queue_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (queue_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_entry
    logic over;
    logic [15:0] value;

    assign over = ~lane_excess[lane][SCORE_BITS] & |lane_excess[lane][SCORE_BITS-1:0];
    assign value = |lane_excess[lane][SCORE_BITS-1:16] ? 16'hffff : lane_excess[lane][15:0];

    always_ff @(posedge queue_clk) begin
      queue_votes[lane] <= lane_occupied[lane] & lane_hit[lane] & over;
      queue_last[lane] <= lane_occupied[lane] & lane_last[lane];
      queue_event[lane] <= lane_event[lane];
      queue_phi[lane] <= lane_phi[lane];
      queue_value[lane] <= value;
    end

    if (lane == LANES - 1) begin : g_final
      assign queue_more[lane] = 1'b0;
    end else begin : g_inner
      always_ff @(posedge queue_clk) begin
        queue_more[lane] <= lane_occupied[lane+1];
      end
    end
  end

  // queue walk, one lane at a time in lane order
  always_comb begin
    current_votes = 1'b0;
    current_last = 1'b0;
    current_more = 1'b0;
    current_event = '0;
    current_phis = '0;
    current_value = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      current_votes = current_votes | lane_pointer[lane] & queue_votes[lane];
      current_last = current_last | lane_pointer[lane] & queue_last[lane];
      current_more = current_more | lane_pointer[lane] & queue_more[lane];
      current_event = current_event | {6{lane_pointer[lane]}} & queue_event[lane];
      current_phis = current_phis | {(7 * CLASSES){lane_pointer[lane]}} & queue_phi[lane];
      current_value = current_value | {16{lane_pointer[lane]}} & queue_value[lane];
    end
  end

  assign current_phi = current_phis[class_index];

  // an event two ahead of the readout shares its bin memory. Its votes
  // and end mark wait until that readout has sent its end word.
  assign allowed = current_event != blocked_event;

  assign step = queue_busy & ~vote_read;
  assign issue_vote = step & current_votes & ~voted & allowed;
  assign issue_end = step & (~current_votes | voted) & current_last & allowed;
  assign advance = issue_vote & (class_index == 2'd3) & ~current_last
                 | issue_end
                 | step & (~current_votes | voted) & ~current_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_busy <= 1'b0;
      lane_pointer <= '0;
      class_index <= '0;
      voted <= 1'b0;
    end else if (load) begin
      queue_busy <= 1'b1;
      lane_pointer <= LANES'(1);
      class_index <= '0;
      voted <= 1'b0;
    end else if (advance) begin
      queue_busy <= current_more;
      lane_pointer <= lane_pointer << 1;
      class_index <= '0;
      voted <= 1'b0;
    end else if (issue_vote) begin
      class_index <= class_index + 2'd1;
      voted <= class_index == 2'd3;
    end
  end

  // events whose votes are all made and whose readout has not ended
  always_ff @(posedge clk) begin
    if (reset) begin
      ended_events <= '0;
    end else begin
      ended_events <= ended_events + 2'(issue_end) - 2'(readout_end);
    end
  end

  // vote read-modify-write
  always_ff @(posedge clk) begin
    if (reset) begin
      vote_read <= 1'b0;
      vote_write <= 1'b0;
    end else begin
      vote_read <= issue_vote;
      vote_write <= vote_read;
    end
  end

  // loaded at every step, also without an issue, as the previous vote
  // has written by then
  always_ff @(posedge clk) begin
    if (step) begin
      vote_bank <= current_event[0];
      vote_address <= {class_index, current_phi[6:1]};
      vote_low <= current_phi[0] ? 16'd0 : current_value;
      vote_high <= current_phi[0] ? current_value : 16'd0;
    end
  end

  // bank select last to keep vote_bank off the 256-way fanout
  always_ff @(posedge clk) begin
    vote_marked <= vote_bank ? marks[1][vote_address] : marks[0][vote_address];
  end

  // both bins are added, one of them with zero, to keep muxes out of
  // the path from the macro output back to its write data
  assign old_word = vote_marked ? read_data[vote_bank] : 32'd0;
  assign low_sum = {1'b0, old_word[15:0]} + {1'b0, vote_low};
  assign high_sum = {1'b0, old_word[31:16]} + {1'b0, vote_high};
  assign merged_word = {high_sum[16] ? 16'hffff : high_sum[15:0], low_sum[16] ? 16'hffff : low_sum[15:0]};

  // written-word marks
  assign set_vector = vote_write ? WORDS'(1) << vote_address : '0;

  for (genvar bank = 0; bank < 2; bank++) begin : g_marks
    logic [WORDS-1:0] clear_vector;
    logic [WORDS-1:0] bank_set;

    assign clear_vector = (scan_allowed & (read_bank == bank)) ? word_pick[bank] : '0;
    assign bank_set = (vote_bank == bank) ? set_vector : '0;

    always_ff @(posedge clk) begin
      if (reset) begin
        marks[bank] <= '0;
      end else begin
        marks[bank] <= (marks[bank] & ~clear_vector) | bank_set;
      end
    end
  end

  // readout scan, lowest marked word first
  assign read_bank = read_next[0];
  assign readout_active = ended_events != 2'd0;

  // one search per bank, with the bank select on the 8-bit result
  for (genvar bank = 0; bank < 2; bank++) begin : g_search
    logic [15:0] group_any;
    logic [15:0] group_pick;
    logic [15:0] picked_group;

    for (genvar group = 0; group < 16; group++) begin : g_group
      assign group_any[group] = |marks[bank][16 * group +: 16];
      assign word_pick[bank][16 * group +: 16] = lowest_one(marks[bank][16 * group +: 16]) & {16{group_pick[group]}};
    end

    assign group_pick = lowest_one(group_any);
    assign bank_left[bank] = |group_any;

    always_comb begin
      picked_group = '0;
      for (int group = 0; group < 16; group++) begin
        picked_group = picked_group | word_pick[bank][16 * group +: 16];
      end
    end

    assign bank_pick[bank] = {encode(group_pick), encode(picked_group)};
  end

  assign pick_index = bank_pick[read_bank];
  assign marks_left = bank_left[read_bank];

  // a read is issued only while the queue has room for two bin words
  // from every read in flight
  assign reserved = 4'(fifo_count) + {2'd0, scan_read, 1'b0} + {2'd0, data_valid, 1'b0};
  assign scan_allowed = readout_active & (reserved <= 4'(FIFO_DEPTH - 2));
  assign scan_issue = scan_allowed & marks_left;
  assign readout_end = readout_active & ~marks_left & ~scan_read & ~data_valid & (fifo_count != 3'(FIFO_DEPTH));

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_read <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      scan_read <= scan_issue;
      data_valid <= scan_read;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_issue) begin
      scan_address <= pick_index;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_read) begin
      data_address <= scan_address;
    end
  end

  // bin memories, one per event parity
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic vote_owns;
    logic scan_owns;
    logic enable;
    logic write;
    logic [7:0] address;

    assign vote_owns = (vote_read | vote_write) & (vote_bank == bank);
    assign scan_owns = scan_read & (read_bank == bank);
    assign enable = vote_owns | scan_owns;
    assign write = vote_write & (vote_bank == bank);
    assign address = vote_owns ? vote_address : scan_address;

    sram_256x32 u_sram (
      .clk       (clk),
      .enable    (enable),
      .write     (write),
      .address   (address),
      .write_data(merged_word),
      .read_data (read_data[bank])
    );

    port_shared: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(vote_owns && scan_owns));
  end

  // bin words and end word
  assign data_word = read_data[read_bank];
  assign send_low = data_valid & (data_word[15:0] > bin_threshold);
  assign send_high = data_valid & (data_word[31:16] > bin_threshold);
  assign low_word = {1'b0, read_next, data_address, 1'b0, data_word[15:0]};
  assign high_word = {1'b0, read_next, data_address, 1'b1, data_word[31:16]};
  assign end_word = {1'b1, read_next, 15'd0, bin_count};

  always_ff @(posedge clk) begin
    if (reset) begin
      read_next <= '0;
      blocked_event <= 6'd2;
      bin_count <= '0;
    end else if (readout_end) begin
      read_next <= read_next + 6'd1;
      blocked_event <= blocked_event + 6'd1;
      bin_count <= '0;
    end else begin
      bin_count <= bin_count + 10'(send_low) + 10'(send_high);
    end
  end

  // output queue
  assign push_first = send_low | send_high | readout_end;
  assign push_second = send_low & send_high;
  assign first_word = readout_end ? end_word : send_low ? low_word : high_word;

  assign count_pushed = fifo_count + 3'(push_first) + 3'(push_second);

  ended_range: assert property (@(posedge clk) disable iff (reset !== 1'b0) ended_events != 2'd3);

  fifo_room: assert property (@(posedge clk) disable iff (reset !== 1'b0) count_pushed <= 3'(FIFO_DEPTH));

  always_ff @(posedge clk) begin
    if (push_first) begin
      fifo[write_pointer] <= first_word;
    end
    if (push_second) begin
      fifo[write_pointer + 2'd1] <= high_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push_first) + 2'(push_second);
      read_pointer <= read_pointer + 2'(pop);
      fifo_count <= pop ? count_pushed - 3'd1 : count_pushed;
    end
  end

  // trigger pins. The hold rule of the stream needs trig_ready to decide
  // whether the pin register keeps its word, and trig_ready drives that
  // enable without a flop in between.
  assign pins_free = ~trig_valid | trig_ready;
  assign pop = pins_free & (fifo_count != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      trig_valid <= 1'b0;
      event_done <= 1'b0;
    end else begin
      trig_valid <= ((fifo_count != 3'd0) | ~pins_free) & ~reset_next;
      event_done <= trig_valid & trig_ready & trig_data[31];
    end
  end

  // the pin register also reloads while the queue is empty (trig_valid
  // low), which keeps the fifo count out of the trig_ready path
  always_ff @(posedge clk) begin
    if (pins_free) begin
      trig_data <= fifo[read_pointer];
    end
  end

endmodule
