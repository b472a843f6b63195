// Reset synchronizer: asynchronous assertion, release after two edges. first_n is the first
// stage: low at once with the pin, and high from the first edge after the release.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_n,
  output logic first_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // In test mode the pin drives the users directly, so that the tester controls the reset
  assign reset_n = test_mode ? reset_in_n : stage[1];
  assign first_n = test_mode ? reset_in_n : stage[0];

endmodule
