// Dumps an accumulator bank against the background, four bins per cycle.
// Each pair address is read from both bank macros and both background macros, the foreground
// (accumulator minus background, 6 fraction bits) gives the magnitude and the crossing flag of
// each bin, and the background moves towards the accumulator by foreground / 2^k, rounded half up.
// A LOAD dump reads the background as zero with k = 0, so it writes the accumulator itself.
module clutter_filter (
  input  logic             clk,
  input  logic             rst_n,

  // dump settings, stable from start to the last write
  input  logic             start,
  input  logic [4:0]       window_code,
  input  logic             bank,
  input  logic             load,
  input  logic             detect,
  input  logic [3:0]       shift,
  input  logic [29:0]      threshold,

  // accumulator bank, read through the integrator's ports
  output logic             dump_read,
  output logic [6:0]       dump_address,
  input  logic [3:0][63:0] acc_read_data,

  // background macros, index parity
  output logic             bg_ren,
  output logic [6:0]       bg_raddr,
  input  logic [1:0][63:0] bg_rdata,
  output logic             bg_wen,
  output logic [6:0]       bg_waddr,
  output logic [1:0][63:0] bg_wdata,
  output logic [1:0][63:0] bg_wmask,

  // magnitudes at D4
  output logic             magnitude_valid,
  output logic [3:0][25:0] magnitude,
  output logic [3:0]       crossing
);

  logic             access_valid;
  logic             read_valid;
  logic [1:0][63:0] bg_read_data;

  logic [3:0][31:0] acc_bin;
  logic [3:0][31:0] bg_bin;
  logic [3:0][32:0] minuend;
  logic [3:0][32:0] subtrahend;

  logic             difference_valid;
  logic [3:0][32:0] d3_foreground;
  logic [3:0][25:0] d3_negative_magnitude;
  logic [3:0][31:0] d3_background;

  logic [3:0][25:0] absolute;
  logic [3:0][25:0] bin_magnitude;
  logic [3:0][33:0] shifted;
  logic             threshold_small;

  logic [3:0][31:0] d4_step;
  logic [3:0]       d4_round;
  logic [3:0][31:0] d4_background;

  // The four half-word mask registers stay as separate flops with their fanout, because the
  // revised design feeds their D inputs from the D4 crossing flags by a layout ECO.
  (* keep *)
  logic [3:0]       background_mask;

  // D0 address counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_read <= 1'b0;
    end else if (start) begin
      dump_read <= 1'b1;
    end else if (dump_address == {window_code, 2'b11}) begin
      dump_read <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      dump_address <= '0;
    end else if (dump_read) begin
      dump_address <= dump_address + 7'd1;
    end
  end

  // D1 background read address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bg_ren <= 1'b0;
      access_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      bg_ren <= dump_read;
      access_valid <= bg_ren;
      read_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    bg_raddr <= dump_address;
  end

  // D2 read data beside the macros
  always_ff @(posedge clk) begin
    bg_read_data <= bg_rdata;
  end

  // D3 foreground and its negation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= read_valid;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_difference
    assign acc_bin[b] = bank ? acc_read_data[2 + b / 2][32 * (b % 2) +: 32]
                             : acc_read_data[b / 2][32 * (b % 2) +: 32];
    assign bg_bin[b] = load ? 32'd0 : bg_read_data[b / 2][32 * (b % 2) +: 32];
    assign minuend[b] = {acc_bin[b][26:0], 6'd0};
    assign subtrahend[b] = {bg_bin[b][31], bg_bin[b]};

    always_ff @(posedge clk) begin
      d3_foreground[b] <= minuend[b] - subtrahend[b];
      d3_negative_magnitude[b] <= 26'((subtrahend[b] - minuend[b]) >> 6);
      d3_background[b] <= bg_bin[b];
    end
  end

  // D4 magnitudes, crossings and shifted foreground
  assign threshold_small = threshold[29:26] == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
    end else begin
      magnitude_valid <= difference_valid;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_magnitude
    assign absolute[b] = d3_foreground[b][32] ? d3_negative_magnitude[b] : d3_foreground[b][31:6];
    assign bin_magnitude[b] = load ? 26'd0 : absolute[b];

    assign shifted[b] = $signed({d3_foreground[b], 1'b0}) >>> shift;

    always_ff @(posedge clk) begin
      magnitude[b] <= bin_magnitude[b];
      crossing[b] <= detect & threshold_small & (bin_magnitude[b] > threshold[25:0]);
      d4_step[b] <= shifted[b][32:1];
      d4_round[b] <= shifted[b][0];
      d4_background[b] <= d3_background[b];
    end
  end

  // D5 new background with its write mask
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bg_wen <= 1'b0;
    end else begin
      bg_wen <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      bg_waddr <= '0;
    end else if (bg_wen) begin
      bg_waddr <= bg_waddr + 7'd1;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_background
    always_ff @(posedge clk) begin
      bg_wdata[b / 2][32 * (b % 2) +: 32] <= d4_background[b] + d4_step[b] + 32'(d4_round[b]);
    end

    assign bg_wmask[b / 2][32 * (b % 2) +: 32] = {32{background_mask[b]}};
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      background_mask <= '0;
    end else begin
      background_mask <= '1;
    end
  end

endmodule
