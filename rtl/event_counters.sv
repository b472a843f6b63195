// Status of the partitions brought to the east end and counted in clk_core
module event_counters #(
  parameter int CHANNELS = 8
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic [CHANNELS-1:0]    sts_overrun,
  input  logic [CHANNELS-1:0]    sts_report_drop,
  input  logic [CHANNELS-1:0]    sts_frame_done,
  input  logic [CHANNELS-1:0]    sts_locked,

  output logic [16*CHANNELS-1:0] frame_count,
  output logic [16*CHANNELS-1:0] overrun_count,
  output logic [16*CHANNELS-1:0] drop_count,
  output logic [CHANNELS-1:0]    locked
);

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    // Partition output register, then about one register for every two partitions of distance
    localparam int RETURN_STAGES = (CHANNELS - 1 - c) / 2 + 1;
    logic [3:0] status_delay [RETURN_STAGES];
    logic       overrun;
    logic       report_drop;
    logic       frame_done;

    always_ff @(posedge clk) begin
      status_delay[0] <= {sts_locked[c], sts_frame_done[c], sts_report_drop[c], sts_overrun[c]};
      for (int s = 1; s < RETURN_STAGES; s++) begin
        status_delay[s] <= status_delay[s-1];
      end
    end

    assign {locked[c], frame_done, report_drop, overrun} = status_delay[RETURN_STAGES-1];

    // Counters, wrapping, each clocked only on its event or in reset
    logic [15:0] frames;
    logic [15:0] overruns;
    logic [15:0] drops;
    logic        frames_clk;
    logic        overruns_clk;
    logic        drops_clk;

    clock_gate u_frames_gate (
      .clk        (clk),
      .enable     (frame_done | ~reset_n),
      .test_enable(scan_en),
      .gated_clk  (frames_clk)
    );

    clock_gate u_overruns_gate (
      .clk        (clk),
      .enable     (overrun | ~reset_n),
      .test_enable(scan_en),
      .gated_clk  (overruns_clk)
    );

    clock_gate u_drops_gate (
      .clk        (clk),
      .enable     (report_drop | ~reset_n),
      .test_enable(scan_en),
      .gated_clk  (drops_clk)
    );

    always_ff @(posedge frames_clk) begin
      if (!reset_n) begin
        frames <= '0;
      end else begin
        frames <= frames + 16'd1;
      end
    end

    always_ff @(posedge overruns_clk) begin
      if (!reset_n) begin
        overruns <= '0;
      end else begin
        overruns <= overruns + 16'd1;
      end
    end

    always_ff @(posedge drops_clk) begin
      if (!reset_n) begin
        drops <= '0;
      end else begin
        drops <= drops + 16'd1;
      end
    end

    assign frame_count[16*c +: 16] = frames;
    assign overrun_count[16*c +: 16] = overruns;
    assign drop_count[16*c +: 16] = drops;
  end

endmodule
