// Valid/ready register slice with a spare entry, so that ready is registered too
module register_slice #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             main_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] spare_data;
  logic             main_free;
  logic             main_clk;
  logic             spare_clk;

  assign main_free = ~main_valid | out_ready;
  assign in_ready = ~spare_valid;
  assign out_valid = main_valid;
  assign out_data = main_data;

  // Occupancy
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= spare_valid | in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid) begin
      spare_valid <= 1'b1;
    end
  end

  // Data, the spare entry loads whenever it is empty
  clock_gate u_main_gate (
    .clk        (clk),
    .enable     (main_free),
    .test_enable(scan_en),
    .gated_clk  (main_clk)
  );

  clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (~spare_valid),
    .test_enable(scan_en),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
