// Reset synchronizer with asynchronous assertion and two-flop release.
module lpm_reset_sync (
  input  logic clk,
  input  logic reset_n,    // asynchronous input pin
  input  logic test_mode,
  output logic sync_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  // The pin drives the reset directly in scan so that the tester controls it.
  assign sync_n = test_mode ? reset_n : stage[1];

endmodule
