// Report word buffer in flops, sent towards the collector against credits.
module report_fifo #(
  parameter int DEPTH = 16,
  parameter int CREDITS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         push,
  input  logic [63:0]                  push_data,
  input  logic                         push_last,
  output logic [$clog2(DEPTH+1)-1:0]   free_words,
  output logic [63:0]                  rpt_tdata,
  output logic                         rpt_tvalid,
  output logic                         rpt_tlast,
  input  logic                         rpt_credit
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [64:0]             words [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [CREDIT_BITS-1:0]  credits;
  logic                    credit_q;
  logic                    send;

  assign send = (free_words != COUNT_BITS'(DEPTH)) && (credits != '0);

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      words[write_pointer] <= {push_last, push_data};
    end
  end

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      free_words <= COUNT_BITS'(DEPTH);
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push && !send) begin
        free_words <= free_words - 1'b1;
      end else if (send && !push) begin
        free_words <= free_words + 1'b1;
      end
    end
  end

  // Credits
  // rpt_credit is registered like every partition input, so a returned credit counts a cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      credit_q <= rpt_credit;
      if (send && !credit_q) begin
        credits <= credits - 1'b1;
      end else if (credit_q && !send) begin
        credits <= credits + 1'b1;
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_tvalid <= 1'b0;
      rpt_tlast <= 1'b0;
      rpt_tdata <= '0;
    end else begin
      rpt_tvalid <= send;
      if (send) begin
        {rpt_tlast, rpt_tdata} <= words[read_pointer];
      end
    end
  end

endmodule
