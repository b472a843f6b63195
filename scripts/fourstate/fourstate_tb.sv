// Four-state run of fpt_top: no control output may be unknown once the resets have acted
`timescale 1ns/1ps

module fourstate_tb;

  reg          clk_core;
  reg          rst_core_n;
  reg  [159:0] smp_data;
  reg          smp_valid;
  wire [63:0]  m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  reg          m_axis_tready;
  reg          hclk;
  reg          hresetn;
  reg          hsel;
  reg  [11:0]  haddr;
  reg  [1:0]   htrans;
  reg          hwrite;
  reg  [2:0]   hsize;
  reg  [31:0]  hwdata;
  wire         hready;
  wire         hreadyout;
  wire [31:0]  hrdata;
  wire         hresp;
  reg          scan_en;
  reg          test_mode;
  reg  [9:0]   scan_in;
  wire [9:0]   scan_out;

  integer      errors;
  integer      words;
  reg          core_checked;
  reg          host_checked;
  reg  [31:0]  read_data;
  reg  [31:0]  random_state;

  assign hready = hreadyout;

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

  // Clocks
  initial begin
    clk_core = 1'b0;
    forever #0.4444 clk_core = ~clk_core;
  end

  initial begin
    hclk = 1'b0;
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  function [31:0] next_random;
    input [31:0] state;
    begin
      next_random = state ^ (state << 13);
      next_random = next_random ^ (next_random >> 17);
      next_random = next_random ^ (next_random << 5);
    end
  endfunction

  task report;
    input [8*48-1:0] what;
    begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("[%0.1f ns] unknown %0s", $realtime, what);
      end
      if (errors == 100) begin
        $display("FOURSTATE FAIL (%0d unknown values)", errors);
        $finish;
      end
    end
  endtask

  // Checks on every edge once each domain is out of reset
  always @(posedge clk_core) begin
    if (core_checked) begin
      if (^{m_axis_tvalid, m_axis_tlast} === 1'bx) begin
        report("m_axis_tvalid or m_axis_tlast");
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready && ^m_axis_tdata === 1'bx) begin
        report("m_axis_tdata of a word taken");
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        words = words + 1;
      end
    end
  end

  always @(posedge hclk) begin
    if (host_checked) begin
      if (^{hreadyout, hresp, scan_out} === 1'bx) begin
        report("hreadyout, hresp or scan_out");
      end
    end
  end

  // AHB-Lite accesses, one at a time
  task ahb;
    input        write;
    input [11:0] address;
    input [31:0] data;
    begin
      @(negedge hclk);
      hsel = 1'b1;
      htrans = 2'b10;
      hwrite = write;
      haddr = address;
      hsize = 3'd2;
      @(posedge hclk);
      while (hready !== 1'b1) @(posedge hclk);
      @(negedge hclk);
      hsel = 1'b0;
      htrans = 2'b00;
      hwdata = data;
      @(posedge hclk);
      while (hready !== 1'b1) @(posedge hclk);
      read_data = hrdata;
      if (!write && ^read_data === 1'bx) begin
        report("hrdata of a read");
      end
    end
  endtask

  // One frame of random beats at full rate
  task frame;
    input integer beats;
    integer i;
    integer j;
    begin
      for (i = 0; i < beats; i = i + 1) begin
        @(negedge clk_core);
        smp_valid = 1'b1;
        for (j = 0; j < 5; j = j + 1) begin
          random_state = next_random(random_state);
          smp_data[32*j +: 32] = random_state;
        end
        random_state = next_random(random_state);
        m_axis_tready = random_state[3] | random_state[4];
      end
    end
  endtask

  integer f;

  initial begin
    errors = 0;
    words = 0;
    core_checked = 1'b0;
    host_checked = 1'b0;
    random_state = 32'h1234_5678;
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    smp_valid = 1'b0;
    smp_data = 160'h0;
    m_axis_tready = 1'b1;
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 10'h0;

    // both resets for exactly their minimum lengths, 4 hclk and 16 clk_core rising edges
    fork
      begin
        repeat (4) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
        host_checked = 1'b1;
      end
      begin
        repeat (16) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_checked = 1'b1;
      end
    join

    // 16-bin frames of two pulses, profiles on half the channels
    ahb(1'b1, 12'h008, 32'd0);
    ahb(1'b1, 12'h00C, 32'd1);
    ahb(1'b1, 12'h010, 32'hFF);
    ahb(1'b1, 12'h014, 32'h0F);
    ahb(1'b1, 12'h100, 32'h1002);
    ahb(1'b1, 12'h004, 32'd1);
    read_data = 32'h0;
    f = 0;
    while ((read_data[2] !== 1'b1 || read_data[0] !== 1'b0) && f < 200) begin
      ahb(1'b0, 12'h018, 32'h0);
      f = f + 1;
    end

    @(negedge clk_core);
    smp_valid = 1'b0;
    for (f = 0; f < 6; f = f + 1) begin
      frame(16);
      @(negedge clk_core);
      smp_valid = 1'b0;
      repeat (60) @(negedge clk_core);
    end
    m_axis_tready = 1'b1;
    repeat (400) @(negedge clk_core);

    ahb(1'b0, 12'h000, 32'h0);
    ahb(1'b0, 12'h018, 32'h0);
    ahb(1'b0, 12'h104, 32'h0);
    ahb(1'b0, 12'h13C, 32'h0);
    ahb(1'b0, 12'h020, 32'h0);

    if (words == 0) begin
      report("stream: no word at all");
    end
    if (errors == 0) begin
      $display("FOURSTATE PASS (%0d stream words)", words);
    end else begin
      $display("FOURSTATE FAIL (%0d unknown values)", errors);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("FOURSTATE FAIL (watchdog)");
    $finish;
  end

endmodule
