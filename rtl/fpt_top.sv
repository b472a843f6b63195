// Cerussite-FPT top level: eight channel partitions on a spine of shared logic.
// Samples get their beat fields from the timebase at the east end and reach every partition with the
// same latency. Reports return through a chain of collector stages to the stream pins in the east.
// Settings are written over AHB-Lite on hclk and reach clk_core by handshake, and the event counters
// come back as snapshots.
module fpt_top (
  input  logic [159:0] smp_data,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         smp_valid,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [9:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [9:0]   scan_out
);

  localparam int CHANNELS = 8;
  localparam logic [4:0] WINDOW_RESET = 5'd31;
  localparam logic [15:0] PULSES_RESET = 16'd63;
  localparam logic [3:0] SHIFT_RESET = 4'd4;
  localparam logic [7:0] SCALE_RESET = 8'h40;

  // Settings as sent to clk_core, framing fields in the low 22 bits
  localparam int SETTINGS_WIDTH = 134;
  localparam int FRAMING_WIDTH = 22;
  localparam logic [SETTINGS_WIDTH-1:0] SETTINGS_RESET =
    {{CHANNELS{SCALE_RESET}}, {CHANNELS{SHIFT_RESET}}, 8'd0, 8'd0, PULSES_RESET, WINDOW_RESET, 1'b0};

  // Counters, locked flags and timebase state as seen from hclk
  localparam int STATUS_WIDTH = 3 * 16 * CHANNELS + CHANNELS + 2;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Resets
  logic core_synced_n;
  logic host_reset_n;
  logic host_first_n;

  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .reset_in_n(rst_core_n),
    .test_mode (test_mode),
    .reset_n   (core_synced_n),
    .first_n   ()
  );

  // The hclk side is released straight from its synchronizer, so that the register file is out
  // of reset at the second hclk edge after hresetn rises. first_n, from a flop beside the chain,
  // enables the register file's response and writes, so that they stop at once when hresetn falls.
  reset_sync #(
    .FIRST     (1'b1)
  ) u_host_reset_sync (
    .clk       (hclk),
    .reset_in_n(hresetn),
    .test_mode (test_mode),
    .reset_n   (host_reset_n),
    .first_n   (host_first_n)
  );

  // The clk_core reset spreads from the centre of the die through one register for each half and
  // one for each region (a partition with its collector stage, and the east end). The copies
  // stand far apart on the spine, so keep synthesis from merging them.
  logic [1:0]          half_reset_n;
  logic [CHANNELS-1:0] channel_reset_n;
  logic                east_reset_n;

  for (genvar h = 0; h < 2; h++) begin : g_half_reset
    logic reset_q;

    (* keep *)
    always_ff @(posedge clk_core) begin
      reset_q <= core_synced_n;
    end

    assign half_reset_n[h] = reset_q;
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel_reset
    logic reset_q;

    (* keep *)
    always_ff @(posedge clk_core) begin
      reset_q <= half_reset_n[c / (CHANNELS / 2)];
    end

    assign channel_reset_n[c] = reset_q;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    east_reset_n <= half_reset_n[1];
  end

  // Register file
  logic                   global_enable;
  logic [4:0]             window_code;
  logic [15:0]            pulses_code;
  logic [CHANNELS-1:0]    channel_enable;
  logic [CHANNELS-1:0]    profile_enable;
  logic [4*CHANNELS-1:0]  channel_shift;
  logic [8*CHANNELS-1:0]  channel_scale;
  logic                   settings_written;
  logic                   transfer_pending;
  logic                   snapshot_valid;
  logic                   core_in_reset;
  logic [STATUS_WIDTH-1:0] status_snapshot;
  logic                   snapshot_armed;
  logic                   snapshot_running;
  logic [CHANNELS-1:0]    snapshot_locked;
  logic [16*CHANNELS-1:0] snapshot_frames;
  logic [16*CHANNELS-1:0] snapshot_overruns;
  logic [16*CHANNELS-1:0] snapshot_drops;

  assign {snapshot_running, snapshot_armed, snapshot_locked, snapshot_drops, snapshot_overruns,
          snapshot_frames} = status_snapshot;

  ahb_regfile #(
    .CHANNELS    (CHANNELS),
    .WINDOW_RESET(WINDOW_RESET),
    .PULSES_RESET(PULSES_RESET),
    .SHIFT_RESET (SHIFT_RESET),
    .SCALE_RESET (SCALE_RESET)
  ) u_regfile (
    .hclk            (hclk),
    .reset_n         (host_reset_n),
    .first_n         (host_first_n),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .global_enable   (global_enable),
    .window_code     (window_code),
    .pulses_code     (pulses_code),
    .channel_enable  (channel_enable),
    .profile_enable  (profile_enable),
    .channel_shift   (channel_shift),
    .channel_scale   (channel_scale),
    .settings_written(settings_written),
    .snapshot_valid  (snapshot_valid),
    .transfer_pending(transfer_pending),
    .core_in_reset   (core_in_reset),
    .armed           (snapshot_armed),
    .running         (snapshot_running),
    .locked          (snapshot_locked),
    .frame_count     (snapshot_frames),
    .overrun_count   (snapshot_overruns),
    .drop_count      (snapshot_drops)
  );

  // Transfer between the clocks
  logic [SETTINGS_WIDTH-1:0] core_settings;
  logic                      framing_update;
  logic [STATUS_WIDTH-1:0]   core_status;
  logic                      core_global_enable;
  logic [4:0]                core_window_code;
  logic [15:0]               core_pulses_code;
  logic [CHANNELS-1:0]       core_channel_enable;
  logic [CHANNELS-1:0]       core_profile_enable;
  logic [4*CHANNELS-1:0]     core_channel_shift;
  logic [8*CHANNELS-1:0]     core_channel_scale;

  assign {core_channel_scale, core_channel_shift, core_profile_enable, core_channel_enable, core_pulses_code,
          core_window_code, core_global_enable} = core_settings;

  config_sync #(
    .SETTINGS_WIDTH(SETTINGS_WIDTH),
    .FRAMING_WIDTH (FRAMING_WIDTH),
    .STATUS_WIDTH  (STATUS_WIDTH),
    .SETTINGS_RESET(SETTINGS_RESET)
  ) u_config_sync (
    .scan_en         (scan_en),
    .hclk            (hclk),
    .host_reset_n    (host_reset_n),
    .settings        ({channel_scale, channel_shift, profile_enable, channel_enable, pulses_code, window_code,
                       global_enable}),
    .settings_written(settings_written),
    .core_synced_n   (core_synced_n),
    .transfer_pending(transfer_pending),
    .core_in_reset   (core_in_reset),
    .status_snapshot (status_snapshot),
    .snapshot_valid  (snapshot_valid),
    .clk_core        (clk_core),
    .core_reset_n    (east_reset_n),
    .core_settings   (core_settings),
    .framing_update  (framing_update),
    .core_status     (core_status)
  );

  // Timebase
  logic        sample_valid;
  logic        beat_valid;
  logic [7:0]  tb_word;
  logic        tb_first_pulse;
  logic        tb_last_pulse;
  logic [4:0]  tb_window;
  logic        tb_restart;
  logic [15:0] tb_frame;
  logic        armed;
  logic        running;

  pulse_timebase u_timebase (
    .clk           (clk_core),
    .reset_n       (east_reset_n),
    .sample_valid  (sample_valid),
    .global_enable (core_global_enable),
    .window_code   (core_window_code),
    .pulses_code   (core_pulses_code),
    .framing_update(framing_update),
    .beat_valid    (beat_valid),
    .tb_word       (tb_word),
    .tb_first_pulse(tb_first_pulse),
    .tb_last_pulse (tb_last_pulse),
    .tb_window     (tb_window),
    .tb_restart    (tb_restart),
    .tb_frame      (tb_frame),
    .armed         (armed),
    .running       (running)
  );

  // Partition inputs
  logic [CHANNELS-1:0]    part_smp_valid;
  logic [20*CHANNELS-1:0] part_smp_data;
  logic [8*CHANNELS-1:0]  part_tb_word;
  logic [CHANNELS-1:0]    part_tb_first_pulse;
  logic [CHANNELS-1:0]    part_tb_last_pulse;
  logic [5*CHANNELS-1:0]  part_tb_window;
  logic [CHANNELS-1:0]    part_tb_restart;
  logic [16*CHANNELS-1:0] part_tb_frame;
  logic [CHANNELS-1:0]    part_cfg_enable;
  logic [CHANNELS-1:0]    part_cfg_profile_enable;
  logic [4*CHANNELS-1:0]  part_cfg_shift;
  logic [8*CHANNELS-1:0]  part_cfg_scale;
  logic [CHANNELS-1:0]    part_rpt_credit;

  sample_distribution #(
    .CHANNELS(CHANNELS)
  ) u_distribution (
    .clk                    (clk_core),
    .smp_valid              (smp_valid),
    .smp_data               (smp_data),
    .sample_valid           (sample_valid),
    .beat_valid             (beat_valid),
    .tb_word                (tb_word),
    .tb_first_pulse         (tb_first_pulse),
    .tb_last_pulse          (tb_last_pulse),
    .tb_window              (tb_window),
    .tb_restart             (tb_restart),
    .tb_frame               (tb_frame),
    .channel_enable         (core_channel_enable),
    .profile_enable         (core_profile_enable),
    .channel_shift          (core_channel_shift),
    .channel_scale          (core_channel_scale),
    .part_smp_valid         (part_smp_valid),
    .part_smp_data          (part_smp_data),
    .part_tb_word           (part_tb_word),
    .part_tb_first_pulse    (part_tb_first_pulse),
    .part_tb_last_pulse     (part_tb_last_pulse),
    .part_tb_window         (part_tb_window),
    .part_tb_restart        (part_tb_restart),
    .part_tb_frame          (part_tb_frame),
    .part_cfg_enable        (part_cfg_enable),
    .part_cfg_profile_enable(part_cfg_profile_enable),
    .part_cfg_shift         (part_cfg_shift),
    .part_cfg_scale         (part_cfg_scale)
  );

  // Partition outputs
  logic [64*CHANNELS-1:0] part_rpt_tdata;
  logic [CHANNELS-1:0]    part_rpt_tvalid;
  logic [CHANNELS-1:0]    part_rpt_tlast;
  logic [CHANNELS-1:0]    part_sts_overrun;
  logic [CHANNELS-1:0]    part_sts_report_drop;
  logic [CHANNELS-1:0]    part_sts_frame_done;
  logic [CHANNELS-1:0]    part_sts_locked;
  // verilator lint_off UNUSEDSIGNAL
  logic [4*CHANNELS-1:0]  part_scan_out;
  // verilator lint_on UNUSEDSIGNAL

  // Event counters and the status snapshot source
  logic [16*CHANNELS-1:0] frame_count;
  logic [16*CHANNELS-1:0] overrun_count;
  logic [16*CHANNELS-1:0] drop_count;
  logic [CHANNELS-1:0]    locked;

  event_counters #(
    .CHANNELS(CHANNELS)
  ) u_counters (
    .clk            (clk_core),
    .reset_n        (east_reset_n),
    .scan_en        (scan_en),
    .sts_overrun    (part_sts_overrun),
    .sts_report_drop(part_sts_report_drop),
    .sts_frame_done (part_sts_frame_done),
    .sts_locked     (part_sts_locked),
    .frame_count    (frame_count),
    .overrun_count  (overrun_count),
    .drop_count     (drop_count),
    .locked         (locked)
  );

  assign core_status = {running, armed, locked, drop_count, overrun_count, frame_count};

  // Report chain and stream
  report_collector #(
    .CHANNELS(CHANNELS)
  ) u_collector (
    .clk           (clk_core),
    .stage_reset_n (channel_reset_n),
    .output_reset_n(east_reset_n),
    .scan_en       (scan_en),
    .rpt_tdata     (part_rpt_tdata),
    .rpt_tvalid    (part_rpt_tvalid),
    .rpt_tlast     (part_rpt_tlast),
    .rpt_credit    (part_rpt_credit),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // Channel partitions, channel 0 in the west
  fpt_channel u_channel0 (
    .clk_core          (clk_core),
    .rst_core_n        (channel_reset_n[0]),
    .smp_valid         (part_smp_valid[0]),
    .smp_data          (part_smp_data[0 +: 20]),
    .tb_word           (part_tb_word[0 +: 8]),
    .tb_first_pulse    (part_tb_first_pulse[0]),
    .tb_last_pulse     (part_tb_last_pulse[0]),
    .tb_window         (part_tb_window[0 +: 5]),
    .tb_restart        (part_tb_restart[0]),
    .tb_frame          (part_tb_frame[0 +: 16]),
    .cfg_enable        (part_cfg_enable[0]),
    .cfg_profile_enable(part_cfg_profile_enable[0]),
    .cfg_shift         (part_cfg_shift[0 +: 4]),
    .cfg_scale         (part_cfg_scale[0 +: 8]),
    .rpt_tdata         (part_rpt_tdata[0 +: 64]),
    .rpt_tvalid        (part_rpt_tvalid[0]),
    .rpt_tlast         (part_rpt_tlast[0]),
    .rpt_credit        (part_rpt_credit[0]),
    .sts_overrun       (part_sts_overrun[0]),
    .sts_report_drop   (part_sts_report_drop[0]),
    .sts_frame_done    (part_sts_frame_done[0]),
    .sts_locked        (part_sts_locked[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (4'd0),
    .scan_out          (part_scan_out[0 +: 4])
  );

  fpt_channel u_channel1 (
    .clk_core          (clk_core),
    .rst_core_n        (channel_reset_n[1]),
    .smp_valid         (part_smp_valid[1]),
    .smp_data          (part_smp_data[20 +: 20]),
    .tb_word           (part_tb_word[8 +: 8]),
    .tb_first_pulse    (part_tb_first_pulse[1]),
    .tb_last_pulse     (part_tb_last_pulse[1]),
    .tb_window         (part_tb_window[5 +: 5]),
    .tb_restart        (part_tb_restart[1]),
    .tb_frame          (part_tb_frame[16 +: 16]),
    .cfg_enable        (part_cfg_enable[1]),
    .cfg_profile_enable(part_cfg_profile_enable[1]),
    .cfg_shift         (part_cfg_shift[4 +: 4]),
    .cfg_scale         (part_cfg_scale[8 +: 8]),
    .rpt_tdata         (part_rpt_tdata[64 +: 64]),
    .rpt_tvalid        (part_rpt_tvalid[1]),
    .rpt_tlast         (part_rpt_tlast[1]),
    .rpt_credit        (part_rpt_credit[1]),
    .sts_overrun       (part_sts_overrun[1]),
    .sts_report_drop   (part_sts_report_drop[1]),
    .sts_frame_done    (part_sts_frame_done[1]),
    .sts_locked        (part_sts_locked[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (4'd0),
    .scan_out          (part_scan_out[4 +: 4])
  );

  fpt_channel u_channel2 (
    .clk_core          (clk_core),
    .rst_core_n        (channel_reset_n[2]),
    .smp_valid         (part_smp_valid[2]),
    .smp_data          (part_smp_data[40 +: 20]),
    .tb_word           (part_tb_word[16 +: 8]),
    .tb_first_pulse    (part_tb_first_pulse[2]),
    .tb_last_pulse     (part_tb_last_pulse[2]),
    .tb_window         (part_tb_window[10 +: 5]),
    .tb_restart        (part_tb_restart[2]),
    .tb_frame          (part_tb_frame[32 +: 16]),
    .cfg_enable        (part_cfg_enable[2]),
    .cfg_profile_enable(part_cfg_profile_enable[2]),
    .cfg_shift         (part_cfg_shift[8 +: 4]),
    .cfg_scale         (part_cfg_scale[16 +: 8]),
    .rpt_tdata         (part_rpt_tdata[128 +: 64]),
    .rpt_tvalid        (part_rpt_tvalid[2]),
    .rpt_tlast         (part_rpt_tlast[2]),
    .rpt_credit        (part_rpt_credit[2]),
    .sts_overrun       (part_sts_overrun[2]),
    .sts_report_drop   (part_sts_report_drop[2]),
    .sts_frame_done    (part_sts_frame_done[2]),
    .sts_locked        (part_sts_locked[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (4'd0),
    .scan_out          (part_scan_out[8 +: 4])
  );

  fpt_channel u_channel3 (
    .clk_core          (clk_core),
    .rst_core_n        (channel_reset_n[3]),
    .smp_valid         (part_smp_valid[3]),
    .smp_data          (part_smp_data[60 +: 20]),
    .tb_word           (part_tb_word[24 +: 8]),
    .tb_first_pulse    (part_tb_first_pulse[3]),
    .tb_last_pulse     (part_tb_last_pulse[3]),
    .tb_window         (part_tb_window[15 +: 5]),
    .tb_restart        (part_tb_restart[3]),
    .tb_frame          (part_tb_frame[48 +: 16]),
    .cfg_enable        (part_cfg_enable[3]),
    .cfg_profile_enable(part_cfg_profile_enable[3]),
    .cfg_shift         (part_cfg_shift[12 +: 4]),
    .cfg_scale         (part_cfg_scale[24 +: 8]),
    .rpt_tdata         (part_rpt_tdata[192 +: 64]),
    .rpt_tvalid        (part_rpt_tvalid[3]),
    .rpt_tlast         (part_rpt_tlast[3]),
    .rpt_credit        (part_rpt_credit[3]),
    .sts_overrun       (part_sts_overrun[3]),
    .sts_report_drop   (part_sts_report_drop[3]),
    .sts_frame_done    (part_sts_frame_done[3]),
    .sts_locked        (part_sts_locked[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (4'd0),
    .scan_out          (part_scan_out[12 +: 4])
  );

  fpt_channel u_channel4 (
    .clk_core          (clk_core),
    .rst_core_n        (channel_reset_n[4]),
    .smp_valid         (part_smp_valid[4]),
    .smp_data          (part_smp_data[80 +: 20]),
    .tb_word           (part_tb_word[32 +: 8]),
    .tb_first_pulse    (part_tb_first_pulse[4]),
    .tb_last_pulse     (part_tb_last_pulse[4]),
    .tb_window         (part_tb_window[20 +: 5]),
    .tb_restart        (part_tb_restart[4]),
    .tb_frame          (part_tb_frame[64 +: 16]),
    .cfg_enable        (part_cfg_enable[4]),
    .cfg_profile_enable(part_cfg_profile_enable[4]),
    .cfg_shift         (part_cfg_shift[16 +: 4]),
    .cfg_scale         (part_cfg_scale[32 +: 8]),
    .rpt_tdata         (part_rpt_tdata[256 +: 64]),
    .rpt_tvalid        (part_rpt_tvalid[4]),
    .rpt_tlast         (part_rpt_tlast[4]),
    .rpt_credit        (part_rpt_credit[4]),
    .sts_overrun       (part_sts_overrun[4]),
    .sts_report_drop   (part_sts_report_drop[4]),
    .sts_frame_done    (part_sts_frame_done[4]),
    .sts_locked        (part_sts_locked[4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (4'd0),
    .scan_out          (part_scan_out[16 +: 4])
  );

  fpt_channel u_channel5 (
    .clk_core          (clk_core),
    .rst_core_n        (channel_reset_n[5]),
    .smp_valid         (part_smp_valid[5]),
    .smp_data          (part_smp_data[100 +: 20]),
    .tb_word           (part_tb_word[40 +: 8]),
    .tb_first_pulse    (part_tb_first_pulse[5]),
    .tb_last_pulse     (part_tb_last_pulse[5]),
    .tb_window         (part_tb_window[25 +: 5]),
    .tb_restart        (part_tb_restart[5]),
    .tb_frame          (part_tb_frame[80 +: 16]),
    .cfg_enable        (part_cfg_enable[5]),
    .cfg_profile_enable(part_cfg_profile_enable[5]),
    .cfg_shift         (part_cfg_shift[20 +: 4]),
    .cfg_scale         (part_cfg_scale[40 +: 8]),
    .rpt_tdata         (part_rpt_tdata[320 +: 64]),
    .rpt_tvalid        (part_rpt_tvalid[5]),
    .rpt_tlast         (part_rpt_tlast[5]),
    .rpt_credit        (part_rpt_credit[5]),
    .sts_overrun       (part_sts_overrun[5]),
    .sts_report_drop   (part_sts_report_drop[5]),
    .sts_frame_done    (part_sts_frame_done[5]),
    .sts_locked        (part_sts_locked[5]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (4'd0),
    .scan_out          (part_scan_out[20 +: 4])
  );

  fpt_channel u_channel6 (
    .clk_core          (clk_core),
    .rst_core_n        (channel_reset_n[6]),
    .smp_valid         (part_smp_valid[6]),
    .smp_data          (part_smp_data[120 +: 20]),
    .tb_word           (part_tb_word[48 +: 8]),
    .tb_first_pulse    (part_tb_first_pulse[6]),
    .tb_last_pulse     (part_tb_last_pulse[6]),
    .tb_window         (part_tb_window[30 +: 5]),
    .tb_restart        (part_tb_restart[6]),
    .tb_frame          (part_tb_frame[96 +: 16]),
    .cfg_enable        (part_cfg_enable[6]),
    .cfg_profile_enable(part_cfg_profile_enable[6]),
    .cfg_shift         (part_cfg_shift[24 +: 4]),
    .cfg_scale         (part_cfg_scale[48 +: 8]),
    .rpt_tdata         (part_rpt_tdata[384 +: 64]),
    .rpt_tvalid        (part_rpt_tvalid[6]),
    .rpt_tlast         (part_rpt_tlast[6]),
    .rpt_credit        (part_rpt_credit[6]),
    .sts_overrun       (part_sts_overrun[6]),
    .sts_report_drop   (part_sts_report_drop[6]),
    .sts_frame_done    (part_sts_frame_done[6]),
    .sts_locked        (part_sts_locked[6]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (4'd0),
    .scan_out          (part_scan_out[24 +: 4])
  );

  fpt_channel u_channel7 (
    .clk_core          (clk_core),
    .rst_core_n        (channel_reset_n[7]),
    .smp_valid         (part_smp_valid[7]),
    .smp_data          (part_smp_data[140 +: 20]),
    .tb_word           (part_tb_word[56 +: 8]),
    .tb_first_pulse    (part_tb_first_pulse[7]),
    .tb_last_pulse     (part_tb_last_pulse[7]),
    .tb_window         (part_tb_window[35 +: 5]),
    .tb_restart        (part_tb_restart[7]),
    .tb_frame          (part_tb_frame[112 +: 16]),
    .cfg_enable        (part_cfg_enable[7]),
    .cfg_profile_enable(part_cfg_profile_enable[7]),
    .cfg_shift         (part_cfg_shift[28 +: 4]),
    .cfg_scale         (part_cfg_scale[56 +: 8]),
    .rpt_tdata         (part_rpt_tdata[448 +: 64]),
    .rpt_tvalid        (part_rpt_tvalid[7]),
    .rpt_tlast         (part_rpt_tlast[7]),
    .rpt_credit        (part_rpt_credit[7]),
    .sts_overrun       (part_sts_overrun[7]),
    .sts_report_drop   (part_sts_report_drop[7]),
    .sts_frame_done    (part_sts_frame_done[7]),
    .sts_locked        (part_sts_locked[7]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (4'd0),
    .scan_out          (part_scan_out[28 +: 4])
  );

endmodule
