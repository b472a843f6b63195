// Sums and peaks the dump's magnitudes, finds the first crossing and captures the tracker window.
// The window register shifts in four bins per cycle until it holds the groups around the crossing,
// then by single bins until bin 0 is the window start. After the dump the sum is divided by the
// window length and scaled into the next threshold, which waits until the report has taken the old one.
module adaptive_threshold #(
  parameter int TRACK_BINS = 16
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         start,
  input  logic [4:0]                   window_code,
  input  logic [7:0]                   scale,
  input  logic                         report_taken,

  input  logic                         magnitude_valid,
  input  logic [3:0][25:0]             magnitude,
  input  logic [3:0]                   crossing_flags,

  output logic [29:0]                  threshold,
  output logic                         window_ready,
  output logic                         detected,
  output logic [8:0]                   crossing,
  output logic [TRACK_BINS*26-1:0]     window,
  output logic [25:0]                  peak,
  output logic                         done
);

  localparam int GROUPS = TRACK_BINS / 4 + 1;
  localparam int LEAD = TRACK_BINS / 4;

  // Groups still to enter after the crossing's own, and the single-bin shift, for crossing index i.
  function automatic int groups_after(input int i);
    return LEAD - 2 + (i + 8 - LEAD) / 4;
  endfunction

  function automatic int bin_offset(input int i);
    return (i + 8 - LEAD) % 4;
  endfunction

  // Fixed cycles from the last group to a stable window, the worst case over the crossing index
  // and the case without a crossing, so that the busy time does not depend on the data.
  function automatic int settle_cycles();
    int worst;
    worst = GROUPS;
    for (int i = 0; i < 4; i++) begin
      if (groups_after(i) + bin_offset(i) > worst) begin
        worst = groups_after(i) + bin_offset(i);
      end
    end
    return worst + 1;
  endfunction

  localparam int SETTLE = settle_cycles();

  typedef enum logic [1:0] {
    CAPTURE_IDLE,
    CAPTURE_SCAN,
    CAPTURE_ALIGN
  } capture_state_t;

  typedef enum logic [1:0] {
    CALC_IDLE,
    CALC_DIVIDE,
    CALC_WAIT,
    CALC_MULTIPLY
  } calc_state_t;

  capture_state_t                  capture_state;
  logic [6:0]                      group;
  logic                            last_group;
  logic                            found;
  logic                            first_crossing;
  logic [1:0]                      first_index;
  logic [2:0]                      countdown;
  logic [1:0]                      align_count;
  logic                            shift_group;
  logic                            shift_bin;
  logic [TRACK_BINS+3:0][25:0]     window_bins;
  logic [3:0][25:0]                entering;

  logic [3:0][2:0]                 after_table;
  logic [3:0][1:0]                 offset_table;

  logic [2:0]                      settle_count;
  logic                            settling;

  logic                            s1_valid;
  logic                            s1_last;
  logic [1:0][26:0]                pair_sum;
  logic [1:0][25:0]                pair_max;
  logic                            s2_valid;
  logic                            s2_last;
  logic [27:0]                     group_sum;
  logic [25:0]                     group_max;
  logic [34:0]                     sum;

  calc_state_t                     calc_state;
  logic [4:0]                      step;
  logic                            report_seen;
  logic [5:0]                      divisor;
  logic [5:0]                      partial;
  logic                            quotient_bit;
  logic [4:0]                      remainder;
  logic [25:0]                     mean;
  logic [33:0]                     product_base;
  logic [33:0]                     product;

  // group count and first crossing
  assign last_group = magnitude_valid & (group == {window_code, 2'b11});
  assign first_crossing = magnitude_valid & (crossing_flags != 4'd0) & ~found;

  always_comb begin
    first_index = 2'd3;
    for (int i = 3; i >= 0; i--) begin
      if (crossing_flags[i]) begin
        first_index = 2'(i);
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_table
    assign after_table[i] = 3'(groups_after(i));
    assign offset_table[i] = 2'(bin_offset(i));
  end

  always_ff @(posedge clk) begin
    if (start) begin
      group <= '0;
    end else if (magnitude_valid) begin
      group <= group + 7'd1;
    end
  end

  // window capture
  assign shift_group = (capture_state == CAPTURE_SCAN) & ~(found & (countdown == 3'd0));
  assign shift_bin = (capture_state == CAPTURE_ALIGN) & (align_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_state <= CAPTURE_IDLE;
    end else begin
      case (capture_state)
        CAPTURE_IDLE: begin
          if (start) begin
            capture_state <= CAPTURE_SCAN;
          end
        end
        CAPTURE_SCAN: begin
          if (found & (countdown == 3'd0)) begin
            capture_state <= CAPTURE_ALIGN;
          end
        end
        default: begin
          if (align_count == 2'd0) begin
            capture_state <= CAPTURE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      found <= 1'b0;
      detected <= 1'b0;
      crossing <= '0;
      align_count <= '0;
    end else if (first_crossing) begin
      found <= 1'b1;
      detected <= 1'b1;
      crossing <= {group, first_index};
      countdown <= after_table[first_index];
      align_count <= offset_table[first_index];
    end else if (last_group & ~found) begin
      // No crossing: shift the whole register full of zeros.
      found <= 1'b1;
      countdown <= 3'(GROUPS);
    end else if (shift_group & found) begin
      countdown <= countdown - 3'd1;
    end else if (shift_bin) begin
      align_count <= align_count - 2'd1;
    end
  end

  assign entering = magnitude_valid ? magnitude : '0;

  always_ff @(posedge clk) begin
    if (shift_group) begin
      window_bins <= {entering, window_bins[TRACK_BINS+3:4]};
    end else if (shift_bin) begin
      window_bins <= {26'd0, window_bins[TRACK_BINS+3:1]};
    end
  end

  assign window = window_bins[TRACK_BINS-1:0];

  // fixed delay from the last group to the tracker start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settling <= 1'b0;
      window_ready <= 1'b0;
    end else begin
      if (last_group) begin
        settling <= 1'b1;
      end else if (settle_count == 3'd0) begin
        settling <= 1'b0;
      end
      window_ready <= settling & (settle_count == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (last_group) begin
      settle_count <= 3'(SETTLE - 1);
    end else if (settling) begin
      settle_count <= settle_count - 3'd1;
    end
  end

  // sum and peak
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_last <= 1'b0;
      s2_valid <= 1'b0;
      s2_last <= 1'b0;
    end else begin
      s1_valid <= magnitude_valid;
      s1_last <= last_group;
      s2_valid <= s1_valid;
      s2_last <= s1_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      pair_sum[p] <= {1'b0, magnitude[2 * p]} + {1'b0, magnitude[2 * p + 1]};
      if (magnitude[2 * p + 1] > magnitude[2 * p]) begin
        pair_max[p] <= magnitude[2 * p + 1];
      end else begin
        pair_max[p] <= magnitude[2 * p];
      end
    end
    group_sum <= {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
    if (pair_max[1] > pair_max[0]) begin
      group_max <= pair_max[1];
    end else begin
      group_max <= pair_max[0];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      peak <= '0;
    end else if (s2_valid & (group_max > peak)) begin
      peak <= group_max;
    end
  end

  // mean by restoring division of sum / 16 by window_code + 1, then the scale multiply
  assign divisor = {1'b0, window_code} + 6'd1;
  assign partial = {remainder, sum[34]};
  assign quotient_bit = partial >= divisor;
  assign mean = sum[29:4];

  always_ff @(posedge clk) begin
    if (start) begin
      sum <= '0;
    end else if (s2_valid) begin
      sum <= sum + 35'(group_sum);
    end else if (calc_state == CALC_DIVIDE) begin
      sum[34:4] <= {sum[33:4], quotient_bit};
    end
  end

  always_ff @(posedge clk) begin
    if (calc_state != CALC_DIVIDE) begin
      remainder <= '0;
    end else if (quotient_bit) begin
      remainder <= 5'(partial - divisor);
    end else begin
      remainder <= partial[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calc_state <= CALC_IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (calc_state)
        CALC_IDLE: begin
          if (s2_last) begin
            calc_state <= CALC_DIVIDE;
          end
        end
        CALC_DIVIDE: begin
          if (step == 5'd30) begin
            calc_state <= CALC_WAIT;
          end
        end
        CALC_WAIT: begin
          if (report_seen | report_taken) begin
            calc_state <= CALC_MULTIPLY;
          end
        end
        default: begin
          if (step == 5'd7) begin
            calc_state <= CALC_IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((calc_state == CALC_IDLE) | (calc_state == CALC_WAIT)) begin
      step <= '0;
    end else begin
      step <= step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      report_seen <= 1'b0;
    end else if (report_taken) begin
      report_seen <= 1'b1;
    end
  end

  assign product_base = (step == 5'd0) ? 34'd0 : {product[32:0], 1'b0};

  always_ff @(posedge clk) begin
    if (calc_state == CALC_MULTIPLY) begin
      product <= product_base + (scale[3'd7 - step[2:0]] ? 34'(mean) : 34'd0);
    end
  end

  assign threshold = product[33:4];

endmodule
