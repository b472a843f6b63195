// Beat, pulse and frame counting for the whole sample bus.
// The bus has no start marker, so after reset or a framing change we wait for one idle cycle and take
// the next valid beat as word 0 of pulse 0 of frame 0. A framing change also abandons the frame in
// progress, and later gaps in the valid are only stalls. Every beat of the first frame after arming
// carries the restart flag.
module pulse_timebase (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        sample_valid,

  input  logic        global_enable,
  input  logic [4:0]  window_code,
  input  logic [15:0] pulses_code,
  input  logic        framing_update,

  output logic        beat_valid,
  output logic [7:0]  tb_word,
  output logic        tb_first_pulse,
  output logic        tb_last_pulse,
  output logic [4:0]  tb_window,
  output logic        tb_restart,
  output logic [15:0] tb_frame,

  output logic        armed,
  output logic        running
);

  localparam logic [1:0] DISABLED = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] RUNNING = 2'd2;

  logic [1:0]  state;
  logic        idle_seen;
  logic [7:0]  word;
  logic [15:0] pulse;
  logic [15:0] frame;
  logic        first_frame;
  logic        word_end;
  logic        pulse_end;
  logic        accept;

  // A pulse is 8 * (window_code + 1) beats
  assign word_end = word == {window_code, 3'b111};
  assign pulse_end = pulse == pulses_code;
  assign accept = sample_valid & (state == RUNNING | (state == ARMED & idle_seen));

  // Framing state and counters
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= DISABLED;
      idle_seen <= 1'b0;
      word <= '0;
      pulse <= '0;
      frame <= '0;
      first_frame <= 1'b1;
      beat_valid <= 1'b0;
    end else if (framing_update) begin
      state <= global_enable ? ARMED : DISABLED;
      idle_seen <= 1'b0;
      word <= '0;
      pulse <= '0;
      frame <= '0;
      first_frame <= 1'b1;
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
      if (state == ARMED && !sample_valid) begin
        idle_seen <= 1'b1;
      end
      if (accept) begin
        state <= RUNNING;
        if (!word_end) begin
          word <= word + 8'd1;
        end else begin
          word <= '0;
          if (!pulse_end) begin
            pulse <= pulse + 16'd1;
          end else begin
            pulse <= '0;
            frame <= frame + 16'd1;
            first_frame <= 1'b0;
          end
        end
      end
    end
  end

  // Beat fields, qualified by beat_valid
  always_ff @(posedge clk) begin
    tb_word <= word;
    tb_first_pulse <= pulse == 16'd0;
    tb_last_pulse <= pulse_end;
    tb_window <= window_code;
    tb_restart <= first_frame;
    tb_frame <= frame;
  end

  assign armed = state == ARMED;
  assign running = state == RUNNING;

endmodule
