module neighbor_link
  import kampala_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic reset_next,

  input  logic in_valid,
  input  logic [63:0] in_data,
  output logic out_valid,
  output logic [63:0] out_data,

  input  logic send_hit,
  input  logic send_end,
  input  logic send_parity,
  input  logic [31:0] send_word,
  input  logic release_valid,
  input  logic release_parity,

  input  logic credit_spend,
  input  logic credit_parity,
  output logic [1:0] credit,
  output logic [1:0] end_received,

  output logic halo_write,
  output logic halo_parity,
  output logic [4:0] halo_layer,
  output logic [1:0] halo_slot,
  output logic [15:0] halo_value
);

  logic received;
  logic received_hit;
  logic received_hit_parity;
  logic received_end;
  logic received_end_parity;
  logic received_release;
  logic received_release_parity;
  logic [4:0] received_layer;
  logic [1:0] received_slot;
  logic [15:0] received_value;
  logic unused_in_bits;
  logic unused_send_bits;

  logic send_any;
  logic sent_hit;
  logic sent_hit_parity;
  logic sent_end;
  logic sent_end_parity;
  logic sent_release;
  logic sent_release_parity;
  logic [29:0] sent_word;

  // input registers
  always_ff @(posedge clk) begin
    received <= in_valid;
    received_hit <= in_data[LINK_HIT];
    received_hit_parity <= in_data[LINK_HIT_PARITY];
    received_end <= in_data[LINK_END];
    received_end_parity <= in_data[LINK_END_PARITY];
    received_release <= in_data[LINK_RELEASE];
    received_release_parity <= in_data[LINK_RELEASE_PARITY];
    received_layer <= in_data[HIT_LAYER +: 5];
    received_slot <= in_data[HIT_WIRE +: 2];
    received_value <= in_data[HIT_CHARGE + 7:4];
  end

  // the neighbor's edge wires map to slots by their two low bits, and the
  // reserved bits are not checked
  assign unused_in_bits = ^{in_data[57:30], in_data[24:22], in_data[3:0]};
  assign unused_send_bits = ^send_word[31:30];

  // halo writes
  assign halo_write = received & received_hit & ~reset;
  assign halo_parity = received_hit_parity;
  assign halo_layer = received_layer;
  assign halo_slot = received_slot;
  assign halo_value = received_value;

  // credits and end marks
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 2'b11;
      end_received <= 2'b00;
    end else begin
      if (credit_spend) begin
        credit[credit_parity] <= 1'b0;
      end
      if (received & received_release) begin
        credit[received_release_parity] <= 1'b1;
      end
      if (release_valid) begin
        end_received[release_parity] <= 1'b0;
      end
      if (received & received_end) begin
        end_received[received_end_parity] <= 1'b1;
      end
    end
  end

  // output registers
  assign send_any = send_hit | send_end | release_valid;

  always_ff @(posedge clk) begin
    out_valid <= ~reset_next & send_any;
  end

  always_ff @(posedge clk) begin
    if (send_any) begin
      sent_hit <= send_hit;
      sent_hit_parity <= send_hit & send_parity;
      sent_end <= send_end;
      sent_end_parity <= send_end & send_parity;
      sent_release <= release_valid;
      sent_release_parity <= release_valid & release_parity;
      sent_word <= send_hit ? send_word[29:0] : 30'd0;
    end
  end

  always_comb begin
    out_data = '0;
    out_data[LINK_HIT] = sent_hit;
    out_data[LINK_HIT_PARITY] = sent_hit_parity;
    out_data[LINK_END] = sent_end;
    out_data[LINK_END_PARITY] = sent_end_parity;
    out_data[LINK_RELEASE] = sent_release;
    out_data[LINK_RELEASE_PARITY] = sent_release_parity;
    out_data[29:0] = sent_word;
  end

endmodule
