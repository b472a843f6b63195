// Frames the beats of the channel and runs each accepted frame through dump, tracker and report.
// The channel settings are latched at the first beat of a frame, and the frame's end beat either
// swaps the banks and copies them for the dump, or is dropped as an overrun while the previous
// frame is still busy. The report is pushed whole into the FIFO when it fits and dropped if not.
module frame_sequencer #(
  parameter int TRACK_BINS = 16,
  parameter int FREE_WIDTH = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // beat at A0
  input  logic                     beat_valid,
  input  logic                     beat_first_pulse,
  input  logic                     beat_last_pulse,
  input  logic [7:0]               beat_word,
  input  logic [4:0]               beat_window,
  input  logic                     beat_restart,
  input  logic [15:0]              beat_frame,
  input  logic                     cfg_enable,
  input  logic                     cfg_profile_enable,
  input  logic [3:0]               cfg_shift,
  input  logic [7:0]               cfg_scale,

  // integrator
  output logic                     beat_write,
  output logic                     beat_bank,
  output logic                     beat_end,
  input  logic                     last_write,

  // dump settings
  output logic                     dump_start,
  output logic                     dump_bank,
  output logic [4:0]               dump_window,
  output logic                     dump_load,
  output logic                     dump_detect,
  output logic [3:0]               dump_shift,
  output logic [7:0]               dump_scale,

  // threshold results
  input  logic                     detected,
  input  logic [8:0]               crossing,
  input  logic [25:0]              peak,
  input  logic [29:0]              threshold,
  input  logic [TRACK_BINS*26-1:0] window,
  input  logic                     threshold_done,
  output logic                     report_taken,

  // tracker
  output logic                     tracker_invalidate,
  input  logic                     tracker_done,
  input  logic [14:0]              tau,
  input  logic                     restarted,
  input  logic                     held,
  input  logic                     locked,

  // report FIFO
  output logic                     push,
  output logic [63:0]              push_data,
  output logic                     push_last,
  input  logic [FREE_WIDTH-1:0]    free_words,

  output logic                     sts_overrun,
  output logic                     sts_report_drop,
  output logic                     sts_frame_done,
  output logic                     sts_locked
);

  localparam int PROFILE_WORDS = TRACK_BINS / 2;

  logic        frame_start;
  logic        frame_end;
  logic        accept;
  logic        frame_open;
  logic        previous_enable;
  logic        load_request;
  logic        bank;
  logic        learned;
  logic        report_pending;
  logic        threshold_pending;
  logic        busy;

  logic        frame_profile;
  logic [3:0]  frame_shift;
  logic [7:0]  frame_scale;

  logic        dump_profile;
  logic [15:0] dump_frame;

  logic [3:0]  packet_words;
  logic        report_fits;
  logic        pushing;
  logic [3:0]  report_word;
  logic [63:0] header_0;
  logic [63:0] header_1;
  logic [63:0] profile_word;

  // beat qualification at A0
  assign frame_start = beat_valid & beat_first_pulse & (beat_word == 8'd0);
  assign frame_end = beat_valid & frame_open & beat_last_pulse & (beat_word == {beat_window, 3'b111});
  assign busy = report_pending | threshold_pending;
  assign accept = frame_end & ~busy;

  assign beat_write = beat_valid & (frame_start ? cfg_enable : frame_open);
  assign beat_bank = bank;
  assign beat_end = accept;

  // frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      previous_enable <= 1'b0;
      load_request <= 1'b0;
      bank <= 1'b0;
      learned <= 1'b0;
      sts_overrun <= 1'b0;
      tracker_invalidate <= 1'b0;
    end else begin
      if (frame_start) begin
        frame_open <= cfg_enable;
        previous_enable <= cfg_enable;
      end else if (frame_end) begin
        frame_open <= 1'b0;
      end

      // A restart or a fresh enable reloads the background at the next accepted frame, even
      // when the frame that asked for it is dropped.
      if (frame_start & cfg_enable & (beat_restart | ~previous_enable)) begin
        load_request <= 1'b1;
      end else if (accept) begin
        load_request <= 1'b0;
      end

      if (accept) begin
        bank <= ~bank;
        learned <= ~load_request;
      end

      sts_overrun <= frame_end & busy;
      tracker_invalidate <= accept & load_request;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_profile <= cfg_profile_enable;
      frame_shift <= cfg_shift;
      frame_scale <= cfg_scale;
    end
  end

  // settings of the accepted frame
  always_ff @(posedge clk) begin
    if (accept) begin
      dump_bank <= bank;
      dump_window <= beat_window;
      dump_frame <= beat_frame;
      dump_load <= load_request;
      dump_detect <= learned & ~load_request;
      dump_shift <= load_request ? 4'd0 : frame_shift;
      dump_scale <= frame_scale;
      dump_profile <= frame_profile;
    end
  end

  assign dump_start = last_write;

  // busy from accept until the report and the next threshold are done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_pending <= 1'b0;
      threshold_pending <= 1'b0;
    end else begin
      if (accept) begin
        report_pending <= 1'b1;
      end else if ((tracker_done & ~report_fits) | (push & push_last)) begin
        report_pending <= 1'b0;
      end

      if (accept) begin
        threshold_pending <= 1'b1;
      end else if (threshold_done) begin
        threshold_pending <= 1'b0;
      end
    end
  end

  // report decision
  assign packet_words = dump_profile ? 4'(2 + PROFILE_WORDS) : 4'd2;
  assign report_fits = 32'(free_words) >= 32'(packet_words);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pushing <= 1'b0;
      sts_report_drop <= 1'b0;
      sts_frame_done <= 1'b0;
      sts_locked <= 1'b0;
    end else begin
      if (tracker_done & report_fits) begin
        pushing <= 1'b1;
      end else if (push_last) begin
        pushing <= 1'b0;
      end

      sts_report_drop <= tracker_done & ~report_fits;
      sts_frame_done <= tracker_done;
      if (tracker_done) begin
        sts_locked <= locked;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tracker_done) begin
      report_word <= '0;
    end else if (pushing) begin
      report_word <= report_word + 4'd1;
    end
  end

  assign report_taken = (pushing & (report_word == 4'd1)) | (tracker_done & ~report_fits);

  // packet words
  assign header_0 = {16'd0, dump_frame, 1'b0, tau, 1'b0, ~dump_detect, dump_profile, held, restarted,
                     locked, detected, crossing};
  assign header_1 = {6'd0, peak, dump_detect ? {2'd0, threshold} : 32'd0};

  always_comb begin
    profile_word = '0;
    for (int j = 0; j < PROFILE_WORDS; j++) begin
      if (report_word == 4'(j + 2)) begin
        profile_word = {6'd0, window[26 * (2 * j + 1) +: 26], 6'd0, window[26 * (2 * j) +: 26]};
      end
    end
  end

  assign push = pushing;
  assign push_last = pushing & (report_word == packet_words - 4'd1);

  always_comb begin
    case (report_word)
      4'd0: push_data = header_0;
      4'd1: push_data = header_1;
      default: push_data = profile_word;
    endcase
  end

endmodule
