// Report chain from channel 0 in the west to the stream pins in the east
module report_collector #(
  parameter int CHANNELS = 8
) (
  input  logic                   clk,
  input  logic [CHANNELS-1:0]    stage_reset_n,
  input  logic                   output_reset_n,
  input  logic                   scan_en,

  input  logic [64*CHANNELS-1:0] rpt_tdata,
  input  logic [CHANNELS-1:0]    rpt_tvalid,
  input  logic [CHANNELS-1:0]    rpt_tlast,
  output logic [CHANNELS-1:0]    rpt_credit,

  output logic [63:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tlast,
  input  logic                   m_axis_tready
);

  // Links between stages, link c leaves stage c
  logic [63:0] link_data  [CHANNELS];
  logic        link_last  [CHANNELS];
  logic        link_valid [CHANNELS];
  logic        link_ready [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_stage
    logic [63:0] up_data;
    logic        up_last;
    logic        up_valid;
    // verilator lint_off UNUSEDSIGNAL
    logic        up_ready;
    // verilator lint_on UNUSEDSIGNAL

    // Channel 0 has nothing upstream, so its ready goes nowhere
    if (c == 0) begin : g_first
      assign up_data = '0;
      assign up_last = 1'b0;
      assign up_valid = 1'b0;
    end else begin : g_chain
      assign up_data = link_data[c-1];
      assign up_last = link_last[c-1];
      assign up_valid = link_valid[c-1];
      assign link_ready[c-1] = up_ready;
    end

    collector_stage #(
      .CHANNEL(c)
    ) u_stage (
      .clk       (clk),
      .reset_n   (stage_reset_n[c]),
      .scan_en   (scan_en),
      .rpt_tdata (rpt_tdata[64*c +: 64]),
      .rpt_tvalid(rpt_tvalid[c]),
      .rpt_tlast (rpt_tlast[c]),
      .rpt_credit(rpt_credit[c]),
      .up_data   (up_data),
      .up_last   (up_last),
      .up_valid  (up_valid),
      .up_ready  (up_ready),
      .down_data (link_data[c]),
      .down_last (link_last[c]),
      .down_valid(link_valid[c]),
      .down_ready(link_ready[c])
    );
  end

  stream_output u_output (
    .clk          (clk),
    .reset_n      (output_reset_n),
    .scan_en      (scan_en),
    .in_valid     (link_valid[CHANNELS-1]),
    .in_data      (link_data[CHANNELS-1]),
    .in_last      (link_last[CHANNELS-1]),
    .in_ready     (link_ready[CHANNELS-1]),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

endmodule
