// Early-late tracker of the leading edge, one run per completed dump. We interpolate the captured
// window at tau - 1/2 and tau + 1/2 bin one fraction bit per cycle, divide (L - E) by (L + E) one
// quotient bit per cycle and update a second-order loop (gains 1/2 and 1/8) that keeps tau to
// 1/1024 bin. The loop restarts at the crossing bin when the three bins it needs are outside the
// window, and holds when E + L is zero. Every run, with or without a detection, takes the same
// 26 cycles from start to done.
module early_late_tracker #(
  parameter int TRACK_BINS = 16
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       invalidate,
  input  logic                       start,
  input  logic                       detected,
  input  logic [8:0]                 crossing,
  input  logic [TRACK_BINS*26-1:0]   window,
  output logic                       done,
  output logic [14:0]                tau,
  output logic                       restarted,
  output logic                       held,
  output logic                       locked
);

  localparam int INDEX_BITS = $clog2(TRACK_BINS);
  localparam int LEAD_BINS = TRACK_BINS / 4;
  localparam logic [4:0] CHECK_STEP = 5'd1;
  localparam logic [4:0] FIRST_FETCH_STEP = 5'd2;
  localparam logic [4:0] LAST_FETCH_STEP = 5'd4;
  localparam logic [4:0] SLOPE_STEP = 5'd5;
  localparam logic [4:0] FIRST_SCALE_STEP = 5'd6;
  localparam logic [4:0] LAST_SCALE_STEP = 5'd11;
  localparam logic [4:0] DIVIDE_LOAD_STEP = 5'd12;
  localparam logic [4:0] FIRST_DIVIDE_STEP = 5'd13;
  localparam logic [4:0] LAST_DIVIDE_STEP = 5'd22;
  localparam logic [4:0] COMMIT_STEP = 5'd25;

  // Loop state
  logic [18:0]        tau_fine;
  logic signed [15:0] velocity;
  logic               loop_valid;

  // Run sequence
  logic [4:0] step;
  logic       fetching;
  logic       scaling;
  logic       dividing;
  logic       commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start) begin
      step <= 5'd1;
    end else if (step == COMMIT_STEP) begin
      step <= '0;
    end else if (step != 5'd0) begin
      step <= step + 5'd1;
    end
  end

  assign fetching = (step >= FIRST_FETCH_STEP) && (step <= LAST_FETCH_STEP);
  assign scaling = (step >= FIRST_SCALE_STEP) && (step <= LAST_SCALE_STEP);
  assign dividing = (step >= FIRST_DIVIDE_STEP) && (step <= LAST_DIVIDE_STEP);
  assign commit = (step == COMMIT_STEP);

  // Frame inputs
  logic [8:0] crossing_q;
  logic       detected_q;

  always_ff @(posedge clk) begin
    if (start) begin
      crossing_q <= crossing;
      detected_q <= detected;
    end
  end

  // Restart check
  // Most pipeline registers below load in every cycle. That is safe because the window and the
  // loop state do not change between start and done.
  logic [10:0]           offset;
  logic                  in_window;
  logic                  restart_q;
  logic [5:0]            fraction_q;
  logic [INDEX_BITS-1:0] fetch_index;

  assign offset = {2'b00, tau_fine[18:10]} + {10'b0, tau_fine[9]} + 11'(LEAD_BINS - 1) - {2'b00, crossing_q};
  assign in_window = !offset[10] && (offset <= 11'(TRACK_BINS - 3));

  always_ff @(posedge clk) begin
    restart_q <= !loop_valid || !in_window;
    if (!loop_valid || !in_window) begin
      fraction_q <= 6'd32;
    end else begin
      fraction_q <= {~tau_fine[9], tau_fine[8:4]};
    end
  end

  // Bin fetch
  // The three bins iE, iE + 1 and iE + 2 are fetched one per cycle through a single selector.
  logic [25:0] bin_selected;
  logic [25:0] bin_first_q;
  logic [25:0] bin_second_q;
  logic [25:0] bin_third_q;

  always_comb begin
    bin_selected = '0;
    for (int j = 0; j < TRACK_BINS; j++) begin
      bin_selected = bin_selected | (window[26*j +: 26] & {26{fetch_index == INDEX_BITS'(j)}});
    end
  end

  always_ff @(posedge clk) begin
    if (step == CHECK_STEP) begin
      if (!loop_valid || !in_window) begin
        fetch_index <= INDEX_BITS'(LEAD_BINS - 1);
      end else begin
        fetch_index <= offset[INDEX_BITS-1:0];
      end
    end else if (fetching) begin
      fetch_index <= fetch_index + 1'b1;
      bin_first_q <= bin_second_q;
      bin_second_q <= bin_third_q;
      bin_third_q <= bin_selected;
    end
  end

  // Interpolation
  // E = m0 * 64 + (m1 - m0) * f and L = m1 * 64 + (m2 - m1) * f are built MSB first from the bits
  // of f, so no multiplier is needed. Every partial result lies between 0 and 2^32, so the sums
  // wrap safely in 32 bits.
  logic signed [26:0] slope_early_q;
  logic signed [26:0] slope_late_q;
  logic [31:0]        early;
  logic [31:0]        late;
  logic [5:0]         fraction_bits;

  always_ff @(posedge clk) begin
    slope_early_q <= $signed({1'b0, bin_second_q}) - $signed({1'b0, bin_first_q});
    slope_late_q <= $signed({1'b0, bin_third_q}) - $signed({1'b0, bin_second_q});
    if (step == SLOPE_STEP) begin
      early <= 32'(bin_first_q);
      late <= 32'(bin_second_q);
      fraction_bits <= fraction_q;
    end else if (scaling) begin
      early <= {early[30:0], 1'b0} + (fraction_bits[5] ? 32'(slope_early_q) : 32'd0);
      late <= {late[30:0], 1'b0} + (fraction_bits[5] ? 32'(slope_late_q) : 32'd0);
      fraction_bits <= {fraction_bits[4:0], 1'b0};
    end
  end

  // Early and late sums
  logic [32:0] total;
  logic [32:0] late_minus_early;
  logic [32:0] early_minus_late;
  logic [32:0] divisor_q;
  logic        negative_q;
  logic        full_scale_q;
  logic        hold_q;

  assign total = {1'b0, early} + {1'b0, late};
  assign late_minus_early = {1'b0, late} - {1'b0, early};
  assign early_minus_late = {1'b0, early} - {1'b0, late};

  // A quotient of exactly 1024 (E or L zero) is flagged here, and the divider then yields 1023.
  always_ff @(posedge clk) begin
    divisor_q <= total;
    negative_q <= late_minus_early[32];
    full_scale_q <= (early == 32'd0) || (late == 32'd0);
    hold_q <= (early == 32'd0) && (late == 32'd0);
  end

  // Discriminator divider
  logic [33:0] trial;
  logic [32:0] remainder;
  logic [9:0]  quotient;

  assign trial = {remainder, 1'b0} - {1'b0, divisor_q};

  always_ff @(posedge clk) begin
    if (step == DIVIDE_LOAD_STEP) begin
      remainder <= late_minus_early[32] ? early_minus_late : late_minus_early;
    end else if (dividing) begin
      remainder <= trial[33] ? {remainder[31:0], 1'b0} : trial[32:0];
      quotient <= {quotient[8:0], !trial[33]};
    end
  end

  // Signed discriminator
  logic [10:0]        quotient_magnitude;
  logic signed [11:0] discriminator_q;

  assign quotient_magnitude = full_scale_q ? 11'd1024 : {1'b0, quotient};

  always_ff @(posedge clk) begin
    if (negative_q) begin
      discriminator_q <= -$signed({1'b0, quotient_magnitude});
    end else begin
      discriminator_q <= $signed({1'b0, quotient_magnitude});
    end
  end

  // Velocity update
  // The clamps test the top sum bits, because the sums cannot reach past twice their range.
  logic signed [15:0] velocity_base;
  logic signed [16:0] velocity_sum;
  logic signed [15:0] velocity_next_q;
  logic [18:0]        tau_base;
  logic signed [20:0] tau_partial_q;

  assign velocity_base = restart_q ? 16'sd0 : velocity;
  assign velocity_sum = 17'(velocity_base) + 17'(discriminator_q >>> 3);
  assign tau_base = restart_q ? {crossing_q, 10'b0} : tau_fine;

  always_ff @(posedge clk) begin
    if (velocity_sum[16] == velocity_sum[15]) begin
      velocity_next_q <= velocity_sum[15:0];
    end else begin
      velocity_next_q <= {velocity_sum[16], {15{velocity_sum[15]}}};
    end
    tau_partial_q <= $signed({2'b00, tau_base}) + 21'(discriminator_q >>> 1);
  end

  // Delay update
  logic signed [20:0] tau_sum;
  logic [18:0]        tau_new;
  logic [18:0]        tau_result;

  assign tau_sum = tau_partial_q + 21'(velocity_next_q);
  assign tau_new = tau_sum[20] ? 19'd0 : tau_sum[19] ? 19'h7FFFF : tau_sum[18:0];
  assign tau_result = hold_q ? tau_base : tau_new;

  // Loop state commit
  always_ff @(posedge clk) begin
    if (!rst_n || invalidate) begin
      tau_fine <= '0;
      velocity <= '0;
      loop_valid <= 1'b0;
    end else if (commit && detected_q) begin
      tau_fine <= tau_result;
      velocity <= hold_q ? velocity_base : velocity_next_q;
      loop_valid <= 1'b1;
    end
  end

  // Results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      tau <= '0;
      restarted <= 1'b0;
      held <= 1'b0;
      locked <= 1'b0;
    end else begin
      done <= commit;
      if (commit) begin
        tau <= detected_q ? tau_result[18:4] : tau_fine[18:4];
        restarted <= detected_q && restart_q;
        held <= detected_q && hold_q;
        locked <= detected_q && !restart_q && !hold_q;
      end
    end
  end

endmodule
