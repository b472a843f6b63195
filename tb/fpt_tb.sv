// Self-checking top-level testbench of fpt_top, driven by the case scripts in tests/cases
module fpt_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Script opcodes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_SETTLE = 8'h03;
  localparam logic [7:0] OP_FRAME = 8'h04;
  localparam logic [7:0] OP_WAIT_BEAT = 8'h05;
  localparam logic [7:0] OP_WAIT_DRIVER = 8'h06;
  localparam logic [7:0] OP_EXPECT = 8'h07;
  localparam logic [7:0] OP_DRAIN = 8'h08;
  localparam logic [7:0] OP_COUNTERS = 8'h09;
  localparam logic [7:0] OP_TREADY = 8'h0A;
  localparam logic [7:0] OP_RESET = 8'h0B;
  localparam logic [7:0] OP_CLOCK = 8'h0C;
  localparam logic [7:0] OP_DELAY = 8'h0D;
  localparam logic [7:0] OP_ABORT = 8'h0E;
  localparam logic [7:0] OP_LOSE = 8'h0F;
  localparam logic [7:0] OP_SEQUENCE = 8'h10;
  localparam logic [7:0] OP_HOLD_RESET = 8'h11;
  localparam logic [7:0] OP_MEASURE = 8'h12;
  localparam logic [7:0] OP_PARAMS = 8'h13;
  localparam logic [7:0] OP_NOTE = 8'h14;
  localparam logic [7:0] OP_PINS = 8'h15;
  localparam logic [7:0] OP_SPLIT = 8'h16;

  // Register offsets
  localparam logic [11:0] REG_STATUS = 12'h018;

  // Minimum reset lengths, in cycles of the reset's own clock
  localparam int CORE_RESET_MIN_CYCLES = 16;
  localparam int AHB_RESET_MIN_CYCLES = 4;

  // m_axis_tvalid is low from the third clk_core edge after rst_core_n falls. A counter
  // snapshot is refreshed about every 7 hclk cycles, so we wait a few refreshes.
  localparam int STREAM_RESET_CYCLES = 3;
  localparam int SNAPSHOT_AGE_CYCLES = 32;

  localparam int SCRIPT_DEPTH = 1 << 18;
  localparam int MAX_ERRORS = 12;
  localparam real HCLK_PERIOD_NS = 2.5;

  // Pins
  logic         clk_core;
  logic         rst_core_n;
  logic [159:0] smp_data;
  logic         smp_valid;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         scan_en;
  logic         test_mode;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  // hready comes from the bus, which another slave may drive
  logic hready_forced;
  logic hready_force_value;

  assign hready = hready_forced ? hready_force_value : hreadyout;

  fpt_top dut (
    .smp_data      (smp_data),
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .smp_valid     (smp_valid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  int          core_reset_cycles;
  int          ahb_reset_cycles;
  string       test_name;
  int          seed;
  real         core_period_ns;
  logic [63:0] script [SCRIPT_DEPTH];
  int          error_count;
  int          max_errors;
  bit          finished;
  int          track_bins;

  // Clocks
  bit core_clock_enable;
  int core_cycle;
  int hclk_cycle;

  // clk_core starts once the main block has read its period
  initial begin
    clk_core = 1'b0;
    #(0.05);
    forever begin
      #(core_period_ns / 2.0);
      if (core_clock_enable) begin
        clk_core = ~clk_core;
      end else begin
        clk_core = 1'b0;
      end
    end
  end

  initial begin
    hclk = 1'b0;
    #(0.37);
    forever begin
      #(HCLK_PERIOD_NS / 2.0);
      hclk = ~hclk;
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge hclk) begin
    hclk_cycle <= hclk_cycle + 1;
  end

  // Random numbers (xorshift), one state per process
  logic [63:0] driver_random;
  logic [63:0] tready_random;
  logic [63:0] misc_random;

  function automatic logic [31:0] next_random(inout logic [63:0] state);
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  // Error handling
  task automatic fail(input string message);
    if (finished) begin
      return;
    end
    error_count++;
    $display("[%0.1f ns] ERROR %s", $realtime, message);
    if (error_count >= max_errors) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL (%0d errors)", error_count);
      end
      $finish;
    end
  endtask

  // Sample synthesis, mirrored by the case generator
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value ^ (value >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [9:0] echo_sample(input logic [63:0] shape, input logic [63:0] step,
                                             input logic [31:0] frame_mix, input int channel,
                                             input int pulse, input int bin);
    int value;
    int clutter_amplitude;
    int amplitude;
    int width_log2;
    int width;
    int distance;
    int part;
    int noise_bits;
    logic [31:0] hash;

    value = 0;

    // static clutter
    clutter_amplitude = int'(shape[55:48]);
    if (clutter_amplitude != 0) begin
      hash = mix32(mix32(32'(bin)) ^ {16'h0, shape[47:32]});
      value += ((int'(hash[8:0]) - 256) * clutter_amplitude) >>> 8;
    end

    // triangular echo
    amplitude = int'($signed(shape[25:16]));
    width_log2 = int'(shape[29:26]);
    width = 64 << width_log2;
    distance = bin * 64 - int'(shape[14:0]);
    if (distance < 0) begin
      distance = -distance;
    end
    if (amplitude != 0 && distance < width) begin
      part = ((amplitude < 0 ? -amplitude : amplitude) * (width - distance)) >>> (6 + width_log2);
      value += amplitude < 0 ? -part : part;
    end

    // flat return over a range of bins
    if (bin >= int'(step[9:0]) && bin < int'(step[19:10])) begin
      value += int'($signed(step[29:20]));
    end

    // noise
    noise_bits = int'(shape[59:56]);
    if (noise_bits != 0) begin
      hash = mix32(32'((pulse << 12) | (channel << 9) | bin) ^ frame_mix);
      value += int'(hash & ((32'd1 << noise_bits) - 1)) - (1 << (noise_bits - 1));
    end

    if (value > 511) begin
      value = 511;
    end
    if (value < -512) begin
      value = -512;
    end
    return 10'(value);
  endfunction

  // Sample driver state
  int          frame_queue [$];
  int          core_reset_age;
  bit          driver_active;
  int          driver_pc;
  int          driver_record;
  int          driver_beat;
  int          driver_end_beat;
  int          driver_total_beats;
  int          driver_half_window;
  int          driver_stall;
  int          driver_idle_left;
  int          driver_gap;
  logic [31:0] driver_frame_mix;
  bit          driver_garbage;
  int          garbage_idles;
  int          garbage_count;
  bit          armed_seen;
  int          records_done;
  int          burst_frame;
  int          frame_end_cycle [int];
  bit          frame_reported [int];
  int          beats_sent;
  int          measure_first_cycle;
  int          measure_last_cycle;
  int          measure_beats;
  int          measure_window_bins;
  bit          measure_pulses;

  task automatic driver_idle_cycle();
    smp_valid = 1'b0;
    for (int i = 0; i < 5; i++) begin
      smp_data[32*i +: 32] = next_random(driver_random);
    end
  endtask

  task automatic driver_start_part();
    logic [63:0] head;
    logic [63:0] range;

    driver_pc = frame_queue.pop_front();
    head = script[driver_pc];
    range = script[driver_pc + 1];
    driver_record = int'(script[driver_pc + 18][31:0]);
    driver_half_window = 8 * (int'(head[4:0]) + 1);
    driver_total_beats = driver_half_window * (int'(head[21:6]) + 1);
    driver_stall = int'(head[39:32]);
    driver_gap = int'(head[31:22]);
    driver_frame_mix = mix32({16'h0, head[55:40]});
    driver_beat = int'(range[31:0]);
    driver_end_beat = int'(range[63:32]);
    driver_idle_left = 0;
    if (head[5]) begin
      // A burst starts only after STATUS.armed was read and after an idle cycle
      if (!armed_seen) begin
        fail($sformatf("case error: burst of frame record %0d without reading STATUS.armed", driver_record));
      end
      armed_seen = 1'b0;
      driver_idle_left = 1 + int'(next_random(driver_random) % 3);
      burst_frame = 0;
      frame_end_cycle.delete();
      frame_reported.delete();
    end
    driver_active = 1'b1;
  endtask

  task automatic driver_beat_cycle();
    logic [63:0] shape;
    logic [63:0] step;
    int          pulse;
    int          word;

    pulse = driver_beat / driver_half_window;
    word = driver_beat % driver_half_window;
    for (int c = 0; c < 8; c++) begin
      shape = script[driver_pc + 2 + 2 * c];
      step = script[driver_pc + 3 + 2 * c];
      smp_data[20*c +: 10] = echo_sample(shape, step, driver_frame_mix, c, pulse, 2 * word);
      smp_data[20*c + 10 +: 10] = echo_sample(shape, step, driver_frame_mix, c, pulse, 2 * word + 1);
    end
    smp_valid = 1'b1;
    beats_sent++;

    if (measure_pulses && driver_half_window * 2 == measure_window_bins) begin
      if (measure_beats == 0) begin
        measure_first_cycle = core_cycle;
      end
      measure_last_cycle = core_cycle;
      measure_beats++;
    end

    driver_beat++;
    if (driver_beat == driver_end_beat) begin
      driver_active = 1'b0;
      records_done = driver_record + 1;
      if (driver_end_beat == driver_total_beats) begin
        frame_end_cycle[burst_frame & 32'hFFFF] = core_cycle;
        frame_reported[burst_frame & 32'hFFFF] = 1'b0;
        burst_frame++;
      end
    end
  endtask

  // The driver changes its pins at the falling edge, so the rising edge samples them
  initial begin
    smp_valid = 1'b0;
    smp_data = '0;
    forever begin
      @(negedge clk_core);
      if (driver_garbage) begin
        // Modes 1 and 2 leave one cycle in four idle, always or only up to 7 cycles after
        // rst_core_n rises. The timebase is then out of reset but still disabled, because the
        // settings reach it no earlier than 11 cycles after the release.
        garbage_count++;
        if (!rst_core_n) begin
          core_reset_age = 0;
        end else if (core_reset_age < 1000) begin
          core_reset_age++;
        end
        smp_valid = garbage_count % 4 != 0
                    || garbage_idles == 0
                    || (garbage_idles == 2 && core_reset_age > 7);
        for (int i = 0; i < 5; i++) begin
          smp_data[32*i +: 32] = next_random(driver_random);
        end
      end else begin
        if (!driver_active && frame_queue.size() != 0) begin
          driver_start_part();
        end
        if (!driver_active) begin
          driver_idle_cycle();
        end else if (driver_idle_left > 0) begin
          driver_idle_left--;
          driver_idle_cycle();
        end else if (driver_gap > 0 && driver_beat == driver_total_beats - 1) begin
          driver_gap--;
          driver_idle_cycle();
        end else if (driver_stall != 0 && int'(next_random(driver_random) % 256) < driver_stall) begin
          driver_idle_cycle();
        end else begin
          driver_beat_cycle();
        end
      end
    end
  end

  task automatic driver_abort(input bit garbage, input int idles);
    frame_queue.delete();
    driver_active = 1'b0;
    driver_garbage = garbage;
    garbage_idles = idles;
  endtask

  // Stream ready
  int  tready_mode;
  int  tready_probability;
  bit  tready_always_high;

  initial begin
    m_axis_tready = 1'b1;
    forever begin
      @(negedge clk_core);
      case (tready_mode)
        0: m_axis_tready = 1'b1;
        1: m_axis_tready = int'(next_random(tready_random) % 256) < tready_probability;
        default: m_axis_tready = 1'b0;
      endcase
      if (!m_axis_tready) begin
        tready_always_high = 1'b0;
      end
    end
  end

  // Stream checker
  int          expect_queue [8][$];
  int          dropped_reports [8];
  int          lost_reports [8];
  int          received_reports [8];
  bit          lose_marked [int];
  bit          in_packet;
  int          packet_pc;
  int          packet_channel;
  int          packet_index;
  int          packet_words;
  int          last_accept_cycle;
  bit          hold_pending;
  logic [64:0] hold_word;
  bit          measure_latency;
  int          latency_max;
  int          latency_count;
  int          core_reset_low_cycles;
  int          stream_reset_seen;

  function automatic string decode_header(input logic [63:0] word);
    return $sformatf("ch %0d frame %0d crossing %0d det %0d lock %0d restart %0d held %0d prof %0d learn %0d tau %0d.%0d",
                     word[63:61], word[47:32], word[8:0], word[9], word[10], word[11], word[12], word[13],
                     word[14], word[30:22], word[21:16]);
  endfunction

  // Two expectations for one frame stand for the old and the new channel settings of a frame that
  // started while a set was on its way to the partitions. The header picks one, and the choices of
  // the channels are kept per frame number for the order check.
  bit [7:0]    alternative_seen [int];
  bit [7:0]    alternative_new [int];

  task automatic skip_expectation(input int channel, input int pc, input string why);
    if (script[pc][52]) begin
      dropped_reports[channel]++;
    end else if (script[pc][51] || lose_marked.exists(pc)) begin
      lost_reports[channel]++;
    end else begin
      fail($sformatf("report of channel %0d frame %0d %s", channel, script[pc][47:32], why));
    end
    void'(expect_queue[channel].pop_front());
    if (script[pc][50]) begin
      void'(expect_queue[channel].pop_front());
    end
  endtask

  task automatic start_packet(input logic [63:0] word);
    int channel;
    int frame;
    int pc;
    int second;

    channel = int'(word[63:61]);
    frame = int'(word[47:32]);
    packet_pc = -1;
    while (expect_queue[channel].size() != 0) begin
      pc = expect_queue[channel][0];
      if (int'(script[pc][47:32]) == frame) begin
        packet_pc = expect_queue[channel].pop_front();
        if (script[pc][50]) begin
          second = expect_queue[channel].pop_front();
          if (!alternative_seen.exists(frame)) begin
            alternative_seen[frame] = '0;
            alternative_new[frame] = '0;
          end
          alternative_seen[frame][channel] = 1'b1;
          if (word === script[second + 1]) begin
            packet_pc = second;
            alternative_new[frame][channel] = 1'b1;
          end
        end
        break;
      end
      skip_expectation(channel, pc, $sformatf("missing, frame %0d arrived (%s)", frame, decode_header(word)));
    end
    if (packet_pc < 0) begin
      fail($sformatf("unexpected report: %s", decode_header(word)));
    end
    in_packet = 1'b1;
    packet_channel = channel;
    packet_index = 0;
    packet_words = packet_pc < 0 ? 0 : int'(script[packet_pc][7:0]);

    if (measure_latency && frame_end_cycle.exists(frame) && !frame_reported[frame]) begin
      frame_reported[frame] = 1'b1;
      latency_count++;
      if (core_cycle - frame_end_cycle[frame] > latency_max) begin
        latency_max = core_cycle - frame_end_cycle[frame];
      end
    end
  endtask

  task automatic accept_word(input logic [63:0] word, input logic last);
    logic [63:0] expected;

    if (!in_packet) begin
      start_packet(word);
    end
    if (packet_pc >= 0) begin
      if (packet_index >= packet_words) begin
        fail($sformatf("channel %0d frame %0d: word %0d past the packet end of %0d words",
                       packet_channel, script[packet_pc][47:32], packet_index, packet_words));
      end else begin
        expected = script[packet_pc + 1 + packet_index];
        if (word !== expected) begin
          if (packet_index == 0) begin
            fail($sformatf("channel %0d frame %0d word 0: got %016h (%s), expected %016h (%s)",
                           packet_channel, script[packet_pc][47:32], word, decode_header(word),
                           expected, decode_header(expected)));
          end else begin
            fail($sformatf("channel %0d frame %0d word %0d: got %016h, expected %016h",
                           packet_channel, script[packet_pc][47:32], packet_index, word, expected));
          end
        end
        if (last !== (packet_index == packet_words - 1)) begin
          fail($sformatf("channel %0d frame %0d: tlast %0d on word %0d of %0d",
                         packet_channel, script[packet_pc][47:32], last, packet_index, packet_words));
        end
      end
    end
    packet_index++;
    if (last) begin
      if (packet_pc >= 0) begin
        received_reports[packet_channel]++;
      end
      in_packet = 1'b0;
    end
  endtask

  task automatic checker_flush();
    for (int c = 0; c < 8; c++) begin
      foreach (expect_queue[c][i]) begin
        if (!script[expect_queue[c][i]][50]) begin
          lost_reports[c]++;
        end
      end
      expect_queue[c].delete();
      dropped_reports[c] = 0;
    end
    lose_marked.delete();
    in_packet = 1'b0;
    hold_pending = 1'b0;
  endtask

  initial begin
    forever begin
      @(posedge clk_core);
      if (!rst_core_n) begin
        core_reset_low_cycles++;
        // Once the reset has reached the output stage nothing may be offered
        if (m_axis_tvalid) begin
          if (core_reset_low_cycles > STREAM_RESET_CYCLES) begin
            fail($sformatf("m_axis_tvalid still high %0d cycles into rst_core_n", core_reset_low_cycles));
          end
          if (core_reset_low_cycles > stream_reset_seen) begin
            stream_reset_seen = core_reset_low_cycles;
          end
        end
        in_packet = 1'b0;
        hold_pending = 1'b0;
      end else begin
        if (core_reset_low_cycles != 0 && m_axis_tvalid) begin
          fail("m_axis_tvalid high in the first cycle after rst_core_n");
        end
        core_reset_low_cycles = 0;

        // a word offered must stay until taken
        if (hold_pending) begin
          if (!m_axis_tvalid || {m_axis_tlast, m_axis_tdata} !== hold_word) begin
            fail($sformatf("stream word %016h withdrawn or changed before it was taken", hold_word[63:0]));
          end
        end
        hold_pending = m_axis_tvalid && !m_axis_tready;
        hold_word = {m_axis_tlast, m_axis_tdata};

        if (m_axis_tvalid && m_axis_tready) begin
          last_accept_cycle = core_cycle;
          accept_word(m_axis_tdata, m_axis_tlast);
        end
      end
    end
  end

  // AHB master, driving its pins at the falling edge of hclk
  localparam int MAX_ACCESSES = 64;

  int          access_count;
  logic [31:0] access_word [MAX_ACCESSES];
  logic [63:0] access_data [MAX_ACCESSES];
  logic [31:0] access_rdata [MAX_ACCESSES];
  bit          access_error [MAX_ACCESSES];
  int          access_waits [MAX_ACCESSES];
  bit          data_phase_ours;

  // Between transfers the bus carries IDLE, with hsel and the address left to chance
  task automatic ahb_idle();
    hsel = next_random(misc_random) % 4 == 0;
    htrans = 2'b00;
    haddr = 12'(next_random(misc_random));
    hwrite = next_random(misc_random) % 2 == 1;
    hsize = 3'(next_random(misc_random));
  endtask

  task automatic ahb_present(input int index);
    logic [31:0] word;

    word = access_word[index];
    hsel = ~word[19];
    case (word[29:28])
      2'd1: htrans = 2'b11;
      2'd2: htrans = 2'b01;
      default: htrans = 2'b10;
    endcase
    haddr = word[11:0];
    hsize = word[14:12];
    hwrite = word[15];
  endtask

  // Runs access_count accesses back to back. An access word may ask for idle cycles before its
  // address phase, or for cycles in which another slave holds hready low under it.
  task automatic ahb_sequence();
    int next_index;
    int data_index;
    int idle_left;
    int other_left;
    bit presented;
    bit bus_ready;
    bit error_first [MAX_ACCESSES];

    next_index = 0;
    data_index = -1;
    idle_left = int'(access_word[0][23:20]);
    other_left = int'(access_word[0][27:24]);
    for (int i = 0; i < access_count; i++) begin
      access_waits[i] = 0;
      error_first[i] = 1'b0;
    end

    forever begin
      // drive
      @(negedge hclk);
      data_phase_ours = data_index >= 0 && !access_word[data_index][19];
      if (data_index >= 0 && access_word[data_index][15]) begin
        hwdata = access_data[data_index][31:0];
      end else if (data_index < 0) begin
        hwdata = next_random(misc_random);
      end
      presented = next_index < access_count && idle_left == 0;
      if (presented) begin
        ahb_present(next_index);
      end else begin
        ahb_idle();
      end
      if (data_index < 0 && other_left > 0) begin
        hready_forced = 1'b1;
        hready_force_value = 1'b0;
      end else begin
        hready_forced = 1'b0;
      end

      // sample
      @(posedge hclk);
      bus_ready = hready;
      if (!bus_ready) begin
        if (data_index >= 0) begin
          access_waits[data_index]++;
          if (hresp) begin
            error_first[data_index] = 1'b1;
          end
          if (access_waits[data_index] > 64) begin
            fail($sformatf("AHB access to %03h never completed", access_word[data_index][11:0]));
            break;
          end
        end else if (other_left > 0) begin
          other_left--;
        end
        continue;
      end
      if (data_index >= 0) begin
        access_rdata[data_index] = hrdata;
        access_error[data_index] = hresp;
        if (hresp && !error_first[data_index]) begin
          fail($sformatf("AHB ERROR at %03h without its first cycle", access_word[data_index][11:0]));
        end
      end
      data_index = -1;
      if (presented) begin
        data_index = next_index;
        next_index++;
        if (next_index < access_count) begin
          idle_left = int'(access_word[next_index][23:20]);
          other_left = int'(access_word[next_index][27:24]);
        end
      end else if (idle_left > 0) begin
        idle_left--;
      end
      if (data_index < 0 && next_index >= access_count) begin
        break;
      end
    end

    @(negedge hclk);
    data_phase_ours = 1'b0;
    hready_forced = 1'b0;
    ahb_idle();
  endtask

  // Wait states allowed in the first access after hresetn
  localparam int FIRST_ACCESS_WAITS_MAX = 0;

  bit first_after_ahb_reset;

  task automatic check_accesses();
    logic [31:0] word;
    logic [31:0] mask;
    int          allowed;

    for (int i = 0; i < access_count; i++) begin
      word = access_word[i];
      mask = access_data[i][63:32];
      if (word[19]) begin
        continue;
      end
      if (access_error[i] != word[16]) begin
        fail($sformatf("AHB %s of %03h (hsize %0d): response %s, expected %s",
                       word[15] ? "write" : "read", word[11:0], word[14:12],
                       access_error[i] ? "ERROR" : "OKAY", word[16] ? "ERROR" : "OKAY"));
      end
      allowed = (word[17] || (i == 0 && first_after_ahb_reset)) ? FIRST_ACCESS_WAITS_MAX : 0;
      if (!access_error[i] && access_waits[i] > allowed) begin
        fail($sformatf("AHB %s of %03h took %0d wait states",
                       word[15] ? "write" : "read", word[11:0], access_waits[i]));
      end
      if (!word[15] && word[18] && !access_error[i]
          && ((access_rdata[i] ^ access_data[i][31:0]) & mask) != 0) begin
        fail($sformatf("AHB read of %03h: got %08h, expected %08h under mask %08h",
                       word[11:0], access_rdata[i], access_data[i][31:0], mask));
      end

      // STATUS with clk_core in reset also shows pending and no snapshot field
      if (!word[15] && word[11:0] == REG_STATUS && word[14:12] == 3'd2 && word[29:28] != 2'd2 && !access_error[i]
          && access_rdata[i][1] && (!access_rdata[i][0] || (access_rdata[i] & 32'h0000_FF0C) != 0)) begin
        fail($sformatf("STATUS %08h shows clk_core in reset without pending, or with a snapshot field",
                       access_rdata[i]));
      end
    end
  endtask

  task automatic ahb_single(input logic [31:0] word, input logic [63:0] data, output logic [31:0] rdata);
    access_count = 1;
    access_word[0] = word;
    access_data[0] = data;
    ahb_sequence();
    check_accesses();
    first_after_ahb_reset = 1'b0;
    rdata = access_rdata[0];
  endtask

  // Access word: address, hsize, write, ERROR expected, waits allowed, read data checked
  function automatic logic [31:0] access(input logic [11:0] address, input bit write, input bit check);
    logic [31:0] word;
    word = '0;
    word[11:0] = address;
    word[14:12] = 3'd2;
    word[15] = write;
    word[18] = check;
    return word;
  endfunction

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    ahb_single(access(address, 1'b1, 1'b0), {32'h0, data}, rdata);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_single(access(address, 1'b0, 1'b0), 64'h0, data);
  endtask

  // An idle slave answers OKAY with hreadyout high, also in reset. The pin is low from power-up
  // without a falling edge, so the first two edges of that reset are not checked.
  int ahb_reset_low_cycles;
  bit ahb_released_once;

  initial begin
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_reset_low_cycles++;
        if ((ahb_reset_low_cycles > 2 || ahb_released_once) && (!hreadyout || hresp)) begin
          fail($sformatf("hreadyout %0d hresp %0d during hresetn", hreadyout, hresp));
        end
      end else begin
        ahb_reset_low_cycles = 0;
        if (!data_phase_ours && (!hreadyout || hresp)) begin
          fail($sformatf("AHB slave not idle outside its data phase (hreadyout %0d hresp %0d)", hreadyout, hresp));
        end
      end
    end
  end

  // Scan outputs are tied low in the RTL
  always @(posedge clk_core) begin
    if (rst_core_n && hresetn && scan_out != '0) begin
      fail($sformatf("scan_out %03h", scan_out));
    end
  end

  // Poll STATUS until the settings transfer is done and the timebase is in the wanted state
  task automatic settle(input logic [7:0] flags);
    logic [31:0] status;
    int          tries;

    tries = 0;
    forever begin
      ahb_read(REG_STATUS, status);
      if (!status[0] && !status[1]
          && (!flags[0] || (status[2] && !status[3]))
          && (!flags[1] || (!status[2] && !status[3]))
          && (!flags[2] || status[3])) begin
        break;
      end
      tries++;
      if (tries > 400) begin
        fail($sformatf("STATUS %08h never settled (wanted flags %02h)", status, flags));
        break;
      end
      repeat (1 + int'(next_random(misc_random) % 3)) @(posedge hclk);
    end
    if (flags[0]) begin
      armed_seen = 1'b1;
    end
  endtask

  // Resets
  task automatic wait_ns(input real delay_ns);
    #(delay_ns);
  endtask

  function automatic real random_fraction();
    return real'(next_random(misc_random) % 1000) / 1000.0;
  endfunction

  task automatic core_reset_assert(input bit garbage, input bit idles);
    rst_core_n = 1'b0;
    driver_abort(garbage, idles ? 2 : 0);
    checker_flush();
  endtask

  // A reset pin falls in the low half of its own clock's cycle and rises in the high half after
  // exactly its minimum number of rising edges, so that no edge meets the pin's change.
  task automatic core_reset_pulse(input bit garbage, input bit idles);
    if (core_clock_enable) begin
      @(negedge clk_core);
      wait_ns(core_period_ns * (0.05 + 0.4 * random_fraction()));
    end
    core_reset_assert(garbage, idles);
    if (core_clock_enable) begin
      repeat (core_reset_cycles) @(posedge clk_core);
      wait_ns(core_period_ns * (0.05 + 0.4 * random_fraction()));
    end else begin
      wait_ns(real'(core_reset_cycles) * core_period_ns);
    end
    rst_core_n = 1'b1;
  endtask

  task automatic ahb_reset_assert();
    @(negedge hclk);
    wait_ns(HCLK_PERIOD_NS * (0.05 + 0.4 * random_fraction()));
    hresetn = 1'b0;
    hready_forced = 1'b1;
    hready_force_value = 1'b1;
  endtask

  // The data phase of an access whose address phase was presented in the cycle before, while
  // another slave held hready high
  task automatic first_access_data_phase(input string what);
    logic [31:0] word;
    int          waits;

    word = access_word[0];
    @(posedge hclk);
    @(negedge hclk);
    hready_forced = 1'b0;
    data_phase_ours = 1'b1;
    hwdata = word[15] ? access_data[0][31:0] : next_random(misc_random);
    ahb_idle();
    waits = 0;
    forever begin
      @(posedge hclk);
      if (hready) begin
        break;
      end
      waits++;
      if (waits > 64) begin
        fail($sformatf("access after %s never completed", what));
        break;
      end
    end
    access_rdata[0] = hrdata;
    access_error[0] = hresp;
    access_waits[0] = waits;
    @(negedge hclk);
    data_phase_ours = 1'b0;
    check_accesses();
    $display("[%0.1f ns] access in the first hclk cycle after %s: %0d wait states", $realtime, what, waits);
  endtask

  task automatic set_first_access(input logic [31:0] word, input logic [63:0] data);
    access_word[0] = word;
    access_data[0] = data;
    access_count = 1;
  endtask

  // The first access's address phase is taken, and hresetn falls again within its data cycle.
  // The access is lost.
  task automatic first_access_reset_again();
    @(posedge hclk);
    @(negedge hclk);
    ahb_idle();
    wait_ns(HCLK_PERIOD_NS * (0.05 + 0.4 * random_fraction()));
    hresetn = 1'b0;
    $display("[%0.1f ns] hresetn again in the data cycle of the access after hresetn", $realtime);
    repeat (ahb_reset_cycles) @(posedge hclk);
    wait_ns(HCLK_PERIOD_NS * (0.05 + 0.4 * random_fraction()));
    hresetn = 1'b1;
    hready_forced = 1'b0;
    first_after_ahb_reset = 1'b1;
  endtask

  // hresetn rises at a falling edge of hclk together with the address phase of an access, which
  // the next rising edge takes
  bit ahb_reset_again;

  task automatic ahb_reset_release(input bit first);
    if (first) begin
      @(negedge hclk);
      hready_forced = 1'b1;
      hready_force_value = 1'b1;
      hresetn = 1'b1;
      ahb_released_once = 1'b1;
      ahb_present(0);
      if (ahb_reset_again) begin
        first_access_reset_again();
      end else begin
        first_access_data_phase("hresetn");
      end
    end else begin
      wait_ns(HCLK_PERIOD_NS * (0.05 + 0.4 * random_fraction()));
      hresetn = 1'b1;
      ahb_released_once = 1'b1;
      hready_forced = 1'b0;
      first_after_ahb_reset = 1'b1;
    end
  endtask

  task automatic ahb_reset_pulse(input bit first);
    ahb_reset_assert();
    repeat (ahb_reset_cycles) @(posedge hclk);
    ahb_reset_release(first);
  endtask

  // An access presented at once after rst_core_n rises, so that the first rising edge of hclk
  // after the release takes its address phase
  task automatic first_access_after_core_reset();
    if (hclk) begin
      @(negedge hclk);
    end
    hready_forced = 1'b1;
    hready_force_value = 1'b1;
    ahb_present(0);
    first_access_data_phase("rst_core_n");
  endtask

  // Reset agents. Verilator 5.046 cannot build a fork inside the main process once it splits that
  // process into functions, so each reset runs in a process of its own and the script waits for it.
  bit setup_done = 1'b0;
  bit core_reset_request;
  bit core_reset_garbage;
  bit core_reset_idles;
  bit ahb_reset_request;
  bit ahb_reset_first;

  // From power-up both pins are low, each for exactly its minimum number of rising edges
  initial begin
    wait (setup_done);
    repeat (core_reset_cycles) @(posedge clk_core);
    wait_ns(core_period_ns * (0.05 + 0.4 * random_fraction()));
    rst_core_n = 1'b1;
    forever begin
      wait (core_reset_request);
      core_reset_pulse(core_reset_garbage, core_reset_idles);
      core_reset_request = 1'b0;
    end
  end

  initial begin
    wait (setup_done);
    repeat (ahb_reset_cycles) @(posedge hclk);
    ahb_reset_release(1'b0);
    forever begin
      wait (ahb_reset_request);
      ahb_reset_pulse(ahb_reset_first);
      ahb_reset_request = 1'b0;
    end
  end

  task automatic run_reset(input logic [63:0] command, input int pc);
    bit  core;
    bit  ahb;
    bit  first;
    real skew_ns;

    core = command[0];
    ahb = command[1];
    first = command[3];
    ahb_reset_again = command[6];
    skew_ns = real'(command[31:16]) / 1000.0;
    if (command[2]) begin
      wait_ns(real'(next_random(misc_random) % 2500) / 1000.0);
    end
    if (first) begin
      set_first_access(script[pc + 1][31:0], script[pc + 2]);
    end

    if (core && ahb) begin
      // both, hresetn leading by the skew, the access after hresetn
      ahb_reset_first = first;
      ahb_reset_request = 1'b1;
      wait_ns(skew_ns);
      core_reset_garbage = command[4];
      core_reset_idles = command[5];
      core_reset_request = 1'b1;
      wait (!ahb_reset_request && !core_reset_request);
    end else if (core) begin
      core_reset_pulse(command[4], command[5]);
      if (first) begin
        first_access_after_core_reset();
      end
    end else if (ahb) begin
      ahb_reset_pulse(first);
    end
  endtask

  // Wait for the driver, then for every expected report or a quiet stream
  task automatic drain(input int quiet);
    bit pending;

    wait (!driver_active && frame_queue.size() == 0);
    last_accept_cycle = core_cycle;
    forever begin
      @(posedge clk_core);
      pending = 1'b0;
      for (int c = 0; c < 8; c++) begin
        if (expect_queue[c].size() != 0) begin
          pending = 1'b1;
        end
      end
      if (!pending && !in_packet) begin
        break;
      end
      if (core_cycle - last_accept_cycle > quiet && !in_packet) begin
        for (int c = 0; c < 8; c++) begin
          while (expect_queue[c].size() != 0) begin
            skip_expectation(c, expect_queue[c][0], "never arrived");
          end
        end
        break;
      end
    end
  endtask

  task automatic check_counters(input logic [63:0] command);
    int          channel;
    int          total;
    logic [31:0] value;

    channel = int'(command[55:53]);
    if (command[52]) begin
      ahb_read(12'h104 + 12'(16 * channel), value);
      if (value[15:0] != command[47:32] || value[31:16] != 16'h0) begin
        fail($sformatf("CH_FRAMES(%0d) = %0d, expected %0d", channel, value, command[47:32]));
      end
      ahb_read(12'h108 + 12'(16 * channel), value);
      if (value[15:0] != command[31:16] || value[31:16] != 16'h0) begin
        fail($sformatf("CH_OVERRUNS(%0d) = %0d, expected %0d", channel, value, command[31:16]));
      end
    end
    if (command[51]) begin
      ahb_read(12'h10C + 12'(16 * channel), value);
      if (value != 32'(dropped_reports[channel] & 16'hFFFF)) begin
        fail($sformatf("CH_DROPS(%0d) = %0d, %0d reports missing on the stream",
                       channel, value, dropped_reports[channel]));
      end
      if (command[50] && dropped_reports[channel] == 0) begin
        fail($sformatf("channel %0d dropped no report, the case needs drops", channel));
      end
    end
    if (command[49]) begin
      total = 0;
      for (int c = 0; c < 8; c++) begin
        total += dropped_reports[c];
      end
      if (total == 0) begin
        fail("no report was dropped, the case needs drops");
      end
    end
  endtask

  // cfg_* reach channels 6 and 7 one cycle after clk_core takes a set, 4 and 5 two, 2 and 3 three,
  // 0 and 1 four, so a channel may take the new set only if every channel nearer the east end did.
  function automatic int settings_latency(input int channel);
    return (7 - channel) / 2 + 1;
  endfunction

  task automatic check_split(input bit needed);
    int splits;
    int frames;

    splits = 0;
    frames = 0;
    foreach (alternative_seen[frame]) begin
      frames++;
      for (int a = 0; a < 8; a++) begin
        for (int b = 0; b < 8; b++) begin
          if (alternative_seen[frame][a] && alternative_seen[frame][b] && alternative_new[frame][b]
              && !alternative_new[frame][a] && settings_latency(b) >= settings_latency(a)) begin
            fail($sformatf("frame %0d: channel %0d took the new channel settings and channel %0d the old ones",
                           frame, b, a));
          end
        end
      end
      if ((alternative_seen[frame] & alternative_new[frame]) != 0
          && (alternative_seen[frame] & ~alternative_new[frame]) != 0) begin
        splits++;
        $display("[%0.1f ns] frame %0d started while the settings were on their way: channels %08b took the new set",
                 $realtime, frame, alternative_new[frame]);
      end
    end
    if (needed && splits == 0) begin
      fail($sformatf("none of %0d frames started while the channel settings were on their way", frames));
    end
    alternative_seen.delete();
    alternative_new.delete();
  endtask

  // Script interpreter
  task automatic run_script();
    int          pc;
    logic [63:0] command;
    logic [31:0] rdata;
    int          count;
    int          channel;

    pc = 0;
    forever begin
      command = script[pc];
      case (command[63:56])
        OP_END: begin
          return;
        end
        OP_PARAMS: begin
          track_bins = int'(command[7:0]);
          $display("[%0.1f ns] case written for TRACK_BINS = %0d", $realtime, track_bins);
          pc += 1;
        end
        OP_NOTE: begin
          $display("[%0.1f ns] step %0d", $realtime, command[31:0]);
          pc += 1;
        end
        OP_WRITE: begin
          ahb_write(command[43:32], command[31:0]);
          pc += 1;
        end
        OP_READ: begin
          ahb_single(access(command[43:32], 1'b0, 1'b1), {script[pc + 1][31:0], command[31:0]}, rdata);
          pc += 2;
        end
        OP_SEQUENCE: begin
          access_count = int'(command[7:0]);
          for (int i = 0; i < access_count; i++) begin
            access_word[i] = script[pc + 1 + 2 * i][31:0];
            access_data[i] = script[pc + 2 + 2 * i];
          end
          ahb_sequence();
          check_accesses();
          first_after_ahb_reset = 1'b0;
          pc += 1 + 2 * int'(command[7:0]);
        end
        OP_SETTLE: begin
          settle(command[7:0]);
          pc += 1;
        end
        OP_FRAME: begin
          frame_queue.push_back(pc);
          pc += 19;
        end
        OP_WAIT_BEAT: begin
          if (command[48]) begin
            if (records_done > int'(command[47:32])
                || (driver_active && driver_record == int'(command[47:32]) && driver_beat > int'(command[31:0]))) begin
              fail($sformatf("case timing: beat %0d of frame record %0d was sent before the settings arrived",
                             command[31:0], command[47:32]));
            end
          end else begin
            wait (records_done > int'(command[47:32])
                  || (driver_active && driver_record == int'(command[47:32]) && driver_beat > int'(command[31:0])));
          end
          pc += 1;
        end
        OP_WAIT_DRIVER: begin
          wait (!driver_active && frame_queue.size() == 0);
          @(posedge clk_core);
          pc += 1;
        end
        OP_EXPECT: begin
          channel = int'(command[55:53]);
          expect_queue[channel].push_back(pc);
          pc += 1 + int'(command[7:0]);
        end
        OP_DRAIN: begin
          drain(int'(command[31:0]));
          repeat (SNAPSHOT_AGE_CYCLES) @(posedge hclk);
          pc += 1;
        end
        OP_COUNTERS: begin
          check_counters(command);
          pc += 1;
        end
        OP_TREADY: begin
          tready_mode = int'(command[1:0]);
          tready_probability = int'(command[15:8]);
          pc += 1;
        end
        OP_RESET: begin
          run_reset(command, pc);
          pc += command[3] ? 3 : 1;
        end
        OP_HOLD_RESET: begin
          if (command[0]) begin
            if (command[1]) begin
              core_reset_assert(command[2], 1'b0);
            end else begin
              rst_core_n = 1'b1;
            end
          end
          pc += 1;
        end
        OP_CLOCK: begin
          core_clock_enable = command[0];
          pc += 1;
        end
        OP_SPLIT: begin
          check_split(command[0]);
          pc += 1;
        end
        OP_PINS: begin
          @(negedge hclk);
          test_mode = command[0];
          pc += 1;
        end
        OP_DELAY: begin
          count = int'(command[31:0]);
          if (command[33]) begin
            count = int'(next_random(misc_random) % (32'(count) + 1));
          end
          if (command[32]) begin
            repeat (count) @(posedge hclk);
          end else begin
            repeat (count) @(posedge clk_core);
          end
          pc += 1;
        end
        OP_ABORT: begin
          driver_abort(command[0], int'(command[2:1]));
          pc += 1;
        end
        OP_LOSE: begin
          for (int c = 0; c < 8; c++) begin
            for (int i = 0; i < expect_queue[c].size(); i++) begin
              lose_marked[expect_queue[c][i]] = 1'b1;
            end
          end
          pc += 1;
        end
        OP_MEASURE: begin
          measure_latency = command[0];
          measure_pulses = command[1];
          measure_window_bins = int'(command[31:16]);
          pc += 1;
        end
        default: begin
          fail($sformatf("unknown script word %016h at %0d", command, pc));
          return;
        end
      endcase
      if (finished) begin
        return;
      end
    end
  endtask

  // Watchdog
  real watchdog_ns;

  initial begin
    watchdog_ns = 100000.0;
    #1;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: run still going after %0.0f ns", watchdog_ns));
    finish_run();
  end

  // Main
  initial begin
    string path;
    real   pulse_cycles;

    // every bench variable is set here, so a random start of the simulator changes nothing
    core_reset_request = 1'b0;
    core_reset_garbage = 1'b0;
    core_reset_idles = 1'b0;
    ahb_reset_request = 1'b0;
    ahb_reset_first = 1'b0;
    error_count = 0;
    max_errors = MAX_ERRORS;
    void'($value$plusargs("max_errors=%d", max_errors));
    finished = 1'b0;
    track_bins = 0;
    core_clock_enable = 1'b1;
    core_cycle = 0;
    hclk_cycle = 0;
    driver_active = 1'b0;
    driver_garbage = 1'b0;
    garbage_idles = 0;
    garbage_count = 0;
    core_reset_age = 0;
    driver_pc = 0;
    driver_record = -1;
    driver_beat = 0;
    driver_end_beat = 0;
    driver_total_beats = 0;
    driver_half_window = 8;
    driver_stall = 0;
    driver_idle_left = 0;
    driver_gap = 0;
    driver_frame_mix = '0;
    armed_seen = 1'b0;
    records_done = 0;
    burst_frame = 0;
    beats_sent = 0;
    measure_first_cycle = 0;
    measure_last_cycle = 0;
    measure_beats = 0;
    measure_window_bins = 0;
    measure_pulses = 1'b0;
    tready_mode = 0;
    tready_probability = 256;
    tready_always_high = 1'b1;
    in_packet = 1'b0;
    packet_pc = -1;
    packet_channel = 0;
    packet_index = 0;
    packet_words = 0;
    last_accept_cycle = 0;
    hold_pending = 1'b0;
    hold_word = '0;
    measure_latency = 1'b0;
    latency_max = 0;
    latency_count = 0;
    core_reset_low_cycles = 0;
    stream_reset_seen = 0;
    ahb_reset_low_cycles = 0;
    data_phase_ours = 1'b0;
    access_count = 0;
    first_after_ahb_reset = 1'b0;
    for (int c = 0; c < 8; c++) begin
      dropped_reports[c] = 0;
      lost_reports[c] = 0;
      received_reports[c] = 0;
    end
    lose_marked.delete();

    test_name = "workload";
    seed = 1;
    core_period_ns = 0.8888;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_reset_cycles = CORE_RESET_MIN_CYCLES;
    ahb_reset_cycles = AHB_RESET_MIN_CYCLES;
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("ahb_reset_cycles=%d", ahb_reset_cycles));
    driver_random = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    tready_random = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) << 7);
    misc_random = 64'hA076_1D64_78BD_642F ^ (64'(seed) << 13);
    void'(next_random(driver_random));
    void'(next_random(tready_random));
    void'(next_random(misc_random));

    // pins in reset
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    smp_valid = 1'b0;
    smp_data = '0;
    m_axis_tready = 1'b1;
    hready_forced = 1'b1;
    hready_force_value = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    path = {"tests/cases/", test_name, ".hex"};
    void'($value$plusargs("case_file=%s", path));
    for (int i = 0; i < SCRIPT_DEPTH; i++) begin
      script[i] = '0;
    end
    $readmemh(path, script);
    $display("[%0.1f ns] test %s, seed %0d, clk_core period %0.4f ns", $realtime, test_name, seed, core_period_ns);

    setup_done = 1'b1;
    wait (hresetn && rst_core_n);
    repeat (4) @(posedge hclk);

    run_script();

    // late or extra reports
    repeat (400) @(posedge clk_core);
    if (in_packet) begin
      fail("stream packet left open at the end");
    end
    for (int c = 0; c < 8; c++) begin
      if (expect_queue[c].size() != 0) begin
        fail($sformatf("%0d reports of channel %0d still expected at the end", expect_queue[c].size(), c));
      end
    end

    // figures
    for (int c = 0; c < 8; c++) begin
      $display("channel %0d: %0d reports checked, %0d dropped, %0d lost in resets",
               c, received_reports[c], dropped_reports[c], lost_reports[c]);
    end
    if (measure_pulses && measure_beats != 0) begin
      pulse_cycles = real'(measure_last_cycle - measure_first_cycle + 1) / (real'(measure_beats) / real'(measure_window_bins / 2));
      $display("FIGURE pulse_cycles %0d", int'(pulse_cycles));
    end
    if (latency_count != 0 && tready_always_high) begin
      $display("FIGURE report_latency_cycles %0d", latency_max);
    end
    if (stream_reset_seen != 0) begin
      $display("m_axis_tvalid seen up to %0d cycles into rst_core_n", stream_reset_seen);
    end
    $display("[%0.1f ns] %0d clk_core cycles, %0d beats", $realtime, core_cycle, beats_sent);
    finish_run();
  end

endmodule
