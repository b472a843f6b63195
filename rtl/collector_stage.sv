// One stage of the report chain, placed beside its channel partition.
// The partition's words wait in an eight-word buffer (it sends against credits), and whole packets of
// our channel are merged with those from the stages to the west. At a packet boundary the upstream side
// wins CHANNEL times in a row before our channel gets one packet, so every channel gets an equal share
// of a saturated stream. Our channel number goes into bits 63:61 of the first header word.
module collector_stage #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic [63:0] rpt_tdata,
  input  logic        rpt_tvalid,
  input  logic        rpt_tlast,
  output logic        rpt_credit,

  input  logic [63:0] up_data,
  input  logic        up_last,
  input  logic        up_valid,
  output logic        up_ready,

  output logic [63:0] down_data,
  output logic        down_last,
  output logic        down_valid,
  input  logic        down_ready
);

  localparam int BUFFER_WORDS = 8;
  localparam logic [2:0] WEIGHT = 3'(CHANNEL);

  // Boundary registers
  logic        report_valid;
  logic [63:0] report_data;
  logic        report_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= rpt_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    report_data <= rpt_tdata;
    report_last <= rpt_tlast;
  end

  // Input buffer, one clock gate per entry and a one-hot read pointer
  logic [64:0]             buffer [BUFFER_WORDS];
  logic [2:0]              write_pointer;
  logic [BUFFER_WORDS-1:0] read_select;
  logic [3:0]              fill;
  logic                    own_valid;
  logic [64:0]             own_word;
  logic                    own_pop;

  for (genvar i = 0; i < BUFFER_WORDS; i++) begin : g_entry
    logic        entry_clk;
    logic [64:0] entry;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (report_valid & write_pointer == 3'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {report_last, report_data};
    end

    assign buffer[i] = entry;
  end

  always_comb begin
    own_word = '0;
    for (int i = 0; i < BUFFER_WORDS; i++) begin
      own_word = own_word | (buffer[i] & {65{read_select[i]}});
    end
  end

  assign own_valid = fill != 4'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_select <= BUFFER_WORDS'(1);
      fill <= '0;
    end else begin
      if (report_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (own_pop) begin
        read_select <= {read_select[BUFFER_WORDS-2:0], read_select[BUFFER_WORDS-1]};
      end
      fill <= fill + {3'd0, report_valid} - {3'd0, own_pop};
    end
  end

  // Packet arbitration
  logic        packet_open;
  logic        packet_own;
  logic [2:0]  upstream_count;
  logic        select_own;
  logic        slice_valid;
  logic [64:0] slice_data;
  logic        slice_ready;
  logic        forward;

  always_comb begin
    if (packet_open) begin
      select_own = packet_own;
    end else begin
      select_own = own_valid & (~up_valid | upstream_count == WEIGHT);
    end
  end

  always_comb begin
    if (select_own) begin
      slice_valid = own_valid;
      slice_data = own_word;
      if (!packet_open) begin
        slice_data[63:61] = 3'(CHANNEL);
      end
    end else begin
      slice_valid = up_valid;
      slice_data = {up_last, up_data};
    end
  end

  assign forward = slice_valid & slice_ready;
  assign own_pop = forward & select_own;
  assign up_ready = slice_ready & ~select_own;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_open <= 1'b0;
      packet_own <= 1'b0;
      upstream_count <= '0;
    end else if (forward) begin
      packet_open <= ~slice_data[64];
      if (!packet_open) begin
        packet_own <= select_own;
        if (select_own) begin
          upstream_count <= '0;
        end else if (upstream_count != WEIGHT) begin
          upstream_count <= upstream_count + 3'd1;
        end
      end
    end
  end

  // One credit back for every word taken from the buffer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rpt_credit <= 1'b0;
    end else begin
      rpt_credit <= own_pop;
    end
  end

  // Register slice towards the next stage
  register_slice #(
    .WIDTH(65)
  ) u_slice (
    .clk      (clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .in_valid (slice_valid),
    .in_data  (slice_data),
    .in_ready (slice_ready),
    .out_valid(down_valid),
    .out_data ({down_last, down_data}),
    .out_ready(down_ready)
  );

endmodule
