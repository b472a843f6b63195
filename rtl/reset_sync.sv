// Reset synchronizer: asynchronous assertion, release after two edges. Each stage but the last
// feeds only the next one.
//
// With FIRST set, first_n comes from a flop of its own beside the chain: low at once with the
// pin, and high from the first edge after the release. That flop holds the inverse (in_reset, set
// by the reset and cleared by the first edge), so that synthesis does not merge it with the
// chain's first stage, whose function it has. Without FIRST, first_n is reset_n.
module reset_sync #(
  parameter bit FIRST = 1'b0
) (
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

  if (FIRST) begin : g_first
    logic in_reset;

    always_ff @(posedge clk or negedge reset_in_n) begin
      if (!reset_in_n) begin
        in_reset <= 1'b1;
      end else begin
        in_reset <= 1'b0;
      end
    end

    assign first_n = test_mode ? reset_in_n : ~in_reset;
  end else begin : g_no_first
    assign first_n = reset_n;
  end

endmodule
