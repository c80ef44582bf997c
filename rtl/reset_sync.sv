module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset,
  output logic reset_next
);

  logic first_stage;
  logic second_stage;
  logic reset_stage;

  // both edges of the reset are taken synchronously, because no scan flop
  // of the library has an asynchronous reset; all stages sit on the scan
  // chains, so capture controls the reset without a bypass
  always_ff @(posedge clk) begin
    first_stage <= ~reset_in_n;
    second_stage <= first_stage;
  end

  // a third stage gives the pin masks the coming reset value from the
  // synchronizer's output, since its first stage may feed nothing else
  always_ff @(posedge clk) begin
    reset_stage <= second_stage;
  end

  assign reset = reset_stage;
  assign reset_next = second_stage;

endmodule
