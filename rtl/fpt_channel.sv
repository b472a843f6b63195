// Receive channel partition: integrator, clutter filter, threshold, tracker and report FIFO.
// Every input is registered at the south edge (A0) and every output comes from a flop. The
// reset is registered once at the input and then once more per unit to limit its fanout.
module fpt_channel #(
  parameter int TRACK_BINS = 24,
  parameter int RPT_CREDITS = 8
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        smp_valid,
  input  logic [19:0] smp_data,
  input  logic [7:0]  tb_word,
  input  logic        tb_first_pulse,
  input  logic        tb_last_pulse,
  input  logic [4:0]  tb_window,
  input  logic        tb_restart,
  input  logic [15:0] tb_frame,

  input  logic        cfg_enable,
  input  logic        cfg_profile_enable,
  input  logic [3:0]  cfg_shift,
  input  logic [7:0]  cfg_scale,

  output logic [63:0] rpt_tdata,
  output logic        rpt_tvalid,
  output logic        rpt_tlast,
  input  logic        rpt_credit,

  output logic        sts_overrun,
  output logic        sts_report_drop,
  output logic        sts_frame_done,
  output logic        sts_locked,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int REPORT_DEPTH = 2 + TRACK_BINS / 2;
  localparam int FREE_WIDTH = $clog2(REPORT_DEPTH + 1);

  // reset pipeline
  logic        reset_input_n;
  logic        reset_integrator_n;
  logic        reset_clutter_n;
  logic        reset_threshold_n;
  logic        reset_sequencer_n;
  logic        reset_tracker_n;
  logic        reset_report_n;

  // A0 input registers
  logic        in_valid;
  logic [19:0] in_data;
  logic [7:0]  in_word;
  logic        in_first_pulse;
  logic        in_last_pulse;
  logic [4:0]  in_window;
  logic        in_restart;
  logic [15:0] in_frame;
  logic        in_enable;
  logic        in_profile_enable;
  logic [3:0]  in_shift;
  logic [7:0]  in_scale;

  // integrator
  logic        beat_write;
  logic        beat_bank;
  logic        beat_end;
  logic        last_write;
  logic [3:0]       acc_ren;
  logic [3:0][6:0]  acc_raddr;
  logic [3:0][63:0] acc_rdata;
  logic [3:0][63:0] acc_read_data;
  logic [3:0]       acc_wen;
  logic [6:0]       acc_waddr;
  logic [63:0]      acc_wdata;

  // dump
  logic        dump_start;
  logic        dump_bank;
  logic [4:0]  dump_window;
  logic        dump_load;
  logic        dump_detect;
  logic [3:0]  dump_shift;
  logic [7:0]  dump_scale;
  logic        dump_read;
  logic [6:0]  dump_address;
  logic             bg_ren;
  logic [6:0]       bg_raddr;
  logic [1:0][63:0] bg_rdata;
  logic             bg_wen;
  logic [6:0]       bg_waddr;
  logic [1:0][63:0] bg_wdata;
  logic [1:0][63:0] bg_wmask;
  logic             magnitude_valid;
  logic [3:0][25:0] magnitude;
  logic [3:0]       crossing_flags;

  // threshold
  logic [29:0]                 threshold;
  logic                        window_ready;
  logic                        detected;
  logic [8:0]                  crossing;
  logic [TRACK_BINS*26-1:0]    window;
  logic [25:0]                 peak;
  logic                        threshold_done;
  logic                        report_taken;

  // tracker
  logic        tracker_invalidate;
  logic        tracker_done;
  logic [14:0] tau;
  logic        restarted;
  logic        held;
  logic        locked;

  // report
  logic                  push;
  logic [63:0]           push_data;
  logic                  push_last;
  logic [FREE_WIDTH-1:0] free_words;

  // The unit copies are kept apart so that each can be placed beside its unit.
  always_ff @(posedge clk_core) begin
    reset_input_n <= rst_core_n;
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    reset_integrator_n <= reset_input_n;
    reset_clutter_n <= reset_input_n;
    reset_threshold_n <= reset_input_n;
    reset_sequencer_n <= reset_input_n;
    reset_tracker_n <= reset_input_n;
    reset_report_n <= reset_input_n;
  end

  always_ff @(posedge clk_core) begin
    in_valid <= smp_valid;
    in_data <= smp_data;
    in_word <= tb_word;
    in_first_pulse <= tb_first_pulse;
    in_last_pulse <= tb_last_pulse;
    in_window <= tb_window;
    in_restart <= tb_restart;
    in_frame <= tb_frame;
    in_enable <= cfg_enable;
    in_profile_enable <= cfg_profile_enable;
    in_shift <= cfg_shift;
    in_scale <= cfg_scale;
  end

  assign scan_out = '0;

  frame_sequencer #(
    .TRACK_BINS (TRACK_BINS),
    .FREE_WIDTH (FREE_WIDTH)
  ) u_sequencer (
    .clk                (clk_core),
    .rst_n              (reset_sequencer_n),
    .beat_valid         (in_valid),
    .beat_first_pulse   (in_first_pulse),
    .beat_last_pulse    (in_last_pulse),
    .beat_word          (in_word),
    .beat_window        (in_window),
    .beat_restart       (in_restart),
    .beat_frame         (in_frame),
    .cfg_enable         (in_enable),
    .cfg_profile_enable (in_profile_enable),
    .cfg_shift          (in_shift),
    .cfg_scale          (in_scale),
    .beat_write         (beat_write),
    .beat_bank          (beat_bank),
    .beat_end           (beat_end),
    .last_write         (last_write),
    .dump_start         (dump_start),
    .dump_bank          (dump_bank),
    .dump_window        (dump_window),
    .dump_load          (dump_load),
    .dump_detect        (dump_detect),
    .dump_shift         (dump_shift),
    .dump_scale         (dump_scale),
    .detected           (detected),
    .crossing           (crossing),
    .peak               (peak),
    .threshold          (threshold),
    .window             (window),
    .threshold_done     (threshold_done),
    .report_taken       (report_taken),
    .tracker_invalidate (tracker_invalidate),
    .tracker_done       (tracker_done),
    .tau                (tau),
    .restarted          (restarted),
    .held               (held),
    .locked             (locked),
    .push               (push),
    .push_data          (push_data),
    .push_last          (push_last),
    .free_words         (free_words),
    .sts_overrun        (sts_overrun),
    .sts_report_drop    (sts_report_drop),
    .sts_frame_done     (sts_frame_done),
    .sts_locked         (sts_locked)
  );

  pulse_integrator u_integrator (
    .clk           (clk_core),
    .rst_n         (reset_integrator_n),
    .beat_write    (beat_write),
    .beat_first    (in_first_pulse),
    .beat_bank     (beat_bank),
    .beat_end      (beat_end),
    .beat_word     (in_word),
    .beat_samples  (in_data),
    .dump_read     (dump_read),
    .dump_bank     (dump_bank),
    .dump_address  (dump_address),
    .acc_ren       (acc_ren),
    .acc_raddr     (acc_raddr),
    .acc_rdata     (acc_rdata),
    .acc_read_data (acc_read_data),
    .acc_wen       (acc_wen),
    .acc_waddr     (acc_waddr),
    .acc_wdata     (acc_wdata),
    .last_write    (last_write)
  );

  clutter_filter u_clutter (
    .clk             (clk_core),
    .rst_n           (reset_clutter_n),
    .start           (dump_start),
    .window_code     (dump_window),
    .bank            (dump_bank),
    .load            (dump_load),
    .detect          (dump_detect),
    .shift           (dump_shift),
    .threshold       (threshold),
    .dump_read       (dump_read),
    .dump_address    (dump_address),
    .acc_read_data   (acc_read_data),
    .bg_ren          (bg_ren),
    .bg_raddr        (bg_raddr),
    .bg_rdata        (bg_rdata),
    .bg_wen          (bg_wen),
    .bg_waddr        (bg_waddr),
    .bg_wdata        (bg_wdata),
    .bg_wmask        (bg_wmask),
    .magnitude_valid (magnitude_valid),
    .magnitude       (magnitude),
    .crossing        (crossing_flags)
  );

  adaptive_threshold #(
    .TRACK_BINS (TRACK_BINS)
  ) u_threshold (
    .clk             (clk_core),
    .rst_n           (reset_threshold_n),
    .start           (dump_start),
    .window_code     (dump_window),
    .scale           (dump_scale),
    .report_taken    (report_taken),
    .magnitude_valid (magnitude_valid),
    .magnitude       (magnitude),
    .crossing_flags  (crossing_flags),
    .threshold       (threshold),
    .window_ready    (window_ready),
    .detected        (detected),
    .crossing        (crossing),
    .window          (window),
    .peak            (peak),
    .done            (threshold_done)
  );

  early_late_tracker #(
    .TRACK_BINS (TRACK_BINS)
  ) u_tracker (
    .clk        (clk_core),
    .rst_n      (reset_tracker_n),
    .invalidate (tracker_invalidate),
    .start      (window_ready),
    .detected   (detected),
    .crossing   (crossing),
    .window     (window),
    .done       (tracker_done),
    .tau        (tau),
    .restarted  (restarted),
    .held       (held),
    .locked     (locked)
  );

  report_fifo #(
    .DEPTH   (REPORT_DEPTH),
    .CREDITS (RPT_CREDITS)
  ) u_report_fifo (
    .clk        (clk_core),
    .rst_n      (reset_report_n),
    .push       (push),
    .push_data  (push_data),
    .push_last  (push_last),
    .free_words (free_words),
    .rpt_tdata  (rpt_tdata),
    .rpt_tvalid (rpt_tvalid),
    .rpt_tlast  (rpt_tlast),
    .rpt_credit (rpt_credit)
  );

  // accumulator banks
  regfile_128x64 u_acc0_even (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ren     (acc_ren[0]),
    .raddr   (acc_raddr[0]),
    .rdata   (acc_rdata[0]),
    .wen     (acc_wen[0]),
    .waddr   (acc_waddr),
    .wdata   (acc_wdata),
    .wmask   ({64{1'b1}})
  );

  regfile_128x64 u_acc0_odd (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ren     (acc_ren[1]),
    .raddr   (acc_raddr[1]),
    .rdata   (acc_rdata[1]),
    .wen     (acc_wen[1]),
    .waddr   (acc_waddr),
    .wdata   (acc_wdata),
    .wmask   ({64{1'b1}})
  );

  regfile_128x64 u_acc1_even (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ren     (acc_ren[2]),
    .raddr   (acc_raddr[2]),
    .rdata   (acc_rdata[2]),
    .wen     (acc_wen[2]),
    .waddr   (acc_waddr),
    .wdata   (acc_wdata),
    .wmask   ({64{1'b1}})
  );

  regfile_128x64 u_acc1_odd (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ren     (acc_ren[3]),
    .raddr   (acc_raddr[3]),
    .rdata   (acc_rdata[3]),
    .wen     (acc_wen[3]),
    .waddr   (acc_waddr),
    .wdata   (acc_wdata),
    .wmask   ({64{1'b1}})
  );

  // background
  regfile_128x64 u_bg_even (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ren     (bg_ren),
    .raddr   (bg_raddr),
    .rdata   (bg_rdata[0]),
    .wen     (bg_wen),
    .waddr   (bg_waddr),
    .wdata   (bg_wdata[0]),
    .wmask   (bg_wmask[0])
  );

  regfile_128x64 u_bg_odd (
    .clk     (clk_core),
    .scan_en (scan_en),
    .ren     (bg_ren),
    .raddr   (bg_raddr),
    .rdata   (bg_rdata[1]),
    .wen     (bg_wen),
    .waddr   (bg_waddr),
    .wdata   (bg_wdata[1]),
    .wmask   (bg_wmask[1])
  );

endmodule
