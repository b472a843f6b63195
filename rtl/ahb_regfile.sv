// AHB-Lite register file on hclk: settings, status and the channel event counters.
// Accesses complete without wait states, and unmapped or non-word accesses get the two-cycle ERROR
// response. The first hclk edge after hresetn rises still looks like reset to every synchronized flop,
// so the address phase lands in registers without reset and a write wins over the synchronous reset.
// An access presented in the cycle in which hresetn rises is then served like any other: a legal one
// in its only data cycle, an illegal one with the two-cycle ERROR. first_n, from a flop beside the
// hclk reset synchronizer's chain, enables the response and the writes: it falls at once with
// hresetn, so the registers without reset have no effect while hresetn is low.
module ahb_regfile #(
  parameter int          CHANNELS = 8,
  parameter logic [31:0] IDENTITY = 32'h4650_5401,
  parameter logic [4:0]  WINDOW_RESET = 5'd31,
  parameter logic [15:0] PULSES_RESET = 16'd63,
  parameter logic [3:0]  SHIFT_RESET = 4'd4,
  parameter logic [7:0]  SCALE_RESET = 8'h40
) (
  input  logic                   hclk,
  input  logic                   reset_n,
  input  logic                   first_n,

  input  logic                   hsel,
  input  logic [11:0]            haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]             htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]            hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   hready,
  output logic                   hreadyout,
  output logic [31:0]            hrdata,
  output logic                   hresp,

  output logic                   global_enable,
  output logic [4:0]             window_code,
  output logic [15:0]            pulses_code,
  output logic [CHANNELS-1:0]    channel_enable,
  output logic [CHANNELS-1:0]    profile_enable,
  output logic [4*CHANNELS-1:0]  channel_shift,
  output logic [8*CHANNELS-1:0]  channel_scale,
  output logic                   settings_written,

  input  logic                   snapshot_valid,
  input  logic                   transfer_pending,
  input  logic                   core_in_reset,
  input  logic                   armed,
  input  logic                   running,
  input  logic [CHANNELS-1:0]    locked,
  input  logic [16*CHANNELS-1:0] frame_count,
  input  logic [16*CHANNELS-1:0] overrun_count,
  input  logic [16*CHANNELS-1:0] drop_count
);

  // Word offsets
  localparam logic [9:0] INDEX_ID = 10'h000;
  localparam logic [9:0] INDEX_CONTROL = 10'h001;
  localparam logic [9:0] INDEX_WINDOW = 10'h002;
  localparam logic [9:0] INDEX_PULSES = 10'h003;
  localparam logic [9:0] INDEX_CH_ENABLE = 10'h004;
  localparam logic [9:0] INDEX_PROFILE = 10'h005;
  localparam logic [9:0] INDEX_STATUS = 10'h006;
  localparam logic [4:0] CHANNEL_BLOCK = 5'b00010;
  localparam logic [1:0] CHANNEL_CONFIG = 2'd0;
  localparam logic [1:0] CHANNEL_FRAMES = 2'd1;
  localparam logic [1:0] CHANNEL_OVERRUNS = 2'd2;
  localparam logic [1:0] CHANNEL_DROPS = 2'd3;

  // Address phase, no reset
  logic       access_valid;
  logic       access_write;
  logic [9:0] access_index;
  logic       access_word;
  logic       access_in_reset;

  always_ff @(posedge hclk) begin
    if (hready) begin
      access_valid <= hsel & htrans[1];
      access_write <= hwrite;
      access_index <= haddr[11:2];
      access_word <= hsize == 3'b010 && haddr[1:0] == 2'b00;
    end
  end

  // An address phase taken while the synchronized reset is still low. The master drives IDLE
  // while hresetn is low, so this marks the access at the first hclk edge after hresetn rises.
  always_ff @(posedge hclk) begin
    access_in_reset <= ~reset_n & hready & hsel & htrans[1];
  end

  // Decode
  logic       global_block;
  logic       channel_block;
  logic       access_ok;
  logic [2:0] channel;
  logic [1:0] field;

  assign global_block = access_index[9:3] == 7'd0 && access_index[2:0] != 3'd7;
  assign channel_block = access_index[9:5] == CHANNEL_BLOCK;
  assign access_ok = access_word & (global_block | channel_block);
  assign channel = access_index[4:2];
  assign field = access_index[1:0];

  // Data phase
  logic respond;
  logic error_second;
  logic error_first;
  logic write_enable;

  // The response follows the access out of reset and after the address phase at the first edge
  // after hresetn. first_n falls at once with hresetn, also within a data cycle, so at every hclk
  // edge while hresetn is low hreadyout is high, hresp low and no write takes effect, whatever the
  // registers without reset hold.
  assign respond = first_n & (reset_n | access_in_reset);
  assign error_first = respond & access_valid & ~access_ok & ~error_second;
  assign write_enable = first_n & access_valid & access_ok & access_write;
  assign hreadyout = ~error_first;
  assign hresp = respond & access_valid & ~access_ok;

  // No reset: the second cycle of an ERROR from the first edge after hresetn comes at an edge
  // that still sees the synchronized reset. error_first is low in reset, which clears it.
  always_ff @(posedge hclk) begin
    error_second <= error_first;
  end

  // Settings registers, a write wins over the reset
  always_ff @(posedge hclk) begin
    if (write_enable) begin
      case (access_index)
        INDEX_CONTROL: global_enable <= hwdata[0];
        INDEX_WINDOW: window_code <= hwdata[4:0];
        INDEX_PULSES: pulses_code <= hwdata[15:0];
        INDEX_CH_ENABLE: channel_enable <= hwdata[CHANNELS-1:0];
        INDEX_PROFILE: profile_enable <= hwdata[CHANNELS-1:0];
        default: ;
      endcase
    end else if (!reset_n) begin
      global_enable <= 1'b0;
      window_code <= WINDOW_RESET;
      pulses_code <= PULSES_RESET;
      channel_enable <= '0;
      profile_enable <= '0;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic       select;
    logic [3:0] shift;
    logic [7:0] scale;

    assign select = write_enable & channel_block & channel == 3'(c) & field == CHANNEL_CONFIG;

    always_ff @(posedge hclk) begin
      if (select) begin
        shift <= hwdata[3:0];
        scale <= hwdata[15:8];
      end else if (!reset_n) begin
        shift <= SHIFT_RESET;
        scale <= SCALE_RESET;
      end
    end

    assign channel_shift[4*c +: 4] = shift;
    assign channel_scale[8*c +: 8] = scale;
  end

  // Any write to a settings register makes the set dirty, even with an unchanged value
  always_comb begin
    settings_written = 1'b0;
    if (write_enable) begin
      if (channel_block) begin
        settings_written = field == CHANNEL_CONFIG;
      end else begin
        settings_written = access_index != INDEX_ID && access_index != INDEX_STATUS;
      end
    end
  end

  // Read data
  logic [31:0] status_word;
  logic [31:0] channel_word;

  // Fields from the snapshot read zero until a snapshot has arrived
  assign status_word = {16'd0, locked & {CHANNELS{snapshot_valid}}, 4'd0, running & snapshot_valid,
                        armed & snapshot_valid, core_in_reset, transfer_pending};

  always_comb begin
    case (field)
      CHANNEL_CONFIG: channel_word = {16'd0, channel_scale[8*channel +: 8], 4'd0, channel_shift[4*channel +: 4]};
      CHANNEL_FRAMES: channel_word = {16'd0, frame_count[16*channel +: 16] & {16{snapshot_valid}}};
      CHANNEL_OVERRUNS: channel_word = {16'd0, overrun_count[16*channel +: 16] & {16{snapshot_valid}}};
      CHANNEL_DROPS: channel_word = {16'd0, drop_count[16*channel +: 16] & {16{snapshot_valid}}};
    endcase
  end

  always_comb begin
    hrdata = '0;
    if (channel_block) begin
      hrdata = channel_word;
    end else begin
      case (access_index)
        INDEX_ID: hrdata = IDENTITY;
        INDEX_CONTROL: hrdata = {31'd0, global_enable};
        INDEX_WINDOW: hrdata = {27'd0, window_code};
        INDEX_PULSES: hrdata = {16'd0, pulses_code};
        INDEX_CH_ENABLE: hrdata = {{(32-CHANNELS){1'b0}}, channel_enable};
        INDEX_PROFILE: hrdata = {{(32-CHANNELS){1'b0}}, profile_enable};
        INDEX_STATUS: hrdata = status_word;
        default: ;
      endcase
    end
  end

endmodule
