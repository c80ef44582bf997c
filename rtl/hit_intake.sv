module hit_intake
  import kampala_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic reset_next,
  input  logic run,

  input  logic hit_valid,
  input  logic [31:0] hit_data,
  output logic hit_ready,

  input  logic [1:0] west_credit,
  input  logic [1:0] east_credit,
  output logic credit_spend,
  output logic credit_parity,
  input  logic release_valid,
  input  logic release_parity,
  output logic [1:0] event_ended,

  output logic occupancy_set,
  output logic occupancy_parity,
  output logic [4:0] occupancy_layer,
  output logic [4:0] occupancy_wire,
  input  logic [3:0] occupancy_group,

  output logic bank_request,
  output logic bank_write,
  output logic [1:0] bank_select,
  output logic [6:0] bank_address,
  output logic [63:0] bank_write_data,
  input  logic bank_grant,
  input  logic [2:0][63:0] bank_read_data,

  output logic send_west_hit,
  output logic send_east_hit,
  output logic send_end,
  output logic send_parity,
  output logic [31:0] send_word,

  output logic event_taken,
  output logic intake_stopped,
  output logic hit_accepted,
  output logic hit_dropped
);

  localparam int FIFO_DEPTH = 8;

  localparam logic [1:0] PHASE_READ = 2'd0;
  localparam logic [1:0] PHASE_MERGE = 2'd1;
  localparam logic [1:0] PHASE_WRITE = 2'd2;

  logic pin_valid;
  logic pin_ready;
  logic [31:0] pin_data;

  logic [31:0] fifo_word [FIFO_DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] fifo_count;
  logic [3:0] count_after_push;
  logic push;
  logic pop;
  logic [4:0] head_layer;
  logic event_boundary;
  logic boundary_next;

  logic decode_valid;
  logic [31:0] decode_word;
  logic decode_layer_ok;
  logic [1:0] decode_bank;
  logic [2:0] decode_row;
  logic decode_load;
  logic decode_advance;
  logic decode_parity;
  logic event_open;
  logic [1:0] buffer_free;
  logic start_ok;

  logic word_end;
  logic word_marker;
  logic [4:0] word_layer;
  logic [4:0] word_wire;
  logic wire_taken;
  logic word_in_use;
  logic accept;
  logic drop;

  logic write_valid;
  logic write_accept;
  logic write_merge;
  logic [1:0] write_phase;
  logic [1:0] write_bank;
  logic [3:0] write_row;
  logic [1:0] write_slot;
  logic [15:0] write_value;
  logic write_west;
  logic write_east;
  logic write_end;
  logic [29:0] write_word;
  logic [3:0][15:0] merged;
  logic write_done;
  logic write_free;

  // pin registers
  always_ff @(posedge clk) begin
    pin_valid <= hit_valid;
    pin_ready <= hit_ready;
    pin_data <= hit_data;
  end

  // fifo
  assign push = pin_valid & pin_ready;
  assign pop = (fifo_count != 4'd0) & decode_load;
  assign count_after_push = fifo_count + {3'd0, push};
  assign head_layer = fifo_word[read_pointer][HIT_LAYER +: 5];

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_word[write_pointer] <= pin_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fifo_count <= count_after_push - {3'd0, pop};
    end
  end

  // event boundary at the pins
  assign boundary_next = push ? pin_data[HIT_EVENT_END] : event_boundary;
  assign event_taken = push & pin_data[HIT_EVENT_END];
  assign intake_stopped = event_boundary & ~hit_ready & ~push;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_boundary <= 1'b1;
    end else begin
      event_boundary <= boundary_next;
    end
  end

  // hit_ready counts the word in the pin register and the one that may be
  // taken at this edge, but not the pop, to keep the decode stage off its path.
  // With RUN cleared inside an event, a word is taken only every other cycle,
  // because the pins are registered and the word taken at this edge could
  // already be the end of the event.
  always_ff @(posedge clk) begin
    hit_ready <= ~reset_next & (count_after_push + {3'd0, hit_ready} < 4'(FIFO_DEPTH))
                 & (run | (~hit_ready & ~boundary_next));
  end

  // decode stage
  assign decode_load = ~decode_valid | decode_advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_valid <= 1'b0;
    end else if (decode_load) begin
      decode_valid <= fifo_count != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      decode_word <= fifo_word[read_pointer];
      decode_layer_ok <= head_layer < 5'(LAYERS);
      decode_bank <= 2'(head_layer % 5'd3);
      decode_row <= 3'(head_layer / 5'd3);
    end
  end

  assign word_end = decode_word[HIT_EVENT_END];
  assign word_marker = decode_word[HIT_MARKER_ONLY];
  assign word_layer = decode_word[HIT_LAYER +: 5];
  assign word_wire = decode_word[HIT_WIRE +: 5];

  // event start
  assign start_ok = event_open | (buffer_free[decode_parity] & west_credit[decode_parity] & east_credit[decode_parity]);
  assign decode_advance = decode_valid & start_ok & write_free;
  assign credit_spend = decode_advance & ~event_open;
  assign credit_parity = decode_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_parity <= 1'b0;
      event_open <= 1'b0;
    end else if (decode_advance) begin
      event_open <= ~word_end;
      if (word_end) begin
        decode_parity <= ~decode_parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_free <= 2'b11;
    end else begin
      if (credit_spend) begin
        buffer_free[decode_parity] <= 1'b0;
      end
      if (release_valid) begin
        buffer_free[release_parity] <= 1'b1;
      end
    end
  end

  // occupancy check
  assign occupancy_parity = decode_parity;
  assign occupancy_layer = decode_layer_ok ? word_layer : 5'd0;
  assign occupancy_wire = word_wire;
  assign wire_taken = occupancy_group[word_wire[1:0]];
  assign word_in_use = |(occupancy_group & ~(4'b0001 << word_wire[1:0]));
  assign accept = ~word_marker & decode_layer_ok & ~wire_taken;
  assign drop = ~word_marker & ~accept;
  assign occupancy_set = decode_advance & accept;

  // write stage
  assign write_done = write_valid & (~write_accept | (write_phase == PHASE_WRITE & bank_grant));
  assign write_free = ~write_valid | write_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else if (write_free) begin
      write_valid <= decode_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_advance) begin
      write_accept <= accept;
      write_merge <= word_in_use;
      write_phase <= word_in_use ? PHASE_READ : PHASE_WRITE;
      write_bank <= decode_bank;
      write_row <= {decode_parity, decode_row};
      write_west <= word_wire < 5'd4;
      write_east <= word_wire >= 5'(WIRES - 4);
      write_end <= word_end;
      write_word <= decode_word[29:0];
    end else if (write_valid & write_accept) begin
      if (write_phase == PHASE_READ & bank_grant) begin
        write_phase <= PHASE_MERGE;
      end
      if (write_phase == PHASE_MERGE) begin
        write_phase <= PHASE_WRITE;
      end
    end
  end

  assign write_slot = write_word[HIT_WIRE +: 2];
  assign write_value = write_word[HIT_CHARGE + 7:4];

  // read-modify-write for a second hit in one word
  always_ff @(posedge clk) begin
    if (write_phase == PHASE_MERGE) begin
      merged <= write_bank[1] ? bank_read_data[2] : (write_bank[0] ? bank_read_data[1] : bank_read_data[0]);
      merged[write_slot] <= write_value;
    end
  end

  assign bank_request = write_valid & write_accept & (write_phase != PHASE_MERGE);
  assign bank_write = write_phase == PHASE_WRITE;
  assign bank_select = write_bank;
  assign bank_address = {write_row, write_word[HIT_WIRE + 2 +: 3]};

  // a blind write copies the wire into every slot, because the other three
  // wires of the word hold no hit of this event
  assign bank_write_data = write_merge ? merged : {4{write_value}};

  // link words and event end
  assign send_west_hit = write_done & write_accept & write_west;
  assign send_east_hit = write_done & write_accept & write_east;
  assign send_end = write_done & write_end;
  assign send_parity = write_row[3];
  assign send_word = {2'b00, write_word};

  always_ff @(posedge clk) begin
    if (reset) begin
      event_ended <= 2'b00;
    end else begin
      if (send_end) begin
        event_ended[write_row[3]] <= 1'b1;
      end
      if (release_valid) begin
        event_ended[release_parity] <= 1'b0;
      end
    end
  end

  // counter pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      hit_accepted <= 1'b0;
      hit_dropped <= 1'b0;
    end else begin
      hit_accepted <= write_done & write_accept;
      hit_dropped <= decode_advance & drop;
    end
  end

endmodule
