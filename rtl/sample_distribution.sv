// Sample bus and settings fan-out from the pins and the timebase to the eight partitions.
// The timebase sits at the east end, so its beat fields travel west through a tree of
// registers (trunk, two halves, four quarters) that is equally deep for every channel. Each
// channel's samples wait in a local delay line of the same depth below its own partition, so
// that a beat's samples and its timebase fields reach the partition in the same cycle. The
// last register of every path is the partition's input register in the top.
module sample_distribution #(
  parameter int CHANNELS = 8
) (
  input  logic                   clk,

  input  logic                   smp_valid,
  input  logic [20*CHANNELS-1:0] smp_data,
  output logic                   sample_valid,

  input  logic                   beat_valid,
  input  logic [7:0]             tb_word,
  input  logic                   tb_first_pulse,
  input  logic                   tb_last_pulse,
  input  logic [4:0]             tb_window,
  input  logic                   tb_restart,
  input  logic [15:0]            tb_frame,

  input  logic [CHANNELS-1:0]    channel_enable,
  input  logic [CHANNELS-1:0]    profile_enable,
  input  logic [4*CHANNELS-1:0]  channel_shift,
  input  logic [8*CHANNELS-1:0]  channel_scale,

  output logic [CHANNELS-1:0]    part_smp_valid,
  output logic [20*CHANNELS-1:0] part_smp_data,
  output logic [8*CHANNELS-1:0]  part_tb_word,
  output logic [CHANNELS-1:0]    part_tb_first_pulse,
  output logic [CHANNELS-1:0]    part_tb_last_pulse,
  output logic [5*CHANNELS-1:0]  part_tb_window,
  output logic [CHANNELS-1:0]    part_tb_restart,
  output logic [16*CHANNELS-1:0] part_tb_frame,
  output logic [CHANNELS-1:0]    part_cfg_enable,
  output logic [CHANNELS-1:0]    part_cfg_profile_enable,
  output logic [4*CHANNELS-1:0]  part_cfg_shift,
  output logic [8*CHANNELS-1:0]  part_cfg_scale
);

  // Pin register, timebase, trunk, half, quarter and partition input register
  localparam int SAMPLE_STAGES = 6;
  localparam int BEAT_WIDTH = 33;
  localparam int CONFIG_WIDTH = 14;

  // Valid pin register, read by the timebase
  always_ff @(posedge clk) begin
    sample_valid <= smp_valid;
  end

  // Beat tree
  logic [BEAT_WIDTH-1:0] beat;
  logic [BEAT_WIDTH-1:0] trunk;
  logic [BEAT_WIDTH-1:0] half [2];
  logic [BEAT_WIDTH-1:0] quarter [4];

  assign beat = {beat_valid, tb_window, tb_restart, tb_frame, tb_word, tb_first_pulse, tb_last_pulse};

  always_ff @(posedge clk) begin
    trunk <= beat;
  end

  // The copies of one level are placed apart along the spine, so keep synthesis from merging them
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [BEAT_WIDTH-1:0] beat_half;

    (* keep *)
    always_ff @(posedge clk) begin
      beat_half <= trunk;
    end

    assign half[h] = beat_half;
  end

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    logic [BEAT_WIDTH-1:0] beat_quarter;

    (* keep *)
    always_ff @(posedge clk) begin
      beat_quarter <= half[q/2];
    end

    assign quarter[q] = beat_quarter;
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    // Beat fields, taken from the quarter above this partition
    logic [BEAT_WIDTH-1:0] beat_input;

    (* keep *)
    always_ff @(posedge clk) begin
      beat_input <= quarter[c/2];
    end

    assign {part_smp_valid[c], part_tb_window[5*c +: 5], part_tb_restart[c], part_tb_frame[16*c +: 16],
            part_tb_word[8*c +: 8], part_tb_first_pulse[c], part_tb_last_pulse[c]} = beat_input;

    // Samples, from the pin register to the partition input register
    logic [19:0] sample_delay [SAMPLE_STAGES];

    always_ff @(posedge clk) begin
      sample_delay[0] <= smp_data[20*c +: 20];
      for (int s = 1; s < SAMPLE_STAGES; s++) begin
        sample_delay[s] <= sample_delay[s-1];
      end
    end

    assign part_smp_data[20*c +: 20] = sample_delay[SAMPLE_STAGES-1];

    // Channel settings, one register for about every two partitions of distance from the east end
    localparam int CONFIG_STAGES = (CHANNELS - 1 - c) / 2 + 1;
    logic [CONFIG_WIDTH-1:0] config_delay [CONFIG_STAGES];

    always_ff @(posedge clk) begin
      config_delay[0] <= {channel_scale[8*c +: 8], channel_shift[4*c +: 4], profile_enable[c], channel_enable[c]};
      for (int s = 1; s < CONFIG_STAGES; s++) begin
        config_delay[s] <= config_delay[s-1];
      end
    end

    assign {part_cfg_scale[8*c +: 8], part_cfg_shift[4*c +: 4], part_cfg_profile_enable[c],
            part_cfg_enable[c]} = config_delay[CONFIG_STAGES-1];
  end

endmodule
