module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset,
  output logic reset_next
);

  logic first_stage;
  logic second_stage;

  // both edges of the reset are taken synchronously, because no scan flop
  // of the library has an asynchronous reset; both stages sit on the scan
  // chains, so capture controls the reset without a bypass
  always_ff @(posedge clk) begin
    first_stage <= ~reset_in_n;
    second_stage <= first_stage;
  end

  assign reset = second_stage;
  assign reset_next = first_stage;

endmodule
