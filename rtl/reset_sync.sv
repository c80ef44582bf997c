module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset,
  output logic reset_next
);

  logic first_stage;
  logic second_stage;

  // both edges of the reset are taken synchronously, because no scan flop
  // of the library has an asynchronous reset
  always_ff @(posedge clk) begin
    first_stage <= ~reset_in_n;
    second_stage <= first_stage;
  end

  // in scan mode the pin drives the reset directly, so shift is not
  // disturbed by a synchronizer that scan also loads
  assign reset = scan_mode ? ~reset_in_n : second_stage;
  assign reset_next = scan_mode ? ~reset_in_n : first_stage;

endmodule
