module eco1_readout (
  input  logic [9:0] count_n,
  input  logic [9:0] limit,
  input  logic over_low,
  input  logic over_high,
  input  logic readout_end,
  input  logic reset,
  input  logic truncated_n,
  input  logic [1:0] write_pointer_n,
  input  logic [3:0] end_bit_before,
  output logic send_low,
  output logic send_high,
  output logic push_first,
  output logic push_second,
  output logic truncated_next,
  output logic [3:0] end_bit
);

  logic [9:0] count;
  logic truncated;
  logic [1:0] write_pointer;
  logic below_limit;
  logic below_limit_next;

  // the registers are scan flops with inverted outputs; the limit comes
  // through inverters next to its flops
  assign count = ~count_n;
  assign truncated = ~truncated_n;
  assign write_pointer = ~write_pointer_n;

  // send gating
  assign below_limit = count < limit;
  assign below_limit_next = 11'(count) + 11'd1 < 11'(limit);
  assign send_low = over_low & below_limit;
  assign send_high = over_high & (send_low ? below_limit_next : below_limit);

  // output queue pushes, as in the readout
  assign push_first = send_low | send_high | readout_end;
  assign push_second = send_low & send_high;

  // truncated flag
  assign truncated_next = ~(reset | readout_end) & (truncated | over_low & ~send_low | over_high & ~send_high);

  // The end word goes to the queue entry at the write pointer, where bit 15
  // was 0 and now takes the flag.
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    assign end_bit[entry] = end_bit_before[entry] | readout_end & truncated & (write_pointer == 2'(entry));
  end

endmodule
