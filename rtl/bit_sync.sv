// Two-flop synchronizer for one level signal
module bit_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], data_in};
  end

  assign data_out = stage[1];

endmodule
