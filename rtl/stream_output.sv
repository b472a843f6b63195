// AXI4-Stream output stage at the pins
module stream_output (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic        in_ready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  register_slice #(
    .WIDTH(65)
  ) u_slice (
    .clk      (clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .in_valid (in_valid),
    .in_data  ({in_last, in_data}),
    .in_ready (in_ready),
    .out_valid(m_axis_tvalid),
    .out_data ({m_axis_tlast, m_axis_tdata}),
    .out_ready(m_axis_tready)
  );

endmodule
