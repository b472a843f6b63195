// Integrates two range bins per beat into the active accumulator bank.
// A beat reads its word, adds both samples and writes the word back three edges after the read,
// while pulse 0 of a frame writes the samples alone, so a bank never needs clearing. The bank tag
// and the accepted frame end travel with the beat. The read address registers are shared with the
// dump, which always reads the bank that is not being integrated.
module pulse_integrator (
  input  logic             clk,
  input  logic             rst_n,

  // beat at A0
  input  logic             beat_write,
  input  logic             beat_first,
  input  logic             beat_bank,
  input  logic             beat_end,
  input  logic [7:0]       beat_word,
  input  logic [19:0]      beat_samples,

  // dump read request
  input  logic             dump_read,
  input  logic             dump_bank,
  input  logic [6:0]       dump_address,

  // accumulator macros, index {bank, parity}
  output logic [3:0]       acc_ren,
  output logic [3:0][6:0]  acc_raddr,
  input  logic [3:0][63:0] acc_rdata,
  output logic [3:0][63:0] acc_read_data,
  output logic [3:0]       acc_wen,
  output logic [6:0]       acc_waddr,
  output logic [63:0]      acc_wdata,

  output logic             last_write
);

  logic [3:0]  integrate_read;
  logic [3:0]  dump_select;

  logic        a1_write;
  logic        a1_end;
  logic        a1_first;
  logic [1:0]  a1_macro;
  logic [6:0]  a1_address;
  logic [19:0] a1_samples;

  logic        a2_write;
  logic        a2_end;
  logic        a2_first;
  logic [1:0]  a2_macro;
  logic [6:0]  a2_address;
  logic [19:0] a2_samples;

  logic        a3_write;
  logic        a3_end;
  logic        a3_first;
  logic [1:0]  a3_macro;
  logic [6:0]  a3_address;
  logic [19:0] a3_samples;

  logic [63:0] word_read;
  logic [31:0] sample_low;
  logic [31:0] sample_high;
  logic [31:0] bin_low;
  logic [31:0] bin_high;

  // read requests per macro
  for (genvar m = 0; m < 4; m++) begin : g_request
    assign integrate_read[m] = beat_write & ~beat_first & (beat_bank == m[1]) & (beat_word[0] == m[0]);
    assign dump_select[m] = dump_read & (dump_bank == m[1]);
  end

  // A1 read address beside the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_ren <= '0;
      a1_write <= 1'b0;
      a1_end <= 1'b0;
    end else begin
      acc_ren <= integrate_read | dump_select;
      a1_write <= beat_write;
      a1_end <= beat_end;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      acc_raddr[m] <= dump_select[m] ? dump_address : beat_word[7:1];
    end
    a1_first <= beat_first;
    a1_macro <= {beat_bank, beat_word[0]};
    a1_address <= beat_word[7:1];
    a1_samples <= beat_samples;
  end

  // A2 macro access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_write <= 1'b0;
      a2_end <= 1'b0;
    end else begin
      a2_write <= a1_write;
      a2_end <= a1_end;
    end
  end

  always_ff @(posedge clk) begin
    a2_first <= a1_first;
    a2_macro <= a1_macro;
    a2_address <= a1_address;
    a2_samples <= a1_samples;
  end

  // A2 read data straight into flops beside the macros
  always_ff @(posedge clk) begin
    acc_read_data <= acc_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a3_write <= 1'b0;
      a3_end <= 1'b0;
    end else begin
      a3_write <= a2_write;
      a3_end <= a2_end;
    end
  end

  always_ff @(posedge clk) begin
    a3_first <= a2_first;
    a3_macro <= a2_macro;
    a3_address <= a2_address;
    a3_samples <= a2_samples;
  end

  // A3 adds
  assign word_read = acc_read_data[a3_macro];
  assign sample_low = {{22{a3_samples[9]}}, a3_samples[9:0]};
  assign sample_high = {{22{a3_samples[19]}}, a3_samples[19:10]};
  assign bin_low = a3_first ? sample_low : word_read[31:0] + sample_low;
  assign bin_high = a3_first ? sample_high : word_read[63:32] + sample_high;

  // A4 write registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_wen <= '0;
      last_write <= 1'b0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        acc_wen[m] <= a3_write & (a3_macro == 2'(m));
      end
      last_write <= a3_end;
    end
  end

  always_ff @(posedge clk) begin
    acc_waddr <= a3_address;
    acc_wdata <= {bin_high, bin_low};
  end

endmodule
